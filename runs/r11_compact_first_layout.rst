r11: the compact derivative, first floorplan to sign-off
========================================================

The derivative of release 2.0 ran from synthesis of release 1.1's RTL to GDS
in its own strip (``make compact-final``, commit 55766f6 for the flow; the
sign-off configuration as committed there) and was then signed off with the
whole command. The outline is the one the specification derives from the die
goal: 242 rows of 6,050 sites, a core of 326.70 x 65.34 um and a die of
328.86 x 67.50 um (22,198 um2, 84.5% of release 1.0's). It was the first and
only floorplan tried, since it met every target at global route and after.

Two faults showed on the way and were fixed before the figures below. The
first placement stopped on its own constraint check with 48 unclocked register
pins, the clock pins of the spare flops, which the floorplan script had skipped
because their pin type is CLOCK, not SIGNAL. Once they hung on the clock net,
the tree took them as ordinary sinks (R34). The first sign-off then stopped in
its netlist reader, because each tie cell and its net had the same name; the
tie nets are now ``spare_gNN_low_K``.

::

    SIGNOFF FAIL balas_req_compact (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
            error run: runs/signoff.csv has no row for balas_req_compact: run once with --record, and commit it
    PASS  ir           2 of 2 items passed
            drop/VDD 0.95686 % (at most 2), 6.7 mV at clock_sram_pin6398 (76.572, 65.07)
            drop/VSS 0.72986 % (at most 2), 5.11 mV at clockgate$_953 (64.692, 3.24)
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1019 of 28522 compare points rest on 20000 random cycles
    figures: synth_cells=50604 die_area_um2=22198 core_area_um2=21347 cell_area_um2=9164 power_mw=62.251 setup_slack_ns=0.006257 hold_slack_ns=0.00906

Only the record check failed, because the configuration had no recorded row
yet; the whole ``make signoff`` with ``--record`` (run r12) writes it. The
structure check passed with no entry for the spares: their open outputs and
tied inputs are none of the kinds that it lists, so an entry naming them would
match nothing.

Global routing had no congested gcell. The band under the macros carries the
most of the extra use, as the specification expected, and the channels hardly
changed (``make compact-congestion``, committed as
doc/images/congestion_compact.png):

::

    region       layer   mean%   worst% worst gcell (um)    >90%   >100%
    channels     all      15.5     53.1 (256.8, 36.8)          0       0
    band         all      22.9     61.4 (74.4, 6.0)            0       0
    centre       all      22.6     61.1 (145.6, 13.4)          0       0
    over macros  all       5.0     42.1 (80.7, 24.8)           0       0
    design       all      18.1     61.4 (74.4, 6.0)            0       0

The worst setup paths run from history copy 0's sample registers to its echo
multiply. Their launch clock is 43 ps later than their capture clock, across
the west zone's skew of 28.6 ps:

::

    setup, SS:
       +6.3 ps  g_echo[0].u_history_copy.sample[28]$_DFFE_PP_ -> g_echo[0].u_echo_tap.echo[44]$_DFFE_PP_
               launch clock 297, data 892 in 23 cells (largest SDFHx2 158, BUFx3 78), capture clock 254, library -35
       +6.6 ps  g_echo[0].u_history_copy.sample[28]$_DFFE_PP_ -> g_echo[0].u_echo_tap.echo[43]$_DFFE_PP_
    hold, FF:
       +9.1 ps  g_echo[3].u_history_copy.write_data[62]$_DFFE_PP_ -> g_echo[3].u_history_copy.bank_address[0][7]$_DFFE_PP_
       +9.5 ps  in_data[28] -> u_stream_in.word_data[28]$_DFF_P_

Against release 1.0 (run r05 for its flow figures, r09 for its sign-off):

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0
     - release 2.0 (r11)
   * - die, core (um)
     - 357.64 x 73.44, 355.48 x 71.28
     - 328.86 x 67.50, 326.70 x 65.34
   * - die area (um2)
     - 26,265
     - 22,198 (goal 22,325)
   * - utilization at synthesis, placement, routing
     - 53.8%, 57.8%, 60.2%
     - 63.9%, 68.6%, 71.3%
   * - cells: logic, registers, repair buffers
     - 41,120, 9,244, 3,426
     - 40,730, 9,264, 3,292
   * - cells: hold buffers, clock tree, spares
     - 2,125, 2,876, 0
     - 1,779, 2,910, 528
   * - standard cells without taps and fill
     - 58,791
     - 58,503
   * - global-route use M2, M3, M4, M5, M6, M7
     - 13.1, 18.4, 26.1, 8.0, 21.9, 7.2%
     - 16.1, 21.0, 30.1, 9.0, 25.9, 8.0%
   * - global-route use, all; worst gcell (all layers)
     - 15.7%; 63.6%
     - 18.1%; 61.4%
   * - setup at SS, sign-off
     - +7.2 ps (S1 ring to west clock gates)
     - +6.3 ps (copy 0 samples to its echo multiply)
   * - hold at FF, at SS, sign-off
     - +7.7 ps, +27.1 ps
     - +9.1 ps, +24.0 ps
   * - static IR drop
     - 0.69%
     - 0.96% (VDD), 0.73% (VSS)
   * - power on the workload
     - 62.6 mW
     - 62.3 mW
   * - Vt mix before recovery (SLVT, LVT, RVT by count)
     - 13.7, 34.7, 51.6%
     - 11.1, 34.5, 54.4%
   * - Vt mix after recovery
     - 5.7, 24.9, 69.4%
     - 4.7, 23.8, 71.5%
   * - TT leakage before and after recovery
     - 1.2656, 1.2094 mW
     - 1.2436, 1.2040 mW
   * - clock: latest register, worst zone skew at SS
     - 315.5 ps, 22.6 ps
     - 293.9 ps, 28.6 ps (west)
   * - clock: SRAM lead at SS
     - 41.2 to 49.6 ps
     - 48.6 to 64.3 ps
   * - run time, synthesis to GDS on 4 and 8 threads
     - 6.4 minutes (tree 145 s, GDS 70 s)
     - 5.3 minutes (tree 97 s, GDS 56 s)

The cells by kind come from ``scripts/cell_kinds.py`` on the two final DEFs,
the Vt mix and leakage from ``make vt-mix`` and ``make leakage`` (the leakage
before recovery on a netlist written from the routed checkpoint ahead of the
Vt stage), and the clock figures from ``make compact-clock-report``. The
utilization at synthesis is the floorplan's record, with the LEF outlines of
the cells and the spares; from synthesis's own cell area it is 63.0%.

Not yet met with margin: the SRAM clock pins of copy 0 lead the register mean
by 64.3 ps and 62.4 ps, within 0.7 ps of the clock plan's 50 +- 15 ps, because
the extracted SRAM branch on the west end came out 14 ps earlier than the
tree's estimate; and the west zone's skew of 28.6 ps is 1.4 ps under its bound.
Both pass the project's clock report.
