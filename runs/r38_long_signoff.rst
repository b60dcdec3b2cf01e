r38: release 5.0, the long-reach derivative at sign-off
=======================================================

The derivative of commit 3c9ab4c (run r37's kept form) was made with ``make
long-final`` and the whole sign-off command ran on it (12.5 minutes at 8
threads). Every check passed but ``record``, which had no row for the
derivative yet. The row comes from the clean ``make signoff`` of run r39,
which rebuilds the same database (final DEF sha256 907d1142...).

::

    ERROR record       0 of 1 items passed   (runs/signoff.csv has no row for balas_req_long)
    figures: synth_cells=52132 die_area_um2=37274 core_area_um2=36168 cell_area_um2=9293.9 wire_length_um=5.0135e+05 power_mw=82.275 period_ns=1 setup_slack_ns=0.003005 hold_slack_ns=0.00823 timed_endpoints=43745
    setup/func/SS : 0.003005 ns, u_tap_update.tap_i[7][1]$_DFFE_PP_/QN to u_short_eq.s7_product_i[1][1][17]$_DFFE_PP_/D
    hold/func/FF  : 0.00823 ns, g_echo[2].u_echo_tap.delayed[6][23]$_DFFE_PP_/QN to g_echo[2].u_echo_tap.delayed[2][23]$_DFFE_PP_/SI
    drop/VDD : 1.3659 % (at most 2), 9.56 mV at rebuffer3929 (72.981, 42.39)
    drop/VSS : 1.3884 % (at most 2), 9.72 mV at clkbuf_leaf_53_clock_west14443 (72.792, 42.66)
    mutants all : 90 % (at least 85), 27 of 30 caught; control : 100 %, 20 of 20 caught
    clock slew : 50.92 ps (at most 60), u_config_regs.burst_init_taps[32]$_DFFE_PP_/CLK

The flow closed at +3.0 ps of setup and +8.2 ps of hold on OpenROAD's
extraction of the routed DEF, and the sign-off read +3.0 and +8.2 ps, so the
flow-to-sign-off gap is 0.0 ps on both (run r36's setting). The worst setup
path is the adaptation loop's tap into the short equalizer's product, as in
release 3.0, and sits on Vt recovery's 3 ps guard. Both drops peak at the
band's top edge under copy 0's second channel (73 um, 42.4 um).

Mutants: 27 of 30 at size 2. Survivor 12 is release 2.1's known survivor in
the echo tap (``pair_end`` stuck at 0). Survivor 19 is the derivative's own:
bit 5 of copy 3's bank 1, half 0 macro address stuck at 0, which folds that
macro's positions 128 to 255 onto 0 to 127. Every read of position p - 128
comes before the write of p, so at delays of at most 128 the ports cannot
see it. The history unit bench checks each macro's address on every access
and catches it (its table of faulty copies), so that is the test it needs.
Survivor 20 inverts bit 46 of copy 3's bypass data, which only delay 2 reads;
it needs a case with DELAY3 at 2 and a read of the waiting pair on its upper
word, which no case of the derivative has.

The project's checks on the database: the floorplan check passed (abutments,
pin sides, straps, tap store, spares within 29.7 um, chains of 1,182 and
1,183 flops with 88 spare flops) and its self-test caught every fault. The
clock report missed its plan (specification, Release 5.0): zone skews 44.1,
37.2 and 38.0 ps against 28 ps, and copy 1's two half-1 SRAM pins leading
by 33.1 and 35.4 ps against 37 ps. The other steps of ``make long-checks``
passed on this database (run r39).

Release 5.0 against release 4.0
-------------------------------

Release 4.0's figures are those of run r33 (its database of commit 88001b6,
rebuilt in run r34), summed by the same script
(``make power-signoff-breakdown``).

.. list-table::
   :header-rows: 1

   * - figure
     - release 4.0 (r33)
     - release 5.0 (r38)
   * - die, core
     - 357.64 x 73.44 um (26,265 um2), 355.48 x 71.28 um
     - 427.41 x 87.21 um (37,274 um2), 425.25 x 85.05 um
   * - utilization at synthesis (with spares), placed, routed
     - 53.9%, 58.7% routed
     - 53.5% (53.8%), 57.2%, 58.1%
   * - cells at synthesis, standard cells placed and routed
     - 50,848, 55,970
     - 52,149 (52,132 in the sign-off's synthesis), 60,712
   * - logic, registers, repair buffers, hold buffers, clock tree, spares
     - 41,243, 9,265, 3,127, 1,307, 484, 544
     - 42,642, 9,375, 5,115, 2,384, 492, 704
   * - ``power_mw`` on the workload
     - 59.52 mW
     - 82.28 mW
   * - clock, registers, logic
     - 7.230, 8.139, 10.345 mW (25.71)
     - 7.725, 8.197, 11.357 mW (27.28)
   * - clock buffers, clock gates
     - 5.167 mW (484), 2.063 mW (1,584, 1,500 of them leaves)
     - 5.471 mW (492), 2.254 mW (1,740, 1,303 of them leaves)
   * - repair buffers, hold buffers
     - 2.538 mW (3,030), 0.192 mW (1,307)
     - 3.230 mW (5,184), 0.477 mW (2,384)
   * - macro accesses, leakage, estimates
     - 11.643, 1.160, 21.0 mW
     - 11.804, 2.191, 41.0 mW
   * - wire length, global-route use (mean, worst gcell)
     - 379,160 um, 15.5%, 64.4%
     - 501,353 um, 15.1%, 76.5% (channels 27.2%, band 6.6%, centre 31.7%)
   * - Vt mix before and after recovery (SLVT / LVT / RVT)
     - 13.2 / 30.4 / 56.4%, 5.8 / 20.2 / 74.0%
     - 16.3 / 25.3 / 58.4%, 5.1 / 18.3 / 76.5%
   * - TT leakage before and after recovery (standard cells)
     - 0.0849 to 0.0422 mW
     - 0.1082 to 0.0400 mW (2.2991 to 2.2308 mW with the SRAM views)
   * - static IR drop, VDD and VSS
     - 0.88%, 0.61%
     - 1.37%, 1.39% (9.7 mV at 72.8, 42.7 um)
   * - clock at SS: latest register, mean, zone skews, SRAM leads
     - 302.9, 284.5 ps, 27.7 / 24.5 / 21.4 ps, 45.5 to 61.7 ps
     - 335.1, 305.2 ps, 44.1 / 37.2 / 38.0 ps, 33.1 to 59.3 ps
   * - clock edge at the registers at TT (sign-off)
     - 39.6 ps
     - 50.9 ps
   * - worst setup at sign-off
     - +10.6 ps, history copy 0 to its echo tap
     - +3.0 ps, the loop's tap into the short equalizer's product
   * - worst hold at sign-off, FF, in both modes
     - +9.1 ps, echo gain to echo register scan input
     - +8.2 ps, echo tap 2's delay line scan input
   * - flow-to-sign-off gap on the worst setup path
     - -7.4 ps
     - 0.0 ps
   * - flow stages, whole sign-off
     - 3.5 minutes, 15.5 minutes
     - 2 to 5 minutes, 12.5 minutes

By unit, without the macros:

.. list-table::
   :header-rows: 1

   * - unit
     - release 4.0 (mW)
     - release 5.0 (mW)
   * - echo taps (four)
     - 7.135
     - 7.478
   * - ``u_short_eq``
     - 4.745
     - 4.721
   * - ``u_tap_update``
     - 4.230
     - 3.813
   * - history copies (four)
     - 3.224
     - 4.254
   * - ``u_rde_error``
     - 1.761
     - 1.657
   * - ``u_config_regs``
     - 1.170
     - 1.113
   * - ``u_echo_sum``
     - 0.925
     - 1.219
   * - the rest
     - 2.525
     - 3.024

The macros' fixed estimates (2.5 mW for each of sixteen history macros and
1.0 mW for the tap store) add 20 mW, and their own leakage 1.03 mW. The
workload's accesses are release 4.0's spread over four macros a copy, so the
access power moves by only 0.16 mW. The history copies' logic draws 1.03 mW
more for the four-way read select and the per-macro address registers. The
repair and hold buffers grew by 2,154 and 1,077 cells, whose causes were not
traced. ``u_config_regs`` keeps its leaf
gates at ICGx1 and draws 0.06 mW less than in release 4.0. The tool's list of
leaf gates only grows, so those gates stay leaves rather than getting a tree,
and their registers see the sign-off's slowest clock edge (50.9 ps at TT, limit
60 ps).

Not run on this database: the release bars (run r40 after the row was
recorded).
