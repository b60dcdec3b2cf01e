# Release 1.1's functional ECO on release 1.0's final database: the netlist patch, its layout stages,
# checks and views. The Makefile no longer includes this file, since release 1.1 is laid out anew
# (eco/eco1.mk); the rules run as they stand at commit 4cb60fb, with `make eco1` there.

ifndef ECO_BASE
ECO_BASE     := $(FLOW_DIR)
endif
ECO_STAGE_ENV = FLOW_BUILD=$(ECO_FLOW)

# One ECO stage: its log in the ECO's logs/, its run time added to its reports/stage_times.txt
define eco_stage
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(ECO_FLOW)/logs/$(1).log 2>&1; then \
	  tail -n 40 $(ECO_FLOW)/logs/$(1).log; echo "== $(1) failed, log in $(ECO_FLOW)/logs/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(ECO_FLOW)/reports/stage_times.txt
endef

.PHONY: eco1-synth eco1-patch eco1-patch-selftest eco1 eco1-views eco1-clock-report eco1-checks

eco1-synth: $(ECO_FLOW)/synth.v
eco1-patch: $(ECO_FLOW)/patch/eco1.patch
eco1: $(ECO_FLOW)/final.gds $(ECO_FLOW)/final.png $(ECO_FLOW)/reference/patched.v

# Synthesis of the patched RTL, the reference of the equivalence checks and of the patch
$(ECO_FLOW)/synth.v: $(ECO_DIR)/tree.done tools/synth.tcl $(FLOW_SDC) flow/settings.tcl
	@rm -rf $(ECO_FLOW)/synth_hints
	@mkdir -p $(ECO_FLOW)/logs $(ECO_FLOW)/reports
	$(call synthesize,$@,$(ECO_FLOW)/reports,$(ECO_FLOW)/synth_hints,$(TAPS_PER_ARM)) > $(ECO_FLOW)/logs/synth.log 2>&1 \
	  || { tail -n 20 $(ECO_FLOW)/logs/synth.log; exit 1; }
	@$(SYNTH_SUMMARY) $(ECO_FLOW)/logs/synth.log

$(ECO_FLOW)/synth.v: FLOW_RTL = $(ECO_RTL)

# The netlist patch: what the patched synthesis adds or changes, cut at release 1.0's own nets
# where a proof finds them. The change is meant to alter only these registers of release 1.0, and
# the patch fails on any other.
ECO_CHANGED := u_stream_out.out_data[1]$$_SDFF_PP0_ u_stream_out.out_data[2]$$_SDFF_PP0_

$(ECO_FLOW)/patch/eco1.patch: scripts/eco_patch.py $(CONE_PROVER) $(ECO_FLOW)/synth.v $(ECO_BASE)/final.odb
	@rm -rf $(ECO_FLOW)/patch
	python3 scripts/eco_patch.py --old $(ECO_BASE)/final.v --new $(ECO_FLOW)/synth.v \
	  $(addprefix --lib ,$(FLOW_LIBS)) $(foreach name,$(ECO_CHANGED),--allow-changed '$(name)') --prover $(CONE_PROVER) \
	  --out $(ECO_FLOW)/patch > $(ECO_FLOW)/logs/eco1_patch.log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW)/logs/eco1_patch.log; rm -f $@; exit 1; }
	@sed -n '/^Totals/,/^$$/p' $(ECO_FLOW)/patch/eco1_report.txt

# The reference for the equivalence check: release 1.0's synthesized netlist with the same change,
# found the same way. A fresh synthesis of the patched RTL builds the unchanged arithmetic anew,
# and its multipliers and sums can't be proved against release 1.0's cells in the check's limits,
# while this netlist keeps their form. The check against the patched RTL itself stays as it is.
$(ECO_FLOW)/reference/patched.v: scripts/eco_patch.py $(CONE_PROVER) $(ECO_FLOW)/synth.v $(ECO_BASE)/synth.v
	@rm -rf $(ECO_FLOW)/reference
	@mkdir -p $(ECO_FLOW)/logs
	python3 scripts/eco_patch.py --old $(ECO_BASE)/synth.v --new $(ECO_FLOW)/synth.v --synthesis-view \
	  $(addprefix --lib ,$(FLOW_LIBS)) $(foreach name,$(ECO_CHANGED),--allow-changed '$(name)') --prover $(CONE_PROVER) \
	  --out $(ECO_FLOW)/reference > $(ECO_FLOW)/logs/eco1_reference.log 2>&1 \
	  || { tail -n 30 $(ECO_FLOW)/logs/eco1_reference.log; rm -f $@; exit 1; }
	@sed -n '/^Totals/,/^$$/p' $(ECO_FLOW)/reference/eco1_report.txt

# The patch must keep a proved pair and reject a wrong polarity and another net
eco1-patch-selftest: $(ECO_FLOW)/synth.v $(ECO_BASE)/final.odb
	python3 scripts/eco_patch.py --old $(ECO_BASE)/final.v --new $(ECO_FLOW)/synth.v \
	  $(addprefix --lib ,$(FLOW_LIBS)) $(foreach name,$(ECO_CHANGED),--allow-changed '$(name)') --prover $(CONE_PROVER) \
	  --out $(ECO_DIR)/patch_selftest --self-test

# Layout stages on release 1.0's final database and parasitics
$(ECO_FLOW)/eco1_global_route.odb: flow/eco1_edit.tcl $(ECO_FLOW)/patch/eco1.patch $(ECO_BASE)/final.odb $(FLOW_SCRIPTS)
	$(call eco_stage,eco1_edit,$(ECO_STAGE_ENV) ECO_START=$(ECO_BASE)/final.odb ECO_START_SPEF=$(ECO_BASE)/final.spef \
	  ECO_PATCH=$(ECO_FLOW)/patch/eco1.patch $(LAYOUT_ROUTE_RUN) flow/eco1_edit.tcl)
	@sed -n '/^cells added/,$$p' $(ECO_FLOW)/reports/eco1_edit.txt

$(ECO_FLOW)/eco1_route.odb: flow/eco1_route.tcl $(ECO_FLOW)/eco1_global_route.odb
	$(call eco_stage,eco1_route,$(ECO_STAGE_ENV) $(LAYOUT_ROUTE_RUN) flow/eco1_route.tcl)
	@cat $(ECO_FLOW)/reports/eco1_route_drc.txt

$(ECO_FLOW)/eco1_vt.odb: flow/eco1_vt.tcl $(ECO_FLOW)/eco1_route.odb
	$(call eco_stage,eco1_vt,$(ECO_STAGE_ENV) ECO_EDIT_RECORD=$(ECO_FLOW)/reports/eco1_edit.txt \
	  $(LAYOUT_ROUTE_RUN) flow/eco1_vt.tcl)
	@cat $(ECO_FLOW)/reports/eco1_vt.txt

$(ECO_FLOW)/final.odb: flow/eco1_final.tcl $(ECO_FLOW)/eco1_vt.odb
	$(call eco_stage,eco1_final,$(ECO_STAGE_ENV) $(LAYOUT_ROUTE_RUN) flow/eco1_final.tcl)
	@cat $(ECO_FLOW)/reports/final_drc.txt $(ECO_FLOW)/reports/final_timing.txt

$(ECO_FLOW)/final.def $(ECO_FLOW)/final.v $(ECO_FLOW)/final.spef: $(ECO_FLOW)/final.odb

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.odb flow/gds.py
	$(call eco_stage,eco1_gds,$(PYTHON_EXE) flow/gds.py --def $(ECO_FLOW)/final.def $(GDS_INPUTS) --out $@)

$(ECO_FLOW)/final.png: $(ECO_FLOW)/final.odb flow/picture.tcl
	$(call eco_stage,eco1_picture,FLOW_DEF=$(ECO_FLOW)/final.def FLOW_IMAGE=$(abspath $@) $(DRAW_RUN) flow/picture.tcl)

eco1-clock-report: $(ECO_FLOW)/final.odb
	CLOCK_STAGE=final FLOW_BUILD=$(ECO_FLOW) $(LAYOUT_TREE_RUN) scripts/clock_report.tcl \
	  > $(ECO_FLOW)/logs/clock_report.log 2>&1 || { tail -n 20 $(ECO_FLOW)/logs/clock_report.log; exit 1; }
	@cat $(ECO_FLOW)/reports/clock_final.txt

# The project's own checks on the ECO database. Every step runs, and the target fails if any failed.
eco1-checks: $(ECO_FLOW)/final.odb eco1-clock-report
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(ECO_FLOW)/final.def --settings flow/settings.tcl \
	  --outline $(ECO_BASE)/reports/floorplan.json --extra-flops $$(grep -c '^new .* SDFH' $(ECO_FLOW)/reports/eco1_edit.txt) \
	  || failed=1; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(ECO_FLOW)/final.v SCAN_RECORD=$(ECO_FLOW)/reports/scan_chains.txt \
	  CHECK_DIR=$(ECO_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory reset-random RESET_DESIGN=$(ECO_DIR)/design.json RESET_DIR=$(ECO_DIR)/reset \
	  || failed=1; \
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(ECO_RTL)" CHECK_DIR=$(ECO_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop-netlist NETLIST=$(ECO_FLOW)/final.v CHECK_DIR=$(ECO_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory vt-mix DEF=$(ECO_FLOW)/final.def CHECK_DIR=$(ECO_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory leakage NETLIST=$(ECO_FLOW)/final.v CHECK_DIR=$(ECO_DIR)/checks || failed=1; \
	exit $$failed

# Hand-off views of release 1.1, from the ECO database by the rules of release 1.0's views
ECO_VIEW_INPUTS := $(addprefix $(ECO_FLOW)/,final.odb final.def final.v final.spef final.gds)

eco1-views: $(ECO_FLOW)/final.gds
	$(MAKE) --no-print-directory views FLOW_DIR=$(ECO_FLOW) ECO_BASE=$(ECO_BASE) VIEWS_DIR=$(ECO_DIR)/views \
	  $(addprefix -o ,$(ECO_VIEW_INPUTS))

# The README's picture from the ECO's routed layout, reduced as for release 1.0
.PHONY: eco1-doc-picture
eco1-doc-picture: $(ECO_FLOW)/final.png
	convert $< -resize 1400x -colors 64 doc/images/layout.png
