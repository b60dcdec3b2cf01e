# Testbench on the RTL with poppy: Verilator mode for the bench runs, four-state mode for a single run

SIM_DIR    ?= build/sim
SIM_TOP    ?= balas_req_tb
SIM_BENCH  ?= tb/balas_req_tb.sv
SIM_MODELS ?= $(wildcard tb/models/*.sv)
SIM_RTL    ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SIM_PERIOD ?= 1
SIM_RESET  ?= 0
TEST       ?= workload
SIM_ARGS   ?=

SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
SIM_PROGRAM := $(SIM_DIR)/obj/Vbench

# Same build options as the sign-off bench: registers start from unique values, timing controls on
SIM_VERILATE := poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                --x-initial unique --x-assign unique -j 4 --prefix Vbench -o Vbench --top-module $(SIM_TOP)

# Run list: the bench's plusargs in the design description, one line each
SIM_RUN_LIST := python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")'

.PHONY: sim bench sim-4state sim-clean

$(SIM_PROGRAM): $(SIM_SOURCES) design.json
	mkdir -p $(SIM_DIR)
	$(SIM_VERILATE) --Mdir $(SIM_DIR)/obj $(SIM_SOURCES) > $(SIM_DIR)/build.log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/build.log; exit 1; }

# One run: make sim TEST=reset (SIM_RESET=2 starts every register and memory from random values)
sim: $(SIM_PROGRAM)
	$(SIM_PROGRAM) +verilator+seed+1 +verilator+rand+reset+$(SIM_RESET) +test=$(TEST) $(SIM_ARGS) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/$(TEST).log 2>&1; \
	  grep -v '^- ' $(SIM_DIR)/$(TEST).log | tail -n 8; \
	  grep -v '^FIGURE \|^- ' $(SIM_DIR)/$(TEST).log | grep -v '^[[:space:]]*$$' | tail -n 1 | grep -qx 'BENCH PASS'

# Every run, with its verdict and wall time; fails when one run fails
bench: $(SIM_PROGRAM)
	@$(SIM_RUN_LIST) | { \
	  failed=0; \
	  while read -r words; do \
	    name=$$(echo "$$words" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g'); \
	    log=$(SIM_DIR)/run.$$name.log; \
	    start=$$(date +%s%N); \
	    $(SIM_PROGRAM) +verilator+seed+1 +verilator+rand+reset+$(SIM_RESET) $$words +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	    seconds=$$(( ($$(date +%s%N) - start) / 10000000 )); \
	    verdict=$$(grep -v '^FIGURE \|^- ' $$log | grep -v '^[[:space:]]*$$' | tail -n 1); \
	    figures=$$(grep '^FIGURE ' $$log | cut -d' ' -f2- | tr '\n' ' '); \
	    printf '%-20s %4d.%02d s  %s %s\n' "$$name" $$((seconds / 100)) $$((seconds % 100)) "$$verdict" "$$figures"; \
	    [ "$$verdict" = "BENCH PASS" ] || failed=$$((failed + 1)); \
	  done; \
	  echo "$$failed runs failed"; \
	  [ $$failed -eq 0 ]; \
	}

# One run in four states: make sim-4state TEST=latency
sim-4state:
	mkdir -p $(SIM_DIR)
	poppy sim --timescale 1ns/1ps --top $(SIM_TOP) --seed 1 $(SIM_SOURCES) +test=$(TEST) $(SIM_ARGS) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/$(TEST).4state.log 2>&1; \
	  status=$$?; \
	  grep -v '^- ' $(SIM_DIR)/$(TEST).4state.log | tail -n 8; \
	  [ $$status -eq 0 ] && grep -v '^FIGURE \|^- ' $(SIM_DIR)/$(TEST).4state.log | grep -v '^[[:space:]]*$$' | tail -n 1 | grep -qx 'BENCH PASS'

sim-clean:
	rm -rf $(SIM_DIR)/obj $(SIM_DIR)/*.log
