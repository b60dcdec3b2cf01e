# Hand-off views of the routed block, written by laypnr with flow/views.tcl from the routed database

VIEWS_DIR     ?= build/views
VIEWS_CORNERS := SS TT FF
VIEWS_BASE    := $(VIEWS_DIR)/$(FLOW_TOP)
VIEWS_LIBS    := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_BASE)_$(corner).lib)
VIEWS_FILES   := $(addprefix $(VIEWS_BASE),.gds .lef .v .spef _func.sdc _shift.sdc) $(VIEWS_LIBS)
VIEWS_SDC     := $(VIEWS_DIR)/work/timing_model.sdc
VIEWS_MODELS  := $(foreach corner,$(VIEWS_CORNERS),$(corner)=$(VIEWS_BASE)_$(corner).lib)
VIEWS_CHECK   := python3 scripts/check_views.py --netlist $(VIEWS_BASE).v

# One laypnr session, its log in work/ and its run time added to work/times.txt
define views_step
	@mkdir -p $(VIEWS_DIR)/work
	@start=$$(date +%s); \
	if ! FLOW_BUILD=$(FLOW_DIR) $(2) $(LAYOUT_RUN) flow/views.tcl \
	  > $(VIEWS_DIR)/work/$(1).log 2>&1; then \
	  tail -n 30 $(VIEWS_DIR)/work/$(1).log; echo "== views $(1) failed, log in $(VIEWS_DIR)/work/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(VIEWS_DIR)/work/times.txt
endef

.PHONY: views check-views check-views-selftest

views: $(VIEWS_FILES)
	@$(VIEWS_CHECK) --lef $(VIEWS_BASE).lef --lib $(VIEWS_MODELS)

check-views:
	@$(VIEWS_CHECK) --lef $(VIEWS_BASE).lef --lib $(VIEWS_MODELS)

# Copies of the routed results and the constraints
$(VIEWS_BASE).gds: $(FLOW_DIR)/final.gds
$(VIEWS_BASE).v: $(FLOW_DIR)/final.v
$(VIEWS_BASE).spef: $(FLOW_DIR)/final.spef
$(VIEWS_BASE)_func.sdc: $(FLOW_FUNC_SDC)
$(VIEWS_BASE)_shift.sdc: constraints/shift.sdc
$(VIEWS_BASE).gds $(VIEWS_BASE).v $(VIEWS_BASE).spef $(VIEWS_BASE)_func.sdc $(VIEWS_BASE)_shift.sdc:
	@mkdir -p $(VIEWS_DIR)
	cp $< $@

$(VIEWS_BASE).lef: flow/views.tcl flow/settings.tcl flow/common.tcl $(FLOW_DIR)/final.odb
	$(call views_step,lef,VIEWS_LEF=$@)

# The timing models' constraints: the functional ones without the outside driver
$(VIEWS_SDC): $(FLOW_FUNC_SDC)
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

$(VIEWS_BASE)_%.lib: flow/views.tcl flow/settings.tcl flow/common.tcl $(FLOW_DIR)/final.odb $(FLOW_DIR)/final.spef $(VIEWS_SDC)
	$(call views_step,lib_$*,VIEWS_CORNER=$* VIEWS_SDC=$(VIEWS_SDC) VIEWS_LIB=$@)

# The check must reject an abstract without one of the ports, and a fast model that is no faster
# than the slow one
VIEWS_BAD := $(VIEWS_DIR)/work/selftest

check-views-selftest: $(VIEWS_FILES)
	@mkdir -p $(VIEWS_BAD)
	@sed '/^  PIN out_valid$$/,/^  END out_valid$$/d' $(VIEWS_BASE).lef > $(VIEWS_BAD)/no_pin.lef
	@if $(VIEWS_CHECK) --lef $(VIEWS_BAD)/no_pin.lef --lib $(VIEWS_MODELS); then \
	  echo "the views check passed an abstract without out_valid"; exit 1; \
	fi
	@if $(VIEWS_CHECK) --lef $(VIEWS_BASE).lef --lib SS=$(VIEWS_BASE)_SS.lib FF=$(VIEWS_BASE)_SS.lib; then \
	  echo "the views check passed the slow model as the fast one"; exit 1; \
	fi
	@echo "the views check rejects a missing pin and a fast model as slow as the slow one"
