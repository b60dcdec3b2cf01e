# Release 2.1: faults of the cut-off flag that the cut_off_flag case must catch at size 2

# Each patch in faults/ is applied to its own copy of the patched RTL, and the case runs on that copy
# with the vectors of the fault-free model. A clean copy runs first and must pass, so that a failure
# below comes from the fault. The target fails if a fault passes, does not apply or does not run.
CEC_DIR        ?= build/compact_eco1
CEC_FAULTS     := $(sort $(wildcard eco/compact_eco1/faults/*.patch))
CEC_FAULT_DIR  := $(CEC_DIR)/faults
CEC_FAULT_CASE := cut_off_flag
CEC_FAULT_RTL   = $(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')

.PHONY: compact-eco1-case-faults

compact-eco1-case-faults: $(CEC_DIR)/tree.done $(CEC_FAULTS)
	@rm -rf $(CEC_FAULT_DIR)
	@failed=0; \
	for fault in clean $(CEC_FAULTS); do \
	  name=$$(basename $$fault .patch); \
	  copy=$(CEC_FAULT_DIR)/$$name; \
	  mkdir -p $$copy; \
	  cp -r $(CEC_DIR)/tree/rtl $$copy/; \
	  if [ $$fault != clean ] && ! patch -d $$copy -p1 --no-backup-if-mismatch --quiet < $$fault; then \
	    echo "$$name: the fault does not apply"; failed=1; continue; \
	  fi; \
	  $(MAKE) --no-print-directory sim SIM_DIR=$$copy/sim SIM_TAPS=2 TEST=$(CEC_FAULT_CASE) \
	    SIM_RTL="$(addprefix $$copy/,$(CEC_FAULT_RTL))" SIM_BENCH=$(CEC_DIR)/tree/tb/balas_req_tb.sv \
	    SIM_ARGS=+cases=$(CEC_DIR)/tree/tests/cases > $$copy/make.log 2>&1; \
	  log=$$copy/sim/$(CEC_FAULT_CASE).log; \
	  verdict=$$(grep -v '^FIGURE \|^- ' $$log 2>/dev/null | grep -v '^[[:space:]]*$$' | tail -n 1); \
	  caught=$$(grep '^BENCH FAIL [0-9]* mismatches' $$log 2>/dev/null | head -n 1); \
	  if [ $$fault = clean ]; then \
	    if [ "$$verdict" = "BENCH PASS" ]; then echo "$$name: passes"; \
	    else echo "$$name: does not pass ($${verdict:-no verdict}, see $$copy)"; failed=1; fi; \
	  elif [ -n "$$caught" ] && [ "$$verdict" != "BENCH PASS" ]; then \
	    echo "$$name: caught, $${caught#BENCH FAIL }"; \
	  else \
	    echo "$$name: NOT caught ($${verdict:-no verdict}, see $$copy)"; failed=1; \
	  fi; \
	done; \
	[ $$failed -eq 0 ]
