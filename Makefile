# Balas-REQ: the flow from RTL to a routed design and its GDS, and its checks

FLOW_DIR      ?= build/flow
TAPS_PER_ARM  ?= 2
FLOW_TOP      := balas_req
FLOW_RTL      ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
FLOW_SETTINGS ?= flow/settings.tcl
FLOW_FUNC_SDC := $(shell printf 'source $(FLOW_SETTINGS)\nputs $$func_sdc\n' | tclsh)
FLOW_SDC      := $(FLOW_FUNC_SDC) constraints/shift.sdc
FLOW_FLOORPLAN ?= flow/floorplan.tcl
SIGNOFF_CONFIG ?= signoff/balas_req.toml
FLOW_SCRIPTS  := $(sort flow/settings.tcl $(FLOW_SETTINGS)) flow/common.tcl $(LAYOUT_GRADE_HOOK)
export FLOW_SETTINGS
FLOW_LIBS     := $(shell printf 'source flow/settings.tcl\nputs [concat $$slow_libs $$macro_libs]\n' | tclsh)
GDS_INPUTS    := $(shell printf 'source flow/settings.tcl\nputs "--tech $$klayout_tech --lef $$tech_lef [concat $$cell_lefs $$macro_lefs] --gds $$cell_gds --black-box $$black_box_cells"\n' | tclsh)

include tools/*.mk

.DEFAULT_GOAL := place
.DELETE_ON_ERROR:


# One stage: its log in logs/, its run time added to reports/stage_times.txt
define run_stage
	@mkdir -p $(FLOW_DIR)/logs $(FLOW_DIR)/reports
	@echo "== $(1)"
	@start=$$(date +%s); \
	if ! $(2) > $(FLOW_DIR)/logs/$(1).log 2>&1; then \
	  tail -n 40 $(FLOW_DIR)/logs/$(1).log; echo "== $(1) failed, log in $(FLOW_DIR)/logs/$(1).log"; exit 1; \
	fi; \
	echo "$(1) $$(( $$(date +%s) - start )) s" | tee -a $(FLOW_DIR)/reports/stage_times.txt
endef

.PHONY: doc-picture synth floorplan pdn scan-swap global-place scan-stitch place picture check-floorplan \
        check-floorplan-selftest equivalence signoff-early synth-counts clean \
        cts global-route route vt-recovery final clock-report clock-report-selftest

synth: $(FLOW_DIR)/synth.v
floorplan: $(FLOW_DIR)/floorplan.odb
pdn: $(FLOW_DIR)/pdn.odb
scan-swap: $(FLOW_DIR)/scan_swap.odb
global-place: $(FLOW_DIR)/place.odb
scan-stitch: $(FLOW_DIR)/scan_stitch.odb
place: $(FLOW_DIR)/detail_place.odb
picture: $(FLOW_DIR)/placed.png
cts: $(FLOW_DIR)/cts_repair.odb
global-route: $(FLOW_DIR)/global_route.odb
route: $(FLOW_DIR)/detail_route.odb
vt-recovery: $(FLOW_DIR)/vt_recovery.odb
final: $(FLOW_DIR)/final.gds $(FLOW_DIR)/final.png

# Synthesis
$(FLOW_DIR)/synth.v: $(FLOW_RTL) tools/synth.tcl $(FLOW_SDC) flow/settings.tcl
	@rm -rf $(FLOW_DIR)/synth_hints
	$(call run_stage,synth,$(call synthesize,$@,$(FLOW_DIR)/reports,$(FLOW_DIR)/synth_hints,$(TAPS_PER_ARM)))
	@$(SYNTH_SUMMARY) $(FLOW_DIR)/logs/synth.log

# Layout stages, each from the checkpoint before it
$(FLOW_DIR)/floorplan.odb: $(sort flow/floorplan.tcl $(FLOW_FLOORPLAN)) $(FLOW_DIR)/synth.v $(FLOW_SCRIPTS) $(FLOW_SDC)
	$(call run_stage,floorplan,FLOW_BUILD=$(FLOW_DIR) FLOW_NETLIST=$(FLOW_DIR)/synth.v $(LAYOUT_RUN) $(FLOW_FLOORPLAN))

$(FLOW_DIR)/pdn.odb: flow/pdn.tcl $(FLOW_DIR)/floorplan.odb
	$(call run_stage,pdn,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_RUN) flow/pdn.tcl)

$(FLOW_DIR)/scan_swap.odb: flow/scan_swap.tcl $(FLOW_DIR)/pdn.odb
	$(call run_stage,scan_swap,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_RUN) flow/scan_swap.tcl)

$(FLOW_DIR)/place.odb: flow/place.tcl $(FLOW_DIR)/scan_swap.odb
	$(call run_stage,place,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_RUN) flow/place.tcl)

$(FLOW_DIR)/scan_stitch.odb: flow/scan_stitch.tcl $(FLOW_DIR)/place.odb
	$(call run_stage,scan_stitch,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_RUN) flow/scan_stitch.tcl)

# The placed design, with the checks that fail the flow: unconstrained endpoints, constraints that
# match nothing, illegal macros or placement, and supply pins off the grid
$(FLOW_DIR)/detail_place.odb: flow/detail_place.tcl $(FLOW_DIR)/scan_stitch.odb
	$(call run_stage,detail_place,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_RUN) flow/detail_place.tcl)
	@cat $(FLOW_DIR)/reports/placed_timing.txt

$(FLOW_DIR)/placed.def $(FLOW_DIR)/placed.v: $(FLOW_DIR)/detail_place.odb

# Layout picture
$(FLOW_DIR)/placed.png: $(FLOW_DIR)/placed.def flow/picture.tcl
	$(call run_stage,picture,FLOW_DEF=$(FLOW_DIR)/placed.def FLOW_IMAGE=$(abspath $@) $(DRAW_RUN) flow/picture.tcl)

# Clock tree, and repair behind it with the port budgets counted from the tree
$(FLOW_DIR)/cts.odb: flow/cts.tcl $(FLOW_DIR)/detail_place.odb $(FLOW_SCRIPTS) $(LAYOUT_HOOK)
	$(call run_stage,cts,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_TREE_RUN) flow/cts.tcl)

$(FLOW_DIR)/cts_repair.odb: flow/cts_repair.tcl $(FLOW_DIR)/cts.odb
	$(call run_stage,cts_repair,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_TREE_RUN) flow/cts_repair.tcl)
	@cat $(FLOW_DIR)/reports/cts_timing.txt $(FLOW_DIR)/reports/cts_repair_timing.txt

# Sizing recovery behind the repaired tree, where the settings name it as the stage ahead of
# routing
ROUTE_FROM := $(shell printf 'source $(FLOW_SETTINGS)\nputs $$route_from_stage\n' | tclsh)

$(FLOW_DIR)/size_recovery.odb: flow/size_recovery.tcl $(FLOW_DIR)/cts_repair.odb
	$(call run_stage,size_recovery,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_TREE_RUN) flow/size_recovery.tcl)
	@cat $(FLOW_DIR)/reports/size_recovery_before_timing.txt $(FLOW_DIR)/reports/size_recovery_timing.txt \
	  $(FLOW_DIR)/reports/size_recovery.txt

# Routing, on the fixed thread count of tools/flow.mk
$(FLOW_DIR)/global_route.odb: flow/global_route.tcl $(FLOW_DIR)/$(ROUTE_FROM).odb
	$(call run_stage,global_route,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_ROUTE_RUN) flow/global_route.tcl)
	@cat $(FLOW_DIR)/reports/global_route_overflow.txt $(FLOW_DIR)/reports/global_route_timing.txt

$(FLOW_DIR)/detail_route.odb: flow/detail_route.tcl $(FLOW_DIR)/global_route.odb
	$(call run_stage,detail_route,FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_ROUTE_RUN) flow/detail_route.tcl)
	@cat $(FLOW_DIR)/reports/route_drc.txt

# Vt recovery on the routed design, timed on extracted wires. It reads the mix tables of the Vt
# check, so that both count cells alike.
$(FLOW_DIR)/vt_recovery.odb: flow/vt_recovery.tcl flow/clock_balance.tcl scripts/vt_mix.tcl $(FLOW_DIR)/detail_route.odb $(ROUTED_SPEF)
	$(call run_stage,vt_recovery,FLOW_BUILD=$(FLOW_DIR) $(ROUTED_SPEF_ENV) $(LAYOUT_ROUTE_RUN) flow/vt_recovery.tcl)
	@sed -n '/^Vt mix after/,/^$$/p;/^Swaps kept/p;/^Before/,/^After/p' $(FLOW_DIR)/reports/vt_recovery.txt

# Results for sign-off: database, DEF, netlist and parasitics, with timing on extracted wires
$(FLOW_DIR)/final.odb: flow/final.tcl $(FLOW_DIR)/vt_recovery.odb
	$(call run_stage,final,FLOW_BUILD=$(FLOW_DIR) $(ROUTED_SPEF_ENV) $(LAYOUT_ROUTE_RUN) flow/final.tcl)
	@cat $(FLOW_DIR)/reports/final_drc.txt $(FLOW_DIR)/reports/final_timing.txt

$(FLOW_DIR)/final.def $(FLOW_DIR)/final.v $(FLOW_DIR)/final.spef: $(FLOW_DIR)/final.odb

# The DEF has no recipe of its own, so these follow the database that it comes with.
$(FLOW_DIR)/final.gds: $(FLOW_DIR)/final.odb flow/gds.py
	$(call run_stage,gds,$(PYTHON_EXE) flow/gds.py --def $(FLOW_DIR)/final.def $(GDS_INPUTS) --out $@)

$(FLOW_DIR)/final.png: $(FLOW_DIR)/final.odb flow/picture.tcl
	$(call run_stage,final_picture,FLOW_DEF=$(FLOW_DIR)/final.def FLOW_IMAGE=$(abspath $@) $(DRAW_RUN) flow/picture.tcl)

# Congestion by region on the global routes, with its map, and the check that it fails without a route
.PHONY: congestion congestion-selftest
congestion: $(FLOW_DIR)/global_route.odb flow/congestion.tcl scripts/congestion_map.py
	FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_TREE_RUN) flow/congestion.tcl > $(FLOW_DIR)/logs/congestion.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/congestion.log; exit 1; }
	python3 scripts/congestion_map.py --map $(FLOW_DIR)/reports/congestion_map.csv \
	  --boxes $(FLOW_DIR)/reports/congestion_boxes.csv --out $(FLOW_DIR)/reports/congestion_map.png
	@cat $(FLOW_DIR)/reports/congestion_regions.txt

congestion-selftest: $(FLOW_DIR)/detail_place.odb flow/congestion.tcl
	@if CONGESTION_STAGE=detail_place FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_TREE_RUN) flow/congestion.tcl \
	  > $(FLOW_DIR)/logs/congestion_selftest.log 2>&1; then \
	  echo "the congestion report passed a design without a global route"; exit 1; \
	fi
	@grep -q "holds no global route" $(FLOW_DIR)/logs/congestion_selftest.log
	@echo "the congestion report rejects a design without a global route"

# The routed netlist before Vt recovery, whose leakage the recovered one is compared with
$(FLOW_DIR)/routed.v: $(FLOW_DIR)/detail_route.odb flow/write_netlist.tcl
	NETLIST_STAGE=detail_route NETLIST_OUT=$@ FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_RUN) flow/write_netlist.tcl \
	  > $(FLOW_DIR)/logs/routed_netlist.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/routed_netlist.log; exit 1; }

# Failing setup endpoints by unit and slack band, the slack histogram and the Vt mix at a saved
# stage (UNIT_STAGE: detail_place, cts, cts_repair, global_route or final), timed on the extraction
# rules, on the stage's extracted wires where it has them
.PHONY: unit-timing
UNIT_STAGE ?= final
unit-timing: $(FLOW_DIR)/$(UNIT_STAGE).odb scripts/unit_timing.tcl
	UNIT_STAGE=$(UNIT_STAGE) FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_TREE_RUN) scripts/unit_timing.tcl \
	  > $(FLOW_DIR)/logs/units_$(UNIT_STAGE).log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/units_$(UNIT_STAGE).log; exit 1; }
	@cat $(FLOW_DIR)/reports/$(UNIT_STAGE)_units.txt

# The flow's slack against the sign-off's, endpoint by endpoint, from a finished sign-off of the
# same database (SLACK_SIGNOFF_DIR, its output folder)
SLACK_SIGNOFF_DIR ?= build/signoff/balas_req
.PHONY: slack-compare
slack-compare: $(FLOW_DIR)/final.odb
	SLACK_STAGE=final SLACK_OUT=$(FLOW_DIR)/reports/endpoint_slacks.tsv FLOW_BUILD=$(FLOW_DIR) $(ROUTED_SPEF_ENV) \
	  $(LAYOUT_TREE_RUN) scripts/endpoint_slacks.tcl > $(FLOW_DIR)/logs/endpoint_slacks.log 2>&1 \
	  || { tail -n 20 $(FLOW_DIR)/logs/endpoint_slacks.log; exit 1; }
	python3 scripts/slack_compare.py --flow $(FLOW_DIR)/reports/endpoint_slacks.tsv --signoff $(SLACK_SIGNOFF_DIR) \
	  > $(FLOW_DIR)/reports/slack_compare.txt; status=$$?; cat $(FLOW_DIR)/reports/slack_compare.txt; exit $$status

# Own clock figures of the routed tree, and the check that a design without a tree fails them. The
# figures read OpenROAD's extraction of the routed DEF, which gives the sign-off's parasitics, on
# every release: on the layout tool's own extraction release 1.1's zones read about 6 ps narrower
# (run r45).
clock-report: $(FLOW_DIR)/final.odb $(FLOW_DIR)/routed.spef
	CLOCK_STAGE=final FLOW_BUILD=$(FLOW_DIR) FLOW_ROUTED_SPEF=$(FLOW_DIR)/routed.spef $(LAYOUT_TREE_RUN) scripts/clock_report.tcl \
	  > $(FLOW_DIR)/logs/clock_report.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/clock_report.log; exit 1; }
	@cat $(FLOW_DIR)/reports/clock_final.txt

clock-report-selftest: $(FLOW_DIR)/detail_place.odb
	@if CLOCK_STAGE=detail_place FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_TREE_RUN) scripts/clock_report.tcl \
	  > $(FLOW_DIR)/logs/clock_report_selftest.log 2>&1; then \
	  echo "the clock report passed a design without a clock tree"; exit 1; \
	fi
	@grep -q "has no clock tree" $(FLOW_DIR)/logs/clock_report_selftest.log
	@echo "the clock report rejects a design without a clock tree"

# Floorplan and scan targets held against the placed design
check-floorplan: $(FLOW_DIR)/detail_place.odb
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/placed.def --settings $(FLOW_SETTINGS) \
	  --outline $(FLOW_DIR)/reports/floorplan.json

# The check must reject a layout with a history bank turned by 90 degrees and, where there are spare
# cells, a group moved out of reach, an untied input and a chained spare flop taken off its chain
check-floorplan-selftest: $(FLOW_DIR)/detail_place.odb
	python3 scripts/check_floorplan.py --self-test --def $(FLOW_DIR)/placed.def --settings $(FLOW_SETTINGS) \
	  --outline $(FLOW_DIR)/reports/floorplan.json

# Early sign-off: constraints in every mode and corner, and taps, on the placed DEF
signoff-early: $(FLOW_DIR)/detail_place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/placed.def

# Cells at each size of the parameter
synth-counts:
	@mkdir -p $(FLOW_DIR)/reports
	@rm -f $(FLOW_DIR)/reports/synth_counts.txt
	@for taps in 1 2 3; do \
	  dir=$(FLOW_DIR)/counts/taps$$taps; rm -rf $$dir; mkdir -p $$dir; \
	  $(call synthesize,$$dir/synth.v,$$dir,$$dir/hints,$$taps) > $$dir/synth.log 2>&1 || { tail -n 20 $$dir/synth.log; exit 1; }; \
	  echo "TAPS_PER_ARM=$$taps: $$($(SYNTH_SUMMARY) $$dir/synth.log)" >> $(FLOW_DIR)/reports/synth_counts.txt; \
	done
	@cat $(FLOW_DIR)/reports/synth_counts.txt

clean:
	rm -rf $(FLOW_DIR)

# After a fresh checkout beside an older build folder: committed files take their commit dates, so
# that only stages whose inputs changed run again
.PHONY: restamp
restamp:
	python3 scripts/restamp.py

# The README's picture: the routed layout picture reduced to 1400 pixels and 64 colours
doc-picture: $(FLOW_DIR)/final.png
	convert $< -resize 1400x -colors 64 doc/images/layout.png

# The whole sign-off from a clean checkout: the recovered, routed design and its GDS, the sign-off
# command (SIGNOFF_ARGS=--record renews runs/signoff.csv), the bench at the other two sizes, then the
# project's own checks on the final netlist and DEF. The floorplan check reads the placed DEF, which
# recovery leaves as it is but for the masters. Release 1.1 follows: its flow from synthesis of the
# patched tree, its sign-off, the bench of the patched tree at the other sizes and its own checks.
# Release 2.0 follows: the compact derivative from synthesis, its sign-off, benches and own checks.
# Release 2.1 follows: the metal-only ECO on release 2.0's database, its sign-off, benches and own
# checks. The 1.1 GHz speed grade of release 3.0 follows: its flow from synthesis, its sign-off,
# benches and own checks. The low-power build of release 4.0 follows: its flow from synthesis, its
# sign-off, benches and own checks. The long-reach derivative of release 5.0 follows, from
# synthesis to its history unit bench and own checks. Last, the check that the seven final DEFs
# equal the recorded ones.
# Every step runs, and the target fails if any failed.
.PHONY: signoff
SIGNOFF_ARGS ?=

signoff: final clock-report
	@failed=0; \
	signoff run signoff/balas_req.toml $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/balas_req_taps1.toml --only lock,design,bench || failed=1; \
	signoff run signoff/balas_req_taps3.toml --only lock,design,bench || failed=1; \
	$(MAKE) --no-print-directory reset-random || failed=1; \
	$(MAKE) --no-print-directory check-floorplan || failed=1; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(FLOW_DIR)/final.v || failed=1; \
	$(MAKE) --no-print-directory xprop || failed=1; \
	$(MAKE) --no-print-directory xprop-netlist NETLIST=$(FLOW_DIR)/final.v || failed=1; \
	$(MAKE) --no-print-directory vt-mix DEF=$(FLOW_DIR)/final.def || failed=1; \
	$(MAKE) --no-print-directory leakage NETLIST=$(FLOW_DIR)/final.v || failed=1; \
	$(MAKE) --no-print-directory eco1 || failed=1; \
	signoff run signoff/balas_req_eco1.toml $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/balas_req_eco1_taps1.toml --only lock,design,bench || failed=1; \
	signoff run signoff/balas_req_eco1_taps3.toml --only lock,design,bench || failed=1; \
	$(MAKE) --no-print-directory eco1-checks || failed=1; \
	$(MAKE) --no-print-directory compact-final || failed=1; \
	signoff run signoff/balas_req_compact.toml $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/balas_req_compact_taps1.toml --only lock,design,bench || failed=1; \
	signoff run signoff/balas_req_compact_taps3.toml --only lock,design,bench || failed=1; \
	$(MAKE) --no-print-directory compact-checks || failed=1; \
	$(MAKE) --no-print-directory compact-eco1 || failed=1; \
	signoff run signoff/balas_req_compact_eco1.toml $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/balas_req_compact_eco1_taps1.toml --only lock,design,bench || failed=1; \
	signoff run signoff/balas_req_compact_eco1_taps3.toml --only lock,design,bench || failed=1; \
	$(MAKE) --no-print-directory compact-eco1-checks || failed=1; \
	$(MAKE) --no-print-directory fast-final || failed=1; \
	signoff run signoff/balas_req_fast.toml $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/balas_req_fast_taps1.toml --only lock,design,bench || failed=1; \
	signoff run signoff/balas_req_fast_taps3.toml --only lock,design,bench || failed=1; \
	$(MAKE) --no-print-directory fast-checks || failed=1; \
	$(MAKE) --no-print-directory lp-final || failed=1; \
	signoff run signoff/balas_req_lp.toml $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/balas_req_lp_taps1.toml --only lock,design,bench || failed=1; \
	signoff run signoff/balas_req_lp_taps3.toml --only lock,design,bench || failed=1; \
	$(MAKE) --no-print-directory lp-checks || failed=1; \
	$(MAKE) --no-print-directory long-final || failed=1; \
	signoff run signoff/balas_req_long.toml $(SIGNOFF_ARGS) || failed=1; \
	signoff run signoff/balas_req_long_taps1.toml --only lock,design,bench || failed=1; \
	signoff run signoff/balas_req_long_taps3.toml --only lock,design,bench || failed=1; \
	$(MAKE) --no-print-directory long-history-bench || failed=1; \
	$(MAKE) --no-print-directory long-checks || failed=1; \
	$(MAKE) --no-print-directory rebuild-check || failed=1; \
	exit $$failed

# The seven releases rebuild with the final DEFs of runs r45, r46 and r49, byte for byte
REBUILD_SUMS := runs/r49_final_defs.sha256
.PHONY: rebuild-check
rebuild-check:
	@grep -hv '^#' $(REBUILD_SUMS) | sha256sum --check

include eco/eco1.mk
include flow/compact/compact.mk
include flow/compact_eco1/compact_eco1.mk
include flow/fast/fast.mk
include flow/lp/lp.mk
include flow/long/long.mk

# Feed points for the IR analysis, where the chip's M8 straps (21.6 um a net, VDD from 5.4 um)
# cross the block's M7 supply pins. The output is committed and regenerated when the pins move.
.PHONY: feed-points
FEED_POINTS ?= signoff/power_sources.toml
feed-points: $(FLOW_DIR)/final.odb
	python3 scripts/feed_points.py --def $(FLOW_DIR)/final.def --pitch 21.6 --offset 5.4 \
	  --output $(FEED_POINTS)
