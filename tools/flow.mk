# The tools behind each step of the flow; tools/README.rst gives their versions

FLOW_THREADS ?= 4

# Synthesis by gatesyn with tools/synth.tcl: $(1) netlist, $(2) report folder, $(3) hints folder,
# $(4) TAPS_PER_ARM. gatesyn only warns of a constraint that failed or matched nothing (SDC-002),
# of registers that no clock reaches (SDC-003) and of ports without a delay (SDC-006), so its log
# is searched for them.
SYNTH_FAILS := \[SDC-00[236]\]
synthesize = { mkdir -p $(2); \
  SYNTH_TOP=$(FLOW_TOP) SYNTH_RTL="$(FLOW_RTL)" SYNTH_SDC=$(FLOW_FUNC_SDC) SYNTH_PARAMS="TAPS_PER_ARM=$(4)" \
  SYNTH_NETLIST=$(1) SYNTH_REPORTS=$(2) SYNTH_HINTS=$(3) \
  gatesyn tools/synth.tcl > $(2)/gatesyn.log 2>&1; status=$$?; cat $(2)/gatesyn.log; \
  test $$status -eq 0 && ! grep -E '$(SYNTH_FAILS)' $(2)/gatesyn.log; }

# The run's summary line: cells, registers, area and the estimated slack
SYNTH_SUMMARY = sed -n 's/.*\[FLOW-040\] //p'

# Layout by laypnr, which runs the OpenROAD scripts in flow/. A speed grade names a hook of its
# own, which every stage sources after the constraints.
LAYOUT_GRADE_HOOK ?=
LAYOUT_GRADE_ENV = $(if $(LAYOUT_GRADE_HOOK),FLOW_GRADE_HOOK=$(LAYOUT_GRADE_HOOK))
LAYOUT_RUN = $(LAYOUT_GRADE_ENV) laypnr -threads $(FLOW_THREADS) -exit

# Stages behind the clock tree take laypnr's hook, whose estimates follow the extraction rules.
# Routing runs on a fixed count of 8 threads, so that its runs repeat exactly.
LAYOUT_HOOK := tools/layout_hook.tcl
ROUTE_THREADS := 8
LAYOUT_TREE_RUN = $(LAYOUT_GRADE_ENV) FLOW_HOOK=$(LAYOUT_HOOK) laypnr -threads $(FLOW_THREADS) -exit
LAYOUT_ROUTE_RUN = $(LAYOUT_GRADE_ENV) FLOW_HOOK=$(LAYOUT_HOOK) laypnr -threads $(ROUTE_THREADS) -exit

# Pictures by OpenROAD from the DEF, since laypnr draws none and its .odb is its own
DRAW_RUN = QT_QPA_PLATFORM=offscreen openroad -gui -threads $(FLOW_THREADS) -exit

# Equivalence by eqcheck: the last netlist of the placed flow against the RTL, with scan_en held at 0
# and scan_out taken off both. eqcheck refuses paths through links and inputs in its own folder,
# so it runs in the real build folder with its inputs one level down.
EQ_DIR = $(shell readlink -f $(FLOW_DIR))/equivalence
EQ_WALL_S ?= 3600

equivalence: $(FLOW_DIR)/detail_place.odb
	rm -rf $(EQ_DIR)
	mkdir -p $(EQ_DIR)/in
	gatesyn ref --top $(FLOW_TOP) $(addprefix --lib ,$(FLOW_LIBS)) -G TAPS_PER_ARM=$(TAPS_PER_ARM) \
	  --remove-port scan_out --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(FLOW_RTL) \
	  > $(EQ_DIR)/ref.log 2>&1 || { tail -n 20 $(EQ_DIR)/ref.log; exit 1; }
	python3 tools/drop_ports.py $(FLOW_DIR)/placed.v $(EQ_DIR)/in/placed.v scan_out
	cp -r $(FLOW_DIR)/synth_hints $(EQ_DIR)/in/hints
	{ echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/placed.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$(FLOW_TOP)'"; \
	  echo "verilog_design2_top: '$(FLOW_TOP)'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(FLOW_LIBS) | sed 's/, $$//')]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: ['clk']"; \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/hints']"; \
	  echo "threads: $(FLOW_THREADS)"; \
	  echo "budget_wall_s: $(EQ_WALL_S)"; \
	  echo "report_json: 'report.json'"; \
	} > $(EQ_DIR)/job.yaml
	cd $(EQ_DIR) && eqcheck --config job.yaml > eqcheck.log 2>&1; status=$$?; \
	  grep 'Verdict' $(EQ_DIR)/eqcheck.log; exit $$status

# The ECO patch finder proves its cut points, combinational cone pairs, with eqcheck
CONE_PROVER := tools/eqcheck_cones.py

# A derivative may time its routed design on wires that OpenROAD extracts from the routed DEF
# (FLOW_EXTRACTION = open). laypnr's own extraction spreads the capacitance over the layers
# otherwise than the sign-off does, and OpenROAD's, with the platform's via and wire values,
# writes the sign-off's parasitics (run r36). Vt recovery and the final timing then read that file.
FLOW_EXTRACTION ?= own
ROUTED_SPEF = $(if $(filter open,$(FLOW_EXTRACTION)),$(FLOW_DIR)/routed.spef)
ROUTED_SPEF_ENV = $(if $(ROUTED_SPEF),FLOW_ROUTED_SPEF=$(ROUTED_SPEF))

$(FLOW_DIR)/routed.spef: $(FLOW_DIR)/detail_route.odb flow/write_def.tcl flow/extract.tcl
	DEF_STAGE=detail_route DEF_OUT=$(FLOW_DIR)/routed.def FLOW_BUILD=$(FLOW_DIR) $(LAYOUT_RUN) flow/write_def.tcl \
	  > $(FLOW_DIR)/logs/routed_def.log 2>&1 || { tail -n 20 $(FLOW_DIR)/logs/routed_def.log; exit 1; }
	$(call run_stage,extract,EXTRACT_DEF=$(FLOW_DIR)/routed.def EXTRACT_SPEF=$@ FLOW_BUILD=$(FLOW_DIR) \
	  openroad -threads $(ROUTE_THREADS) -exit flow/extract.tcl)
