# ----------------------------------------------------------------------
# eco.mk : stepping B ECO on stepping A's routed database
# ----------------------------------------------------------------------

# Routed input of the ECO and the final database it is judged against
ECO_FROM    ?= build/rmu
ECO_INPUT   ?= $(ECO_FROM)/9_clock_swap.odb
ECO_START   ?= $(ECO_FROM)/final.odb
ECO_DIR     ?= build/rmu_b
ECO_THREADS ?= 4

ECO_COMMON  := eco/common.tcl eco/report.tcl flow/vt_swap.tcl $(COMMON)
ECO_SDC     := sdc/rmu_b_func.sdc sdc/rmu_b_shift.sdc
ECO_RUN     := env BUILD_DIR=$(ECO_DIR) ECO_DIR=$(ECO_DIR) ECO_INPUT=$(ECO_INPUT) THREADS=$(ECO_THREADS)
ECO_ROUTE   := $(ECO_RUN) LD_PRELOAD=$(JEMALLOC)

.PHONY: eco eco-extract eco-measure eco-slew eco-hold eco-setup eco-legal eco-route eco-final eco-gds eco-report \
        eco-r2-extract eco-r2-measure eco-r2-slew eco-r2-hold eco-r2-legal eco-r2-route \
        eco-r3-extract eco-r3-measure eco-r3-slew eco-r3-hold eco-r3-legal eco-r3-route eco-r3-fix eco-r3-swap check-eco check-eco-bad

eco: eco-gds eco-setup eco-report eco-r2-measure eco-r3-measure

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

eco-extract:
	@$(ECO_RUN) $(STAGE) eco_1_extract $(ECO_DIR)/spef/ff.spef $(ECO_INPUT) eco/extract.tcl eco/common.tcl $(COMMON) -- $(OPENROAD) eco/extract.tcl

# Stepping A's database against stepping B's limits, one session a mode
eco-measure: eco-extract
	@$(ECO_RUN) MODE=func REPORT=$(ECO_DIR)/eco_2_measure_func.rpt $(STAGE) eco_2_measure_func $(ECO_DIR)/eco_2_measure_func.rpt $(ECO_INPUT) $(ECO_DIR)/spef/ff.spef \
	  eco/measure.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/measure.tcl
	@$(ECO_RUN) MODE=shift REPORT=$(ECO_DIR)/eco_2_measure_shift.rpt $(STAGE) eco_2_measure_shift $(ECO_DIR)/eco_2_measure_shift.rpt $(ECO_INPUT) $(ECO_DIR)/spef/ff.spef \
	  eco/measure.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/measure.tcl

# The repairs need the parasitics alone, so they can run beside the measure stage.
eco-slew: eco-extract
	@$(ECO_RUN) $(STAGE) eco_3_slew $(ECO_DIR)/eco_3_slew.odb $(ECO_INPUT) $(ECO_DIR)/spef/ff.spef \
	  eco/slew.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/slew.tcl

eco-hold: eco-slew
	@$(ECO_RUN) MODE=func $(STAGE) eco_4_hold_func $(ECO_DIR)/eco_4_hold_func.odb $(ECO_DIR)/eco_3_slew.odb \
	  eco/hold.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/hold.tcl
	@$(ECO_RUN) MODE=shift $(STAGE) eco_4_hold_shift $(ECO_DIR)/eco_4_hold_shift.odb $(ECO_DIR)/eco_4_hold_func.odb \
	  eco/hold.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/hold.tcl

# The setup check judges the last round before its route: the third
# round's legalized database on the second round's routed extraction,
# against stepping A's figures from the measure stage. The first round
# reads its changed nets on lumped loads, and the later rounds repair
# setup on the routed wires; run 16's first round read -1.1 ps at SS on
# one endpoint (stepping A +6.1 ps), which the check, then on the first
# round, failed before the second round could run.
eco-setup: eco-r3-legal eco-measure
	@$(ECO_R3_RUN) SETUP_INPUT=eco_r3_5_legal $(STAGE) eco_5_setup $(ECO_DIR)/eco_5_setup.rpt $(ECO_DIR)/eco_r3_5_legal.odb \
	  $(ECO_DIR)/spef_r2/ff.spef eco/setup.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/setup.tcl

# Legalization follows the hold repair, so that a setup miss of stepping
# A does not hold back the routed database.
eco-legal: eco-hold
	@$(ECO_RUN) $(STAGE) eco_6_legal $(ECO_DIR)/eco_6_legal.odb $(ECO_DIR)/eco_4_hold_shift.odb \
	  eco/legal.tcl $(ECO_COMMON) -- $(OPENROAD) eco/legal.tcl

# The first round's route. The detailed router walks the
# whole design in its first two iterations even when few nets changed
# (run 12's clock ECO: 11 min pin access and 21 min an iteration at 8
# threads, 44 GB peak). Run 12's first try of this stage, at 4 threads
# beside stepping A's sign-off, had cleared every scan-enable net as well
# and was stopped in its first iteration (17,350 markers at 80%, memory
# up to 47 GB); the route script no longer clears them.
eco-route: eco-legal
	@test -f $(JEMALLOC) || { echo "eco-route: $(JEMALLOC) missing (apt package libjemalloc2)"; exit 1; }
	@$(ECO_ROUTE) $(STAGE) eco_7_route $(ECO_DIR)/eco_7_route.odb $(ECO_DIR)/eco_6_legal.odb \
	  eco/route.tcl flow/route_retry.tcl $(ECO_COMMON) -- $(OPENROAD) eco/route.tcl

# ----------------------------------------------------------------------
# Second round
# ----------------------------------------------------------------------

# The first round judges its new nets on lumped loads, which leave out
# the wire resistance, and at SS alone; run 14's routed result missed
# 110 ps on 204 pins at SS, 101 at TT and 108 at FF. The second round
# extracts the routed first round, repairs on its wires at all three
# corners (eco/slew_routed.tcl), and routes its changes into the name of
# the flow's post-route database, which the flow's final stage reads.
ECO_R2_RUN := $(ECO_RUN) SPEF_DIR=$(ECO_DIR)/spef_r1

eco-r2-extract: eco-route
	@$(ECO_R2_RUN) EXTRACT_ODB=$(ECO_DIR)/eco_7_route.odb $(STAGE) eco_r2_1_extract $(ECO_DIR)/spef_r1/ff.spef \
	  $(ECO_DIR)/eco_7_route.odb eco/extract.tcl eco/common.tcl $(COMMON) -- $(OPENROAD) eco/extract.tcl

# The first round's routed database against stepping B's limits
eco-r2-measure: eco-r2-extract
	@for mode in func shift; do \
	  $(ECO_R2_RUN) MODE=$$mode STAGE=round1 REPORT=$(ECO_DIR)/eco_r2_2_measure_$$mode.rpt MEASURE_ODB=$(ECO_DIR)/eco_7_route.odb \
	    $(STAGE) eco_r2_2_measure_$$mode $(ECO_DIR)/eco_r2_2_measure_$$mode.rpt $(ECO_DIR)/eco_7_route.odb $(ECO_DIR)/spef_r1/ff.spef \
	    eco/measure.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/measure.tcl || exit 1; \
	done

eco-r2-slew: eco-r2-extract
	@$(ECO_R2_RUN) $(STAGE) eco_r2_3_slew $(ECO_DIR)/eco_r2_3_slew.odb $(ECO_DIR)/eco_7_route.odb $(ECO_DIR)/spef_r1/ff.spef \
	  eco/slew_routed.tcl eco/sizes.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/slew_routed.tcl

ECO_R2_HOLD := $(ECO_R2_RUN) HOLD_FIRST=eco_r2_3_slew HOLD_TAG=eco_r2_4_hold HOLD_TOUCHED=r2_hold

eco-r2-hold: eco-r2-slew
	@$(ECO_R2_HOLD) MODE=func $(STAGE) eco_r2_4_hold_func $(ECO_DIR)/eco_r2_4_hold_func.odb $(ECO_DIR)/eco_r2_3_slew.odb \
	  eco/hold.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/hold.tcl
	@$(ECO_R2_HOLD) MODE=shift $(STAGE) eco_r2_4_hold_shift $(ECO_DIR)/eco_r2_4_hold_shift.odb $(ECO_DIR)/eco_r2_4_hold_func.odb \
	  eco/hold.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/hold.tcl

eco-r2-legal: eco-r2-hold
	@$(ECO_R2_RUN) LEGAL_INPUT=eco_r2_4_hold_shift LEGAL_OUTPUT=eco_r2_5_legal LEGAL_TOUCHED="r2_slew r2_hold_func r2_hold_shift" LEGAL_TAG=r2_legal \
	  $(STAGE) eco_r2_5_legal $(ECO_DIR)/eco_r2_5_legal.odb $(ECO_DIR)/eco_r2_4_hold_shift.odb \
	  eco/legal.tcl $(ECO_COMMON) -- $(OPENROAD) eco/legal.tcl

eco-r2-route: eco-r2-legal
	@test -f $(JEMALLOC) || { echo "eco-r2-route: $(JEMALLOC) missing (apt package libjemalloc2)"; exit 1; }
	@$(ECO_ROUTE) SPEF_DIR=$(ECO_DIR)/spef_r1 ROUTE_INPUT=eco_r2_5_legal ROUTE_OUTPUT=eco_r2_6_route ROUTE_TAG=eco_r2_6 ROUTE_PRECLEAR=0 \
	  ROUTE_TOUCHED="r2_slew r2_hold_func r2_hold_shift r2_legal" \
	  $(STAGE) eco_r2_6_route $(ECO_DIR)/eco_r2_6_route.odb $(ECO_DIR)/eco_r2_5_legal.odb \
	  eco/route.tcl flow/route_retry.tcl $(ECO_COMMON) -- $(OPENROAD) eco/route.tcl

# ----------------------------------------------------------------------
# Third round
# ----------------------------------------------------------------------

# The second round's slew step judged itself on lumped loads (see
# eco/slew_split.tcl), so its routed result is extracted and repaired
# once more, with the extraction read again after each pass, and routed
# into the name of the flow's post-route database, which the flow's
# final stage reads.
ECO_R3_RUN := $(ECO_RUN) SPEF_DIR=$(ECO_DIR)/spef_r2

eco-r3-extract: eco-r2-route
	@$(ECO_R3_RUN) EXTRACT_ODB=$(ECO_DIR)/eco_r2_6_route.odb $(STAGE) eco_r3_1_extract $(ECO_DIR)/spef_r2/ff.spef \
	  $(ECO_DIR)/eco_r2_6_route.odb eco/extract.tcl eco/common.tcl $(COMMON) -- $(OPENROAD) eco/extract.tcl

# The second round's routed database against stepping B's limits
eco-r3-measure: eco-r3-extract
	@for mode in func shift; do \
	  $(ECO_R3_RUN) MODE=$$mode STAGE=round2 REPORT=$(ECO_DIR)/eco_r3_2_measure_$$mode.rpt MEASURE_ODB=$(ECO_DIR)/eco_r2_6_route.odb \
	    $(STAGE) eco_r3_2_measure_$$mode $(ECO_DIR)/eco_r3_2_measure_$$mode.rpt $(ECO_DIR)/eco_r2_6_route.odb $(ECO_DIR)/spef_r2/ff.spef \
	    eco/measure.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/measure.tcl || exit 1; \
	done

eco-r3-slew: eco-r3-extract
	@$(ECO_R3_RUN) SLEW_INPUT=eco_r2_6_route SLEW_OUTPUT=eco_r3_3_slew SLEW_TAG=r3_slew \
	  $(STAGE) eco_r3_3_slew $(ECO_DIR)/eco_r3_3_slew.odb $(ECO_DIR)/eco_r2_6_route.odb $(ECO_DIR)/spef_r2/ff.spef \
	  eco/slew_split.tcl eco/sizes.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/slew_split.tcl

ECO_R3_HOLD := $(ECO_R3_RUN) HOLD_FIRST=eco_r3_3_slew HOLD_TAG=eco_r3_4_hold HOLD_TOUCHED=r3_hold

eco-r3-hold: eco-r3-slew
	@$(ECO_R3_HOLD) MODE=func $(STAGE) eco_r3_4_hold_func $(ECO_DIR)/eco_r3_4_hold_func.odb $(ECO_DIR)/eco_r3_3_slew.odb \
	  eco/hold.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/hold.tcl
	@$(ECO_R3_HOLD) MODE=shift $(STAGE) eco_r3_4_hold_shift $(ECO_DIR)/eco_r3_4_hold_shift.odb $(ECO_DIR)/eco_r3_4_hold_func.odb \
	  eco/hold.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/hold.tcl

eco-r3-legal: eco-r3-hold
	@$(ECO_R3_RUN) LEGAL_INPUT=eco_r3_4_hold_shift LEGAL_OUTPUT=eco_r3_5_legal LEGAL_TOUCHED="r3_slew r3_hold_func r3_hold_shift" LEGAL_TAG=r3_legal \
	  $(STAGE) eco_r3_5_legal $(ECO_DIR)/eco_r3_5_legal.odb $(ECO_DIR)/eco_r3_4_hold_shift.odb \
	  eco/legal.tcl $(ECO_COMMON) -- $(OPENROAD) eco/legal.tcl

eco-r3-route: eco-r3-legal
	@test -f $(JEMALLOC) || { echo "eco-r3-route: $(JEMALLOC) missing (apt package libjemalloc2)"; exit 1; }
	@$(ECO_ROUTE) SPEF_DIR=$(ECO_DIR)/spef_r2 ROUTE_INPUT=eco_r3_5_legal ROUTE_OUTPUT=eco_r3_6_route ROUTE_TAG=eco_r3_6 ROUTE_PRECLEAR=0 \
	  ROUTE_TOUCHED="r3_slew r3_hold_func r3_hold_shift r3_legal" \
	  $(STAGE) eco_r3_6_route $(ECO_DIR)/eco_r3_6_route.odb $(ECO_DIR)/eco_r3_5_legal.odb \
	  eco/route.tcl flow/route_retry.tcl $(ECO_COMMON) -- $(OPENROAD) eco/route.tcl

# Router iterations again on the third round's routed database, into the
# name of the flow's post-route database, which the final stage reads
eco-r3-fix: eco-r3-route
	@test -f $(JEMALLOC) || { echo "eco-r3-fix: $(JEMALLOC) missing (apt package libjemalloc2)"; exit 1; }
	@$(ECO_ROUTE) FIX_INPUT=eco_r3_6_route FIX_OUTPUT=9_post FIX_TAG=eco_r3_7_fix \
	  $(STAGE) eco_r3_7_fix $(ECO_DIR)/9_post.odb $(ECO_DIR)/eco_r3_6_route.odb \
	  eco/route_fix.tcl flow/route_retry.tcl $(ECO_COMMON) -- $(OPENROAD) eco/route_fix.tcl

# Threshold swaps on the routed database and its extraction (the report's
# extraction stage), which keep every wire
eco-r3-swap: eco-r3-fix
	@$(ECO_RUN) EXTRACT_ODB=$(ECO_DIR)/9_post.odb SPEF_DIR=$(ECO_DIR)/spef_b $(STAGE) eco_10_extract $(ECO_DIR)/spef_b/ff.spef \
	  $(ECO_DIR)/9_post.odb eco/extract.tcl eco/common.tcl $(COMMON) -- $(OPENROAD) eco/extract.tcl
	@$(ECO_RUN) SPEF_DIR=$(ECO_DIR)/spef_b SWAP_INPUT=9_post SWAP_OUTPUT=eco_r3_8_swap \
	  $(STAGE) eco_r3_8_swap $(ECO_DIR)/eco_r3_8_swap.odb $(ECO_DIR)/9_post.odb $(ECO_DIR)/spef_b/ff.spef \
	  eco/swap.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/swap.tcl

eco-final: eco-r3-swap
	@$(ECO_RUN) FINAL_INPUT=eco_r3_8_swap.odb $(STAGE) eco_8_final $(ECO_DIR)/final.odb $(ECO_DIR)/eco_r3_8_swap.odb flow/final.tcl $(COMMON) -- $(OPENROAD) flow/final.tcl

eco-gds: eco-final
	@$(ECO_RUN) $(STAGE) eco_9_gds $(ECO_DIR)/final.gds $(ECO_DIR)/final.def flow/gds.sh scripts/gds_picture.py -- sh flow/gds.sh

# Stepping B's routed database extracted and measured as stepping A's was
eco-report: eco-r3-swap
	@for mode in func shift; do \
	  $(ECO_RUN) MODE=$$mode STAGE=report REPORT=$(ECO_DIR)/eco_11_report_$$mode.rpt MEASURE_ODB=$(ECO_DIR)/eco_r3_8_swap.odb SPEF_DIR=$(ECO_DIR)/spef_b \
	    $(STAGE) eco_11_report_$$mode $(ECO_DIR)/eco_11_report_$$mode.rpt $(ECO_DIR)/eco_r3_8_swap.odb $(ECO_DIR)/spef_b/ff.spef \
	    eco/measure.tcl $(ECO_COMMON) $(ECO_SDC) -- $(OPENROAD) eco/measure.tcl || exit 1; \
	done

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

ECO_FINAL ?= $(ECO_DIR)/final.odb
ECO_CHECK := env -u ECO_CASE THREADS=2 ECO_START=$(ECO_START) ECO_ODB=$(ECO_FINAL)

check-eco:
	@mkdir -p $(ECO_DIR)
	$(ECO_CHECK) $(OPENROAD) scripts/check_eco.tcl 2>&1 | tee $(ECO_DIR)/check_eco.log | grep -E '^(eco|detail): '; \
	  grep -q '^eco: PASS$$' $(ECO_DIR)/check_eco.log

# The case moves a flop and a macro and adds delay cells to 15% of the
# cell area, so all three verdicts must fail on databases that load.
check-eco-bad:
	@mkdir -p $(ECO_DIR)
	$(ECO_CHECK) ECO_CASE=tests/cases/eco_fixed_moved.tcl $(OPENROAD) scripts/check_eco.tcl 2>&1 \
	  | tee $(ECO_DIR)/check_eco_bad.log | grep -E '^(eco|detail): '; \
	  grep -Eq '^detail: [0-9]+ delay cells added' $(ECO_DIR)/check_eco_bad.log && \
	  grep -Eq '^eco: touched .* FAIL' $(ECO_DIR)/check_eco_bad.log && \
	  grep -Eq '^eco: hold_area .* FAIL' $(ECO_DIR)/check_eco_bad.log && \
	  grep -Eq '^eco: fixed .* FAIL' $(ECO_DIR)/check_eco_bad.log && \
	  grep -q '^eco: FAIL (touched, hold_area, fixed)$$' $(ECO_DIR)/check_eco_bad.log

# The route step's guide check on a bad input: with the touched instances
# left in place, the incremental global router routes none of the nets
# that the repair steps made, and the step must stop before the detailed
# router with every such net named. It runs on a copy of the legalized
# database in a folder of its own, so the ECO's reports stay as they are.
ECO_ROUTE_BAD := $(ECO_DIR)/route_bad

.PHONY: check-eco-route-bad
check-eco-route-bad:
	@test -f $(ECO_DIR)/eco_6_legal.odb || { echo "check-eco-route-bad: $(ECO_DIR)/eco_6_legal.odb missing (make eco-legal)"; exit 1; }
	rm -rf $(ECO_ROUTE_BAD) && mkdir -p $(ECO_ROUTE_BAD) && cp $(ECO_DIR)/eco_6_legal.odb $(ECO_DIR)/touched_*.txt $(ECO_ROUTE_BAD)/
	$(ECO_RUN) BUILD_DIR=$(ECO_ROUTE_BAD) ECO_DIR=$(ECO_ROUTE_BAD) ECO_ROUTE_SHIFT=0 $(OPENROAD) eco/route.tcl > $(ECO_ROUTE_BAD)/route.log 2>&1; \
	  status=$$?; grep -E '^(route: |Error: )' $(ECO_ROUTE_BAD)/route.log; \
	  test $$status -ne 0 && grep -Eq 'route: [0-9]+ nets without guides after global routing' $(ECO_ROUTE_BAD)/route.log

# Scan shift and four-state reset on stepping B's netlist, with stepping
# A's chains, which the ECO leaves as they are
ECO_GATESIM := NETLIST=$(ECO_DIR)/final.v SCAN_CHAINS=$(ECO_FROM)/scan_chains.txt GATESIM_DIR=$(ECO_DIR)/gatesim

.PHONY: scan-shift-sim-b four-state-sim-b

scan-shift-sim-b:
	$(MAKE) scan-shift-sim $(ECO_GATESIM)

four-state-sim-b:
	$(MAKE) four-state-sim $(ECO_GATESIM)

# Where the ECO changed cells, drawn from its legalized database (or
# ECO_PICTURE_ODB) and its touched lists
ECO_PICTURE_ODB ?= $(ECO_DIR)/eco_r3_5_legal.odb
ECO_PICTURE_DIR ?= $(ECO_DIR)/pictures

.PHONY: eco-picture
eco-picture:
	@test -f $(ECO_PICTURE_ODB) || { echo "eco-picture: $(ECO_PICTURE_ODB) is missing"; exit 1; }
	@mkdir -p $(ECO_PICTURE_DIR)
	@rm -f $(ECO_PICTURE_DIR)/eco_cells.png $(ECO_PICTURE_DIR)/eco_cells_small.png
	env THREADS=1 PICTURE_ODB=$(ECO_PICTURE_ODB) PICTURE_DUMP=$(ECO_PICTURE_DIR)/cells.dump \
	  $(OPENROAD) scripts/unit_boxes.tcl > $(ECO_PICTURE_DIR)/pictures.log 2>&1 || { tail -20 $(ECO_PICTURE_DIR)/pictures.log; exit 1; }
	env PICTURE_DUMP=$(ECO_PICTURE_DIR)/cells.dump PICTURE_DIR=$(ECO_PICTURE_DIR) ECO_DIR=$(ECO_DIR) PICTURE_TITLE="$(ECO_PICTURE_ODB)" \
	  $(KLAYOUT) -r scripts/eco_picture.py >> $(ECO_PICTURE_DIR)/pictures.log 2>&1 || { tail -20 $(ECO_PICTURE_DIR)/pictures.log; exit 1; }
	@grep -E '^(eco|picture): ' $(ECO_PICTURE_DIR)/pictures.log
	@test -s $(ECO_PICTURE_DIR)/eco_cells.png && test -s $(ECO_PICTURE_DIR)/eco_cells_small.png || { echo "eco-picture: picture missing"; exit 1; }
