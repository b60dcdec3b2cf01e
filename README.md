# Balas-REQ

Balas-REQ is the reflection equalizer of a coherent digital-subcarrier DSP: an
ASAP7 hard macro at 1.0 GHz that takes one dual-polarization 16-QAM symbol per
cycle, removes four configurable echoes with a tail whose gains are shared by
eight subcarriers and rotated per subcarrier, equalizes the result with a 2x2
complex short equalizer, and adapts both from a radius-directed error. It is a
5:1 strip of about 50,000 cells and nine SRAM macros between the subcarrier
demultiplexer (north) and carrier recovery (south).

![Routed layout, run r03](doc/images/layout.png)

The routed design of the frozen RTL gave **SIGNOFF PASS** in one whole run of
the sign-off command (run r03), and the project's own checks pass on it. No
Vt recovery stage has run yet, because the mix already meets its bounds, so
the signed-off database is the routed one.

## Targets and results

All figures come from run r03, on the design of commit e8bcbac (later commits
add views and documents only). Figures on paths through an SRAM, and power
and IR, rest on the SRAMs' typical-only views and are estimates.

| target | specification | measured | check |
|---|---|---|---|
| setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | worst slack +13.4 ps, no negative path | sign-off slack |
| hold | met at SS and FF, 8 ps uncertainty | +6.4 ps at FF, +17.1 ps at SS | sign-off slack |
| Vt mix | SLVT at most 35%, RVT at least 35% | SLVT 13.5%, LVT 31.5%, RVT 55.0% | own, vt-mix |
| TT leakage | recorded | 1.267 mW (SRAM views 1.160 mW) | own, leakage |
| static IR drop | at most 2% per rail | 0.72% (5.0 mV) | sign-off ir |
| throughput | one symbol per cycle sustained | `symbols_per_cycle` 1.0000 | bench, workload run |
| adaptation latency | at most 10 cycles | `error_to_tap_cycles` 8 | bench, latency run |
| size | about 50,000 cells | 49,737 cells at `TAPS_PER_ARM` = 2 | sign-off size |
| outline | 53% starting utilization, 5:1 | die 357.64 x 73.44 um (26,265 um2), frozen with the RTL | own, floorplan check |
| DRC and router | no violation | 0 and 0 | sign-off drc, routing |
| clock | insertion at most 400 ps, zone skew at most 30 ps at SS | 293 ps, 23.8 ps | own, clock report |
| power | recorded | 61.4 mW on the workload | sign-off power |

## What is closed and what is open

Closed:

- The specification (doc/specification.rst), the interface with the register
  map and the outcome wherever requests meet (doc/interface.rst), the proof of
  the history bank schedule (doc/history_schedule.rst), the design review
  table (doc/design_review.rst) and the integration notes
  (doc/integration.rst).
- The bit-exact reference model (model/) and its vectors (tests/cases/), the
  RTL (rtl/, frozen), and the testbench (tb/) with 12 runs that pass
  bit-exact against the model. Coverage is 100% of lines and branches, and
  27 of 30 mutants are caught (20 of 20 in control logic).
- Constraints for `func` and `shift`, the flow from synthesis to GDS with 8
  scan chains, the clock tree of the plan, and the hand-off views
  (`make views`).
- One whole sign-off run with SIGNOFF PASS, and the project's own checks:
  scan flush through all 8 chains, four-state runs of the RTL and the final
  netlist, Vt mix, TT leakage, clock figures and the floorplan check.

Open:

- Design review row R18: the tail correlation turns for a subcarrier whose
  equalizer settles at another phase. The specification lists it as a limit
  of the design, and the correction waits for its own review.
- A Vt recovery stage. The mix is met without one; recovery would trade the
  remaining slack for leakage, of which the standard cells give 0.11 mW.
- The testbench runs at `TAPS_PER_ARM` = 2 only. The model and the RTL also
  run at 1 and 3, but no committed vectors cover those sizes.
- RTL assertions fire before reset when a two-state simulation starts the
  reset registers at 1 (a random start). Sign-off's gate-level runs have no
  assertions and pass, and the four-state runs pass.

## Using the repository

The tools are the ASAP7 kit of OpenROAD-flow-scripts, OpenROAD, Verilator,
Python 3, KLayout and ImageMagick, the team's synthesis, layout, simulation
and equivalence tools (tools/README.rst lists each with its version and the
steps it runs), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-check, vectors, history unit bench, the sign-off function checks (lock, design, bench, coverage, mutants), the flow through placement, the floorplan check, scan flush, four-state runs, Vt mix, equivalence and early sign-off |
| `make place` | synthesis, floorplan, grid, scan, placement and repair into build/flow/ |
| `make final` | clock tree, routing, fill, the final database, DEF, netlist, parasitics and GDS |
| `make views` | the hand-off views into build/views/ |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the project's own checks |
| `make bench` | every bench run on the RTL |
| `python3 model/gen_cases.py` | regenerates the bench vectors from the model |

`build/` is the only output folder and is never committed.
