# ----------------------------------------------------------------------
# targets.mk : routed database against the unit's own targets
# ----------------------------------------------------------------------

BUILD_DIR    ?= build/rmu
FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
OPENROAD     ?= openroad -no_init -exit
CHECK_ODB    ?= $(BUILD_DIR)/final.odb
export BUILD_DIR FLOW_HOME PLATFORM_DIR

# Placement parasitics are only for trying the script on an unrouted
# database, so the switch is cleared from the environment.
TARGETS_RUN  := env -u PARASITICS -u TARGETS_CASE THREADS=2 CHECK_ODB=$(CHECK_ODB)

.PHONY: check-targets check-targets-bad check-targets-bad-clock check-targets-bad-cells unit-size

check-targets:
	@mkdir -p $(BUILD_DIR)
	$(TARGETS_RUN) $(OPENROAD) scripts/check_targets.tcl 2>&1 | tee $(BUILD_DIR)/check_targets.log | grep -E '^(targets|detail): '; \
	  grep -q '^targets: PASS$$' $(BUILD_DIR)/check_targets.log

# The case moves a third of the cells to SLVT, so the Vt mix must be
# measured and fail.
check-targets-bad:
	@mkdir -p $(BUILD_DIR)
	$(TARGETS_RUN) TARGETS_CASE=tests/cases/slvt_swap.tcl $(OPENROAD) scripts/check_targets.tcl 2>&1 \
	  | tee $(BUILD_DIR)/check_targets_bad.log | grep -E '^(targets|detail): '; \
	  grep -Eq '^targets: slvt +[0-9.]+% .* FAIL' $(BUILD_DIR)/check_targets_bad.log && \
	  grep -q '^targets: FAIL (.*slvt' $(BUILD_DIR)/check_targets_bad.log

# One fabric_clk leaf buffer held late must fail the skew. It needs the
# routed database, as the clock figures do.
check-targets-bad-clock:
	@mkdir -p $(BUILD_DIR)
	$(TARGETS_RUN) TARGETS_CASE=tests/cases/late_clock_leaf.tcl $(OPENROAD) scripts/check_targets.tcl 2>&1 \
	  | tee $(BUILD_DIR)/check_targets_bad_clock.log | grep -E '^(targets|detail): '; \
	  grep -Eq '^targets: fabric_clk_skew_ss +[0-9.]+ps .* FAIL' $(BUILD_DIR)/check_targets_bad_clock.log && \
	  grep -q '^targets: FAIL (.*fabric_clk_skew_ss' $(BUILD_DIR)/check_targets_bad_clock.log

# Fifteen thousand added buffers put the placed count above the band.
check-targets-bad-cells:
	@mkdir -p $(BUILD_DIR)
	$(TARGETS_RUN) TARGETS_CASE=tests/cases/extra_cells.tcl $(OPENROAD) scripts/check_targets.tcl 2>&1 \
	  | tee $(BUILD_DIR)/check_targets_bad_cells.log | grep -E '^(targets|detail): '; \
	  grep -Eq '^targets: placed_cells +[0-9]+ .* FAIL' $(BUILD_DIR)/check_targets_bad_cells.log && \
	  grep -q '^targets: FAIL (.*placed_cells' $(BUILD_DIR)/check_targets_bad_cells.log

# Synthesis with each unit kept whole, for the size table of the
# specification. It takes about two minutes on one thread.
unit-size:
	@mkdir -p $(BUILD_DIR)
	yosys -q -c scripts/unit_size.tcl > $(BUILD_DIR)/unit_size.log 2>&1
	python3 scripts/unit_size.py $(BUILD_DIR)/unit_size.json > $(BUILD_DIR)/unit_size.rst
	@cat $(BUILD_DIR)/unit_size.rst
