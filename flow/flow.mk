# ----------------------------------------------------------------------
# flow.mk : flow stages from synthesis to the placed database
# ----------------------------------------------------------------------

BUILD_DIR   ?= build/rmu
FLOW_HOME   ?= /opt/orfs/flow
PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
export BUILD_DIR FLOW_HOME PLATFORM_DIR

OPENROAD    := openroad -no_init -exit
YOSYS       := yosys -q -c
STAGE       := flow/stage.sh

COMMON      := flow/settings.tcl flow/load.tcl
SDC         := sdc/rmu_func.sdc sdc/rmu_shift.sdc
RTL         := $(sort $(wildcard design.json rtl/*.sv rtl/*/*.sv) $(RTL_FILES))

PYTHON_EXE  ?= python3
KLAYOUT     := klayout -zz

.PHONY: synth floorplan pdn place scan placed cts shift-hold grt route post-extract post-route route-fix clock-eco clock-eco-extract clock-swap check-clock-slews check-clock-slews-bad final gds ci-flow check-floorplan check-floorplan-ci check-floorplan-bad route-estimate clock-slews clock-guides

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

synth:
	@$(STAGE) 1_synth $(BUILD_DIR)/1_synth.v flow/synth.tcl flow/settings.tcl $(RTL) -- $(YOSYS) flow/synth.tcl

floorplan: synth
	@$(STAGE) 2_floorplan $(BUILD_DIR)/2_floorplan.odb $(BUILD_DIR)/1_synth.v flow/floorplan.tcl $(COMMON) -- $(OPENROAD) flow/floorplan.tcl

pdn: floorplan
	@$(STAGE) 3_pdn $(BUILD_DIR)/3_pdn.odb $(BUILD_DIR)/2_floorplan.odb flow/pdn.tcl $(COMMON) -- $(OPENROAD) flow/pdn.tcl

place: pdn
	@$(STAGE) 4_place $(BUILD_DIR)/4_place.odb $(BUILD_DIR)/3_pdn.odb flow/place.tcl $(COMMON) $(SDC) -- $(OPENROAD) flow/place.tcl

scan: place
	@$(STAGE) 5_scan $(BUILD_DIR)/5_scan.odb $(BUILD_DIR)/4_place.odb flow/scan.tcl $(COMMON) -- $(OPENROAD) flow/scan.tcl

placed: scan
	@$(STAGE) 6_placed $(BUILD_DIR)/6_placed.odb $(BUILD_DIR)/5_scan.odb flow/placed.tcl flow/report.tcl \
	  scripts/layout_picture.py $(COMMON) $(SDC) -- $(OPENROAD) flow/placed.tcl

cts: placed
	@$(STAGE) 7_cts $(BUILD_DIR)/7_cts.odb $(BUILD_DIR)/6_placed.odb flow/cts.tcl flow/clone_gates.tcl flow/split_clock_nets.tcl $(COMMON) $(SDC) -- $(OPENROAD) flow/cts.tcl

shift-hold: cts
	@$(STAGE) 7_shift $(BUILD_DIR)/7_shift.odb $(BUILD_DIR)/7_cts.odb flow/shift_hold.tcl $(COMMON) $(SDC) -- $(OPENROAD) flow/shift_hold.tcl

grt: shift-hold
	@$(STAGE) 8_grt $(BUILD_DIR)/8_grt.odb $(BUILD_DIR)/7_shift.odb flow/grt.tcl $(COMMON) $(SDC) -- $(OPENROAD) flow/grt.tcl

# Detailed routing runs with jemalloc, at 8 threads. With glibc's
# allocator run 04's first iteration held 43.7 GB at 8 threads (47 GB in
# the machine); with jemalloc the same iteration peaked at 23.1 GB. Run
# 05 at 12 threads peaked at 45.9 GB, so the thread count is pinned at 8.
JEMALLOC    := /usr/lib/x86_64-linux-gnu/libjemalloc.so.2
ROUTE_ENV   := env THREADS=8 LD_PRELOAD=$(JEMALLOC)

route: grt
	@test -f $(JEMALLOC) || { echo "route: $(JEMALLOC) missing (apt package libjemalloc2)"; exit 1; }
	@$(STAGE) 9_route $(BUILD_DIR)/9_route.odb $(BUILD_DIR)/8_grt.odb flow/route.tcl $(COMMON) -- $(ROUTE_ENV) $(OPENROAD) flow/route.tcl

# Further router iterations on the routed database, outside the chain:
# in run 06 twelve of them took the count from 209 to 381, and the
# post-route stage runs the same router on the whole database again.
route-fix: route
	@$(STAGE) 9_fix $(BUILD_DIR)/9_fix.odb $(BUILD_DIR)/9_route.odb flow/route_fix.tcl flow/route_retry.tcl $(COMMON) -- $(ROUTE_ENV) $(OPENROAD) flow/route_fix.tcl

# The extraction runs in a session of its own, whose database is not
# written (flow/extract.tcl says why).
post-extract: route
	@$(STAGE) 9_post_extract $(BUILD_DIR)/9_post_before.spef $(BUILD_DIR)/9_route.odb flow/extract.tcl $(COMMON) -- \
	  env CHECKPOINT=9_route.odb SPEF=9_post_before.spef $(OPENROAD) flow/extract.tcl

post-route: post-extract
	@$(STAGE) 9_post $(BUILD_DIR)/9_post.odb $(BUILD_DIR)/9_route.odb $(BUILD_DIR)/9_post_before.spef flow/post_route.tcl flow/vt_swap.tcl $(COMMON) $(SDC) -- $(ROUTE_ENV) $(OPENROAD) flow/post_route.tcl

# Clock nets with an input pin (sink or tree-buffer input) over 57 ps at
# SS, TT or FF on the routed extraction get a copy of their driver beside
# the far loads, and the router routes the changed nets on the routed
# database (flow/clock_eco.tcl). With no such pin the stage copies the
# post-route database unchanged.
clock-eco: post-route
	@$(STAGE) 9_clock_eco $(BUILD_DIR)/9_clock_eco.odb $(BUILD_DIR)/9_post.odb $(BUILD_DIR)/9_post_before.spef \
	  flow/clock_eco.tcl flow/split_clock_nets.tcl flow/route_retry.tcl $(COMMON) $(SDC) -- $(ROUTE_ENV) $(OPENROAD) flow/clock_eco.tcl

# Parasitics of the clock ECO's database, in a session of its own, for
# the clock-pin reading after the ECO (make check-clock-slews)
clock-eco-extract: clock-eco
	@$(STAGE) 9_clock_eco_extract $(BUILD_DIR)/9_clock_eco.spef $(BUILD_DIR)/9_clock_eco.odb flow/extract.tcl $(COMMON) -- \
	  env CHECKPOINT=9_clock_eco.odb SPEF=9_clock_eco.spef $(OPENROAD) flow/extract.tcl

# Hold and setup repaired again by threshold swaps on the clock ECO's
# extraction, since the ECO moves clock arrivals (flow/clock_swap.tcl);
# no wire changes, so that extraction holds for the result
clock-swap: clock-eco-extract
	@$(STAGE) 9_clock_swap $(BUILD_DIR)/9_clock_swap.odb $(BUILD_DIR)/9_clock_eco.odb $(BUILD_DIR)/9_clock_eco.spef \
	  flow/clock_swap.tcl flow/vt_swap.tcl $(COMMON) $(SDC) -- env THREADS=8 $(OPENROAD) flow/clock_swap.tcl

# Every clock pin of the database after the clock ECO and its swaps (the
# final database's netlist and wires) on the ECO's extraction, which the
# swaps leave valid, in func and in shift mode,
# each at SS, TT and FF and each in a session of its own, against the
# SDC's 60 ps on clock paths; fails when any pin is over in any mode at
# any corner
check-clock-slews: clock-swap
	@status=0; for mode in func shift; do for corner in ss tt ff; do \
	  $(MAKE) --no-print-directory clock-slews CLOCK_SLEWS_ODB=9_clock_swap.odb \
	    CLOCK_SLEWS_PARASITICS=$(BUILD_DIR)/9_clock_eco.spef CLOCK_SLEWS_MODE=$$mode CLOCK_SLEWS_CORNER=$$corner \
	    CLOCK_SLEWS_STRICT=1 || status=1; \
	done; done; \
	if [ $$status -eq 0 ]; then echo "check-clock-slews: PASS"; else echo "check-clock-slews: FAIL"; fi; exit $$status

# The bad case: the post-route database ahead of the clock ECO, at SS in
# both modes, where the ECO found pins over the limit; the check must
# fail in each mode on a count of pins over, not on a missing file or an
# unread pin
check-clock-slews-bad: post-route
	@for mode in func shift; do \
	  if $(MAKE) --no-print-directory clock-slews CLOCK_SLEWS_ODB=9_post.odb \
	      CLOCK_SLEWS_PARASITICS=$(BUILD_DIR)/9_post_before.spef CLOCK_SLEWS_MODE=$$mode CLOCK_SLEWS_CORNER=ss \
	      CLOCK_SLEWS_STRICT=1; then \
	    echo "check-clock-slews-bad: the check passed on the post-route database in $$mode mode"; exit 1; fi; \
	  grep -q "^clock-slews: $$mode/ss: FAIL, [1-9][0-9]* clock pins over" $(BUILD_DIR)/9_post_clock_slews_$${mode}_ss.log \
	    || { echo "check-clock-slews-bad: the check failed in $$mode mode without a count of pins over"; exit 1; }; \
	done; \
	echo "check-clock-slews-bad: the check fails on the post-route database in both modes, as it must"

final: clock-swap
	@$(STAGE) 10_final $(BUILD_DIR)/final.odb $(BUILD_DIR)/9_clock_swap.odb flow/final.tcl $(COMMON) -- \
	  env FINAL_INPUT=9_clock_swap.odb $(OPENROAD) flow/final.tcl

# The stream reads the cells' LEF paths relative to the DEF's folder, so
# the layer technology file is generated there.
gds: final
	@$(STAGE) 11_gds $(BUILD_DIR)/final.gds $(BUILD_DIR)/final.def flow/gds.sh scripts/gds_picture.py -- sh flow/gds.sh

# ----------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------

# On the power grid's database: every endpoint constrained, every query
# matched, macros legal and every supply pin connected, in both modes
# (CI_CHECKPOINT=4_place.odb reads the placed database instead)
CI_CHECKPOINT ?= 3_pdn.odb

ci-flow: pdn
	MODE=func  THREADS=1 CHECKPOINT=$(CI_CHECKPOINT) $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(BUILD_DIR)/ci_func.log | grep '^ci: '; \
	  grep -q '^ci: func passed' $(BUILD_DIR)/ci_func.log
	MODE=shift THREADS=1 CHECKPOINT=$(CI_CHECKPOINT) $(OPENROAD) flow/ci_check.tcl 2>&1 | tee $(BUILD_DIR)/ci_shift.log | grep '^ci: '; \
	  grep -q '^ci: shift passed' $(BUILD_DIR)/ci_shift.log

check-floorplan: placed
	THREADS=1 $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan.log | grep '^check: '; \
	  grep -q '^check: PASS' $(BUILD_DIR)/check_floorplan.log

# In CI the check reads the database after scan stitching, ahead of repair
check-floorplan-ci: scan
	THREADS=1 CHECKPOINT=5_scan.odb $(OPENROAD) scripts/check_floorplan.tcl 2>&1 | tee $(BUILD_DIR)/check_floorplan_ci.log | grep '^check: '; \
	  grep -q '^check: PASS' $(BUILD_DIR)/check_floorplan_ci.log

# The bad case moves the fabric link to the east edge in the settings,
# so the check must fail on the pin sides.
check-floorplan-bad: scan
	THREADS=1 CHECKPOINT=5_scan.odb FLOW_SETTINGS=tests/cases/wrong_pin_side.tcl $(OPENROAD) scripts/check_floorplan.tcl 2>&1 \
	  | tee $(BUILD_DIR)/check_floorplan_bad.log | grep '^check: '; \
	  grep -q '^check: FAIL.*pin' $(BUILD_DIR)/check_floorplan_bad.log

# Congestion of the placed database, without detailed routing
route-estimate: placed
	$(OPENROAD) flow/route_estimate.tcl > $(BUILD_DIR)/6_placed_grt.log 2>&1; \
	  sed -n '/Final congestion report/,/Total wirelength/p' $(BUILD_DIR)/6_placed_grt.log

# Transition of every clock pin at one corner in one mode, for a
# database of the build folder, in a session with that corner alone. The
# stages' own slew reports count clock-buffer inputs against the data
# limit.
CLOCK_SLEWS_ODB        ?= 8_grt.odb
CLOCK_SLEWS_PARASITICS ?= global_routing
CLOCK_SLEWS_MODE       ?= func
CLOCK_SLEWS_CORNER     ?= tt
CLOCK_SLEWS_STRICT     ?= 0
CLOCK_SLEWS_NAME        = $(basename $(CLOCK_SLEWS_ODB))_clock_slews_$(CLOCK_SLEWS_MODE)_$(CLOCK_SLEWS_CORNER)

clock-slews:
	CHECKPOINT=$(CLOCK_SLEWS_ODB) PARASITICS=$(CLOCK_SLEWS_PARASITICS) MODE=$(CLOCK_SLEWS_MODE) CORNER=$(CLOCK_SLEWS_CORNER) \
	  STRICT=$(CLOCK_SLEWS_STRICT) THREADS=4 REPORT=$(CLOCK_SLEWS_NAME).rpt \
	  $(OPENROAD) scripts/clock_pin_slews.tcl > $(BUILD_DIR)/$(CLOCK_SLEWS_NAME).log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/$(CLOCK_SLEWS_NAME).log; exit 1; }
	@grep '^clock-slews: ' $(BUILD_DIR)/$(CLOCK_SLEWS_NAME).log

# Global-route guides of the leaf and the other clock nets by layer, for a
# database of the build folder that holds guides
CLOCK_GUIDES_ODB ?= 8_grt.odb

clock-guides:
	CHECKPOINT=$(CLOCK_GUIDES_ODB) THREADS=1 $(OPENROAD) scripts/clock_guide_layers.tcl \
	  > $(BUILD_DIR)/$(basename $(CLOCK_GUIDES_ODB))_clock_guides.log 2>&1 \
	  || { tail -5 $(BUILD_DIR)/$(basename $(CLOCK_GUIDES_ODB))_clock_guides.log; exit 1; }
	@grep '^guides: ' $(BUILD_DIR)/$(basename $(CLOCK_GUIDES_ODB))_clock_guides.log
