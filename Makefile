# ----------------------------------------------------------------------
# Makefile : build targets of the remap unit
# ----------------------------------------------------------------------

.PHONY: all
all: placed

include flow/flow.mk
