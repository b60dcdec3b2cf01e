r05: Vt recovery and the whole sign-off of the changed design
=============================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
f7661e0 into an empty build folder. It built the design with the tail error
through the main taps from synthesis to GDS, with the new Vt recovery stage
between detailed routing and the final stage, and ran the sign-off command
whole on the result, the bench at ``TAPS_PER_ARM`` 1 and 3, and every project
check on the final netlist and DEF. The sign-off command gave SIGNOFF PASS,
and every other step passed. The layout is that of r04 but for two changes.

The first is the SRAM clock lead. The clock report of r04, run after the
record was written, missed its target at the two westmost history macros:
they led the register mean by 66.5 and 65.8 ps at SS, against 50 +- 15 ps.
The tree had met that lead to within its tolerance of 9 ps on the estimates
(55.1 ps), but after routing those branches came out 11 ps earlier than
estimated. The tree now meets each SRAM's lead to within 3 ps on the estimates, with
32 BUFx2 delay buffers in front of the nine SRAM clock gates, and the routed
leads are 41.2 to 49.6 ps.

The second is the recovery stage (specification, Vt recovery). It swapped
4,713 cells from SLVT to LVT and 10,463 from LVT to RVT in 8 passes and 34 s,
and a fresh extraction at the end undid none. It kept the flow's extracted
slack above its guards (12 ps setup, 15 ps hold) wherever it was above them
before.

.. list-table::
   :header-rows: 1

   * - Vt mix (run r05)
     - SLVT
     - LVT
     - RVT
   * - before recovery, by count (58,791 cells)
     - 13.7%
     - 34.7%
     - 51.6%
   * - before recovery, by area (9,183.7 um2)
     - 10.9%
     - 31.7%
     - 57.4%
   * - after recovery, by count
     - 5.7%
     - 24.9%
     - 69.4%
   * - after recovery, by area
     - 4.3%
     - 23.9%
     - 71.8%
   * - clock tree (4,460 cells, kept as built), by count
     - 0%
     - 64.5%
     - 35.5%
   * - outside the tree (54,331 cells), after, by count
     - 6.2%
     - 21.6%
     - 72.2%

.. list-table::
   :header-rows: 1

   * - TT leakage (run r05)
     - standard cells
     - SRAM views (estimate)
     - total
   * - before recovery
     - 0.1054 mW
     - 1.1601 mW
     - 1.2656 mW
   * - after recovery
     - 0.0492 mW
     - 1.1601 mW
     - 1.2094 mW

The standard cells leak 53% less, and SLVT still gives 53% of what remains.
The figures before recovery come from the Vt mix and leakage checks on the
routed database of a clean build of commit 839a487, whose flow up to detailed
routing is that of f7661e0. The recovery stage's own table of the mix before
its swaps gives the same counts.

.. list-table::
   :header-rows: 1

   * - stage
     - setup worst slack, SS (ps)
     - setup TNS, SS (ps)
     - hold worst slack, FF (ps)
   * - detailed placement (ideal clock)
     - +8.1
     - 0
     - -5.8
   * - after the tree, before repair
     - -52.8
     - -6,197
     - -41.0
   * - after repair
     - +12.4
     - 0
     - +4.0
   * - global route, after repair
     - +13.0
     - 0
     - +7.8
   * - routed, extracted, before recovery (flow)
     - +13.1
     - 0
     - +7.4
   * - after recovery (flow)
     - +12.0
     - 0
     - +10.2
   * - sign-off (own extraction)
     - +7.2
     - 0
     - +7.7

Global route left no congested gcell, and the router and the final check left
no marker. Use of each layer at global route, with the tightest gcell (at
116.3, 11.4 um in the west wing) at 101% of what detailed routing can fill
and no part of the die over 100%:

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - usage
     - 13.0%
     - 18.5%
     - 26.5%
     - 8.1%
     - 21.4%
     - 7.0%
     - 15.7%

Worst paths at sign-off after recovery, setup at SS (``func``):

::

    +7.2 ps  u_stream_in.stage_ring[0] -> clockgate$_1168 (enable of a bypass register gate)
             launch clock 339, data 788 in 16 cells (largest SDFHx2 132, XNOR2x2 100),
             capture clock 223, gate setup 66
    +7.2 ps  u_stream_in.stage_ring[0] -> clockgate$_1169, same path to the next gate
    +7.7 ps  u_stream_in.stage_ring[0] -> clockgate$_1172
    +7.9 ps  g_echo[0].u_history_copy.sample[17] -> g_echo[0].u_echo_tap.echo[58]
             launch clock 328, data 878 in 25 cells (largest SDFHx1 75, BUFx3 70),
             capture clock 272
    +8.0 ps  u_stream_in.stage_ring[0] -> clockgate$_1170

Hold at FF (``func``):

::

    +7.7 ps  in_data[13] -> u_stream_in.word_data[13]
             launch clock 162 (port budget), data 45 in 5 cells, capture clock 190
    +8.5 ps  in_data[10] -> u_stream_in.word_data[10]
    +8.6 ps  in_data[11] -> u_stream_in.word_data[11]
    +8.8 ps  in_data[7] -> u_stream_in.word_data[7]
    +8.9 ps  in_subcarrier[1] -> u_stream_in.word_subcarrier[1]

Recovery moved the limit away from the update multiply, whose paths the flow
prices pessimistically, to two kinds of path that it prices optimistically.
The ring position register ``stage_ring[0]`` in the front end is heavily
loaded (its flop alone takes 132 ps), and its worst paths end at the enables
of the clock gates of ``g_echo[0]``'s bypass registers in the west wing. A
gate's setup is 66 ps, and its clock arrives early, at the root of its own
branch. The flow gave these paths at least the 12 ps guard, and sign-off
7.2 ps, so the guard was needed and held. The second kind is the west wing's
echo multiply, with a long wire from the history copy. Hold is set by the
input ports' budgets, with 7.7 ps at worst.

If more slack were needed, the next step would be a copy of ``stage_ring[0]``
for each wing (synthesis keeps registers as written, so it would be an RTL
change), and a setup guard weighted by wire length in the recovery stage, so
that it leaves faster cells on long wires.

Other figures of the run: IR drop 0.69% (4.8 mV) against the limit of 2%,
power 62.6 mW on the workload (33.8 mW of it the SRAMs, 9.8 mW the clock),
clock skew 35.8 ps, clock slew 30.8 ps at TT, port registers at most 10.4 ps
from the mean arrival, 41,565 timed endpoints, 50,841 cells at synthesis.
Coverage was 100% of lines and branches, and 28 of 30 mutants were caught
overall (20 of 20 in control logic). The two survivors can't change any
output (tests/cases/README.rst, Surviving mutants).

The project's own checks, from the same ``make signoff``:

::

    clock report, SS:   zone skew 20.8 / 18.7 / 22.6 ps, insertion at most 315.5 ps,
                        SRAM lead 41.2 to 49.6 ps: all met
    bench, sizes 1, 3:  7 runs each through the sign-off command's bench: PASS
    reset runs:         8 random two-state starts, minimum resets: RESET RANDOM PASS
    floorplan check:    PASS (placed DEF; recovery changes only masters)
    scan flush:         8 chains, 0 mismatches: SCAN PASS
    four-state runs:    RTL and final netlist: XPROP PASS
    Vt mix:             SLVT 5.7%, LVT 24.9%, RVT 69.4% of 58,791 cells: VT MIX PASS
    TT leakage:         1.2094 mW (standard cells 0.0492 mW, SRAM views 1.1601 mW)

The sign-off command's verdict, with times and notes left out:

::

    N/A   lock         (no locked limits beside the clean checkout, so nothing was compared)
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  structure    6 of 6 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  mutants      2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    PASS  constrained  19 of 19 items passed
    PASS  sdc          20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  ir           2 of 2 items passed
    figures: bench_symbols_per_cycle=1 bench_error_to_tap_cycles=8 synth_cells=50841 die_area_um2=26265 core_area_um2=25339 cell_area_um2=9183.7 wire_length_um=3.7889e+05 power_mw=62.601 period_ns=1 setup_slack_ns=0.007177 hold_slack_ns=0.007724 timed_endpoints=41565 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS balas_req: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The lock check had nothing to compare because the clean checkout sat in a
folder without the locked limits beside it. It passes in the working
checkout, and the release run checked it. The record check wrote the run's
figures to runs/signoff.csv and compared nothing. As in r03, the DRC deck ran
on 58 of the die's 288 windows and did not judge 35,268 markers in 11 rules
that stock blocks break too, DRC and LVS took the SRAMs as their LEF pins,
and every figure on a path through an SRAM, and the power and IR figures,
rest on the SRAMs' typical-only views and are estimates.
