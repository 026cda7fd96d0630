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

# The whole sign-off on the rebuilt GDS, then the project's own checks.
# Every step runs, and the target fails if any of them failed.
signoff: gds
	status=0; \
	$(SIGNOFF) -j 8 --out build/signoff/rmu || status=1; \
	$(MAKE) scan-shift-sim || status=1; \
	$(MAKE) four-state-sim || status=1; \
	$(MAKE) check-targets || status=1; \
	exit $$status

include murphi/model.mk
