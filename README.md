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
saturated, laid out in release 1.0's outline with its pins. Release 2.0 is
release 1.1's function laid out anew in a strip 15% smaller, with spare cells
for later metal-only fixes. Release 2.1 adds a STATUS flag for a burst that
was cut off, made in metal only from release 2.0's spare cells. Release 3.0
is release 2.1's function at 1.1 GHz (909 ps), laid out anew from synthesis
in release 1.0's outline with release 1.0's pins, each echo tap under its own
history copy, and spare cells on the scan chains. Release 4.0 is release
2.1's function at 1.0 GHz in release 1.0's outline, laid out anew for power:
most clock gates drive their registers without a buffer behind them.
Release 5.0, the long-reach derivative, is release 2.1's function with echo
delays of 2 to 128 symbols and a 256-symbol history ring per subcarrier, in
sixteen history macros, laid out anew at 1.0 GHz in its own 5:1 die of
37,274 um2.

![Routed layout of release 5.0, the long-reach derivative, run r45](doc/images/layout_long.png)

Every release carries the short equalizer whose S7 Q sum is 20 bits wide (it
wrapped at 19 bits and turned a clipped output's sign), and every database
was laid out again from that RTL. All seven releases are signed off, each
with **SIGNOFF PASS**: release 1.0 (`balas_req`) and the long-reach
derivative of release 5.0 (`balas_req_long`) in run r45, one whole `make
signoff SIGNOFF_ARGS=--record` from a clean checkout of commit fe2f717;
release 1.1 (`balas_req-eco1`), the 1.1 GHz speed grade of release 3.0
(`balas_req_fast`) and the low-power build of release 4.0 (`balas_req_lp`)
in run r46, the same steps from a clean checkout of f286dc1, after their Vt
recovery moved to the sign-off's parasitics with the clock balance; and the
compact derivative of release 2.0 (`balas_req_compact`) and its metal-only
ECO of release 2.1 (`balas_req_compact-eco1`) in run r49, after release 2.0
took the same step, built from a clean checkout of c781f14 and signed off
with `--record`. Run r51, one whole `make signoff` from a clean checkout of
45d1fd7, rebuilt all seven databases byte for byte, signed each off again
with every recorded figure equal and ran every project check on all seven,
which passed. Later commits record the sign-off
rows and change documents and run records, none of which moves a database.
The hand-off views were built from these databases and passed the views
check and its self-test (run r47; run r49 for releases 2.0 and 2.1). The
sign-off command's release run passed on every release's database (run r48
for release 5.0, run r50 for the other six).

## Targets and results

The sign-off figures of releases 1.0 and 5.0 come from run r45, those of
releases 1.1, 3.0 and 4.0 from run r46 and those of releases 2.0 and 2.1 from
run r49. The project's own checks (Vt mix, leakage, clock report, congestion)
come from run r46, but for the Vt mix, leakage and clock report of releases
2.0 and 2.1, which come from run r49 (their stages up to detailed routing,
and so their global routes, are run r46's).
Figures on paths through an SRAM, and power and IR, rest on the SRAMs'
typical-only views and are estimates.

| target | specification | release 5.0 (r45) | release 4.0 (r46) | release 3.0 (r46) | release 2.1 (r49) | release 2.0 (r49) | release 1.1 (r46) | release 1.0 (r45) | check |
|---|---|---|---|---|---|---|---|---|---|
| setup | 1.0 GHz, 1.1 GHz (909 ps) for 3.0, at SS, 0.63 V, 100 C, 5% OCV, 30 ps uncertainty | +3.1 ps | +2.9 ps | +12.0 ps at 909 ps | +12.3 ps | +12.3 ps | +12.1 ps | +8.7 ps | sign-off slack |
| hold | met at SS and FF, 8 ps uncertainty | +5.7 ps at FF, +13.8 ps at SS, in func and shift | +8.9 ps at FF, +24.7 ps at SS, in func and shift | +6.5 ps at FF, +24.4 ps at SS, in func and shift | +9.5 ps at FF, +29.7 ps at SS, in func and shift | +9.5 ps at FF, +29.7 ps at SS, in func and shift | +10.2 ps at FF, +32.1 ps at SS, in func and shift | +8.9 ps at FF, +25.2 ps at SS, in func and shift | sign-off slack |
| Vt mix | SLVT at most 35%, RVT at least 35% | SLVT 4.5%, LVT 18.6%, RVT 76.9% | SLVT 5.0%, LVT 20.0%, RVT 75.0% | SLVT 7.6%, LVT 25.4%, RVT 67.1% | SLVT 5.5%, LVT 23.7%, RVT 70.8% | SLVT 5.5%, LVT 23.7%, RVT 70.8% | SLVT 5.3%, LVT 23.6%, RVT 71.1% | SLVT 5.8%, LVT 24.1%, RVT 70.1% | own, vt-mix |
| TT leakage | recorded | 2.2262 mW (0.0355 mW) | 1.1960 mW (0.0358 mW) | 1.2194 mW (0.0592 mW) | 1.2073 mW (0.0471 mW) | 1.2073 mW (0.0471 mW) | 1.2053 mW (0.0451 mW) | 1.2079 mW (0.0477 mW) | own, leakage |
| static IR drop | at most 2% per rail | 1.20% on VDD, 1.44% on VSS | 0.63% on VDD, 0.59% on VSS | 1.39% on VDD, 1.51% on VSS | 0.94% on VDD, 0.69% on VSS | 0.94% on VDD, 0.69% on VSS | 0.62% on VDD, 0.61% on VSS | 0.63% on VDD, 0.62% on VSS | sign-off ir |
| throughput | one symbol per cycle sustained | `symbols_per_cycle` 1.0000 | `symbols_per_cycle` 1.0000 | `symbols_per_cycle` 1.0000 | `symbols_per_cycle` 1.0000 | `symbols_per_cycle` 1.0000 | `symbols_per_cycle` 1.0000 | `symbols_per_cycle` 1.0000 | bench, workload run |
| adaptation latency | at most 10 cycles | `error_to_tap_cycles` 8 | `error_to_tap_cycles` 8 | `error_to_tap_cycles` 8 | `error_to_tap_cycles` 8 | `error_to_tap_cycles` 8 | `error_to_tap_cycles` 8 | `error_to_tap_cycles` 8 | bench, latency run |
| size | about 50,000 cells | 51,328 at synthesis, 60,170 placed (704 spares) | 51,361 at synthesis, 56,621 placed (544 spares) | 51,988 at synthesis, 61,207 placed (544 spares) | release 2.0's cells, 8 spares used | 50,881 at synthesis, 58,924 placed (528 spares) | 50,881 at synthesis, 58,763 placed | 50,698 at synthesis, 58,412 placed | sign-off size, vt-mix |
| outline | 5:1; die at most 22,325 um2 (2.0), 26,266 um2 (1.0, 1.1, 3.0 and 4.0), 37,300 um2 (5.0) | die 427.41 x 87.21 um (37,274 um2), 53.6% starting utilization | release 1.0's die and pins, 54.1% starting utilization | release 1.0's die and pins, 54.4% starting utilization | release 2.0's | die 328.86 x 67.50 um (22,198 um2), 64.0% starting utilization | release 1.0's die and pins, 53.7% starting utilization | die 357.64 x 73.44 um (26,265 um2), 53.6% starting utilization | sign-off goals, own floorplan check |
| ECO | old cells kept in place, frozen outline, pins and clock tree | laid out anew | laid out anew | laid out anew | metal only: 0 cells added, removed, moved or resized, 22 nets rerouted (bound 24), M8 and M9 untouched | laid out anew | laid out anew from its patched RTL | no ECO | sign-off frozen, goals |
| spare cells | about 1% of the cells, spread over the logic, off the chains (on them for 3.0, 4.0 and 5.0), every pin timed | 704 in 22 groups, every logic site within 29.7 um, 88 flops on the chains | release 3.0's grid: 544 in 17 groups, within 29.7 um, 68 flops on the chains | 544 in 17 groups, every logic site within 29.7 um, 68 flops on the chains | 8 used in group 7, 520 left; the flag's flop joins chain 7 | 528 in 16 groups, every logic site within 29.8 um (bound 32 um), none on a chain | none | none | own floorplan check, scan flush, sign-off timing |
| DRC and router | no violation | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off drc, routing |
| clock | insertion at most 400 ps, zone skew at most 30 ps at SS, SRAM lead 35 to 65 ps | 313.3 ps (register mean 298.1 ps); zone skews 26.0 / 25.7 / 25.2 ps; SRAM lead 44.1 to 58.7 ps | 319.8 ps (register mean 300.9 ps); zone skews 24.1 / 24.6 / 23.9 ps; SRAM lead 43.2 to 58.3 ps | 308.1 ps (register mean 291.7 ps); zone skews 21.3 / 25.5 / 23.2 ps; SRAM lead 41.0 to 55.2 ps | release 2.0's tree: 291.0 ps (register mean 275.1 ps); zone skews 20.7 / 19.5 / 24.1 ps; SRAM lead 44.5 to 59.0 ps | 291.0 ps (register mean 275.1 ps); zone skews 20.7 / 19.5 / 23.9 ps; SRAM lead 44.5 to 59.0 ps | 302.6 ps (register mean 284.1 ps); zone skews 21.4 / 25.2 / 19.4 ps; SRAM lead 42.1 to 49.2 ps | 303.9 ps (register mean 285.0 ps); zone skews 24.5 / 25.9 / 18.6 ps; SRAM lead 38.6 to 51.8 ps | own clock report on the sign-off's parasitics |
| global routing | no overflow | 15.7%, worst gcell 79.0%, none over 100% | 15.5%, worst gcell 73.1%, none over 100% | 16.5%, worst gcell 68.8%, none over 100% | release 2.0's routes but 22 nets | 18.1%, worst gcell 67.3%, none over 100% | 15.3%, worst gcell 67.2%, none over 100% | 15.2%, worst gcell 63.1%, none over 100% | own congestion report |
| power | recorded; at most 59.7 mW for 4.0 | 81.4 mW on the workload (55.0 mW of it macro estimates); no goal | 58.7 mW on the workload (goal at most 59.7 mW) | 68.4 mW on the workload at 909 ps | 62.0 mW on the workload | 62.0 mW on the workload | 61.5 mW on the workload | 61.7 mW on the workload | sign-off power |
| tests | bench bit-exact against the model | 12 runs at size 2, 11 each at sizes 1 and 3; coverage 100%; 27 of 30 mutants (20 of 20); history unit bench on all 127 delays | 12 runs at size 2, 10 each at sizes 1 and 3; coverage 100%; 28 of 30 mutants (20 of 20) | 12 runs at size 2, 10 each at sizes 1 and 3; coverage 100%; 28 of 30 mutants (20 of 20) | 12 runs at size 2, 10 each at sizes 1 and 3; coverage 100%; 28 of 30 mutants (20 of 20) | 12 runs at size 2, 9 each at sizes 1 and 3; coverage 100%; 28 of 30 mutants (20 of 20) | 12 runs at size 2, 9 each at sizes 1 and 3; coverage 100%; 28 of 30 mutants (20 of 20) | 12 runs at size 2, 8 each at sizes 1 and 3; coverage 100%; 28 of 30 mutants (20 of 20) | sign-off bench, coverage, mutants |

## What is closed and what is open

Closed:

- The specification (doc/specification.rst), the interface with the register
  map and the outcome wherever requests meet (doc/interface.rst), the proof of
  the history bank schedule (doc/history_schedule.rst), the design review
  table with rows R1 to R56 (doc/design_review.rst) and the integration notes
  of the seven releases (doc/integration.rst). Reads return a register's
  listed bits with zeros elsewhere, TAIL_GAIN reads the value last written,
  and `u[n - i]` counts a subcarrier's accepted symbols across its bursts,
  as the design does.
- The short equalizer's S7 Q sum is 20 bits wide, since it reaches +2^18
  when both arms' taps and both samples sit at their most negative value.
  Every other product and sum of the RTL, every release's patches included,
  was worked at its operands' corners and fits (row R56, run r44). The
  product-corner case (model/gen_product_cases.py) drives that corner for
  each output and tap index, at every size and in every release's tree, and
  fails on the 19-bit sum with 64, 126 and 186 wrong words at sizes 1, 2
  and 3 (run r44). tests/cases/README.rst (Cases) describes it, with its runs
  and lengths.
- Release 1.0: the design with the tail through the main taps (rows R17 and
  R18), the bit-exact reference model (model/) and its vectors (tests/cases/)
  at `TAPS_PER_ARM` 1, 2 and 3, the RTL (rtl/), the testbench (tb/), the reset
  run from a random two-state start (tests/reset/), constraints for `func` and
  `shift`, the flow from synthesis to GDS with 8 scan chains, the clock tree of
  the plan, the Vt recovery stage with guard margins derived in the
  specification (Vt recovery), and the hand-off views (`make views`).
- Release 1.1, the STATUS clipping flags (specification, Release 1.1). The
  RTL, model and test changes are patches in eco/, which the build applies to
  a copy of the tree under build/eco1/, and the patched tree is laid out with
  release 1.0's stages, settings and floorplan, so it keeps release 1.0's
  outline, pins and grid. Its Vt recovery reads the sign-off's parasitics
  and starts with release 5.0's clock balance (flow/eco1/settings.tcl, run
  r46). The clipping case (`status_flags`) runs at sizes 1,
  2 and 3 and fails on a clear carry one register short or long, on a flag
  set without a valid symbol and on 511 taken as clipped (tests/cases/README.rst
  in the patched tree). Review rows R28 to R32 name their tests.
- Release 2.0, the compact derivative (specification, Release 2.0): release
  1.1's RTL from synthesis in a die of 22,198 um2 derived from the goal of
  22,325 um2, with release 1.0's flow stages run on the derivative's settings
  and floorplan script (flow/compact/). Sixteen spare groups of 33 RVT cells
  sit on a 40 um grid in the band, the channels and the centre, tied low,
  their flops on ungated clock leaves and off the chains. The floorplan check
  covers their groups, ties, clocks and spread, and fails on a moved group
  and an untied input (its self-test). The scan stitch and the scan trace skip
  spare flops. Global-route congestion by region (channels, band, centre) is
  reported by `make congestion`. Its Vt recovery and final timing read
  OpenROAD's extraction of the routed DEF, and the clock balance evens out
  its tree first (run r49: one clock cell swapped, zones 20.7 / 19.5 /
  23.9 ps where they had reached 29.9 ps in the east).
- Release 2.1, the burst cut-off flag in STATUS bit 3 (specification,
  Release 2.1), made in metal only on release 2.0's final database. Its RTL,
  model and test patches (eco/compact_eco1/) apply to a copy of release 2.0's
  tree. A probe synthesis keeps the signals the flag needs as nets, and the
  spare-cell patch finder (scripts/spare_eco.py) finds each of them among
  release 2.0's nets by proof, builds the STATUS select from the decode terms
  that gate bit 0 (R38), joins the flag into the read path of payload bit 3,
  maps the logic onto one flop and seven gates of group 7, joins the flop to
  the chain where its own leaf has a link (R40), and checks the patched
  netlist against the probe by simulation and proofs. The layout stages
  (flow/compact_eco1/) move spare pins in the database and reroute only the
  changed nets on M1 to M7. Its configuration freezes the base layers, pins,
  pin order, outline, clock tree and M8 and M9, with no cell added, removed,
  moved or resized and at most 24 nets rerouted (specification, Release 2.1).
  In run r49 the patch changed the pins of 21 nets, 22 were rerouted, and the
  flag's flop joined chain 7 between two word-data flops. The ECO's final
  timing and its clock report read OpenROAD's extraction of its routed DEF. The floorplan check
  takes the used spares with their reasons and fails on each of them without
  that list (R41), and the scan trace takes the joined flop from the ECO's
  report. The Vt mix and leakage equal release 2.0's line by line (`make
  compact-eco1-same-cells`).
- The `cut_off_flag` case covers every situation of the plan's list at sizes
  1, 2 and 3 on the patched RTL and, through the sign-off's gate-level runs,
  on the ECO netlist, and `make compact-eco1-case-faults` sees it catch nine
  faults of the flag's RTL, among them a read without its select and a
  refused start that sets bit 3 (tests/cases/README.rst in the patched tree).
  Review rows R38 to R42 name their tests.
- Release 3.0, the 1.1 GHz speed grade (specification, Release 3.0): release
  2.1's RTL at 909 ps with its own functional SDC, design descriptions,
  settings and floorplan script (flow/fast/) on release 1.0's stages. Each
  echo tap's cone sits in a guide under its own history copy, with its clock
  gates as ICGx3 and the gates whose registers span copies or taps split, a
  floorplan chosen over four others (runs r18 to r23). 544 spare cells in 17
  groups on a grid from the logic region's edges (R47), their 68 flops
  stitched into the chains and covered by the scan flush. The SRAM tree's aim
  and tolerance are the grade's settings (R46). Vt recovery reads the
  sign-off's parasitics, keeps the 12 ps guard and starts with release 5.0's
  clock balance (run r46).
- Release 4.0, the low-power build (specification, Release 4.0): release
  2.1's RTL at 1.0 GHz in release 1.0's outline with release 3.0's spare grid
  and chains, on release 1.0's stages with the build's settings (flow/lp/).
  Clock gates of up to eight registers within 20 um drive them without a
  buffer behind them, moved to their registers and sized to a 60 ps edge, with
  the tree built again around them (run r29). Vt recovery reads the
  sign-off's parasitics with release 5.0's 3 ps guards and starts with its
  clock balance (run r46). The flow's own power
  estimate runs the workload on each stage's netlist without cell delays and
  prices it at TT (`make power-estimate`).
- Release 5.0, the long-reach derivative (specification, Release 5.0):
  delays of 2 to 128 symbols and a 256-symbol ring, with each logical history
  bank as two `fakeram_256x64` macros picked by the word address's top bit,
  each behind its own clock gate, as the derivative's own RTL, model and test
  patches (eco/long/) on release 2.1's tree. Five new cases run at sizes 1
  to 3, and the history unit bench covers all 127 delays with every gap
  pattern and both burst orders (`make long-history-bench`). The outline is
  derived from the die goal (37,274 um2 against 37,300 um2), the sixteen
  macros abut in facing pairs, and the floorplan check shows the abutment
  legal with its self-test (R53). The loop's registers form one clock zone
  (R54), gates outside the echo-tap guides are leaves and are split by
  register cluster first, a cluster joining an equivalent gate's copy nearby
  where it has room, and the configuration registers' gates stay ICGx1 (R52).
  Vt recovery and the final timing read OpenROAD's extraction of the routed
  DEF, which gives the sign-off's parasitics, so both guards are 3 ps. A
  clock balance at the start of Vt recovery swaps clock cells to another
  threshold flavour of the same footprint until each zone is within 26 ps and
  each SRAM pin's lead within 50 +- 9 ps (specification, Release 5.0, Clock
  balance): in run r45 it took the zones from 37.5 / 37.2 / 32.3 ps to
  26.0 / 25.7 / 25.4 ps in 32 steps, and the clock report passes. Review rows R52 to R55 name
  their tests.
- `make signoff` builds all seven releases from a clean checkout, signs off
  each, runs the project's checks on each database and holds the seven final
  DEFs to the recorded ones byte for byte. Run r45 (commit fe2f717) signed
  off six releases. Release 3.0 missed setup by 0.03 ps, release 4.0's clock
  report failed, and release 2.1's floorplan check and scan trace failed on
  the spare flop that its ECO joined to a chain. Run r46 built all seven
  from a clean checkout of f286dc1, four of them equal to run r45's, signed
  off the three changed databases and ran every project check on all seven.
  Run r49 built releases 2.0 and 2.1 from a clean checkout of c781f14, signed
  them off and ran their project checks. Run r51, one whole `make signoff`
  from a clean checkout of 45d1fd7 (134 min, exit 0), signed off all seven
  with every recorded figure equal, passed every project check and rebuilt
  the seven final DEFs byte for byte.
- CI runs the lock, design and bench checks of every release at sizes 1, 2
  and 3, coverage and mutants of releases 1.0, 3.0, 4.0 and 5.0, the flows
  of releases 1.0, 2.0, 3.0, 4.0 and 5.0 through placement with the
  constraint, macro and supply checks, the floorplan checks and their
  self-tests, the equivalence proof of the placed netlist and the early
  sign-off, release 2.1's case faults and release 5.0's history unit bench.
- The two mutants that survive in every configuration can't change any
  output, with the reason for each in tests/cases/README.rst (Surviving
  mutants).

Open:

- At size 2 the gaps case runs only as the first part of
  `gaps_product_corner`, which the generator holds to the gaps case line for
  line, because the bench takes at most twelve runs and release 1.0's bench
  plays one case per run (tests/cases/README.rst, Cases).
- Release 1.1 is no longer a functional ECO on release 1.0's database. The
  ECO, run unchanged on the mended release 1.0, added 137 cells against its
  bound of 118 and left -15.2 ps at SS (run r44). Its make rules are kept in
  eco/eco1_stages.mk, outside the build and CI, and run at commit 4cb60fb.
- The bench at `TAPS_PER_ARM` 1 and 3 runs through sign-off configurations of
  its own, not as extra benches of the main one, because the command's mutant
  check reads the RTL without an extra bench's defines (tests/cases/README.rst).
  Coverage and mutants are judged at size 2 only, in every release.
- Release 2.0 was laid out from one floorplan, release 1.0's placement rules
  found by query on the new outline with the spare grid added. It met every
  target at global route (run r11), so no other floorplan was run against
  it, and the die is 0.6% under its goal.
- No mutant of the sign-off's draw falls in the flag's logic of release 2.1.
  The nine hand-made faults of `make compact-eco1-case-faults` stand in for
  them there.
- The plan asks that the sign-off structure check list the spares with their
  reason. The check finds nothing to list, since open outputs and tied inputs
  are none of its kinds, and an entry that matches nothing fails, so the
  spares are covered by the project's floorplan check instead.
- The SRAM tree reaches its aim in delay steps of 17.6 to 25 ps, and routing
  moves the leads by 1.7 to 13.9 ps, so no aim and tolerance hold every pin
  in the 37 to 63 ps window by construction (run r21).
- Releases 3.0 and 4.0 have no RTL of their own, so their mutants are
  release 2.1's RTL's (28 of 30, the two known survivors).
- The power check's workload runs release 3.0's clock at 910 ps, since the
  bench rounds 909 ps to its time step; the command accepted it against the
  909 ps mode.
- The speed grade's and the low-power build's chains hold the spare flops,
  unlike release 1.0's, so a chip test for release 1.0 needs their chain
  descriptions (doc/integration.rst).
- Release 4.0's setup margin is +2.9 ps at sign-off, its 3 ps guard less the
  0.1 ps between the flow's and the sign-off's reading, and it draws
  58.7 mW against its goal of 59.7 mW (run r46).
- Release 3.0's static IR drop is 1.39% on VDD and 1.51% on VSS, the most of
  the releases in release 1.0's outline, which leaves the chip about half a
  point of the 2% (run r46).
- Release 4.0's enables are release 2.1's. The workload clocks 192 registers
  of the short equalizer's main-tap pipeline on 99% of the cycles and 128 tap
  registers of the tap update on 77%, while their values change on 0% and
  1.5% of the cycles. Narrowing those enables could save about 0.3 mW (run
  r28) but was not done, so the build has no RTL patch of its own.
- Sizing recovery ahead of routing gained 0.011 mW at sign-off and took 10
  minutes, so release 4.0 routes without it. The stage stays selectable
  (`route_from_stage`) with its run in runs/r31_lp_sizing_recovery.rst.
- The flow's power estimate reads about 0.3 mW (1%) over the sign-off on
  every routed database, all of it from its own extraction (run r27), so a
  figure near the goal is judged by the sign-off alone.
- Releases 1.1, 2.0, 3.0, 4.0 and 5.0 meet the clock plan only through the
  clock balance on the routed design, which judges the plan at SS, where it
  is set. Read on the sign-off's parasitics, the trees that the tree stage
  built missed it on four of them (runs r44 and r45), and release 2.0's
  reached 29.9 ps, which release 2.1's ECO took to 30.1 ps (run r49). At FF, where the plan sets no
  target, release 5.0's zones spread to 25.7 / 24.5 / 27.5 ps (run r45).
- Until run r46 the clock report read the layout tool's own extraction on releases
  1.0 to 4.0, and until run r49 on release 2.1, which gave release 1.1's
  zones about 6 ps narrower than the sign-off's parasitics. The earlier
  databases of these releases were judged that way.
- Release 5.0's hold guard is 3 ps, derived as its setup guard is from the
  0.11 ps between the flow's and the sign-off's hold at FF near the worst
  endpoint (run r41). With the 15 ps guard the clock balance could not reach
  the plan (run r44). The sign-off reads +3.1 ps of setup at SS and +5.7 ps
  of hold at FF (run r45). TT is not timed in the flow.
- Release 5.0's mutants: 27 of 30 at size 2. Survivor 19 is the derivative's
  own (bit 5 of one macro's address stuck at 0), which folds positions 128 to
  255 onto 0 to 127 and cannot show at the ports, since every read of
  position p - 128 comes before the write of p; the history unit bench's
  address check catches it. Survivor 20 (bit 46 of copy 3's bypass data
  inverted at the register's output) is the mutant that survives in every
  release and can't change any output (tests/cases/README.rst, Surviving
  mutants). Survivor 12 is release 2.1's `pair_end` survivor.
- Release 5.0's configuration registers' leaf gates stay ICGx1 and leaves, so
  their registers see the slowest clock edge of the block (50.9 ps at TT
  against the 60 ps limit in run r41). Why the derivative needs about 1,000
  more hold buffers than release 4.0, most of them on scan links and SRAM
  inputs (`scripts/hold_buffer_ends.py`, run r41), was not traced.

Nothing is in signoff/pending, and no limit misstates the requirements.

## Releases

Each release is one database that `make` builds from the committed tree, and
`make signoff` builds them all in the order below. The final DEFs of runs
r45, r46 and r49 are listed in runs/r49_final_defs.sha256, and `make
rebuild-check` holds a build to them. How each release's layout was chosen is
in its run records (runs/README.rst).

| release | database | build alone | views | own checks |
|---|---|---|---|---|
| 1.0 | release 1.0's RTL and flow | `make final` | `make views` | the checks in `make signoff` |
| 1.1 | the patched tree of eco/ with release 1.0's stages, settings and floorplan | `make eco1` | `make eco1-views` | `make eco1-checks` |
| 2.0 | release 1.1's tree with flow/compact/ | `make compact-final` | `make compact-views` | `make compact-checks` |
| 2.1 | the metal-only ECO on release 2.0's database (flow/compact_eco1/) | `make compact-eco1` | `make compact-eco1-views` | `make compact-eco1-checks`, `make compact-eco1-case-faults` |
| 3.0 | release 2.1's tree with flow/fast/ at 909 ps | `make fast-final` | `make fast-views` | `make fast-checks` |
| 4.0 | release 2.1's tree with flow/lp/ | `make lp-final` | `make lp-views` | `make lp-checks` |
| 5.0 | release 2.1's tree with the patches of eco/long/ and flow/long/ | `make long-final` | `make long-views` | `make long-checks`, `make long-history-bench` |

Release 2.1's change on release 2.0's layout: the used spares of group 7
(green), the new nets (yellow) and release 2.0's nets whose pins changed
(magenta), run r49.

![Release 2.1's change, run r49](doc/images/eco_closeup_compact.png)

Global-route congestion by gcell of release 5.0, run r45:

![Global-route congestion of release 5.0 by gcell, run r45](doc/images/congestion_long.png)

Release 4.0 and release 3.0, run r45:

![Routed layout of release 4.0, the low-power build, run r45](doc/images/layout_lp.png)

![Routed layout of release 3.0, the 1.1 GHz speed grade, run r45](doc/images/layout_fast.png)

## Using the repository

The tools are the ASAP7 kit of OpenROAD-flow-scripts, OpenROAD, Verilator,
Python 3, KLayout and ImageMagick, the team's synthesis, layout, simulation
and equivalence tools (tools/README.rst lists each with its version and the
steps it runs), and the `signoff` command, which is the project's sign-off.

| command | what it does |
|---|---|
| `.ci/run` | the test command: model self-check, vectors, the bench's self-test, history unit bench, random-start reset runs, the sign-off function checks (lock, design, bench, coverage, mutants) and the bench at sizes 1 and 3, the product-corner vectors, the patched tree of release 1.1 and its bench at sizes 1, 2 and 3, the flow through placement, the floorplan check, scan flush, four-state runs, Vt mix, equivalence and early sign-off, the congestion report's self-test, for release 2.0 the bench at sizes 1, 2 and 3, the flow through placement with its floorplan check and the check's self-test, equivalence and early sign-off, for release 2.1 the patched tree, its bench at sizes 1, 2 and 3 and the faults that its case must catch, and for releases 3.0, 4.0 and 5.0 each its tree, the lock, design and bench checks at sizes 1, 2 and 3 with coverage and mutants, the flow through placement, the floorplan check and its self-test, equivalence and early sign-off, with release 5.0's history unit bench |
| `make place` | synthesis, floorplan, grid, scan, placement and repair into build/flow/ |
| `make final` | clock tree, routing, Vt recovery, fill, the final database, DEF, netlist, parasitics and GDS |
| `make views` | the hand-off views into build/views/ |
| `make eco1` | release 1.1: the patched tree from synthesis to GDS with release 1.0's stages, settings and floorplan, into build/eco1/ (any target above works with the prefix `eco1-`, such as `eco1-place`) |
| `make eco1-views`, `make eco1-checks` | release 1.1's hand-off views into build/eco1/views/, and the project's own checks on its database |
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
| `make signoff` | everything from a clean checkout to GDS: for each release in turn (1.0, 1.1, 2.0, 2.1, 3.0, 4.0, 5.0) its flow or ECO, its whole sign-off, its bench at sizes 1 and 3 and its own checks, with release 5.0's history unit bench, and last the check that the seven final DEFs equal run r44's |
| `make restamp` | after a fresh checkout beside an older build folder, dates committed files by their commits, so that only changed stages run again |
| `make bench`, `make bench-sizes` | every bench run on the RTL, at size 2 or at every size |
| `make reset-random` | minimum resets from random two-state starts, bit-exact against the model |
| `python3 model/gen_cases.py` | regenerates the bench vectors from the model |
| `python3 model/gen_product_cases.py` | regenerates the product-corner vectors from the model (`--check` compares them) |

`build/` is the only output folder and is never committed.
