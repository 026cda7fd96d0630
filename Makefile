# ----------------------------------------------------------------------
# Makefile : build targets of the remap unit
# ----------------------------------------------------------------------

.PHONY: all
all: placed

include flow/flow.mk

# ----------------------------------------------------------------------
# Verification
# ----------------------------------------------------------------------

SIGNOFF := signoff run signoff/rmu.toml

.PHONY: ci bench mutants model signoff-early

ci:
	sh tests/ci.sh

bench:
	$(SIGNOFF) --only lock,design,bench --out build/signoff/bench

mutants:
	$(SIGNOFF) --only mutants,coverage --out build/signoff/mutants

signoff-early: placed
	$(SIGNOFF) --early build/rmu/6_placed.odb --out build/signoff/early

include murphi/model.mk
