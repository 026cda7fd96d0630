# ----------------------------------------------------------------------
# views.mk : hand-off views of each stepping
# ----------------------------------------------------------------------

VIEWS_FROM    ?= build/rmu
VIEWS_DIR     ?= build/views/rmu
VIEWS_B_FROM  ?= build/rmu_b
VIEWS_B_DIR   ?= build/views/rmu_b
VIEWS_THREADS ?= 2
FLOW_HOME     ?= /opt/orfs/flow
PLATFORM_DIR  ?= $(FLOW_HOME)/platforms/asap7
export FLOW_HOME PLATFORM_DIR

VIEWS_SCRIPTS := flow/views.tcl flow/load.tcl flow/settings.tcl
VIEWS_RUN     := env THREADS=$(VIEWS_THREADS) openroad -no_init -exit flow/views.tcl

.PHONY: views views-a views-b views-bad

views: views-a views-b

# ----------------------------------------------------------------------
# Rules of one stepping
# ----------------------------------------------------------------------

# $(1) view name, $(2) source folder, $(3) view folder, $(4) func SDC,
# $(5) shift SDC. Each OpenROAD session logs to $(3)/log/STEP.log.
define view_rules

$(3)/$(1).gds: $(2)/final.gds
	@mkdir -p $(3)
	cp $$< $$@

$(3)/$(1).v: $(2)/final.v
	@mkdir -p $(3)
	cp $$< $$@

$(3)/$(1).lef: $(2)/final.odb $(VIEWS_SCRIPTS)
	@mkdir -p $(3)/log
	VIEW_STEP=lef VIEW_NAME=$(1) VIEW_SOURCE=$(2) VIEW_DIR=$(3) $(VIEWS_RUN) > $(3)/log/lef.log 2>&1 \
	  || { tail -20 $(3)/log/lef.log; rm -f $$@; exit 1; }
	@grep '^views: ' $(3)/log/lef.log

# The kit's extraction rules hold one process corner, so the fast file is
# a copy of the slow one.
$(3)/$(1)_rcmax.spef: $(2)/final.odb $(VIEWS_SCRIPTS)
	@mkdir -p $(3)/log
	VIEW_STEP=spef VIEW_NAME=$(1) VIEW_SOURCE=$(2) VIEW_DIR=$(3) $(VIEWS_RUN) > $(3)/log/spef.log 2>&1 \
	  || { tail -20 $(3)/log/spef.log; rm -f $$@; exit 1; }
	@grep '^views: ' $(3)/log/spef.log

$(3)/$(1)_rcmin.spef: $(3)/$(1)_rcmax.spef
	cp $$< $$@

# write_timing_model counts an input's driving cell into every arc of the
# model, so the models are written from a copy of the func SDC without
# set_driving_cell.
$(3)/work/$(1)_func_model.sdc: $(4)
	@mkdir -p $(3)/work
	sed '/^ *set_driving_cell /d' $$< > $$@
	! grep -q set_driving_cell $$@

$(3)/$(1)_%.lib: $(3)/work/$(1)_func_model.sdc $(3)/$(1)_rcmax.spef $(3)/$(1)_rcmin.spef $(2)/final.odb $(VIEWS_SCRIPTS)
	VIEW_STEP=liberty VIEW_CORNER=$$* VIEW_SDC=$$< VIEW_NAME=$(1) VIEW_SOURCE=$(2) VIEW_DIR=$(3) $(VIEWS_RUN) \
	  > $(3)/log/liberty_$$*.log 2>&1 || { tail -20 $(3)/log/liberty_$$*.log; rm -f $$@; exit 1; }
	@grep '^views: ' $(3)/log/liberty_$$*.log

$(3)/$(1)_func.sdc: $(4)
$(3)/$(1)_shift.sdc: $(5)
$(3)/$(1)_func.sdc $(3)/$(1)_shift.sdc: $(3)/$(1)_rcmax.spef $(3)/$(1)_rcmin.spef $(2)/final.odb $(VIEWS_SCRIPTS)
	VIEW_STEP=sdc VIEW_MODE=$$(patsubst $(1)_%.sdc,%,$$(@F)) VIEW_SDC=$$(firstword $$(filter %.sdc,$$^)) \
	  VIEW_NAME=$(1) VIEW_SOURCE=$(2) VIEW_DIR=$(3) $(VIEWS_RUN) > $(3)/log/sdc_$$(@F).log 2>&1 \
	  || { tail -20 $(3)/log/sdc_$$(@F).log; rm -f $$@; exit 1; }
	@grep '^views: ' $(3)/log/sdc_$$(@F).log

$(1)_VIEWS := $(addprefix $(3)/$(1),.gds .v .lef _rcmax.spef _rcmin.spef _ss.lib _tt.lib _ff.lib _func.sdc _shift.sdc)

endef

# ----------------------------------------------------------------------
# Stepping A and stepping B
# ----------------------------------------------------------------------

$(eval $(call view_rules,rmu,$(VIEWS_FROM),$(VIEWS_DIR),sdc/rmu_func.sdc,sdc/rmu_shift.sdc))
$(eval $(call view_rules,rmu_b,$(VIEWS_B_FROM),$(VIEWS_B_DIR),sdc/rmu_b_func.sdc,sdc/rmu_b_shift.sdc))

views-a: $(rmu_VIEWS)
	@ls -l $^

views-b: $(rmu_b_VIEWS)
	@ls -l $^

# ----------------------------------------------------------------------
# Check of the abstract
# ----------------------------------------------------------------------

# The case has no VSS pin, so the supply check must stop on it.
views-bad:
	@mkdir -p $(VIEWS_DIR)/log
	VIEW_STEP=supply VIEW_LEF=tests/cases/abstract_no_vss.lef $(VIEWS_RUN) > $(VIEWS_DIR)/log/views_bad.log 2>&1; \
	  status=$$?; grep -E '^(views|Error)' $(VIEWS_DIR)/log/views_bad.log; \
	  test $$status -ne 0 && grep -q 'has no pin VSS' $(VIEWS_DIR)/log/views_bad.log
