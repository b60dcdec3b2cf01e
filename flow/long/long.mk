# Release 5.0, the long-reach derivative: release 2.1's function with echo delays of 2 to 128 in
# sixteen history macros, in its own 5:1 outline. Its RTL, model and vectors are release 2.1's
# patched tree with the derivative's own patches in eco/long/, and its stages are release 1.0's,
# run with the derivative's settings and floorplan into its own build folder.

LONG_DIR     := build/long
LONG_TREE    := $(LONG_DIR)/tree
LONG_FLOW    := $(LONG_DIR)/flow
LONG_PATCHES := $(sort $(wildcard eco/long/*.patch))
LONG_RTL      = $(addprefix $(LONG_TREE)/,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
LONG_VARS     = FLOW_DIR=$(LONG_FLOW) FLOW_SETTINGS=flow/long/settings.tcl \
  FLOW_FLOORPLAN=flow/long/floorplan.tcl SIGNOFF_CONFIG=signoff/balas_req_long.toml \
  FEED_POINTS=signoff/power_sources_long.toml VIEWS_DIR=$(LONG_DIR)/views \
  FLOW_RTL="$(LONG_RTL)" FLOW_EXTRACTION=open
LONG_MAKE     = $(MAKE) --no-print-directory $(LONG_VARS)

.PHONY: long long-tree

long-tree: $(LONG_DIR)/tree.done

# The patched copy of release 2.1's tree and design descriptions, whose paths point into it. The
# model checks itself and the vectors must be those that the patched model writes.
$(LONG_DIR)/tree.done: $(CEC_DIR)/tree.done $(LONG_PATCHES) scripts/eco_designs.py flow/long/long.mk
	rm -rf $(LONG_TREE) $(LONG_DIR)/designs
	mkdir -p $(LONG_TREE)
	cd $(CEC_TREE) && cp -r --parents rtl model tests tb design.json designs $(abspath $(LONG_TREE))
	for file in $(LONG_PATCHES); do \
	  patch -d $(LONG_TREE) -p1 --no-backup-if-mismatch --quiet < $$file || { echo "$$file does not apply"; exit 1; }; \
	done
	cd $(LONG_TREE) && python3 model/test_model.py > test_model.log 2>&1 || { tail -n 20 test_model.log; exit 1; }
	cd $(LONG_TREE) && python3 model/gen_cases.py --check > gen_cases.log 2>&1 || { tail -n 20 gen_cases.log; exit 1; }
	cd $(LONG_TREE) && python3 model/gen_product_cases.py --check > gen_product_cases.log 2>&1 || { tail -n 20 gen_product_cases.log; exit 1; }
	python3 scripts/eco_designs.py --tree $(LONG_TREE) --out $(LONG_DIR) --period-ns 1.0 \
	  --flow-config flow/long/settings.tcl --sdc constraints/func.sdc
	touch $@

# Any stage or check of release 1.0's flow on the derivative, such as long-place or long-final
long-%: $(LONG_DIR)/tree.done
	$(LONG_MAKE) $*

long: long-final

# The history unit bench of the derivative's tree
.PHONY: long-history-bench long-signoff-function long-checks long-doc-pictures
long-history-bench: $(LONG_DIR)/tree.done
	bash $(LONG_TREE)/tests/history/run.sh

# The bench of the derivative's RTL at all three sizes, with coverage and mutants at size 2,
# through the sign-off command
long-signoff-function: $(LONG_DIR)/tree.done
	signoff run signoff/balas_req_long.toml --only lock,design,bench,coverage,mutants -j 8
	signoff run signoff/balas_req_long_taps1.toml --only lock,design,bench -j 8
	signoff run signoff/balas_req_long_taps3.toml --only lock,design,bench -j 8

# The project's own checks on the derivative's final database, with the leakage of the routed
# netlist before Vt recovery beside that of the final one. Every step runs, and the target fails
# if any failed.
long-checks: long-final
	@failed=0; \
	$(LONG_MAKE) clock-report || failed=1; \
	python3 scripts/check_floorplan.py --def $(LONG_FLOW)/final.def --settings flow/long/settings.tcl \
	  --outline $(LONG_FLOW)/reports/floorplan.json || failed=1; \
	python3 scripts/check_floorplan.py --self-test --def $(LONG_FLOW)/final.def --settings flow/long/settings.tcl \
	  --outline $(LONG_FLOW)/reports/floorplan.json || failed=1; \
	$(MAKE) --no-print-directory reset-random RESET_DESIGN=$(LONG_DIR)/design.json RESET_DIR=$(LONG_DIR)/reset \
	  || failed=1; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(LONG_FLOW)/final.v SCAN_RECORD=$(LONG_FLOW)/reports/scan_chains.txt \
	  SCAN_CHAIN_ARGS=--chained-spares CHECK_DIR=$(LONG_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(LONG_RTL)" CHECK_DIR=$(LONG_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop-netlist NETLIST=$(LONG_FLOW)/final.v CHECK_DIR=$(LONG_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory vt-mix DEF=$(LONG_FLOW)/final.def CHECK_DIR=$(LONG_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory leakage NETLIST=$(LONG_FLOW)/final.v CHECK_DIR=$(LONG_DIR)/checks || failed=1; \
	$(LONG_MAKE) $(LONG_FLOW)/routed.v || failed=1; \
	$(MAKE) --no-print-directory leakage NETLIST=$(LONG_FLOW)/routed.v CHECK_DIR=$(LONG_DIR)/checks/before_recovery \
	  || failed=1; \
	exit $$failed

# The README's pictures of the derivative: the routed layout and the global-route congestion map
long-doc-pictures: long-final long-congestion
	convert $(LONG_FLOW)/final.png -resize 1400x -colors 64 doc/images/layout_long.png
	convert $(LONG_FLOW)/reports/congestion_map.png -resize 1400x doc/images/congestion_long.png
