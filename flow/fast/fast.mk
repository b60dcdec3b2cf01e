# Release 3.0, the 1.1 GHz speed grade: release 2.1's function closed at 909 ps in release 1.0's
# outline. Its RTL is release 2.1's patched tree with the grade's own patches in eco/fast/, and
# its stages are release 1.0's, run with the grade's settings, floorplan and constraints into its
# own build folder.

FAST_DIR     := build/fast
FAST_TREE    := $(FAST_DIR)/tree
FAST_FLOW    := $(FAST_DIR)/flow
FAST_PATCHES := $(sort $(wildcard eco/fast/*.patch))
FAST_RTL      = $(addprefix $(FAST_TREE)/,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
FAST_VARS     = FLOW_DIR=$(FAST_FLOW) FLOW_SETTINGS=flow/fast/settings.tcl \
  FLOW_FLOORPLAN=flow/fast/floorplan.tcl SIGNOFF_CONFIG=signoff/balas_req_fast.toml \
  FEED_POINTS=signoff/power_sources_fast.toml VIEWS_DIR=$(FAST_DIR)/views \
  FLOW_RTL="$(FAST_RTL)" FLOW_EXTRACTION=open
FAST_MAKE     = $(MAKE) --no-print-directory $(FAST_VARS)

.PHONY: fast fast-tree

fast-tree: $(FAST_DIR)/tree.done

# The patched copy of release 2.1's tree and design descriptions at the grade's period, whose
# paths point into it. The grade changes RTL only, so the vectors are release 2.1's.
$(FAST_DIR)/tree.done: $(CEC_DIR)/tree.done $(FAST_PATCHES) scripts/eco_designs.py flow/fast/fast.mk
	rm -rf $(FAST_TREE) $(FAST_DIR)/designs
	mkdir -p $(FAST_TREE)
	cd $(CEC_TREE) && cp -r --parents rtl model tests tb design.json designs $(abspath $(FAST_TREE))
	for file in $(FAST_PATCHES); do \
	  patch -d $(FAST_TREE) -p1 --no-backup-if-mismatch --quiet < $$file || { echo "$$file does not apply"; exit 1; }; \
	done
	python3 scripts/eco_designs.py --tree $(FAST_TREE) --out $(FAST_DIR) --period-ns 0.909 \
	  --flow-config flow/fast/settings.tcl --sdc constraints/func_fast.sdc
	touch $@

# Any stage or check of release 1.0's flow on the grade, such as fast-place or fast-final
fast-%: $(FAST_DIR)/tree.done
	$(FAST_MAKE) $*

fast: fast-final

# The bench of the grade's RTL at all three sizes, with coverage and mutants at size 2, through
# the sign-off command
.PHONY: fast-signoff-function fast-checks fast-doc-pictures
fast-signoff-function: $(FAST_DIR)/tree.done
	signoff run signoff/balas_req_fast.toml --only lock,design,bench,coverage,mutants -j 8
	signoff run signoff/balas_req_fast_taps1.toml --only lock,design,bench -j 8
	signoff run signoff/balas_req_fast_taps3.toml --only lock,design,bench -j 8

# The project's own checks on the grade's final database, with the leakage of the routed netlist
# before Vt recovery beside that of the final one. Every step runs, and the target fails
# if any failed.
fast-checks: fast-final fast-clock-report
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(FAST_FLOW)/final.def --settings flow/fast/settings.tcl \
	  --outline $(FAST_FLOW)/reports/floorplan.json || failed=1; \
	python3 scripts/check_floorplan.py --self-test --def $(FAST_FLOW)/final.def --settings flow/fast/settings.tcl \
	  --outline $(FAST_FLOW)/reports/floorplan.json || failed=1; \
	$(MAKE) --no-print-directory reset-random RESET_DESIGN=$(FAST_DIR)/design.json RESET_DIR=$(FAST_DIR)/reset \
	  || failed=1; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(FAST_FLOW)/final.v SCAN_RECORD=$(FAST_FLOW)/reports/scan_chains.txt \
	  SCAN_CHAIN_ARGS=--chained-spares CHECK_DIR=$(FAST_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(FAST_RTL)" CHECK_DIR=$(FAST_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop-netlist NETLIST=$(FAST_FLOW)/final.v CHECK_DIR=$(FAST_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory vt-mix DEF=$(FAST_FLOW)/final.def CHECK_DIR=$(FAST_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory leakage NETLIST=$(FAST_FLOW)/final.v CHECK_DIR=$(FAST_DIR)/checks || failed=1; \
	$(FAST_MAKE) $(FAST_FLOW)/routed.v || failed=1; \
	$(MAKE) --no-print-directory leakage NETLIST=$(FAST_FLOW)/routed.v CHECK_DIR=$(FAST_DIR)/checks/before_recovery \
	  || failed=1; \
	exit $$failed

# The README's pictures of the grade: the routed layout and the global-route congestion map
fast-doc-pictures: fast-final fast-congestion
	convert $(FAST_FLOW)/final.png -resize 1400x -colors 64 doc/images/layout_fast.png
	convert $(FAST_FLOW)/reports/congestion_map.png -resize 1400x doc/images/congestion_fast.png
