r33: release 4.0, the low-power build signed off
=================================================

The build of commit 88001b6 (clock gates as leaves of the zone trees, the
tree built again around the sized gates, Vt recovery with a 16 ps setup guard)
was made with ``make lp-final`` (3.5 minutes of flow stages on this machine),
and the whole sign-off command ran on it (15.5 minutes at 8 threads). Every
check passed but ``record``, which had no row for the build yet. The row comes
from the clean ``make signoff`` of run r34, which rebuilt the same final DEF
(sha256 9d7a1207...). ``make lp-checks`` passed every step on it, and
``make lp-views`` wrote the hand-off views, which the views check and its
self-test passed.

::

    ERROR record       0 of 1 items passed   (runs/signoff.csv has no row for balas_req_lp)
    figures: bench_symbols_per_cycle=1 bench_error_to_tap_cycles=8 synth_cells=50848 die_area_um2=26265 core_area_um2=25339 cell_area_um2=8810.6 wire_length_um=3.7916e+05 power_mw=59.517 period_ns=1 setup_slack_ns=0.010568 hold_slack_ns=0.00908 timed_endpoints=41785 exceptions=2 excepted_endpoints=0
    setup/func/SS : 0.010568 ns, g_echo[0].u_history_copy.sample[0]$_DFFE_PP_/QN to g_echo[0].u_echo_tap.echo[29]$_DFFE_PP_/D
    hold/func/FF  : 0.00908 ns, g_echo[1].u_echo_tap.gain[0]$_DFFE_PP_/QN to g_echo[1].u_echo_tap.echo[40]$_DFFE_PP_/SI
    drop/VDD : 0.88243 % (at most 2), 6.18 mV ; drop/VSS : 0.60957 %
    mutants all : 93.333 % (at least 85), 28 of 30 caught; control : 100 %, 20 of 20 caught

The flow closed at +10.0 ps of setup and +9.3 ps of hold, so the sign-off
reads setup 0.6 ps better and hold 0.2 ps worse than the flow on the worst
endpoints. On the path that the sign-off finds worst the flow has +18.0 ps,
a gap of 7.4 ps, against 9.0 ps on run r29's worst path (R50).

The flow-to-sign-off gap at each sign-off of the build (worst setup at SS, the
flow's extracted timing after Vt recovery against the sign-off's):

.. list-table::
   :header-rows: 1

   * - run, form
     - flow (ps)
     - sign-off (ps)
     - sign-off less flow (ps)
   * - r28, no measure
     - +12.0
     - +10.9
     - -1.1
   * - r29, gates sized, tree kept
     - +3.4
     - +3.1
     - -0.3
   * - r29, tree built again, 12 ps guard
     - +10.0
     - +3.2
     - -6.8 (-9.0 on the sign-off's worst path)
   * - r31, sizing recovery
     - +9.0
     - +8.5
     - -0.5
   * - r32, guides, 12 ps guard
     - +11.7
     - +2.8
     - -8.9
   * - r32, guides, 40 um reach, 12 ps guard
     - +8.1
     - -1.1
     - -9.2
   * - r32, guides, 16 ps guard
     - +12.5
     - +7.3
     - -5.2
   * - r32, guides, 40 um reach, 16 ps guard
     - +8.4
     - +8.8
     - +0.4
   * - r32, guides, every gate a leaf, 16 ps guard
     - +11.3
     - +7.9
     - -3.4
   * - r32, every gate a leaf, 16 ps guard
     - +16.0
     - +8.9
     - -7.1
   * - r32, 40 um reach, 16 ps guard
     - +7.4
     - +9.7
     - +2.3
   * - r33, the build (tree built again, 16 ps guard)
     - +10.0
     - +10.6
     - +0.6 (-7.4 on the sign-off's worst path)

The gap is largest where the sign-off's worst path runs between the west wing
and the centre on long wires. The 16 ps guard stops Vt recovery from taking
such a path under 16 ps in the flow, and the sizing stage's 15 ps guard rests
on the same gap.

Release 4.0 against release 1.0
-------------------------------

Release 1.0's figures are those of its database of the clean ``make signoff``
of commit fe52446 (run r25), with its sign-off table summed by the same script.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r25)
     - release 4.0 (r33)
   * - ``power_mw`` on the workload
     - 62.60 mW
     - 59.52 mW
   * - clock, registers, logic
     - 9.819, 8.203, 10.773 mW (28.80)
     - 7.230, 8.139, 10.345 mW (25.71)
   * - clock buffers, clock gates
     - 8.263 mW (2,876), 1.556 mW (1,584)
     - 5.167 mW (484), 2.063 mW (1,584, 1,500 of them leaves)
   * - registers (spare flops apart)
     - 8.203 mW (9,244)
     - 8.056 mW (9,265), 0.083 mW (68)
   * - repair buffers, hold buffers
     - 2.641 mW (3,330), 0.339 mW (2,125)
     - 2.538 mW (3,030), 0.192 mW (1,307)
   * - port buffers and other logic
     - 7.794 mW
     - 7.614 mW
   * - macro accesses, leakage, estimates
     - 11.645, 1.160, 21.0 mW
     - 11.643, 1.160, 21.0 mW
   * - registers gated, share of cycles clocked
     - 8,837 of 9,244, 40.3%
     - 8,839 of 9,333 (68 spare flops ungated), 40.8%
   * - cells at synthesis, standard cells placed and routed
     - 50,841, 58,791
     - 50,848, 55,970
   * - wire length, global-route use (mean, worst gcell)
     - 378,888 um
     - 379,160 um, 15.5%, 64.4%
   * - Vt mix before and after recovery (SLVT / LVT / RVT)
     - 13.7 / 34.7 / 51.6%, 5.7 / 24.9 / 69.4%
     - 13.2 / 30.4 / 56.4%, 5.8 / 20.2 / 74.0%
   * - TT leakage before and after recovery (standard cells)
     - 0.1054 to 0.0492 mW
     - 0.0849 to 0.0422 mW
   * - static IR drop, VDD and VSS
     - 0.69%, 0.67%
     - 0.88%, 0.61%
   * - clock at SS: latest register, mean, zone skews, SRAM leads
     - 315.5, 301.8 ps, 20.8 / 18.7 / 22.6 ps, 41.2 to 49.6 ps
     - 302.9, 284.5 ps, 27.7 / 24.5 / 21.4 ps, 45.5 to 61.7 ps
   * - clock edge at the registers at TT (sign-off)
     - 30.8 ps
     - 39.6 ps
   * - worst setup at sign-off
     - +7.2 ps, ring position register into a clock gate enable
     - +10.6 ps, history copy 0 to its echo tap
   * - worst hold at sign-off, FF, in both modes
     - +7.7 ps, ``in_data[13]`` into the input register
     - +9.1 ps, echo gain to echo register scan input
   * - flow stages, whole sign-off
     - about 3 minutes, 11 minutes
     - 3.5 minutes, 15.5 minutes

By unit, without the macros:

.. list-table::
   :header-rows: 1

   * - unit
     - release 1.0 (mW)
     - release 4.0 (mW)
   * - echo taps (four)
     - 8.175
     - 7.135
   * - ``u_short_eq``
     - 5.524
     - 4.745
   * - ``u_tap_update``
     - 4.776
     - 4.230
   * - history copies (four)
     - 3.729
     - 3.224
   * - ``u_rde_error``
     - 1.977
     - 1.761
   * - ``u_config_regs``
     - 0.970
     - 1.170
   * - ``u_echo_sum``
     - 1.101
     - 0.925
   * - the rest
     - 2.543
     - 2.525

The clock buffers lost 3.10 mW. The gates gained 0.51 mW, since they now
drive their registers' clock pins and wires themselves, so the clock network
saved 2.59 mW. The registers' own power fell by 0.15 mW (spare flops apart),
although their clock edges are slower (39.6 against 30.8 ps at TT).
``u_config_regs`` draws 0.20 mW more. Its registers are loaded rarely, so its
gates' outputs hardly switch in either release, while 406 of its registers
now sit behind ICGx2 gates, whose larger clock inputs load the tree on every
cycle. The logic saved 0.43 mW, 0.25 mW of it in 818 fewer hold buffers and
300 fewer repair buffers.

Not run on this database: the release bars (run r35 after the row was
recorded).
