# Release 2.0, the compact derivative: release 1.1's function laid out anew in a smaller strip.
# Its RTL is the patched tree of release 1.1, and its stages are release 1.0's, run with the
# derivative's settings and floorplan script into its own build folder.

COMPACT_DIR  := build/compact
COMPACT_FLOW := $(COMPACT_DIR)/flow
COMPACT_VARS  = FLOW_DIR=$(COMPACT_FLOW) FLOW_SETTINGS=flow/compact/settings.tcl \
  FLOW_FLOORPLAN=flow/compact/floorplan.tcl SIGNOFF_CONFIG=signoff/balas_req_compact.toml \
  FEED_POINTS=signoff/power_sources_compact.toml VIEWS_DIR=$(COMPACT_DIR)/views \
  FLOW_RTL="$(ECO_RTL)" FLOW_EXTRACTION=open
COMPACT_MAKE  = $(MAKE) --no-print-directory $(COMPACT_VARS)

.PHONY: compact compact-checks compact-signoff-function

# Any stage or check of release 1.0's flow on the derivative, such as compact-place or compact-final
compact-%: $(ECO_DIR)/tree.done
	$(COMPACT_MAKE) $*

compact: compact-final

# The bench of the derivative's RTL at the other two sizes, through the sign-off command
compact-signoff-function: $(ECO_DIR)/tree.done
	signoff run signoff/balas_req_compact_taps1.toml --only lock,design,bench -j 8
	signoff run signoff/balas_req_compact_taps3.toml --only lock,design,bench -j 8

# The project's own checks on the derivative's final database. Every step runs, and the target
# fails if any failed.
compact-checks: compact-final compact-clock-report
	@failed=0; \
	python3 scripts/check_floorplan.py --def $(COMPACT_FLOW)/final.def --settings flow/compact/settings.tcl \
	  --outline $(COMPACT_FLOW)/reports/floorplan.json || failed=1; \
	$(MAKE) --no-print-directory reset-random RESET_DESIGN=$(ECO_DIR)/design.json RESET_DIR=$(COMPACT_DIR)/reset \
	  || failed=1; \
	$(MAKE) --no-print-directory scan-flush NETLIST=$(COMPACT_FLOW)/final.v SCAN_RECORD=$(COMPACT_FLOW)/reports/scan_chains.txt \
	  CHECK_DIR=$(COMPACT_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop XPROP_RTL="$(ECO_RTL)" CHECK_DIR=$(COMPACT_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory xprop-netlist NETLIST=$(COMPACT_FLOW)/final.v CHECK_DIR=$(COMPACT_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory vt-mix DEF=$(COMPACT_FLOW)/final.def CHECK_DIR=$(COMPACT_DIR)/checks || failed=1; \
	$(MAKE) --no-print-directory leakage NETLIST=$(COMPACT_FLOW)/final.v CHECK_DIR=$(COMPACT_DIR)/checks || failed=1; \
	exit $$failed

# The README's pictures of the derivative: the routed layout and the global-route congestion map
.PHONY: compact-doc-pictures
compact-doc-pictures: compact-final compact-congestion
	convert $(COMPACT_FLOW)/final.png -resize 1400x -colors 64 doc/images/layout_compact.png
	convert $(COMPACT_FLOW)/reports/congestion_map.png -resize 1400x doc/images/congestion_compact.png
