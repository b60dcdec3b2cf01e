# Release 1.1: the STATUS clipping flags. Release 1.0's tree stays as it is. The patches below turn a
# copy of it under build/ into the RTL, model and tests of release 1.1, which is laid out anew from
# synthesis with release 1.0's stages and floorplan and with release 1.0's settings and the clock
# balance (flow/eco1/settings.tcl), into its own build folder. The rules of the earlier functional
# ECO on release 1.0's database are kept in eco/eco1_stages.mk.

ECO_DIR      := build/eco1
ECO_TREE     := $(ECO_DIR)/tree
ECO_FLOW     := $(ECO_DIR)/flow
ECO_PATCHES  := $(sort $(wildcard eco/*.patch))
ECO_COPIED   := $(shell git ls-files rtl model tests tb design.json designs)
ECO_RTL       = $(addprefix $(ECO_TREE)/,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])'))
ECO_VARS      = FLOW_DIR=$(ECO_FLOW) FLOW_SETTINGS=flow/eco1/settings.tcl SIGNOFF_CONFIG=signoff/balas_req_eco1.toml \
  VIEWS_DIR=$(ECO_DIR)/views FLOW_RTL="$(ECO_RTL)" FLOW_EXTRACTION=open
ECO_MAKE      = $(MAKE) --no-print-directory $(ECO_VARS)

.PHONY: eco1-tree eco1 eco1-checks eco1-signoff-function

eco1-tree: $(ECO_DIR)/tree.done

# The patched copy, its vectors from the patched model, and design descriptions whose paths point into it
$(ECO_DIR)/tree.done: $(ECO_PATCHES) $(ECO_COPIED) scripts/eco_designs.py
	rm -rf $(ECO_TREE) $(ECO_DIR)/designs
	mkdir -p $(ECO_TREE)
	git ls-files -z rtl model tests tb design.json designs | xargs -0 cp --parents -t $(ECO_TREE)
	for file in $(ECO_PATCHES); do \
	  patch -d $(ECO_TREE) -p1 --no-backup-if-mismatch --quiet < $$file || { echo "$$file does not apply"; exit 1; }; \
	done
	cd $(ECO_TREE) && python3 model/gen_cases.py > gen_cases.log || { tail -n 20 gen_cases.log; exit 1; }
	cd $(ECO_TREE) && python3 model/gen_product_cases.py > gen_product_cases.log || { tail -n 20 gen_product_cases.log; exit 1; }
	cd $(ECO_TREE) && python3 model/test_model.py > test_model.log 2>&1 || { tail -n 20 test_model.log; exit 1; }
	python3 scripts/eco_designs.py --tree $(ECO_TREE) --out $(ECO_DIR)
	touch $@

# Any stage or check of release 1.0's flow on release 1.1, such as eco1-place or eco1-final
eco1-%: $(ECO_DIR)/tree.done
	$(ECO_MAKE) $*

eco1: eco1-final

# The bench of the patched tree through the sign-off command, as CI runs it
eco1-signoff-function: $(ECO_DIR)/tree.done
	signoff run signoff/balas_req_eco1.toml --only lock,design,bench -j 8
	signoff run signoff/balas_req_eco1_taps1.toml --only lock,design,bench -j 8
	signoff run signoff/balas_req_eco1_taps3.toml --only lock,design,bench -j 8

# The project's own checks on release 1.1's final database. Every step runs, and the target fails if
# any failed.
eco1-checks: eco1-final eco1-clock-report
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(ECO_FLOW)/final.def --settings flow/eco1/settings.tcl \
	  --outline $(ECO_FLOW)/reports/floorplan.json || failed=1; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(ECO_FLOW)/final.v SCAN_RECORD=$(ECO_FLOW)/reports/scan_chains.txt \
	  CHECK_DIR=$(ECO_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory reset-random RESET_DESIGN=$(ECO_DIR)/design.json RESET_DIR=$(ECO_DIR)/reset \
	  || failed=1; \
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(ECO_RTL)" CHECK_DIR=$(ECO_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop-netlist NETLIST=$(ECO_FLOW)/final.v CHECK_DIR=$(ECO_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory vt-mix DEF=$(ECO_FLOW)/final.def CHECK_DIR=$(ECO_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory leakage NETLIST=$(ECO_FLOW)/final.v CHECK_DIR=$(ECO_DIR)/checks || failed=1; \
	exit $$failed

