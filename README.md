# Balas-REQ

Balas-REQ is the reflection equalizer of a coherent digital-subcarrier DSP: an
ASAP7 hard macro at 1.0 GHz that takes one dual-polarization 16-QAM symbol per
cycle, removes four configurable echoes with a tail whose gains are shared by
eight subcarriers and rotated per subcarrier, equalizes the result with a 2x2
complex short equalizer, and adapts both from a radius-directed error. The
tail adapts through the equalizer's main taps, so it converges whatever phase
a subcarrier's equalizer settles at. It is a 5:1 strip of about 50,000 cells
and nine SRAM macros between the subcarrier demultiplexer (north) and carrier
recovery (south).

![Routed layout, run r05](doc/images/layout.png)

The design gave **SIGNOFF PASS** in one whole `make signoff` from a clean
checkout (run r05, commit f7661e0), on the Vt-recovered routed database, and
every project check in that target passed. The release run of the sign-off
command passed on the same database (see Release 1.0).

## Targets and results

All figures come from run r05 on commit f7661e0. Later commits change only
documents, the record of figures and one comment in the flow settings. Figures on paths through an SRAM, and
power and IR, rest on the SRAMs' typical-only views and are estimates.

| target | specification | measured | check |
|---|---|---|---|
| setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | worst slack +7.2 ps, no negative path | sign-off slack |
| hold | met at SS and FF, 8 ps uncertainty | +7.7 ps at FF, +27.1 ps at SS | sign-off slack |
| Vt mix | SLVT at most 35%, RVT at least 35% | SLVT 5.7%, LVT 24.9%, RVT 69.4% after recovery (13.7%, 34.7%, 51.6% before) | own, vt-mix |
| TT leakage | recorded | 1.2094 mW after recovery (standard cells 0.0492 mW, SRAM views 1.1601 mW); 1.2656 mW before | own, leakage |
| static IR drop | at most 2% per rail | 0.69% (4.8 mV) | sign-off ir |
| throughput | one symbol per cycle sustained | `symbols_per_cycle` 1.0000 | bench, workload run |
| adaptation latency | at most 10 cycles | `error_to_tap_cycles` 8 | bench, latency run |
| size | about 50,000 cells | 50,841 cells at `TAPS_PER_ARM` = 2 (40,544 at 1, 60,609 at 3) | sign-off size, synthesis |
| outline | 53% starting utilization, 5:1, die at most 26,266 um2 | die 357.64 x 73.44 um (26,265 um2), frozen with the RTL | sign-off goals, own floorplan check |
| DRC and router | no violation | 0 and 0 | sign-off drc, routing |
| clock | insertion at most 400 ps, zone skew at most 30 ps at SS | 315.5 ps, 22.6 ps; SRAM lead 41.2 to 49.6 ps | own, clock report |
| power | recorded | 62.6 mW on the workload | sign-off power |
| tests | bench bit-exact against the model | 12 runs at size 2, 7 each at sizes 1 and 3; coverage 100%; 28 of 30 mutants caught (20 of 20 in control logic) | sign-off bench, coverage, mutants |

## What is closed and what is open

Closed:

- The specification (doc/specification.rst), the interface with the register
  map and the outcome wherever requests meet (doc/interface.rst), the proof of
  the history bank schedule (doc/history_schedule.rst), the design review
  table with rows R1 to R27 (doc/design_review.rst) and the integration notes
  (doc/integration.rst).
- The change after the RTL freeze: the tail correlators take `t = W^H e`, the
  error through the main taps, which closes review rows R17 and R18. The tail
  converges with subcarriers settled at 1, -1, j and -j and with the
  polarizations swapped, at every `TAPS_PER_ARM`, and the bench checks the
  residual echo from readback against the true gains.
- The bit-exact reference model (model/) and its vectors (tests/cases/) at
  `TAPS_PER_ARM` 1, 2 and 3, the RTL (rtl/), the testbench (tb/), the reset
  run from a random two-state start (tests/reset/), and the sign-off
  configurations of the design at sizes 1 and 3 for the bench.
- The two mutants that survive can't change any output, with the reason for
  each in tests/cases/README.rst (Surviving mutants). The third survivor of
  the frozen RTL is now proved equivalent by the sign-off command.
- The RTL's assertions wait for the first whole reset, so a random start no
  longer fires them.
- Constraints for `func` and `shift`, the flow from synthesis to GDS with 8
  scan chains, the clock tree of the plan, the Vt recovery stage with guard
  margins derived in the specification (Vt recovery), and the hand-off views
  (`make views`), checked by the views check.

Open:

- The bench at `TAPS_PER_ARM` 1 and 3 runs through sign-off configurations of
  its own, not as extra benches of the main one, because the command's mutant
  check reads the RTL without an extra bench's defines (tests/cases/README.rst).
  Coverage and mutants are judged at size 2 only.
- The worst setup paths after recovery (+7.2 ps) start at the heavily loaded
  ring position register in S1 and end at clock gate enables in the west wing
  (runs/r05_vt_recovery_signoff.rst). Nothing fails, but that is where slack
  would come from next.

Nothing is in signoff/pending, and no limit misstates the requirements.

## Release 1.0

Release 1.0 is the recovered database of commit f7661e0 (runs r05 and r06),
and the tag `v1.0` marks the commit that carries this section. Its design and
flow inputs are those of f7661e0 but for one comment in the flow settings.

| step | verdict |
|---|---|
| `make signoff` from a clean checkout (run r05) | SIGNOFF PASS, every project check passed |
| `signoff run signoff/balas_req.toml --release` on the same database (run r06) | SIGNOFF PASS, nothing open, every figure equal to the record |
| `make views` from the same database | views built, views check passed |

The targets table above is that of the release database. Open items are those
listed above; none is a failed check.

## Using the repository

The tools are the ASAP7 kit of OpenROAD-flow-scripts, OpenROAD, Verilator,
Python 3, KLayout and ImageMagick, the team's synthesis, layout, simulation
and equivalence tools (tools/README.rst lists each with its version and the
steps it runs), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-check, vectors, the bench's self-test, history unit bench, random-start reset runs, the sign-off function checks (lock, design, bench, coverage, mutants) and the bench at sizes 1 and 3, the flow through placement, the floorplan check, scan flush, four-state runs, Vt mix, equivalence and early sign-off |
| `make place` | synthesis, floorplan, grid, scan, placement and repair into build/flow/ |
| `make final` | clock tree, routing, Vt recovery, fill, the final database, DEF, netlist, parasitics and GDS |
| `make views` | the hand-off views into build/views/ |
| `make signoff` | everything from a clean checkout to GDS, the whole sign-off and the project's own checks |
| `make bench`, `make bench-sizes` | every bench run on the RTL, at size 2 or at every size |
| `make reset-random` | minimum resets from random two-state starts, bit-exact against the model |
| `python3 model/gen_cases.py` | regenerates the bench vectors from the model |

`build/` is the only output folder and is never committed.
