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
Release 2.0 is release 1.1's function laid out anew in a strip 15% smaller,
with spare cells for later metal-only fixes. Release 2.1 adds a STATUS flag
for a burst that was cut off, made in metal only from release 2.0's spare
cells. Release 3.0 is release 2.1's function at 1.1 GHz (909 ps), laid out
anew from synthesis in release 1.0's outline with release 1.0's pins, each
echo tap under its own history copy, and spare cells on the scan chains.
Release 4.0 is release 2.1's function at 1.0 GHz in release 1.0's outline,
laid out anew for power: most clock gates drive their registers without a
buffer behind them, which takes the workload power from 62.2 to 59.5 mW.
Release 5.0, the long-reach derivative, is release 2.1's function with echo
delays of 2 to 128 symbols and a 256-symbol history ring per subcarrier, in
sixteen history macros, laid out anew at 1.0 GHz in its own 5:1 die of
37,274 um2.

![Routed layout of release 5.0, the long-reach derivative, run r41](doc/images/layout_long.png)

One whole `make signoff SIGNOFF_ARGS=--record` from a clean checkout of
commit 2104b85 (run r42, 140 minutes) gave **SIGNOFF PASS** for all seven
releases: release 1.0 (`balas_req`), the ECO of release 1.1
(`balas_req-eco1`), the compact derivative of release 2.0
(`balas_req_compact`), its metal-only ECO of release 2.1
(`balas_req_compact-eco1`), the 1.1 GHz speed grade of release 3.0
(`balas_req_fast`), the low-power build of release 4.0 (`balas_req_lp`) and
the long-reach derivative of release 5.0 (`balas_req_long`). It rebuilt the
final DEFs of releases 1.0 and 1.1 as in run r09, release 2.0's as in run
r14, release 2.1's as in run r17, release 3.0's as in run r23 and release
4.0's as in run r33, byte for byte, and built release 5.0's database equal to
run r41's. Every project check passed on all seven databases, release 5.0's
clock report and history unit bench included, and the target ended with
exit 0. The release run of the sign-off command passed on each database
(runs r06, r10, r13, r16, r24, r35 and r43). Later commits cut the clock
balance script's comments to labels (the database rebuilt unchanged), add
the endpoint-by-endpoint slack comparison (`make slack-compare`) and the
hold-buffer count, record run r42's sign-off row and change documents and
run records, none of which moves a database.

## Targets and results

Release 5.0's figures come from run r41, the whole sign-off of commit
2104b85's database, which run r42 rebuilt byte for byte. Release 4.0's figures come from run r33, the whole sign-off of commit
88001b6's database, which run r34 rebuilt byte for byte. Release 3.0's figures come from run r23, the whole sign-off of commit
2ff46d1's database (recorded in 254c571), which run r25 rebuilt byte for
byte. Release 2.1's figures come from run r15, the `make signoff` from a clean
checkout of commit 9482865 completed on dff0650, which run r17's single
`make signoff` of e783c4c gave again to every recorded digit, release 2.0's from run r12 on commit 55766f6,
release 1.1's from run r09 on commit 93ace8f, and release 1.0's from run r05 on
commit f7661e0. Runs r15 and r17 rebuilt the databases of releases 1.0 and 1.1 bit for
bit, and release 2.0's with every sign-off figure of r12. Figures on paths
through an SRAM, and power and IR, rest on the SRAMs' typical-only views and
are estimates.

| target | specification | release 5.0 (r41) | release 4.0 (r33) | release 3.0 (r23) | release 2.1 (r15) | release 2.0 (r12) | release 1.1 (r09) | release 1.0 (r05) | check |
|---|---|---|---|---|---|---|---|---|---|
| setup | 1.0 GHz, 1.1 GHz (909 ps) for 3.0, at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +3.1 ps on the adaptation loop | +10.6 ps | +6.8 ps at 909 ps | +6.3 ps; new paths +146.9 ps | worst slack +6.3 ps | +7.2 ps | +7.2 ps | sign-off slack |
| hold | met at SS and FF, 8 ps uncertainty | +6.7 ps at FF, +25.3 ps at SS, in func and shift | +9.1 ps at FF, +18.7 ps at SS, in func and shift | +8.7 ps at FF, +23.6 ps at SS, in func and shift | +9.1 ps at FF, +24.0 ps at SS; new paths +52.9 ps at FF | +9.1 ps at FF, +24.0 ps at SS | +7.7 ps at FF, +27.1 ps at SS | the same | sign-off slack |
| Vt mix | SLVT at most 35%, RVT at least 35% | SLVT 5.1%, LVT 18.4%, RVT 76.6% (16.3%, 25.3%, 58.4% before) | SLVT 5.8%, LVT 20.2%, RVT 74.0% (13.2%, 30.4%, 56.4% before) | SLVT 8.2%, LVT 25.8%, RVT 66.0% (18.1%, 34.7%, 47.3% before) | release 2.0's, line by line | SLVT 4.7%, LVT 23.8%, RVT 71.5% (11.1%, 34.5%, 54.4% before recovery) | 5.7%, 24.8%, 69.4% | 5.7%, 24.9%, 69.4% (13.7%, 34.7%, 51.6% before) | own, vt-mix |
| TT leakage | recorded | 2.2310 mW (0.0403 mW); 2.2991 mW before | 1.2024 mW (0.0422 mW); 1.2451 mW before | 1.2248 mW (0.0646 mW); 1.2851 mW before | 1.2040 mW, release 2.0's | 1.2040 mW (standard cells 0.0438 mW); 1.2436 mW before recovery | 1.2095 mW (0.0493 mW) | 1.2094 mW (0.0492 mW); 1.2656 mW before | own, leakage |
| static IR drop | at most 2% per rail | 1.37% (9.6 mV) on VDD, 1.39% (9.7 mV) on VSS, with 41.0 mW of macro estimates | 0.88% (6.2 mV) on VDD, 0.61% on VSS | 1.39% (9.7 mV) on VDD, 1.24% on VSS | 0.96% on VDD, 0.73% on VSS | 0.96% (6.7 mV) on VDD, 0.73% on VSS | 0.69% (4.8 mV) | 0.69% | sign-off ir |
| throughput | one symbol per cycle sustained | `symbols_per_cycle` 1.0000 | `symbols_per_cycle` 1.0000 | `symbols_per_cycle` 1.0000 | the same | `symbols_per_cycle` 1.0000 | the same | the same | bench, workload run |
| adaptation latency | at most 10 cycles | `error_to_tap_cycles` 8 | `error_to_tap_cycles` 8 | `error_to_tap_cycles` 8 | the same | `error_to_tap_cycles` 8 | the same | the same | bench, latency run |
| size | about 50,000 cells | 52,149 at synthesis (52,132 in the reference netlist), 60,712 placed (704 of them spares) | 50,848 in the reference netlist, 55,970 placed (544 of them spares) | 53,012 in the reference netlist, 61,808 placed (544 of them spares) | 50,848 in the reference netlist, 58,503 placed, 8 spares used | 50,604 in the reference netlist, 58,503 standard cells placed (528 of them spares) | 50,917, 58,895 placed | 50,841, 58,791 placed | sign-off size, vt-mix |
| outline | 5:1; die at most 22,325 um2 (2.0), 26,266 um2 (1.0, 1.1, 3.0 and 4.0), 37,300 um2 (5.0) | die 427.41 x 87.21 um (37,274 um2), 53.5% starting utilization (53.8% with spares) | release 1.0's die and pins, 53.9% starting utilization | release 1.0's die and pins, 54.8% starting utilization | release 2.0's | die 328.86 x 67.50 um (22,198 um2), 63.9% starting utilization | die 357.64 x 73.44 um (26,265 um2) | the same, 53.8% | sign-off goals, own floorplan check |
| ECO | old cells kept in place, frozen outline, pins and clock tree | laid out anew | laid out anew | laid out anew | metal only: 0 cells added, removed, moved or resized, 20 nets rerouted (bound 24), M8 and M9 untouched | laid out anew | 106 cells added, 2 removed, 0 moved, 174 nets rerouted (bounds 118, 2, 0, 201) | no ECO | sign-off frozen, goals |
| spare cells | about 1% of the cells, spread over the logic, off the chains (on them for 3.0), every pin timed | 704 in 22 groups, every logic site within 29.7 um, 88 flops on the chains | release 3.0's: 544 in 17 groups, every logic site within 29.7 um, 68 flops on the chains | 544 in 17 groups, every logic site within 29.7 um, their 68 flops on the chains (the grade's rule) | 8 used in group 7, 520 left; the flag is on no chain | 528 in 16 groups, every logic site within 29.8 um of a group (bound 32 um), none on a chain | none | none | own floorplan check, scan flush, sign-off timing |
| DRC and router | no violation | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off drc, routing |
| clock | insertion at most 400 ps, zone skew at most 30 ps at SS | 321.9 ps (register mean 305.0 ps); zone skews 25.4 / 26.0 / 23.8 ps, SRAM lead 41.1 to 56.5 ps, after the clock balance on the routed design | 302.9 ps (register mean 284.5 ps), 27.7 ps; SRAM lead 45.5 to 61.7 ps; 1,500 gates as leaves, 484 clock buffers | 277.8 ps (register mean 266.6 ps), 22.9 ps; SRAM lead 41.6 to 49.9 ps | release 2.0's tree and figures | 293.9 ps, 28.6 ps; SRAM lead 48.6 to 64.3 ps | 315.5 ps, 22.6 ps; 41.2 to 49.6 ps | the same | own, clock report |
| global routing | no overflow | 15.1%, worst gcell 76.5%, none over 100% | 15.5%, worst gcell 64.4%, none over 100% | 16.6%, worst gcell 70.0%, none over 100% | not measured | 18.1% of tracks, worst gcell 61.4%, none over 100% | not measured | 15.7%, 63.6% | own, congestion report |
| power | recorded; at most 59.7 mW for 4.0 | 82.3 mW on the workload (41.0 mW of it macro estimates); no goal | 59.5 mW on the workload (goal at most 59.7 mW; 62.2 mW measured before the measures) | 68.2 mW at 909 ps | 62.3 mW | 62.3 mW on the workload | 62.6 mW | 62.6 mW | sign-off power |
| tests | bench bit-exact against the model | release 2.1's bench with the derivative's 5 cases: 12 runs at size 2, 10 each at sizes 1 and 3; coverage 100%; 27 of 30 mutants (20 of 20); history unit bench on all 127 delays | release 2.1's bench on its RTL: 12 runs at size 2, 9 each at sizes 1 and 3; coverage 100%; 28 of 30 mutants (20 of 20) | release 2.1's bench on the grade's RTL: 12 runs at size 2, 9 each at sizes 1 and 3; coverage 100%; 28 of 30 mutants (20 of 20) | 12 runs at size 2, 9 each at sizes 1 and 3, cut_off_flag at every size; coverage 100%; 28 of 30 mutants (20 of 20) | 12 runs at size 2, 8 each at sizes 1 and 3; coverage 100%; 28 of 30 mutants (20 of 20 in control logic) | the same | 12 runs, 7 and 7; 100%; 28 of 30 (20 of 20) | sign-off bench, coverage, mutants |

## What is closed and what is open

Closed:

- The specification (doc/specification.rst), the interface with the register
  map and the outcome wherever requests meet (doc/interface.rst), the proof of
  the history bank schedule (doc/history_schedule.rst), the design review
  table with rows R1 to R55 (doc/design_review.rst) and the integration notes
  of the seven releases (doc/integration.rst).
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
- Release 2.0, the compact derivative (specification, Release 2.0): release
  1.1's RTL from synthesis in a die of 22,198 um2 derived from the goal of
  22,325 um2, with release 1.0's flow stages run on the derivative's settings
  and floorplan script (flow/compact/). Sixteen spare groups of 33 RVT cells
  sit on a 40 um grid in the band, the channels and the centre, tied low,
  their flops on ungated clock leaves and off the chains. The floorplan check
  covers their groups, ties, clocks and spread, and fails on a moved group
  and an untied input (its self-test). The scan stitch and the scan trace skip
  spare flops, and releases 1.0 and 1.1 still rebuild with the final DEFs of
  run r09 (`make rebuild-check` in `make signoff`). Global-route congestion
  by region (channels, band, centre) is reported by `make congestion`.
- Release 2.1, the burst cut-off flag in STATUS bit 3 (specification,
  Release 2.1), made in metal only on release 2.0's final database. Its RTL,
  model and test patches (eco/compact_eco1/) apply to a copy of release 2.0's
  tree. A probe synthesis keeps the signals the flag needs as nets, and the
  spare-cell patch finder (scripts/spare_eco.py) finds each of them among
  release 2.0's nets by proof, builds the STATUS select from the decode terms
  that gate bit 0 (R38), joins the flag into the read path of payload bit 3,
  maps the logic onto one flop and seven gates of group 7, and checks the
  patched netlist against the probe by simulation and proofs. The layout
  stages (flow/compact_eco1/) move spare pins in the database and reroute
  only the changed nets on M1 to M7. Its configuration freezes the base
  layers, pins, pin order, outline, clock tree and M8 and M9, with no cell
  added, removed, moved or resized and at most 24 nets rerouted (specification,
  Release 2.1). The floorplan check takes the used spares with their reasons
  and fails on each of them without that list (R41). The Vt mix and leakage
  equal release 2.0's line by line (`make compact-eco1-same-cells`).
- The `cut_off_flag` case covers every situation of the plan's list at sizes
  1, 2 and 3 on the patched RTL and, through the sign-off's gate-level runs,
  on the ECO netlist, and `make compact-eco1-case-faults` sees it catch nine
  faults of the flag's RTL, among them a read without its select and a
  refused start that sets bit 3 (tests/cases/README.rst in the patched tree).
  Review rows R38 to R42 name their tests.
- Release 3.0, the 1.1 GHz speed grade (specification, Release 3.0): release
  2.1's RTL unchanged, since the trial tree's repair closed every endpoint
  with 19.4% SLVT on the first run (r18) and no RTL patch was needed, with its
  own functional SDC at 909 ps, design descriptions at 0.909 ns for sizes 1
  to 3, settings and floorplan script (flow/fast/) on release 1.0's stages.
  Each echo tap's cone sits in a guide under its own history copy, with its
  clock gates as ICGx3 and the 13 gates whose registers span copies or taps
  split; the floorplan was chosen over four others by the timing by unit at
  placement and after the trial tree and by the clock report (runs r18 to
  r23). 544 spare cells in 17 groups on a grid from the logic region's edges
  (R47), their 68 flops stitched into the chains and covered by the scan
  flush. The SRAM tree's aim and tolerance are the grade's settings (R46).
  Vt recovery with guards derived for 909 ps. The views come from
  `make fast-views`, and `make fast-checks` runs the floorplan check and its
  self-test, the random-start reset, the scan flush through all chains, the
  four-state runs on RTL and netlist, the clock report, the Vt mix and the
  leakage before and after recovery on the grade's database.
- Release 4.0, the low-power build (specification, Release 4.0): release
  2.1's RTL unchanged at 1.0 GHz in release 1.0's outline with release 3.0's
  spare grid and chains, on release 1.0's stages with the build's settings
  (flow/lp/). The power was measured first (run r28: 62.21 mW, 28.40 mW of it
  clock, registers and logic) and summed by group and unit from the
  sign-off's per-instance table. The flow's own estimate runs the workload on
  each stage's netlist without cell delays and prices it at TT (`make
  power-estimate`); it reads 1.1% high on release 1.0's database (run r27,
  R49). Clock gates of up to eight registers within 20 um drive them without
  a buffer behind them, moved to their registers and sized to a 60 ps edge,
  with the tree built again around them (run r29), which cut the zone trees
  from 2,843 to 449 buffers and the clock network from 9.78 to 7.23 mW. Vt
  recovery keeps a 16 ps setup guard, since the sign-off reads up to 9.0 ps
  less than the flow on the build's long west-to-centre paths (runs r29 and
  r32). Placement priced by clock power, sizing recovery ahead of routing
  (a stage of its own with its own guards, R50), the echo-tap guides and a
  wider reach of a leaf gate were each judged at placement, after the trial
  tree and after routing and are not kept (runs r30 to r32). `make lp-checks`
  runs the floorplan check and its self-test, the random-start reset, the
  scan flush through all chains with the spare flops, the four-state runs,
  the clock report, the Vt mix and the leakage before and after recovery on
  the build's database, and `make lp-views` writes its views.
- Release 5.0, the long-reach derivative (specification, Release 5.0):
  delays of 2 to 128 symbols and a 256-symbol ring, with each logical history
  bank as two `fakeram_256x64` macros picked by the word address's top bit,
  each behind its own clock gate, as the derivative's own RTL, model and test
  patches (eco/long/) on release 2.1's tree. The model takes the ring depth
  and the delay bound as parameters and regenerates release 2.1's vectors
  byte for byte with release 2.1's; release 2.1's cases that write no delay
  over 64 run unchanged, the registers case comes from the derivative's model,
  and five new cases run at sizes 1 to 3, each shown by its generator to catch
  the model faults that it is meant to. The history unit bench of the patched
  tree covers all 127 delays with every gap pattern and both burst orders and
  checks each macro's clock edges against its accesses (`make
  long-history-bench`); the schedule proof has a section for the ring of 256.
  The outline is derived from the die goal (37,274 um2 against 37,300 um2),
  the sixteen macros abut in facing pairs and the floorplan check shows the
  abutment legal with its self-test (R53). The loop's registers form one
  clock zone (R54), gates outside the echo-tap guides are leaves and are
  split by register cluster first, and the configuration registers' gates
  stay ICGx1 (R52). The flow-to-sign-off gap of release 4.0's worst path is
  all extraction (run r36), so the derivative's Vt recovery and final timing
  read OpenROAD's extraction of the routed DEF, which gives the sign-off's
  parasitics, and its setup guard is 3 ps: the sign-off reads +3.1 ps
  against the flow's +3.0 ps (run r41). The tree builder's trees spread to
  44.1 / 37.2 / 38.0 ps on the extracted wires (run r38), so a clock balance
  at the start of Vt recovery swaps clock cells to another threshold flavour
  of the same footprint, judged on the routed design's extraction, until each
  zone is within 26 ps and each SRAM pin's lead within 50 +- 9 ps
  (specification, Release 5.0, Clock balance): 61 swaps gave zone skews of
  25.4 / 26.0 / 23.8 ps and SRAM leads of 41.1 to 56.5 ps, and the clock
  report passes (run r41). Review rows R52 to R55 name their tests. `make long-views` writes its views, which the views check and its
  self-test passed.
- `make signoff` builds all seven releases from a clean checkout, checks the
  final DEFs of releases 1.0 to 4.0 against runs r09, r14, r17, r23 and r33
  byte for byte (release 4.0's whole sum joined the check before any shared
  script changed), signs off each, and runs the project's checks on each
  database. Run r42 passed every step.
- Release 2.1's close-up draws the changed nets over the dimmed layout, with
  the die outline, a legend, a scale bar and an inset of the whole die.
- CI runs the lock, design and bench checks of releases 3.0, 4.0 and 5.0 at sizes
  1, 2 and 3, their coverage and mutants, their flows through placement with
  the constraint, macro and supply checks, the floorplan check and its
  self-test, the equivalence proof of the placed netlist and the early
  sign-off, and release 5.0's history unit bench.
- The ECO patch finder proves its cones with the team's equivalence tool,
  found on the path, and stops with a clear message without it
  (tools/README.rst, ECO cone proofs).
- The two mutants that survive in every configuration can't change any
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
  Coverage and mutants are judged at size 2 only, in every release.
- The worst setup paths (+7.2 ps) start at the heavily loaded ring position
  register in S1 and end at clock gate enables in the west wing
  (runs/r05_vt_recovery_signoff.rst), in releases 1.0 and 1.1. The ECO's own worst
  path, through the clip bits at the end of S8, has +11.4 ps in the flow, just
  under the 12 ps setup guard after its cells stepped to SLVT.
- The ECO added 28 hold buffers, all on new scan links, where the plan
  expected a few. They repair the fast-corner hold of links between leaves to
  the 15 ps hold guard.
- Release 2.0 was laid out from one floorplan: release 1.0's placement
  rules, found by query on the new outline, with the spare grid added. It
  met every target at global route (run r11), so no other floorplan was run
  against it, and the die is 0.6% under its goal.
- Release 2.0's clock figures pass with little margin: the SRAM clock pins of
  copy 0 lead the register mean by 64.3 ps against the clock plan's 65 ps, and
  the west zone's skew is 28.6 ps against 30 ps. The worst setup paths
  (+6.3 ps) run from copy 0's samples to its echo multiply with a launch clock
  43 ps later than the capture clock (runs/r11_compact_first_layout.rst).
- Release 2.1's flag register is on no scan chain. The plan admits a join
  only at a link between two flops on the spare flop's own clock leaf, and
  group 7's leaf has none, so the flag and its seven gates are tested only
  functionally. The eight chains are release 2.0's.
- Release 2.1 keeps release 2.0's clock tree, so its thin clock figures carry
  over unchanged: copy 0's SRAM lead of 64.3 ps against 65 ps and the west
  zone skew of 28.6 ps against 30 ps (clock report on the ECO database,
  run r15).
- Release 2.0's final DEF of run r12 was not kept, so `make rebuild-check`
  holds release 2.0 to the DEF rebuilt in run r14, whose sign-off figures
  equal r12's to every recorded digit.
- No mutant of the sign-off's draw falls in the flag's logic of release 2.1.
  The nine hand-made faults of `make compact-eco1-case-faults` stand in for
  them there.
- The plan asks that the sign-off structure check list the spares with their
  reason. The check finds nothing to list, since open outputs and tied inputs
  are none of its kinds, and an entry that matches nothing fails, so the
  spares are covered by the project's floorplan check instead.

- Release 3.0's worst setup path (+6.8 ps at sign-off) runs from copy 0's
  echo tap, under its copy in the west band, to the echo sum, which placement
  put east of the centre (median x = 248 um), about 225 um in one cycle. A
  guide that pulled the echo sum to the middle of the four taps missed by
  5.9 ps at sign-off, on the ring position register into a clock gate enable
  (run r26), so the margin stays at +6.8 ps.
- Sign-off reads release 3.0's setup 4.6 ps worse than the flow (+6.8 against
  +11.4 ps), against 1.2 ps for the grade without guides (run r22); the Vt
  recovery's 12 ps guard still covers it.
- Release 3.0's static IR drop is 1.39% on VDD, twice release 1.0's, with its
  worst point under copy 0's banks, where the tap's cone now sits densely; it
  leaves the chip 0.61 points of the 2%.
- The SRAM tree reaches its aim in delay steps of 17.6 to 25 ps, and routing
  moves the leads by 1.7 to 13.9 ps, so no aim and tolerance hold every pin
  in the 37 to 63 ps window by construction. The grade's routed leads are
  41.6 to 49.9 ps; half a step of tolerance failed at the tap store (run r21),
  and sizing the pin buffer as a finer step moved the pins by only 1 to 4 ps.
- Release 3.0 has no RTL change, so no mutant of a grade's own change exists;
  its mutants are release 2.1's RTL's (28 of 30, the two known survivors).
- The power check's workload runs the clock at 910 ps, since the bench rounds
  909 ps to its time step; the command accepted it against the 909 ps mode.
- The speed grade's chains are longer (1,166 and 1,167 flops) and five of them
  invert, unlike release 1.0's, so a chip test for release 1.0 needs the
  grade's chain description (doc/integration.rst, Release 3.0).

- Release 4.0 meets its power goal by 0.18 mW (59.52 against 59.7 mW). The
  forms of the tree that gave 0.8 mW more (a leaf gate reaching 40 um, with
  or without the echo-tap guides) missed the clock plan's zone skew by up to
  2.4 ps or the SRAM lead by 0.2 ps, and splitting the gates whose registers
  spread, which could mend them, was not tried (run r32).
- Release 4.0's enables are release 2.1's. The workload clocks 192 registers
  of the short equalizer's main-tap pipeline on 99% of the cycles and 128 tap
  registers of the tap update on 77%, while their values change on 0% and
  1.5% of the cycles; narrowing those enables could save about 0.3 mW (run
  r28) but was not done, so the build has no RTL patch and no mutant of its
  own.
- Sizing recovery ahead of routing gained 0.011 mW at sign-off and took 10
  minutes, so the build routes without it; the stage stays selectable
  (`route_from_stage`) with its run in runs/r31_lp_sizing_recovery.rst.
- Sign-off reads release 4.0's setup up to 9.0 ps lower than the flow on
  paths across the strip (runs r29 and r33), against 4.8 ps in release 1.0;
  the 16 ps Vt guard covers it with +10.6 ps left.
- `u_config_regs` draws 0.20 mW more than in release 1.0: its registers are
  loaded rarely, and 406 of them sit behind ICGx2 gates whose clock inputs
  load the tree on every cycle (run r33). The leaf gates are sized by their
  edge alone, not by how often they open.
- The flow's power estimate reads about 0.3 mW (1%) over the sign-off on
  every routed database, all of it from its own extraction (run r27), so a
  figure near the goal is judged by the sign-off alone.

- Release 5.0 meets its clock plan only through the clock balance on the
  routed design: the tree builder's own trees spread to 44.1 / 37.2 /
  38.0 ps on the extracted wires, and no form of the tree stage mended that
  (runs r37 and r41). The balance judges the plan at SS, where it is set; at
  FF the west zone spreads to 36.1 ps (25.6 ps at the tree stage of run r38),
  which only the hold check at FF covers. The balance is a step of the
  derivative's settings alone; releases 1.0 to 4.0 keep their trees.
- Release 5.0's hold margin at FF fell from +8.2 ps (run r38) to +6.7 ps
  (run r41), on the short equalizer's sample line into a scan input. The
  path was at +5.9 ps in the flow before the balance, which keeps it there;
  in run r38 Vt recovery's own swaps had lifted it.
- Release 5.0's setup margin is +3.1 ps at sign-off, on the loop path from
  the tap update into the short equalizer's product, which is Vt recovery's
  3 ps guard. The guard rests on the 0.1 ps between the flow and the sign-off
  once both read the same extraction (runs r36, r38 and r41). Endpoint by
  endpoint (`make long-slack-compare`, run r41), the flow reads at most
  0.33 ps above the sign-off on setup at SS and 0.11 ps on hold at FF within
  20 ps of the worst slack; TT is not timed in the flow and was not compared.
- Release 5.0's mutants: 27 of 30 at size 2. Survivor 19 is the derivative's
  own (bit 5 of one macro's address stuck at 0), which folds positions 128 to
  255 onto 0 to 127 and cannot show at the ports, since every read of
  position p - 128 comes before the write of p; the history unit bench's
  address check catches it. Survivor 20 (bit 46 of copy 3's bypass data
  inverted at the register's output) is the mutant that survives in every
  release and can't change any output (tests/cases/README.rst, Surviving
  mutants): the derivative keeps the bypass register and its read two cycles
  after the load, its `long_fill` case runs copy 3 at a delay of 2, and every
  case passes with the mutant on (run r41). Run r38 listed it as lacking a
  case, which was wrong. Survivor 12 is release 2.1's `pair_end` survivor.
- Release 5.0's configuration registers' leaf gates stay ICGx1 and leaves (the
  layout tool's list of leaf gates only grows), so their registers see the
  slowest clock edge of the block, 50.9 ps at TT against the 60 ps limit. The
  repair and hold buffers grew by 2,154 and 1,077 cells against release 4.0.
  Counted by the pins that each hold buffer's chain feeds
  (`scripts/hold_buffer_ends.py` on the final netlists of runs r41 and r33),
  625 of the 1,077 went to scan inputs (1,369 against 744), 294 to the SRAM
  inputs of sixteen macros instead of eight (306 against 12), 88 to logic
  inputs and 59 to flop data inputs; why the scan links need more, and
  where the repair buffers went, was not traced.

Nothing is in signoff/pending, and no limit misstates the requirements.

## Release 5.0

Release 5.0 is the long-reach derivative's database that `make long-final`
builds from commit 2104b85 (run r41, final DEF sha256 b9fe557b...).
`make long-final` builds it alone, `make long-views` its views, `make
long-checks` the project's own checks on it and `make long-history-bench`
the history unit bench of its tree.

| step | verdict |
|---|---|
| the flow-to-sign-off gap on release 4.0's worst path, stage by stage (run r36) | all 7.4 ps from extraction; OpenROAD's extraction of the routed DEF gives the sign-off's parasitics and no gap on the 20 worst endpoints |
| the derivative's RTL, model and vectors, release 2.1's cases on its RTL, the history unit bench | release 2.1's cases pass unchanged but `registers`, whose outputs come from the derivative's model; bench, coverage 100%, mutants 27 of 30 |
| the first layouts and the clock tree (run r37) | timing met on every kept form; the zone skews and some SRAM leads stay over the clock plan on every form tried |
| the sign-off of the tree stage's database (run r38, commit 3c9ab4c) | every check passed but `record` (no row yet): setup +3.0 ps, hold +8.2 ps; the clock report failed (zone skews 44.1 / 37.2 / 38.0 ps, two SRAM pins at 33.1 and 35.4 ps) |
| `make signoff` of 3c9ab4c and the release run (runs r39 and r40) | SIGNOFF PASS for all seven releases and in the release run; the target exited 2 on release 5.0's clock report |
| the tree builder's own skew limit, and four forms of a clock balance on the routed design (run r41) | the limit no better; the balance with tried steps and windows at either end meets the plan: 25.4 / 26.0 / 23.8 ps, SRAM leads 41.1 to 56.5 ps |
| `signoff run signoff/balas_req_long.toml` on the balanced database (run r41) | SIGNOFF PASS, record included: setup +3.1 ps, hold +6.7 ps, IR 1.39%, 82.3 mW |
| `make long-checks` on the same database (run r41) | every step passed, the clock report included |
| `make long-views` from the same database (run r41) | views built, views check and its self-test passed |
| one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 2104b85 (run r42) | SIGNOFF PASS for all seven releases, the six older DEFs equal, release 5.0's database equal to r41's, every project check passed (exit 0) |
| `signoff run signoff/balas_req_long.toml --release` on the same database (run r43) | SIGNOFF PASS, nothing open, lock compared, every figure equal to the record |

The release 5.0 column of the targets table is that of this database. Its
comparison with release 4.0, by group and unit, is in
runs/r38_long_signoff.rst (tree stage's database; run r41 gives the clock
balance's changes), and its congestion map at global route is below.

![Global-route congestion of release 5.0 by gcell, run r41](doc/images/congestion_long.png)

## Release 4.0

![Routed layout of release 4.0, the low-power build, run r33](doc/images/layout_lp.png)

Release 4.0 is the low-power build's database that `make lp-final` builds
from commit 88001b6 (run r33), which `make signoff` from a clean checkout of
88001b6 (run r34) rebuilt byte for byte (final DEF sha256 9d7a1207...).
`make lp-final` builds it alone, `make lp-views` its views, `make lp-checks`
the project's own checks on it and `make lp-power-estimate
POWER_STAGE=stage` the flow's power estimate at a stage.

| step | verdict |
|---|---|
| the flow's power estimate against the sign-off on release 1.0's database (run r27) | 62.90 against 62.60 mW, +1.1% on clock, registers and logic, from the flow's extraction |
| release 2.1's RTL through release 1.0's stages with the spare grid, power by group and unit (run r28) | 62.21 mW; clock 9.78, registers 8.17, logic 10.46 mW; 2.5 mW to save |
| clock gates as leaves of the tree (run r29) | kept with the tree built again around the sized gates: 59.50 mW, clock plan met |
| placement priced by clock power (run r30), sizing recovery before routing (run r31) | 0.03 and 0.011 mW; not kept |
| echo-tap guides, wider reach of a leaf gate, Vt guard of 16 ps (run r32) | the guard kept (+10.6 ps at sign-off); the others missed the clock plan |
| `signoff run signoff/balas_req_lp.toml` on the build's database (run r33) | every check passed but `record` (no row yet); `make lp-checks` passed every step |
| one `make signoff SIGNOFF_ARGS=--record` from a clean checkout of 88001b6 (run r34) | SIGNOFF PASS for all six releases, the five older DEFs equal, release 4.0's database equal to r33's, every project check in the target passed |
| `signoff run signoff/balas_req_lp.toml --release` on the same database (run r35) | SIGNOFF PASS, nothing open, lock compared, every figure equal to the record |
| `make lp-views` from the same database | views built, views check and its self-test passed |

The release 4.0 column of the targets table is that of this database. Its
comparison with release 1.0, by group and unit, is in
runs/r33_lp_signoff.rst, and its congestion map at global route is below.

![Global-route congestion of release 4.0 by gcell, run r33](doc/images/congestion_lp.png)

## Release 3.0

![Routed layout of release 3.0, the 1.1 GHz speed grade, run r23](doc/images/layout_fast.png)

Release 3.0 is the speed grade's database that `make fast-final` builds from
commit 2ff46d1 (run r23), which `make signoff` from a clean checkout of
fe52446 (run r25) rebuilt byte for byte. `make fast-final` builds it alone,
`make fast-views` its views, `make fast-checks` the project's own checks on
it and `make fast-unit-timing UNIT_STAGE=...` the failing endpoints by unit
and slack band at a stage.

| step | verdict |
|---|---|
| first run of release 2.1's RTL at 909 ps, timing-driven placement alone (run r18) | 717 failing endpoints after the trial tree, down to -159 ps; all closed by its repair with 19.4% SLVT, so no RTL patch |
| echo-tap guides of registers, then cones, ICGx3 and split gates (runs r19 to r21) | judged at placement, after the trial tree and by the clock report; the cone guides with split gates kept |
| `signoff run signoff/balas_req_fast.toml --record` on the grade without guides (run r22) | SIGNOFF PASS, not kept |
| `signoff run signoff/balas_req_fast.toml --record` on the grade's database (run r23) | SIGNOFF PASS, 28 checks passed, figures recorded; `make fast-checks` passed every step |
| `signoff run signoff/balas_req_fast.toml --release` on the same database (run r24) | SIGNOFF PASS, nothing open, lock compared, every figure equal to the record |
| `make fast-views` from the same database | views built, views check and its self-test passed |
| one `make signoff` from a clean checkout of fe52446 (run r25) | SIGNOFF PASS for all five releases, the four older DEFs equal, release 3.0's database equal to r23's, every project check in the target passed |

The release 3.0 column of the targets table is that of this database. Its
congestion map at global route is below; the comparison with release 1.0 at
1.0 GHz is in runs/r23_fast_signoff.rst.

![Global-route congestion of release 3.0 by gcell, run r23](doc/images/congestion_fast.png)

## Release 2.1

Release 2.1 is the metal-only ECO database that `make signoff` built from
commit e783c4c (run r17) on release 2.0's database, which the same run
rebuilt from the committed tree. Its final DEF and netlist equal those of
runs r14 and r15. `make compact-eco1` builds it alone,
`make compact-eco1-views` its views and `make compact-eco1-checks` the
project's own checks on it.

| step | verdict |
|---|---|
| `make signoff` from a clean checkout of 9482865 (run r15) | SIGNOFF PASS for `balas_req`, `balas_req-eco1` and `balas_req_compact`; for `balas_req_compact-eco1` equiv, gatesim and size could not run (no reference netlist); every project check passed on the four databases |
| `signoff run signoff/balas_req_compact_eco1.toml --record` on the same database after dff0650 built the reference (run r15) | SIGNOFF PASS, 28 checks passed, figures recorded |
| `signoff run signoff/balas_req_compact_eco1.toml --release` on the same database (run r16) | SIGNOFF PASS, nothing open, lock compared, every figure equal to the record |
| `make compact-eco1-views` from the same database | views built, views check passed |
| one `make signoff` from a clean checkout of e783c4c (run r17) | SIGNOFF PASS for `balas_req`, `balas_req-eco1`, `balas_req_compact` and `balas_req_compact-eco1`; its database equal to r15's (DEF and netlist); every project check in the target passed on the four databases |

The release 2.1 column of the targets table is that of this database. The
close-up below shows the change on release 2.0's layout: the used spares of
group 7 (green), the new nets (yellow) and release 2.0's nets that the router
drew again (magenta).

![Release 2.1's change, run r14](doc/images/eco_closeup_compact.png)

## Release 2.0

Release 2.0 is the compact derivative's database that `make signoff` builds
from commit 55766f6 (run r12). `make compact-final` builds it alone,
`make compact-views` its views and `make compact-checks` the project's own
checks on it.

| step | verdict |
|---|---|---|
| `make signoff` from a clean checkout (run r12) | SIGNOFF PASS for `balas_req`, `balas_req-eco1` and `balas_req_compact`, every project check passed on the three databases |
| `signoff run signoff/balas_req_compact.toml --release` on the same database (run r13) | SIGNOFF PASS, nothing open, lock compared, every figure equal to the record |
| `make compact-views` from the same database | views built, views check passed |

The release 2.0 column of the targets table is that of this database. Its
congestion map at global route, from run r11, is below.

![Global-route congestion of release 2.0 by gcell, run r11](doc/images/congestion_compact.png)

## Release 1.1

Release 1.1 is the ECO database that `make signoff` builds from commit
93ace8f (run r09), on release 1.0's database, which the same run rebuilt from
the committed tree. `make eco1` builds it alone, `make eco1-views` its views.

| step | verdict |
|---|---|---|
| `make signoff` from a clean checkout (run r09) | SIGNOFF PASS for `balas_req` and for `balas_req-eco1`, every project check passed on both databases |
| `signoff run signoff/balas_req_eco1.toml --release` on the same database (run r10) | SIGNOFF PASS, nothing open, lock compared, every figure equal to the record |
| `make eco1-views` from the same database | views built, views check passed |

The release 1.1 column of the targets table is that of this database.

## Release 1.0

Release 1.0 is the recovered database of commit f7661e0 (runs r05 and r06).
Its design is that of f7661e0, and its flow inputs differ only by comments
and by settings that later releases added with release 1.0's values, so
`make` still builds it: `make rebuild-check` holds its final DEF to run r09's
byte for byte (runs r17 and r25), and `make signoff` still signs it off.

| step | verdict |
|---|---|---|
| `make signoff` from a clean checkout (run r05) | SIGNOFF PASS, every project check passed |
| `signoff run signoff/balas_req.toml --release` on the same database (run r06) | SIGNOFF PASS, nothing open, every figure equal to the record |
| `make views` from the same database | views built, views check passed |

## Using the repository

The tools are the ASAP7 kit of OpenROAD-flow-scripts, OpenROAD, Verilator,
Python 3, KLayout and ImageMagick, the team's synthesis, layout, simulation
and equivalence tools (tools/README.rst lists each with its version and the
steps it runs), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|---|
| `.ci/run` | the test command: model self-check, vectors, the bench's self-test, history unit bench, random-start reset runs, the sign-off function checks (lock, design, bench, coverage, mutants) and the bench at sizes 1 and 3, the patched tree of release 1.1 and its bench at sizes 1, 2 and 3, the flow through placement, the floorplan check, scan flush, four-state runs, Vt mix, equivalence and early sign-off, the congestion report's self-test, for release 2.0 the bench at sizes 1, 2 and 3, the flow through placement with its floorplan check and the check's self-test, equivalence and early sign-off, for release 2.1 the patched tree, its bench at sizes 1, 2 and 3 and the faults that its case must catch, and for releases 3.0, 4.0 and 5.0 each its tree, the lock, design and bench checks at sizes 1, 2 and 3 with coverage and mutants, the flow through placement, the floorplan check and its self-test, equivalence and early sign-off, with release 5.0's history unit bench |
| `make place` | synthesis, floorplan, grid, scan, placement and repair into build/flow/ |
| `make final` | clock tree, routing, Vt recovery, fill, the final database, DEF, netlist, parasitics and GDS |
| `make views` | the hand-off views into build/views/ |
| `make eco1` | release 1.1: the patched tree, its synthesis, the netlist patch and the ECO stages on release 1.0's final database, into build/eco1/ |
| `make eco1-views` | release 1.1's hand-off views into build/eco1/views/ |
| `make compact-final` | release 2.0: the compact derivative from synthesis of the patched tree to GDS, into build/compact/ (any target above works with the prefix `compact-`, such as `compact-place`) |
| `make compact-views`, `make compact-checks` | release 2.0's hand-off views into build/compact/views/, and the project's own checks on its database |
| `make compact-eco1` | release 2.1: the patched tree, its synthesis and probe, the spare-cell patch and the metal-only ECO stages on release 2.0's final database, into build/compact_eco1/ |
| `make compact-eco1-views`, `make compact-eco1-checks`, `make compact-eco1-case-faults` | release 2.1's hand-off views, the project's own checks on its database, and the faults that its case must catch |
| `make fast-final` | release 3.0, the 1.1 GHz speed grade: release 2.1's patched tree at 909 ps from synthesis to GDS with the grade's settings and floorplan, into build/fast/ (any target above works with the prefix `fast-`, such as `fast-place` or `fast-views`) |
| `make fast-checks`, `make fast-signoff-function`, `make fast-doc-pictures` | release 3.0's own checks on its database, its bench at sizes 1 to 3 with coverage and mutants, and its layout picture and congestion map |
| `make lp-final` | release 4.0, the low-power build: release 2.1's patched tree at 1.0 GHz from synthesis to GDS with the build's settings, into build/lp/ (any target above works with the prefix `lp-`, such as `lp-place` or `lp-views`) |
| `make lp-checks`, `make lp-signoff-function`, `make lp-doc-pictures` | release 4.0's own checks on its database, its bench at sizes 1 to 3 with coverage and mutants, and its layout picture and congestion map |
| `make long-final` | release 5.0, the long-reach derivative: release 2.1's tree with the patches in eco/long/ at 1.0 GHz from synthesis to GDS with the derivative's settings and floorplan, into build/long/ (any target above works with the prefix `long-`, such as `long-place` or `long-views`) |
| `make long-checks`, `make long-signoff-function`, `make long-history-bench`, `make long-doc-pictures` | release 5.0's own checks on its database, its bench at sizes 1 to 3 with coverage and mutants, its history unit bench, and its layout picture and congestion map |
| `make power-estimate POWER_STAGE=stage` | the flow's workload power at a saved stage (the stage's netlist runs the workload without cell delays), by group and unit; `make power-signoff-breakdown` sums the sign-off's own table the same way |
| `make unit-timing UNIT_STAGE=stage` | failing setup endpoints by unit and slack band, the slack histogram, each unit's worst endpoint and the Vt mix at a saved stage |
| `make slack-compare SLACK_SIGNOFF_DIR=folder` (or `make long-slack-compare`) | the flow's slack beside a finished sign-off's, endpoint by endpoint: setup at SS and hold at FF, the spread of the differences and the endpoints near the worst |
| `make signoff` | everything from a clean checkout to GDS: release 1.0's whole sign-off and own checks, then the ECO, its whole sign-off and the own checks on its database, release 2.0's flow, whole sign-off and own checks, release 2.1's metal-only ECO, whole sign-off and own checks, release 3.0's flow, whole sign-off, benches and own checks, release 4.0's flow, the check that the six final DEFs equal runs r09's, r14's, r17's, r23's and r33's, release 4.0's whole sign-off, benches and own checks, and release 5.0's flow, whole sign-off, benches, history unit bench and own checks |
| `make restamp` | after a fresh checkout beside an older build folder, dates committed files by their commits, so that only changed stages run again |
| `make bench`, `make bench-sizes` | every bench run on the RTL, at size 2 or at every size |
| `make reset-random` | minimum resets from random two-state starts, bit-exact against the model |
| `python3 model/gen_cases.py` | regenerates the bench vectors from the model |

`build/` is the only output folder and is never committed.
