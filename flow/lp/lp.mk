# Release 4.0, the low-power build: release 2.1's function at 1.0 GHz in release 1.0's outline.
# Its RTL is release 2.1's patched tree with the build's own patches in eco/lp/, and its stages are
# release 1.0's, run with the build's settings and floorplan into its own build folder.

LP_DIR     := build/lp
LP_TREE    := $(LP_DIR)/tree
LP_FLOW    := $(LP_DIR)/flow
LP_PATCHES := $(sort $(wildcard eco/lp/*.patch))
LP_RTL      = $(addprefix $(LP_TREE)/,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
LP_VARS     = FLOW_DIR=$(LP_FLOW) FLOW_SETTINGS=flow/lp/settings.tcl \
  FLOW_FLOORPLAN=flow/lp/floorplan.tcl SIGNOFF_CONFIG=signoff/balas_req_lp.toml \
  FEED_POINTS=signoff/power_sources_lp.toml VIEWS_DIR=$(LP_DIR)/views \
  FLOW_RTL="$(LP_RTL)" FLOW_EXTRACTION=open
LP_MAKE     = $(MAKE) --no-print-directory $(LP_VARS)

.PHONY: lp lp-tree

lp-tree: $(LP_DIR)/tree.done

# The patched copy of release 2.1's tree and design descriptions, whose paths point into it
$(LP_DIR)/tree.done: $(CEC_DIR)/tree.done $(LP_PATCHES) scripts/eco_designs.py flow/lp/lp.mk
	rm -rf $(LP_TREE) $(LP_DIR)/designs
	mkdir -p $(LP_TREE)
	cd $(CEC_TREE) && cp -r --parents rtl model tests tb design.json designs $(abspath $(LP_TREE))
	for file in $(LP_PATCHES); do \
	  patch -d $(LP_TREE) -p1 --no-backup-if-mismatch --quiet < $$file || { echo "$$file does not apply"; exit 1; }; \
	done
	python3 scripts/eco_designs.py --tree $(LP_TREE) --out $(LP_DIR) --period-ns 1.0 \
	  --flow-config flow/lp/settings.tcl --sdc constraints/func.sdc
	touch $@

# Any stage or check of release 1.0's flow on the build, such as lp-place or lp-final
lp-%: $(LP_DIR)/tree.done
	$(LP_MAKE) $*

lp: lp-final

# The bench of the build's RTL at all three sizes, with coverage and mutants at size 2, through
# the sign-off command
.PHONY: lp-signoff-function lp-checks lp-doc-pictures
lp-signoff-function: $(LP_DIR)/tree.done
	signoff run signoff/balas_req_lp.toml --only lock,design,bench,coverage,mutants -j 8
	signoff run signoff/balas_req_lp_taps1.toml --only lock,design,bench -j 8
	signoff run signoff/balas_req_lp_taps3.toml --only lock,design,bench -j 8

# The project's own checks on the build's final database, with the leakage of the routed netlist
# before Vt recovery beside that of the final one. Every step runs, and the target fails if any
# failed.
lp-checks: lp-final lp-clock-report
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(LP_FLOW)/final.def --settings flow/lp/settings.tcl \
	  --outline $(LP_FLOW)/reports/floorplan.json || failed=1; \
	python3 scripts/check_floorplan.py --self-test --def $(LP_FLOW)/final.def --settings flow/lp/settings.tcl \
	  --outline $(LP_FLOW)/reports/floorplan.json || failed=1; \
	$(MAKE) --no-print-directory reset-random RESET_DESIGN=$(LP_DIR)/design.json RESET_DIR=$(LP_DIR)/reset \
	  || failed=1; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(LP_FLOW)/final.v SCAN_RECORD=$(LP_FLOW)/reports/scan_chains.txt \
	  SCAN_CHAIN_ARGS=--chained-spares CHECK_DIR=$(LP_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(LP_RTL)" CHECK_DIR=$(LP_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop-netlist NETLIST=$(LP_FLOW)/final.v CHECK_DIR=$(LP_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory vt-mix DEF=$(LP_FLOW)/final.def CHECK_DIR=$(LP_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory leakage NETLIST=$(LP_FLOW)/final.v CHECK_DIR=$(LP_DIR)/checks || failed=1; \
	$(LP_MAKE) $(LP_FLOW)/routed.v || failed=1; \
	$(MAKE) --no-print-directory leakage NETLIST=$(LP_FLOW)/routed.v CHECK_DIR=$(LP_DIR)/checks/before_recovery \
	  || failed=1; \
	exit $$failed

# The README's pictures of the build: the routed layout and the global-route congestion map
lp-doc-pictures: lp-final lp-congestion
	convert $(LP_FLOW)/final.png -resize 1400x -colors 64 doc/images/layout_lp.png
	convert $(LP_FLOW)/reports/congestion_map.png -resize 1400x doc/images/congestion_lp.png
