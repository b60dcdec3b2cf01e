# Minimum resets from a random two-state start, every output bit-exact against the model

RESET_DIR     ?= build/reset
RESET_SEEDS   ?= 1 2 3 4 5 6 7 8
RESET_TAPS    ?= 2
RESET_TIMEOUT ?= 600
RESET_DESIGN  ?= design.json
RESET_BENCH   := tests/reset/reset_random_tb.sv
RESET_MODELS  := $(wildcard tb/models/*.sv)

# Every register and memory under the block starts from values drawn with the run's seed. The bench stays
# in four states.
RESET_SIM = timeout $(RESET_TIMEOUT) poppy sim --timescale 1ns/1ps --threads 4 -f $(RESET_DIR)/files.f \
  --top reset_random_tb --two-state-module balas_req -DBALAS_REQ_TAPS_PER_ARM=$(RESET_TAPS)

# Simulator check, design.json's file list as it stands, and the vectors from the model
define reset_prepare
	@command -v poppy > /dev/null || { echo "RESET RANDOM FAIL: no simulator (poppy) on PATH"; exit 1; }
	@mkdir -p $(RESET_DIR)
	@python3 -c 'import json; print(*json.load(open("$(RESET_DESIGN)"))["files"], sep="\n")' > $(RESET_DIR)/files.f \
	  || { echo "RESET RANDOM FAIL: no file list in $(RESET_DESIGN)"; exit 1; }
	@printf '%s\n' $(RESET_MODELS) $(RESET_BENCH) >> $(RESET_DIR)/files.f
	@while read -r file; do test -f "$$file" || { echo "RESET RANDOM FAIL: no $$file"; exit 1; }; done < $(RESET_DIR)/files.f
	@python3 tests/reset/gen_reset.py --out $(RESET_DIR)/vectors --seeds $(1) --taps $(RESET_TAPS) > $(RESET_DIR)/vectors.log 2>&1 \
	  || { cat $(RESET_DIR)/vectors.log; echo "RESET RANDOM FAIL: the vector generator failed"; exit 1; }
endef

# One run: seed, output vectors, log and any further plusargs. It passes only with exit 0, the pass line, no
# fail line and no failed assertion, and it leaves the reason in $$reason. Failed assertions are listed by
# place, time and scope.
define reset_run
	$(RESET_SIM) --seed $(1) --two-state=random:$(1) +seed=$(1) +in=$(RESET_DIR)/vectors/seed$(1).in.hex \
	  +out=$(2) $(4) > $(3) 2>&1; \
	status=$$?; reason=""; \
	awk '/ProcAssertFail/ { where = $$2; sub(/:$$/, "", where); next } \
	     /^ *Time:/ && where != "" { printf "    assertion %s at %s ps in %s\n", where, $$2, $$4; where = "" }' \
	  $(3) > $(3).asserts; \
	if [ $$status -eq 124 ]; then reason="timed out after $(RESET_TIMEOUT) s"; \
	elif grep -q 'RESET RANDOM FAIL' $(3); then reason=$$(grep -o 'RESET RANDOM FAIL.*' $(3) | head -n 1 | cut -c19-); \
	elif [ -s $(3).asserts ]; then reason="failed assertions: $$(wc -l < $(3).asserts)"; \
	elif [ $$status -ne 0 ]; then reason="the simulator exited with $$status"; \
	elif ! grep -qx 'RESET RANDOM PASS' $(3); then reason="no verdict line"; fi
endef

.PHONY: reset-random reset-random-selftest

reset-random:
	$(call reset_prepare,$(RESET_SEEDS))
	@cat $(RESET_DIR)/vectors.log
	@failed=""; \
	for seed in $(RESET_SEEDS); do \
	  log=$(RESET_DIR)/seed$$seed.log; \
	  $(call reset_run,$$seed,$(RESET_DIR)/vectors/seed$$seed.out.hex,$$log,); \
	  if [ -z "$$reason" ]; then \
	    echo "seed $$seed: PASS, $$(grep -o 'in_ready from.*' $$log)"; \
	  else \
	    echo "seed $$seed: FAIL, $$reason (log in $$log)"; \
	    grep '^cycle ' $$log | head -n 5 | sed 's/^/    /'; \
	    head -n 12 $$log.asserts; \
	    failed="$$failed $$seed"; \
	  fi; \
	done; \
	if [ -n "$$failed" ]; then echo "RESET RANDOM FAIL: seeds$$failed of $(RESET_SEEDS)"; exit 1; fi; \
	echo "RESET RANDOM PASS: seeds $(RESET_SEEDS)"

# Three bad inputs on seed 1, each of which the run must fail with the reason given:
#   changed_word      the readback of the read in the first ready cycle (cycle 17) with its low data bit flipped
#   judged_early      every output judged from cycle 0, before the reset has acted on the random start
#   early_check_bits  vectors whose check bits claim cycles 0 to 3
reset-random-selftest:
	$(call reset_prepare,1)
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	  lines[1 + 17] = f"{int(lines[1 + 17], 16) ^ 1:013x}"; print(*lines, sep="\n")' \
	  $(RESET_DIR)/vectors/seed1.out.hex > $(RESET_DIR)/changed_word.out.hex
	@python3 -c 'import sys; lines = open(sys.argv[1]).read().splitlines(); \
	  print(lines[0], *(f"{int(line, 16) | 3 << 47:013x}" for line in lines[1:]), sep="\n")' \
	  $(RESET_DIR)/vectors/seed1.out.hex > $(RESET_DIR)/early_check_bits.out.hex
	@cp $(RESET_DIR)/vectors/seed1.out.hex $(RESET_DIR)/judged_early.out.hex
	@failed=0; \
	for bad in changed_word judged_early early_check_bits; do \
	  log=$(RESET_DIR)/selftest_$$bad.log; \
	  case $$bad in \
	    changed_word) extra=""; expected='^cycle 17: out_data expected' ;; \
	    judged_early) extra="+judge_from=0"; expected='^cycle [0-3]: ' ;; \
	    early_check_bits) extra=""; expected='check bits of line 0 disagree' ;; \
	  esac; \
	  $(call reset_run,1,$(RESET_DIR)/$$bad.out.hex,$$log,$$extra); \
	  if [ -n "$$reason" ] && grep -q "$$expected" $$log; then \
	    echo "$$bad: fails as it must ($$reason; $$(grep -o "$$expected.*" $$log | head -n 1))"; \
	  else \
	    echo "$$bad: not caught (log in $$log)"; failed=1; \
	  fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "RESET RANDOM SELFTEST FAIL"; exit 1; fi; \
	echo "RESET RANDOM SELFTEST PASS"
