# ----------------------------------------------------------------------
# Makefile : build targets of the remap unit
# ----------------------------------------------------------------------

.PHONY: all
all: placed

include flow/flow.mk
include scripts/targets.mk
include scripts/gatesim.mk
include scripts/pictures.mk
include flow/views.mk
include eco/eco.mk

# ----------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------

SIGNOFF := signoff run signoff/rmu.toml

.PHONY: ci bench mutants model signoff-early signoff

ci:
	sh tests/ci.sh

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants,coverage --out build/signoff/mutants

signoff-early: placed
	$(SIGNOFF) --early build/rmu/6_placed.odb --out build/signoff/early

# The whole sign-off of both steppings: stepping A rebuilt to its GDS and
# signed off with the project's own checks on it (signoff-a), then
# stepping B built by the ECO on A's routed database and signed off with
# its own checks (signoff-b), then the hand-off views of both. The two
# branches run one after the other: on the 47 GB build machine the ECO's
# detailed router held 37.2 GB at 4 threads (run 16) and was killed for
# want of memory beside stepping A's sign-off run. Thread and job counts
# are pinned. Every step runs, and the target fails if any of them
# failed. Each sign-off run writes its figures to runs/signoff.csv.
SIGNOFF_A_JOBS ?= 8
SIGNOFF_B_JOBS ?= 8

.PHONY: signoff-a signoff-b

signoff: gds
	status=0; \
	$(MAKE) signoff-a || status=1; \
	$(MAKE) signoff-b ECO_THREADS=8 || status=1; \
	$(MAKE) views || status=1; \
	exit $$status

signoff-a: gds
	status=0; \
	$(SIGNOFF) -j $(SIGNOFF_A_JOBS) --record --out build/signoff/rmu || status=1; \
	$(MAKE) scan-shift-sim || status=1; \
	$(MAKE) four-state-sim || status=1; \
	$(MAKE) check-targets || status=1; \
	$(MAKE) check-floorplan || status=1; \
	$(MAKE) check-floorplan-bad || status=1; \
	$(MAKE) check-clock-slews || status=1; \
	$(MAKE) check-clock-slews-bad || status=1; \
	exit $$status

signoff-b: gds
	status=0; \
	$(MAKE) eco || status=1; \
	signoff run signoff/rmu_b.toml -j $(SIGNOFF_B_JOBS) --record --out build/signoff/rmu_b || status=1; \
	$(MAKE) check-eco || status=1; \
	$(MAKE) scan-shift-sim-b || status=1; \
	$(MAKE) four-state-sim-b || status=1; \
	exit $$status

include murphi/model.mk
