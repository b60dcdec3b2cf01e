# Workload power of a saved stage: the stage's own netlist runs the design's workload in poppy's
# Verilator mode without cell delays, and laypnr prices that activity at the typical corner on the
# stage's wires (make power-estimate POWER_STAGE=detail_place).

POWER_STAGE   ?= final
POWER_DIR     ?= $(FLOW_DIR)/power
POWER_DESIGN  ?= $(firstword $(wildcard $(dir $(FLOW_DIR))design.json) design.json)
POWER_NETLIST ?= $(POWER_DIR)/$(POWER_STAGE).v
POWER_TIMEOUT ?= 1800
POWER_SIGNOFF_DIR ?= build/signoff/$(basename $(notdir $(SIGNOFF_CONFIG)))

POWER_DB      = $(FLOW_DIR)/$(POWER_STAGE).odb
POWER_SIM_DIR = $(POWER_DIR)/sim_$(POWER_STAGE)
POWER_SAIF    = $(POWER_DIR)/$(POWER_STAGE).saif
POWER_SCOPE  := power_tb/bench/dut
POWER_BENCH_FILES = $(shell python3 -c 'import json, sys; print(*json.load(open(sys.argv[1]))["bench"]["files"])' $(POWER_DESIGN))
POWER_LEFS    = $(shell printf 'source $(FLOW_SETTINGS)\nputs [concat $$cell_lefs $$macro_lefs]\n' | tclsh)
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --lef $(POWER_LEFS) --config $(SIGNOFF_CONFIG)

.PHONY: power-database power-estimate power-estimate-selftest power-breakdown-selftest power-signoff-breakdown

# The stage's database is read as it stands and never rebuilt from here, so that a flow folder of
# another checkout can be estimated without touching it. Its netlist is written again whenever the
# database is newer.
power-database:
	@test -f $(POWER_DB) || { echo "POWER FAIL: no database $(POWER_DB)"; exit 1; }

$(POWER_DIR)/$(POWER_STAGE).v: power-database flow/write_netlist.tcl
	@mkdir -p $(POWER_DIR)
	@if [ ! -f $@ ] || [ $(POWER_DB) -nt $@ ] || [ flow/write_netlist.tcl -nt $@ ]; then \
	  echo "== netlist of $(POWER_DB)"; \
	  NETLIST_STAGE=$(POWER_STAGE) NETLIST_OUT=$@ FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_RUN) flow/write_netlist.tcl \
	    > $(POWER_DIR)/$(POWER_STAGE)_netlist.log 2>&1 || { tail -n 20 $(POWER_DIR)/$(POWER_STAGE)_netlist.log; exit 1; }; \
	fi

# Bench files from the design description, with the macro models beside the bench and the
# workload's own plusargs at the design's clock period
define power_bench
import json, os, sys
design = json.load(open(sys.argv[1]))
bench = design["bench"]
if bench["top"] != "balas_req_tb":
    sys.exit(f"{sys.argv[1]}: the bench is {bench['top']}, tests/power/power_tb.sv wraps balas_req_tb")
runs = [line for line in bench["plusargs"] if line.split()[0] == "+test=workload"]
if len(runs) != 1:
    sys.exit(f"{sys.argv[1]}: {len(runs)} workload runs in the bench's plusargs")
folder = os.path.join(os.path.dirname(bench["files"][0]), "models")
models = [os.path.join(folder, f"{name}.sv") for name in design["macros"]]
with open(sys.argv[2], "w") as files:
    print(*models, *bench["files"], sep="\n", file=files)
with open(sys.argv[3], "w") as plusargs:
    print(runs[0], f"+period_ns={design['clocks'][0]['period_ns']}", file=plusargs)
endef
export power_bench

# The bench in Verilator mode, as the sign-off runs it, with the kit's cell models and a SAIF dump.
# Net names that start with an underscore are dumped too, since most of the netlist's are such.
$(POWER_SIM_DIR)/Vpower: $(POWER_NETLIST) $(POWER_DESIGN) $(POWER_BENCH_FILES) tests/power/power_tb.sv $(CELL_MODELS)
	@mkdir -p $(POWER_SIM_DIR)
	@python3 -c "$$power_bench" $(POWER_DESIGN) $(POWER_SIM_DIR)/bench.f $(POWER_SIM_DIR)/workload.args
	@for file in $$(cat $(POWER_SIM_DIR)/bench.f); do test -f $$file || { echo "POWER FAIL: no $$file"; exit 1; }; done
	@echo "== workload bench on $(POWER_NETLIST) ($(POWER_DESIGN))"
	@poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	  --x-initial unique --x-assign unique -j $(FLOW_THREADS) --trace-saif --trace-underscore \
	  --prefix Vpower -o Vpower --top-module power_tb --Mdir $(POWER_SIM_DIR) \
	  -DBALAS_REQ_TAPS_PER_ARM=$(TAPS_PER_ARM) $(addprefix -v ,$(CELL_MODELS)) \
	  $(POWER_NETLIST) $$(cat $(POWER_SIM_DIR)/bench.f) tests/power/power_tb.sv \
	  > $(POWER_DIR)/$(POWER_STAGE)_build.log 2>&1 || { tail -n 30 $(POWER_DIR)/$(POWER_STAGE)_build.log; exit 1; }

# The whole workload run, which must pass the bench
$(POWER_SAIF): $(POWER_SIM_DIR)/Vpower
	@echo "== workload run of $(POWER_NETLIST)"
	@rm -f $@ $@.tmp
	@start=$$(date +%s); \
	timeout $(POWER_TIMEOUT) $(POWER_SIM_DIR)/Vpower +verilator+seed+1 +verilator+rand+reset+0 \
	  $$(cat $(POWER_SIM_DIR)/workload.args) +activity=$@.tmp > $(POWER_DIR)/$(POWER_STAGE)_sim.log 2>&1; \
	status=$$?; \
	grep -v '^- ' $(POWER_DIR)/$(POWER_STAGE)_sim.log | tail -n 4; \
	echo "workload run: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -eq 124 ]; then echo "POWER FAIL: the workload run timed out after $(POWER_TIMEOUT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "POWER FAIL: the workload run exited with $$status"; exit 1; fi; \
	grep -v '^FIGURE \|^- ' $(POWER_DIR)/$(POWER_STAGE)_sim.log | grep -v '^[[:space:]]*$$' | tail -n 1 | grep -qx 'BENCH PASS' \
	  || { echo "POWER FAIL: the workload run did not pass (log in $(POWER_DIR)/$(POWER_STAGE)_sim.log)"; exit 1; }; \
	grep -q '(DURATION [1-9]' $@.tmp || { echo "POWER FAIL: no activity in $@.tmp"; exit 1; }; \
	mv $@.tmp $@

# Power at the typical corner, the per-instance table and its breakdown by group and unit
power-estimate: $(POWER_SAIF)
	@echo "== power estimate of $(POWER_DB)"
	@POWER_STAGE=$(POWER_STAGE) POWER_OUT=$(POWER_DIR) POWER_ACTIVITY=$(POWER_SAIF) POWER_SCOPE=$(POWER_SCOPE) \
	  POWER_NETLIST=$(POWER_NETLIST) FLOW_BUILD=$(FLOW_DIR) timeout $(POWER_TIMEOUT) env $(LAYOUT_TREE_RUN) \
	  scripts/power_estimate.tcl > $(POWER_DIR)/$(POWER_STAGE)_estimate.log 2>&1 \
	  || { grep -v 'STA-1212' $(POWER_DIR)/$(POWER_STAGE)_estimate.log | tail -n 20; exit 1; }
	@sed -n '1,6p' $(POWER_DIR)/power_$(POWER_STAGE).txt
	@$(POWER_BREAKDOWN) --instances $(POWER_DIR)/$(POWER_STAGE)_instances.tsv --netlist $(POWER_NETLIST) \
	  --register-clock $(POWER_DIR)/$(POWER_STAGE)_register_clock.tsv \
	  --text $(POWER_DIR)/$(POWER_STAGE)_breakdown.txt --csv $(POWER_DIR)/$(POWER_STAGE)_breakdown.csv > /dev/null
	@sed '1,3d;/^Power by unit/,$$d' $(POWER_DIR)/$(POWER_STAGE)_breakdown.txt
	@echo "Breakdown by unit in $(POWER_DIR)/$(POWER_STAGE)_breakdown.txt"

# The estimate must fail when the activity covers only the ports, here by reading the run one
# level above the block
power-estimate-selftest: $(POWER_SAIF)
	@if POWER_STAGE=$(POWER_STAGE) POWER_OUT=$(POWER_DIR)/selftest POWER_ACTIVITY=$(POWER_SAIF) POWER_SCOPE=$(patsubst %/,%,$(dir $(POWER_SCOPE))) \
	  POWER_NETLIST=$(POWER_NETLIST) FLOW_BUILD=$(FLOW_DIR) timeout $(POWER_TIMEOUT) env $(LAYOUT_TREE_RUN) \
	  scripts/power_estimate.tcl > $(POWER_DIR)/selftest.log 2>&1; then \
	  echo "the power estimate passed an activity of the ports alone"; exit 1; \
	fi
	@grep -q 'of the pins are annotated from the run' $(POWER_DIR)/selftest.log
	@echo "the power estimate rejects an activity of the ports alone"

power-breakdown-selftest:
	$(POWER_BREAKDOWN) --self-test --instances $(POWER_DIR)/$(POWER_STAGE)_instances.tsv --netlist $(POWER_NETLIST)

# The sign-off's own per-instance table of the final netlist, by the same groups and units
power-signoff-breakdown:
	@mkdir -p $(POWER_DIR)
	$(POWER_BREAKDOWN) --instances $(POWER_SIGNOFF_DIR)/power/instances.tsv --netlist $(FLOW_DIR)/final.v \
	  --report $(POWER_SIGNOFF_DIR)/report.json \
	  --text $(POWER_DIR)/signoff_breakdown.txt --csv $(POWER_DIR)/signoff_breakdown.csv
