# The project's own checks beside sign-off: scan shift, four-state run, Vt mix and TT leakage.
# Each takes the netlist or DEF it judges, so it serves the placed and the final design alike.

CHECK_DIR     ?= build/checks
NETLIST       ?= build/flow/placed.v
DEF           ?= build/flow/placed.def
SCAN_RECORD   ?= build/flow/reports/scan_chains.txt
XPROP_CASE    ?= tests/cases/reset.in.hex
XPROP_RTL     ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
CHECK_TIMEOUT ?= 900

# Kit cell models for netlist runs. The kit gives RVT models only, so the LVT and SLVT ones are
# copies with the names changed. They live in the build folder, never in the repository.
CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS    := $(foreach vt,R L SL,$(CHECK_DIR)/cells/cells_$(vt).v)
MACRO_MODELS   := tb/models/fakeram_256x64.sv tb/models/fakeram7_128x64.sv

$(CHECK_DIR)/cells/cells_%.v:
	@mkdir -p $(dir $@)
	@test -d $(CELL_MODEL_DIR) || { echo "no kit cell models in $(CELL_MODEL_DIR)"; exit 1; }
	@for file in $(CELL_MODEL_DIR)/asap7sc7p5t_*.v $(CELL_MODEL_DIR)/empty.v; do \
	  sed 's/_ASAP7_75t_R\b/_ASAP7_75t_$*/g' $$file || exit 1; \
	done > $@.tmp && mv $@.tmp $@

# Four-state netlist runs: kit cells with their UDPs, no timing, macros from the testbench models
NETLIST_SIM = timeout $(CHECK_TIMEOUT) poppy sim --timescale 1ns/1ps --seed 1 -nospecify \
  $(addprefix -v ,$(CELL_MODELS) $(MACRO_MODELS))

# The simulator must exit 0 and the testbench must print its pass word and no fail line. Failed
# assertions are listed by place and scope with the times at which they fired.
define sim_verdict
	status=$$?; grep -v '^\s*$$' $(1) | grep -v 'ProcAssertFail\|^ *Time:' | tail -n $(2); \
	awk '/ProcAssertFail/ { where = $$2; sub(/:$$/, "", where); next } \
	     /^ *Time:/ && where != "" { key = where " " $$4; times[key] = times[key] " " $$2; count[key]++; where = "" } \
	     END { for (key in count) printf "  %s: %d at%s ps\n", key, count[key], times[key] }' $(1) | sort > $(1).asserts; \
	if [ -s $(1).asserts ]; then echo "failed assertions:"; cat $(1).asserts; fi; \
	if [ $$status -eq 124 ]; then echo "$(3) FAIL: timed out after $(CHECK_TIMEOUT) s (log in $(1))"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "$(3) FAIL: the simulator exited with $$status (log in $(1))"; exit 1; fi; \
	grep -qx '$(3) PASS' $(1) && ! grep -q '^$(3) FAIL' $(1) || { echo "$(3) FAIL (log in $(1))"; exit 1; }
endef

.PHONY: scan-flush xprop xprop-netlist vt-mix leakage checks

# Scan shift through every chain. The shift runs even when the trace finds a fault, so that both
# verdicts are seen. SCAN_CHAIN_ARGS=--chained-spares holds every spare flop on a chain, as the
# speed grade stitches them, in place of keeping them off.
SCAN_CHAIN_ARGS ?=
scan-flush: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@rm -f $(CHECK_DIR)/scan_chains.args; \
	python3 tests/scan/scan_chains.py --netlist $(NETLIST) --record $(SCAN_RECORD) $(SCAN_CHAIN_ARGS) \
	  --plusargs $(CHECK_DIR)/scan_chains.args; \
	trace=$$?; \
	test -f $(CHECK_DIR)/scan_chains.args || exit 1; \
	$(NETLIST_SIM) --top scan_flush_tb $(NETLIST) tests/scan/scan_flush_tb.sv -f $(CHECK_DIR)/scan_chains.args \
	  > $(CHECK_DIR)/scan_flush.log 2>&1; \
	$(call sim_verdict,$(CHECK_DIR)/scan_flush.log,12,SCAN); \
	test $$trace -eq 0 || { echo "SCAN FAIL: the chains do not match the netlist"; exit 1; }

# Four-state run of the RTL from an unknown start
xprop:
	@mkdir -p $(CHECK_DIR)
	@timeout $(CHECK_TIMEOUT) poppy sim --timescale 1ns/1ps --seed 1 --top xprop_tb \
	  tb/models/*.sv $(XPROP_RTL) tests/xprop/xprop_tb.sv +case=$(XPROP_CASE) \
	  > $(CHECK_DIR)/xprop.log 2>&1; \
	$(call sim_verdict,$(CHECK_DIR)/xprop.log,20,XPROP)

# The same run on a netlist
xprop-netlist: $(CELL_MODELS)
	@mkdir -p $(CHECK_DIR)
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@$(NETLIST_SIM) --top xprop_tb $(NETLIST) tests/xprop/xprop_tb.sv +case=$(XPROP_CASE) \
	  > $(CHECK_DIR)/xprop_netlist.log 2>&1; \
	$(call sim_verdict,$(CHECK_DIR)/xprop_netlist.log,20,XPROP)

# Threshold mix and utilization of a DEF
vt-mix:
	@mkdir -p $(CHECK_DIR)
	@test -f $(DEF) || { echo "no DEF $(DEF)"; exit 1; }
	@CHECK_DEF=$(DEF) timeout $(CHECK_TIMEOUT) openroad -no_splash -threads 4 -exit scripts/vt_mix.tcl \
	  > $(CHECK_DIR)/vt_mix.log 2>&1; \
	status=$$?; grep -v '^\[INFO\|^\[WARNING' $(CHECK_DIR)/vt_mix.log; \
	test $$status -ne 124 || echo "VT MIX FAIL: timed out after $(CHECK_TIMEOUT) s"; \
	exit $$status

# Leakage at the typical corner. Only the netlist is read: the DEF adds taps, fill and decap, which
# have no Liberty model.
leakage:
	@mkdir -p $(CHECK_DIR)
	@test -f $(NETLIST) || { echo "no netlist $(NETLIST)"; exit 1; }
	@CHECK_NETLIST=$(NETLIST) timeout $(CHECK_TIMEOUT) sta -no_splash -threads 4 -exit scripts/leakage.tcl \
	  > $(CHECK_DIR)/leakage.log 2>&1; \
	status=$$?; grep -v '^Warning 198' $(CHECK_DIR)/leakage.log | tail -n 12; \
	test $$status -ne 124 || echo "LEAKAGE FAIL: timed out after $(CHECK_TIMEOUT) s"; \
	exit $$status

checks: scan-flush xprop xprop-netlist vt-mix leakage
