# Testbench on the RTL with poppy: Verilator mode for the bench runs, four-state mode for a single run

SIM_DIR    ?= build/sim
SIM_TOP    ?= balas_req_tb
SIM_BENCH  ?= tb/balas_req_tb.sv
SIM_MODELS ?= $(wildcard tb/models/*.sv)
SIM_RTL    ?= $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')
SIM_PERIOD ?= 1
SIM_RESET  ?= 0
SIM_TAPS   ?= 2
TEST       ?= workload
SIM_ARGS   ?=

SIM_SOURCES := $(SIM_MODELS) $(SIM_RTL) $(SIM_BENCH)
SIM_PROGRAM := $(SIM_DIR)/obj_taps$(SIM_TAPS)/Vbench

# Same build options as the sign-off bench: registers start from unique values, timing controls on.
# The size reaches the RTL and the bench through one define, since the bench may not override parameters.
SIM_VERILATE := poppy verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                --x-initial unique --x-assign unique -j 4 --prefix Vbench -o Vbench --top-module $(SIM_TOP) \
                -DBALAS_REQ_TAPS_PER_ARM=$(SIM_TAPS)

# Run list: the design description's plusargs at the default size, else the cases written at every size
# and the latency run, one line each
SIM_SIZE_RUNS := workload latency product_corner delays registers staging tail_converge restart
ifeq ($(SIM_TAPS),2)
SIM_RUN_LIST := python3 -c 'import json; print(*json.load(open("design.json"))["bench"]["plusargs"], sep="\n")'
else
SIM_RUN_LIST := printf '+test=%s\n' $(SIM_SIZE_RUNS)
endif

.PHONY: sim bench bench-sizes bench-selftest sim-4state sim-clean

$(SIM_PROGRAM): $(SIM_SOURCES) design.json
	mkdir -p $(SIM_DIR)
	$(SIM_VERILATE) --Mdir $(dir $(SIM_PROGRAM)) $(SIM_SOURCES) > $(SIM_DIR)/build_taps$(SIM_TAPS).log 2>&1 \
	  || { tail -n 30 $(SIM_DIR)/build_taps$(SIM_TAPS).log; exit 1; }

# One run: make sim TEST=reset (SIM_RESET=2 starts every register and memory from random values)
sim: $(SIM_PROGRAM)
	$(SIM_PROGRAM) +verilator+seed+1 +verilator+rand+reset+$(SIM_RESET) +test=$(TEST) $(SIM_ARGS) +period_ns=$(SIM_PERIOD) \
	  > $(SIM_DIR)/$(TEST).log 2>&1; \
	  grep -v '^- ' $(SIM_DIR)/$(TEST).log | tail -n 8; \
	  grep -v '^FIGURE \|^- ' $(SIM_DIR)/$(TEST).log | grep -v '^[[:space:]]*$$' | tail -n 1 | grep -qx 'BENCH PASS'

# Every run, with its verdict and wall time; fails when one run fails
bench: $(SIM_PROGRAM)
	@runs=$$($(SIM_RUN_LIST)) || exit 1; \
	echo "$$runs" | { \
	  failed=0; \
	  while read -r words; do \
	    name=$$(echo "$$words" | sed 's/^+//; s/ +/,/g; s/[^A-Za-z0-9_.,=+-]/_/g'); \
	    log=$(SIM_DIR)/run_taps$(SIM_TAPS).$$name.log; \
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

# The convergence check must fail on gains that the tail can't reach (every true gain negated) and on a
# missing gains file
bench-selftest: $(SIM_PROGRAM)
	@mkdir -p $(SIM_DIR)/selftest
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().split("\n"); \
	  print("\n".join(l if l.startswith("//") or not l else f"{-int(l, 16) & 0xFFFF:04x}" for l in lines), end="")' \
	  tests/cases/tail_converge.gains.hex > $(SIM_DIR)/selftest/negated.gains.hex
	@failed=0; \
	for gains in negated missing; do \
	  log=$(SIM_DIR)/selftest/$$gains.log; \
	  $(SIM_PROGRAM) +verilator+seed+1 +test=tail_converge +gains=$(SIM_DIR)/selftest/$$gains.gains.hex \
	    +period_ns=$(SIM_PERIOD) > $$log 2>&1; \
	  case $$gains in \
	    negated) expected='^BENCH FAIL tail gains do not converge' ;; \
	    missing) expected='^BENCH FAIL cannot read' ;; \
	  esac; \
	  if grep -q "$$expected" $$log && ! grep -qx 'BENCH PASS' $$log; then \
	    echo "$$gains gains: failed as expected: $$(grep '^BENCH FAIL' $$log | head -n 1)"; \
	  else \
	    echo "$$gains gains: the convergence check did not fail (log in $$log)"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]

# The bench at every accepted size in turn
bench-sizes:
	@failed=0; \
	for taps in 1 2 3; do \
	  echo "== TAPS_PER_ARM $$taps"; \
	  $(MAKE) --no-print-directory bench SIM_TAPS=$$taps || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

sim-clean:
	rm -rf $(SIM_DIR)/obj_taps* $(SIM_DIR)/*.log
