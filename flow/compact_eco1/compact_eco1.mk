# Release 2.1: the burst cut-off flag in STATUS, made as a metal-only ECO on release 2.0's final
# database with its spare cells. Its RTL, model and tests are the patches in eco/compact_eco1/,
# applied to a copy of release 2.0's tree, which is release 1.1's patched tree.

CEC_DIR     := build/compact_eco1
CEC_TREE    := $(CEC_DIR)/tree
CEC_FLOW    := $(CEC_DIR)/flow
CEC_PATCHES := $(sort $(wildcard eco/compact_eco1/*.patch))
CEC_RTL      = $(addprefix $(CEC_TREE)/,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))

.PHONY: compact-eco1-tree compact-eco1-synth

compact-eco1-tree: $(CEC_DIR)/tree.done
compact-eco1-synth: $(CEC_FLOW)/synth.v

# The patched copy of release 2.0's tree, its vectors from the patched model, and design
# descriptions whose paths point into it
$(CEC_DIR)/tree.done: $(ECO_DIR)/tree.done $(CEC_PATCHES) scripts/eco_designs.py
	rm -rf $(CEC_TREE) $(CEC_DIR)/designs
	mkdir -p $(CEC_TREE)
	cd $(ECO_TREE) && cp -r --parents rtl model tests tb design.json designs $(abspath $(CEC_TREE))
	for file in $(CEC_PATCHES); do \
	  patch -d $(CEC_TREE) -p1 --no-backup-if-mismatch --quiet < $$file || { echo "$$file does not apply"; exit 1; }; \
	done
	cd $(CEC_TREE) && python3 model/gen_cases.py > gen_cases.log || { tail -n 20 gen_cases.log; exit 1; }
	cd $(CEC_TREE) && python3 model/gen_product_cases.py > gen_product_cases.log || { tail -n 20 gen_product_cases.log; exit 1; }
	cd $(CEC_TREE) && python3 model/test_model.py > test_model.log 2>&1 || { tail -n 20 test_model.log; exit 1; }
	python3 scripts/eco_designs.py --tree $(CEC_TREE) --out $(CEC_DIR)
	touch $@

# Synthesis of the patched RTL, the reference of the equivalence checks
$(CEC_FLOW)/synth.v: $(CEC_DIR)/tree.done tools/synth.tcl $(FLOW_SDC) flow/settings.tcl
	@rm -rf $(CEC_FLOW)/synth_hints
	@mkdir -p $(CEC_FLOW)/logs $(CEC_FLOW)/reports
	$(call synthesize,$@,$(CEC_FLOW)/reports,$(CEC_FLOW)/synth_hints,$(TAPS_PER_ARM)) > $(CEC_FLOW)/logs/synth.log 2>&1 \
	  || { tail -n 20 $(CEC_FLOW)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(CEC_FLOW)/logs/synth.log

$(CEC_FLOW)/synth.v: FLOW_RTL = $(CEC_RTL)

# The probe: a synthesis of the same RTL with (* keep *) on the signals that the ECO connects to,
# so that they stand as nets whose functions the patch finder looks for among release 2.0's nets
CEC_PROBE      := $(CEC_DIR)/probe
CEC_PROBE_KEEP := balas_req.cut_off balas_req.word_value balas_req.read_data \
  config_regs.status_write config_regs.status_select config_regs.register_data
CEC_PROBE_RTL   = $(addprefix $(CEC_PROBE)/rtl/,$(notdir $(CEC_RTL)))

$(CEC_PROBE)/synth.v: $(CEC_DIR)/tree.done scripts/probe_rtl.py flow/compact_eco1/compact_eco1.mk tools/synth.tcl $(FLOW_SDC) flow/settings.tcl
	@rm -rf $(CEC_PROBE)
	python3 scripts/probe_rtl.py --out $(CEC_PROBE)/rtl $(addprefix --keep ,$(CEC_PROBE_KEEP)) $(CEC_RTL)
	@mkdir -p $(CEC_PROBE)/reports
	$(call synthesize,$@,$(CEC_PROBE)/reports,$(CEC_PROBE)/synth_hints,$(TAPS_PER_ARM)) > $(CEC_PROBE)/synth.log 2>&1 \
	  || { tail -n 20 $(CEC_PROBE)/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(CEC_PROBE)/synth.log

$(CEC_PROBE)/synth.v: FLOW_RTL = $(CEC_PROBE_RTL)

# The patch: the flag's nets among release 2.0's by proof, mapped onto the spare cells of the group
# nearest config_regs, and checked against the probe
CEC_BASE := $(COMPACT_FLOW)

$(CEC_FLOW)/patch/spare_eco.patch: scripts/spare_eco.py scripts/eco_patch.py $(CONE_PROVER) $(CEC_PROBE)/synth.v \
    $(CEC_BASE)/final.odb
	@rm -rf $(CEC_FLOW)/patch
	@mkdir -p $(CEC_FLOW)/logs
	python3 scripts/spare_eco.py --old $(CEC_BASE)/final.v --probe $(CEC_PROBE)/synth.v --defin $(CEC_BASE)/final.def \
	  --floorplan $(CEC_BASE)/reports/floorplan.json $(addprefix --lib ,$(FLOW_LIBS)) --prover $(CONE_PROVER) \
	  --out $(CEC_FLOW)/patch > $(CEC_FLOW)/logs/spare_eco.log 2>&1 \
	  || { tail -n 30 $(CEC_FLOW)/logs/spare_eco.log; rm -f $@; exit 1; }
	@sed -n '/^Spares used/,/^$$/p' $(CEC_FLOW)/patch/spare_eco_report.txt

# Layout stages on release 2.0's final database and parasitics
CEC_STAGE_ENV = FLOW_BUILD=$(CEC_FLOW) FLOW_SETTINGS=flow/compact/settings.tcl

define cec_stage
	@mkdir -p $(CEC_FLOW)/logs $(CEC_FLOW)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(CEC_FLOW)/logs/$(1).log 2>&1; then \
	  tail -n 40 $(CEC_FLOW)/logs/$(1).log; echo "== $(1) failed, log in $(CEC_FLOW)/logs/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(CEC_FLOW)/reports/stage_times.txt
endef

$(CEC_FLOW)/eco_global_route.odb: flow/compact_eco1/edit.tcl $(CEC_FLOW)/patch/spare_eco.patch $(FLOW_SCRIPTS)
	$(call cec_stage,eco_edit,$(CEC_STAGE_ENV) ECO_START=$(CEC_BASE)/final.odb ECO_START_SPEF=$(CEC_BASE)/final.spef \
	  ECO_PATCH=$(CEC_FLOW)/patch/spare_eco.patch $(LAYOUT_ROUTE_RUN) flow/compact_eco1/edit.tcl)
	@cat $(CEC_FLOW)/reports/eco_global_route_timing.txt

$(CEC_FLOW)/eco_route.odb: flow/compact_eco1/route.tcl $(CEC_FLOW)/eco_global_route.odb
	$(call cec_stage,eco_route,$(CEC_STAGE_ENV) $(LAYOUT_ROUTE_RUN) flow/compact_eco1/route.tcl)
	@cat $(CEC_FLOW)/reports/eco_route_drc.txt

# The routed ECO times on the sign-off's parasitics, OpenROAD's extraction of its routed DEF, as
# release 2.0 does (FLOW_EXTRACTION in flow/compact/compact.mk). The final stage changes no wire.
$(CEC_FLOW)/routed.spef: $(CEC_FLOW)/eco_route.odb flow/write_def.tcl flow/extract.tcl
	DEF_STAGE=eco_route DEF_OUT=$(CEC_FLOW)/routed.def $(CEC_STAGE_ENV) $(LAYOUT_RUN) flow/write_def.tcl \
	  > $(CEC_FLOW)/logs/routed_def.log 2>&1 || { tail -n 20 $(CEC_FLOW)/logs/routed_def.log; exit 1; }
	$(call cec_stage,extract,EXTRACT_DEF=$(CEC_FLOW)/routed.def EXTRACT_SPEF=$@ $(CEC_STAGE_ENV) \
	  openroad -threads $(ROUTE_THREADS) -exit flow/extract.tcl)

$(CEC_FLOW)/final.odb: flow/compact_eco1/final.tcl $(CEC_FLOW)/eco_route.odb $(CEC_FLOW)/routed.spef
	$(call cec_stage,eco_final,$(CEC_STAGE_ENV) FLOW_ROUTED_SPEF=$(CEC_FLOW)/routed.spef ECO_USED=$(CEC_FLOW)/patch/used_spares.txt $(LAYOUT_ROUTE_RUN) flow/compact_eco1/final.tcl)
	@cat $(CEC_FLOW)/reports/final_drc.txt $(CEC_FLOW)/reports/final_timing.txt

$(CEC_FLOW)/final.def $(CEC_FLOW)/final.v $(CEC_FLOW)/final.spef: $(CEC_FLOW)/final.odb

$(CEC_FLOW)/final.gds: $(CEC_FLOW)/final.odb flow/gds.py
	$(call cec_stage,eco_gds,$(PYTHON_EXE) flow/gds.py --def $(CEC_FLOW)/final.def $(GDS_INPUTS) --out $@)

$(CEC_FLOW)/final.png: $(CEC_FLOW)/final.odb flow/picture.tcl
	$(call cec_stage,eco_picture,FLOW_DEF=$(CEC_FLOW)/final.def FLOW_IMAGE=$(abspath $@) $(DRAW_RUN) flow/picture.tcl)

# Release 2.0's stages run in a make of their own, so its final database is brought up to date first.
# The synthesis of the patched RTL is the sign-off's reference, which no layout stage reads.
.PHONY: compact-eco1 compact-eco1-clock-report
compact-eco1:
	$(MAKE) --no-print-directory compact-final
	$(MAKE) --no-print-directory $(CEC_FLOW)/synth.v $(CEC_FLOW)/final.gds $(CEC_FLOW)/final.png

# The clock report times the tree on the same extraction
compact-eco1-clock-report: $(CEC_FLOW)/final.odb $(CEC_FLOW)/routed.spef
	CLOCK_STAGE=final $(CEC_STAGE_ENV) FLOW_ROUTED_SPEF=$(CEC_FLOW)/routed.spef $(LAYOUT_TREE_RUN) scripts/clock_report.tcl \
	  > $(CEC_FLOW)/logs/clock_report.log 2>&1 || { tail -n 20 $(CEC_FLOW)/logs/clock_report.log; exit 1; }
	@cat $(CEC_FLOW)/reports/clock_final.txt

# The bench of the patched RTL through the sign-off command, at the three sizes, as CI runs it
.PHONY: compact-eco1-signoff-function compact-eco1-checks compact-eco1-same-cells compact-eco1-views
compact-eco1-signoff-function: $(CEC_DIR)/tree.done
	signoff run signoff/balas_req_compact_eco1.toml --only lock,design,bench -j 8
	signoff run signoff/balas_req_compact_eco1_taps1.toml --only lock,design,bench -j 8
	signoff run signoff/balas_req_compact_eco1_taps3.toml --only lock,design,bench -j 8

# The ECO changes no cell, so the Vt mix and the leakage must be release 2.0's to the last digit.
# The first line of each report names its input and is left out.
compact-eco1-same-cells: $(CEC_FLOW)/final.odb $(COMPACT_FLOW)/final.odb
	@failed=0; \
	for release in compact compact_eco1; do \
	  flow=build/$$release/flow; \
	  $(MAKE) --no-print-directory vt-mix DEF=$$flow/final.def CHECK_DIR=$(CEC_DIR)/same/$$release > /dev/null \
	    || failed=1; \
	  $(MAKE) --no-print-directory leakage NETLIST=$$flow/final.v CHECK_DIR=$(CEC_DIR)/same/$$release > /dev/null \
	    || failed=1; \
	done; \
	for report in vt_mix leakage; do \
	  grep -v '^\[INFO\|^\[WARNING\|^Warning' $(CEC_DIR)/same/compact/$$report.log | tail -n +2 > $(CEC_DIR)/same/$$report.2.0; \
	  grep -v '^\[INFO\|^\[WARNING\|^Warning' $(CEC_DIR)/same/compact_eco1/$$report.log | tail -n +2 > $(CEC_DIR)/same/$$report.2.1; \
	  test -s $(CEC_DIR)/same/$$report.2.1 || { echo "SAME CELLS FAIL: no $$report report"; failed=1; }; \
	  if diff $(CEC_DIR)/same/$$report.2.0 $(CEC_DIR)/same/$$report.2.1; then \
	    echo "$$report: release 2.1 equals release 2.0"; \
	  else \
	    echo "SAME CELLS FAIL: $$report differs from release 2.0's"; failed=1; \
	  fi; \
	done; \
	exit $$failed

# The project's own checks on the ECO database. Every step runs, and the target fails if any failed.
compact-eco1-checks: $(CEC_FLOW)/final.odb compact-eco1-clock-report
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(CEC_FLOW)/final.def --settings flow/compact/settings.tcl \
	  --outline $(COMPACT_FLOW)/reports/floorplan.json --used-spares $(CEC_FLOW)/patch/used_spares.txt || failed=1; \
	python3 scripts/check_floorplan.py --def $(CEC_FLOW)/final.def --settings flow/compact/settings.tcl \
	  --outline $(COMPACT_FLOW)/reports/floorplan.json --used-spares $(CEC_FLOW)/patch/used_spares.txt --self-test \
	  > $(CEC_DIR)/floorplan_selftest.log 2>&1 || { tail -n 20 $(CEC_DIR)/floorplan_selftest.log; failed=1; }; \
	$(MAKE) --no-print-directory reset-random RESET_DESIGN=$(CEC_DIR)/design.json RESET_DIR=$(CEC_DIR)/reset \
	  || failed=1; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(CEC_FLOW)/final.v SCAN_RECORD=$(COMPACT_FLOW)/reports/scan_chains.txt \
	  SCAN_CHAIN_ARGS="--joined-spares=$$(sed -n 's/^Scan: \([^ ]*\) joins the chain.*/\1/p' $(CEC_FLOW)/patch/spare_eco_report.txt)" \
	  CHECK_DIR=$(CEC_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(CEC_RTL)" CHECK_DIR=$(CEC_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop-netlist NETLIST=$(CEC_FLOW)/final.v CHECK_DIR=$(CEC_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory compact-eco1-same-cells || failed=1; \
	exit $$failed

# Hand-off views of release 2.1, from the ECO database by the rules of release 1.0's views
CEC_VIEW_INPUTS := $(addprefix $(CEC_FLOW)/,final.odb final.def final.v final.spef final.gds)

compact-eco1-views: $(CEC_FLOW)/final.gds
	$(MAKE) --no-print-directory views FLOW_DIR=$(CEC_FLOW) FLOW_SETTINGS=flow/compact/settings.tcl \
	  VIEWS_DIR=$(CEC_DIR)/views $(addprefix -o ,$(CEC_VIEW_INPUTS))

# The run record's close-up of the change: used spares, new nets and release 2.0's changed nets over the
# dimmed layout, with the inset of the whole die in its lower right corner
.PHONY: compact-eco1-doc-picture
compact-eco1-doc-picture: $(CEC_FLOW)/final.odb flow/compact_eco1/closeup.tcl
	FLOW_SETTINGS=flow/compact/settings.tcl FLOW_DEF=$(CEC_FLOW)/final.def FLOW_IMAGE=$(abspath $(CEC_FLOW)/closeup.png) \
	  FLOW_INSET=$(abspath $(CEC_FLOW)/closeup_die.png) \
	  ECO_RECORD=$(CEC_FLOW)/reports/eco_edit.txt ECO_USED=$(CEC_FLOW)/patch/used_spares.txt ECO_PREFIX=cutoff_ \
	  CLOSEUP_MARGIN=3 $(DRAW_RUN) flow/compact_eco1/closeup.tcl > $(CEC_FLOW)/logs/closeup.log 2>&1 \
	  || { tail -n 20 $(CEC_FLOW)/logs/closeup.log; exit 1; }
	convert $(CEC_FLOW)/closeup.png \( $(CEC_FLOW)/closeup_die.png -bordercolor gray60 -border 2 \) \
	  -gravity southeast -geometry +12+12 -composite -resize 1400x -colors 64 doc/images/eco_closeup_compact.png
include eco/compact_eco1/faults.mk
