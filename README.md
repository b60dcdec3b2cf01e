# Balas-REQ

Balas-REQ is the reflection equalizer of a coherent digital-subcarrier DSP: an
ASAP7 hard macro at 1.0 GHz that takes one dual-polarization 16-QAM symbol per
cycle, removes four configurable echoes with a tail whose gains are shared by
eight subcarriers and rotated per subcarrier, equalizes the result with a 2x2
complex short equalizer, and adapts both from a radius-directed error. The
tail adapts through the equalizer's main taps, so it converges whatever phase
a subcarrier's equalizer settles at. It is a 5:1 strip of about 50,000 cells
and nine SRAM macros between the subcarrier demultiplexer (north) and carrier
recovery (south). Release 1.1 adds two STATUS flags that show when the output
saturated, made as a functional ECO on the routed database of release 1.0.

![Routed layout of release 1.1, run r09](doc/images/layout.png)

One whole `make signoff` from a clean checkout of commit 93ace8f (run r09)
gave **SIGNOFF PASS** for release 1.0 and for the ECO of release 1.1, and
every project check in that target passed on both databases. The release run
of the sign-off command passed on each database (runs r06 and r10).

## Targets and results

Release 1.1's figures come from run r09 on commit 93ace8f, release 1.0's from
run r05 on commit f7661e0, whose database r09 rebuilt bit for bit. Figures on
paths through an SRAM, and power and IR, rest on the SRAMs' typical-only views
and are estimates.

| target | specification | release 1.1 (r09) | release 1.0 (r05) | check |
|---|---|---|---|---|
| setup | 1.0 GHz at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | worst slack +7.2 ps | +7.2 ps | sign-off slack |
| hold | met at SS and FF, 8 ps uncertainty | +7.7 ps at FF, +27.1 ps at SS | the same | sign-off slack |
| Vt mix | SLVT at most 35%, RVT at least 35% | SLVT 5.7%, LVT 24.8%, RVT 69.4% | 5.7%, 24.9%, 69.4% after recovery (13.7%, 34.7%, 51.6% before) | own, vt-mix |
| TT leakage | recorded | 1.2095 mW (standard cells 0.0493 mW) | 1.2094 mW (0.0492 mW); 1.2656 mW before recovery | own, leakage |
| static IR drop | at most 2% per rail | 0.69% (4.8 mV) | 0.69% | sign-off ir |
| throughput | one symbol per cycle sustained | `symbols_per_cycle` 1.0000 | the same | bench, workload run |
| adaptation latency | at most 10 cycles | `error_to_tap_cycles` 8 | the same | bench, latency run |
| size | about 50,000 cells | 50,917 in the reference netlist, 58,895 standard cells placed | 50,841, 58,791 placed | sign-off size, vt-mix |
| ECO | old cells kept in place, frozen outline, pins and clock tree | 106 cells added, 2 removed, 0 moved, 174 nets rerouted (bounds 118, 2, 0, 201) | no ECO | sign-off frozen, goals |
| outline | 53% starting utilization, 5:1, die at most 26,266 um2 | die 357.64 x 73.44 um (26,265 um2) | the same, frozen with the RTL | sign-off goals, own floorplan check |
| DRC and router | no violation | 0 and 0 | 0 and 0 | sign-off drc, routing |
| clock | insertion at most 400 ps, zone skew at most 30 ps at SS | 315.5 ps, 22.6 ps; SRAM lead 41.2 to 49.6 ps | the same | own, clock report |
| power | recorded | 62.6 mW on the workload | 62.6 mW | sign-off power |
| tests | bench bit-exact against the model | 12 runs at size 2, 8 each at sizes 1 and 3; coverage 100%; 28 of 30 mutants (20 of 20 in control logic) | 12 runs, 7 and 7; 100%; 28 of 30 (20 of 20) | sign-off bench, coverage, mutants |

## What is closed and what is open

Closed:

- The specification (doc/specification.rst), the interface with the register
  map and the outcome wherever requests meet (doc/interface.rst), the proof of
  the history bank schedule (doc/history_schedule.rst), the design review
  table with rows R1 to R32 (doc/design_review.rst) and the integration notes
  of both releases (doc/integration.rst).
- Release 1.0: the design with the tail through the main taps (rows R17 and
  R18), the bit-exact reference model (model/) and its vectors (tests/cases/)
  at `TAPS_PER_ARM` 1, 2 and 3, the RTL (rtl/), the testbench (tb/), the reset
  run from a random two-state start (tests/reset/), constraints for `func` and
  `shift`, the flow from synthesis to GDS with 8 scan chains, the clock tree of
  the plan, the Vt recovery stage with guard margins derived in the
  specification (Vt recovery), and the hand-off views (`make views`).
- Release 1.1, the STATUS clipping flags (specification, Release 1.1), made
  as a functional ECO. The RTL, model and test changes are patches in eco/,
  which the build applies to a copy of the tree under build/eco1/. The ECO
  finds its netlist patch by simulation and proof against release 1.0's final
  netlist (scripts/eco_patch.py), cuts the clip terms at release 1.0's own
  saturation selects, and runs as four layout stages on release 1.0's final
  database (flow/eco1_*.tcl) with every old cell locked. Its configuration
  (signoff/balas_req_eco1.toml) freezes the outline, pins, pin order, the
  placement of every old cell and the clock tree, with the new flops' sinks
  and the two swept gates as named exceptions, and bounds the cells added,
  removed and moved and the nets rerouted (specification, Release 1.1).
- The clipping case (`status_flags`) runs at sizes 1, 2 and 3 on the patched
  RTL and through the ECO configuration's bench, gate-level runs included,
  and fails on a clear carry one register short or long, on a flag set without
  a valid symbol and on 511 taken as clipped (tests/cases/README.rst in the
  patched tree). Review rows R28 to R32 name their tests.
- The two mutants that survive in both configurations can't change any
  output, with the reason for each in tests/cases/README.rst (Surviving
  mutants).

Open:

- The ECO's equivalence check proves the ECO netlist equal to release 1.0's
  synthesized netlist with the same patch, not to a fresh synthesis of the
  patched RTL. Against the fresh synthesis the check left 472 registers of
  the unchanged arithmetic undecided (run r08), and the team's equivalence
  tool gave no verdict either within 10 minutes. The patched reference equals
  the fresh synthesis by random simulation only (every register, output and
  macro input over 32 x 8192 vectors), and the ECO netlist is checked against
  the patched RTL by the sign-off's rtl check, where 1,013 of 28,522 compare
  points rest on random cycles, as in release 1.0.
- The bench at `TAPS_PER_ARM` 1 and 3 runs through sign-off configurations of
  its own, not as extra benches of the main one, because the command's mutant
  check reads the RTL without an extra bench's defines (tests/cases/README.rst).
  Coverage and mutants are judged at size 2 only, in both releases.
- The worst setup paths (+7.2 ps) start at the heavily loaded ring position
  register in S1 and end at clock gate enables in the west wing
  (runs/r05_vt_recovery_signoff.rst), in both releases. The ECO's own worst
  path, through the clip bits at the end of S8, has +11.4 ps in the flow, just
  under the 12 ps setup guard after its cells stepped to SLVT.
- The ECO added 28 hold buffers, all on new scan links, where the plan
  expected a few. They repair the fast-corner hold of links between leaves to
  the 15 ps hold guard.

Nothing is in signoff/pending, and no limit misstates the requirements.

## Release 1.1

Release 1.1 is the ECO database that `make signoff` builds from commit
93ace8f (run r09), on release 1.0's database, which the same run rebuilt from
the committed tree. `make eco1` builds it alone, `make eco1-views` its views.

| step | verdict |
|---|---|
| `make signoff` from a clean checkout (run r09) | SIGNOFF PASS for `balas_req` and for `balas_req-eco1`, every project check passed on both databases |
| `signoff run signoff/balas_req_eco1.toml --release` on the same database (run r10) | SIGNOFF PASS, nothing open, lock compared, every figure equal to the record |
| `make eco1-views` from the same database | views built, views check passed |

The release 1.1 column of the targets table is that of this database.

## Release 1.0

Release 1.0 is the recovered database of commit f7661e0 (runs r05 and r06).
Its design and flow inputs are those of f7661e0 but for one comment in the
flow settings, and every later commit keeps them, so `make` still builds it
(run r09 rebuilt its DEF bit for bit) and `make signoff` still signs it off.

| step | verdict |
|---|---|
| `make signoff` from a clean checkout (run r05) | SIGNOFF PASS, every project check passed |
| `signoff run signoff/balas_req.toml --release` on the same database (run r06) | SIGNOFF PASS, nothing open, every figure equal to the record |
| `make views` from the same database | views built, views check passed |

## Using the repository

The tools are the ASAP7 kit of OpenROAD-flow-scripts, OpenROAD, Verilator,
Python 3, KLayout and ImageMagick, the team's synthesis, layout, simulation
and equivalence tools (tools/README.rst lists each with its version and the
steps it runs), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-check, vectors, the bench's self-test, history unit bench, random-start reset runs, the sign-off function checks (lock, design, bench, coverage, mutants) and the bench at sizes 1 and 3, the patched tree of release 1.1 and its bench at sizes 1, 2 and 3, the flow through placement, the floorplan check, scan flush, four-state runs, Vt mix, equivalence and early sign-off |
| `make place` | synthesis, floorplan, grid, scan, placement and repair into build/flow/ |
| `make final` | clock tree, routing, Vt recovery, fill, the final database, DEF, netlist, parasitics and GDS |
| `make views` | the hand-off views into build/views/ |
| `make eco1` | release 1.1: the patched tree, its synthesis, the netlist patch and the ECO stages on release 1.0's final database, into build/eco1/ |
| `make eco1-views` | release 1.1's hand-off views into build/eco1/views/ |
| `make signoff` | everything from a clean checkout to GDS, release 1.0's whole sign-off and own checks, then the ECO, its whole sign-off and the own checks on its database |
| `make restamp` | after a fresh checkout beside an older build folder, dates committed files by their commits, so that only changed stages run again |
| `make bench`, `make bench-sizes` | every bench run on the RTL, at size 2 or at every size |
| `make reset-random` | minimum resets from random two-state starts, bit-exact against the model |
| `python3 model/gen_cases.py` | regenerates the bench vectors from the model |

`build/` is the only output folder and is never committed.
