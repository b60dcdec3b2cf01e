r23: release 3.0, the speed grade signed off
============================================

Commit 2ff46d1 built the grade with each echo tap's cone in a guide under its
own history copy, the guided clock gates as ICGx3 and the 13 clock gates whose
registers span copies or taps split (``make fast-final``, 3 minutes of flow
stages on this machine). The whole sign-off command ran on it with
``--record`` (11.4 minutes at 8 threads) and passed; its row is in
runs/signoff.csv (commit 254c571). A rebuild from scratch after that commit
gave the same final DEF byte for byte (sha256 dbb22f39...), and
``make fast-checks`` passed every step on it.

::

    SIGNOFF PASS balas_req_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_symbols_per_cycle=1 bench_error_to_tap_cycles=8 synth_cells=53012 die_area_um2=26265 core_area_um2=25339 cell_area_um2=9436.9 wire_length_um=4.0444e+05 power_mw=68.177 period_ns=0.909 setup_slack_ns=0.00676 hold_slack_ns=0.008732 timed_endpoints=41811 exceptions=2 excepted_endpoints=0
    setup/func/SS : 0.00676 ns, g_echo[0].u_echo_tap.echo[1]$_DFFE_PP_/QN to u_echo_sum.s6_word[1]$_DFFE_PP_/D
    hold/func/FF  : 0.008732 ns, u_stream_out.s7_word[15]$_DFFE_PP_/QN to u_stream_out.s7_readback$_SDFF_PP0_/SI
    hold/func/SS  : 0.023639 ns; shift mode the same at SS and FF
    drop/VDD : 1.3867 % (at most 2), 9.71 mV at clkbuf_leaf_57_clock_west9800 (20.115, 28.89)
    drop/VSS : 1.2414 % (at most 2), 8.69 mV
    rtl registers : 8323 of 9336 registers' next states proved equal to the RTL (the rest by 64 random runs)
    equiv registers : 9336 of 9336 registers' next states proved equal to the synthesised netlist
    mutants all : 93.333 % (at least 85), 28 of 30 caught; control : 100 %, 20 of 20

Release 3.0 against release 1.0
-------------------------------

Release 1.0's figures are those of its database, which the same machine
rebuilt byte for byte from the committed tree this session (the flow's own
reports and the unit report on it), with its sign-off figures from run r05.
Flow slacks are the flow's timing on the extraction rules; sign-off slacks
are the command's.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 at 1.0 GHz
     - release 3.0 at 1.1 GHz (r23)
   * - synthesis: cells, area (macros included)
     - 50,850, 13,489.9 um2
     - 53,021, 13,673.2 um2
   * - standard cells placed, without taps and fill
     - 58,791
     - 61,808
   * - of them logic, registers
     - 41,120, 9,244
     - 43,247, 9,265 (13 split clock gates among the logic)
   * - repair buffers, hold buffers
     - 3,426, 2,125
     - 4,656, 1,838
   * - clock tree buffers (clock gates apart)
     - 2,876
     - 2,258
   * - spares
     - none
     - 544 in 17 groups, their 68 flops on the chains
   * - area and utilization (macros included): placed, routed
     - 14,643 um2 (58%), 15,251 um2 (60%)
     - 14,985 um2 (59%), 15,504 um2 (61%)
   * - slack at placement: failing endpoints, worst; -100 to -50 / -50 to -25 / -25 to 0 / 0 to 25 ps
     - 0; 0 / 0 / 0 / 220
     - 311, -77.6 ps; 33 / 150 / 128 / 286
   * - slack after the trial tree, before its repair
     - 386, -52.8 ps; 3 / 80 / 303 / 223
     - 647, -108.2 ps (3 under -100); 173 / 147 / 324 / 203
   * - slack after the tree's repair
     - 0 failing; 37 endpoints under 25 ps; SLVT 13.6%
     - 0 failing; 109 under 25 ps; SLVT 18.5%
   * - slack after routing and recovery (flow): 0 to 25 / 25 to 50 ps
     - 1,332 / 1,367
     - 1,672 / 2,455
   * - worst setup at SS (sign-off)
     - +7.2 ps, ring position register to a west clock gate enable
     - +6.8 ps, copy 0's echo to the echo sum
   * - worst hold (sign-off), func and shift
     - +7.7 ps at FF, +27.1 ps at SS
     - +8.7 ps at FF, +23.6 ps at SS
   * - Vt mix before recovery, SLVT / LVT / RVT
     - 13.7 / 34.7 / 51.6%
     - 18.1 / 34.7 / 47.3%
   * - Vt mix after recovery
     - 5.7 / 24.9 / 69.4%
     - 8.2 / 25.8 / 66.0%
   * - TT leakage before and after recovery (standard cells)
     - 1.2656 to 1.2094 mW (0.1054 to 0.0492)
     - 1.2851 to 1.2248 mW (0.1249 to 0.0646)
   * - static IR drop
     - 0.69% (4.8 mV)
     - 1.39% on VDD (9.7 mV), 1.24% on VSS
   * - workload power at TT
     - 62.6 mW
     - 68.2 mW
   * - clock at SS: latest register, register mean, zone skews, SRAM leads
     - 315.5 ps, 301.8 ps, 20.8 / 18.7 / 22.6 ps, 41.2 to 49.6 ps
     - 277.8 ps, 266.6 ps, 21.0 / 16.9 / 22.9 ps, 41.6 to 49.9 ps
   * - wire length
     - 378,888 um
     - 404,439 um
   * - global route: mean use, worst gcell, gcells over 100%
     - 15.7%, 63.6% at (105.7, 26.5) um, 0
     - 16.6%, 70.0% at (162.7, 17.4) um, 0
   * - run time on this machine
     - flow stages 223 s
     - flow stages 178 s, sign-off 11.4 min

The worst setup endpoint of each unit after recovery (flow):

::

    unit                         release 1.0                      release 3.0
    (top)                        12.1 ps clockgate$_184/SE        12.4 ps clockgate$_1317/SE
    g_echo[*].u_echo_tap         12.0 ps term_i[13]               12.1 ps sum[38]
    g_echo[*].u_history_copy     13.8 ps bank[0] RAM we_in        12.7 ps s3_masked/SE
    u_echo_gain                  12.0 ps                          12.0 ps
    u_echo_sum                   12.2 ps                          12.1 ps
    u_rde_error                  12.1 ps                          12.0 ps
    u_short_eq                   12.0 ps                          11.4 ps
    u_tail_error                 12.4 ps                          12.9 ps
    u_tail_update                12.1 ps                          12.0 ps
    u_tap_update                 12.0 ps                          12.0 ps
    u_stream_out                 48.0 ps                          28.0 ps

Every unit ends at the recovery's 12 ps setup guard, so the Vt recovery, not
the logic, sets the last slack. Sign-off reads the grade 4.6 ps worse than the
flow (+6.8 against +11.4 ps), more than run r22's 1.2 ps. The worst path runs
from copy 0's tap, now under its copy in the west band (median x = 22 um,
against 208 um in r22), to the echo sum, which placement put east of the
centre (median x = 248 um): copy 0's echo word crosses about 225 um in one
cycle. The floorplan takes that for the taps' reads, which now stay under
their copies. A guide that pulled the echo sum to the middle of the four
taps did worse (run r26).

Congestion at global route by region (``make fast-congestion``; map in
doc/images/congestion_fast.png):

::

    region       layer   mean%   worst% worst gcell (um)    >90%   >100%
    channels     all      15.3     55.6 (26.5, 39.6)           0       0
    band         all      14.4     51.1 (275.0, 23.7)          0       0
    centre       all      22.1     70.0 (162.7, 17.4)          0       0
    over macros  all       3.0     35.0 (275.0, 71.0)          0       0
    design       all      16.6     70.0 (162.7, 17.4)          0       0

The IR drop doubled against release 1.0, to 1.39%: its worst point is a
clock leaf under copy 0's banks, where the tap's cone now sits at the highest
density of the die. It is inside the 2% limit with 0.6 points to spare.

The layout picture is doc/images/layout_fast.png.
