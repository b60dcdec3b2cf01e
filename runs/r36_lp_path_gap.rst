r36: release 4.0, the flow-to-sign-off gap on the worst path
============================================================

On release 4.0's database of the clean ``make signoff`` of run r34 (final DEF
sha256 9d7a1207..., the database of run r33), the sign-off's worst setup path
at SS in the functional mode runs from history copy 0 in the west wing to its
echo tap, ``g_echo[0].u_history_copy.sample[0]$_DFFE_PP_/QN`` to
``g_echo[0].u_echo_tap.echo[29]$_DFFE_PP_/D``. The sign-off reads +10.6 ps
on it and the flow's own extracted timing +18.0 ps. That one path was timed
again in OpenROAD (``openroad``) on the routed DEF with the flow's SS Liberty
and the macros' typical view, ``constraints/func.sdc`` and propagated clocks,
once on the flow's SPEF and once on the sign-off's ``parasitics/SS.spef``.
No layout ran.

Cause
-----

The whole gap is extraction. With the same timer, Liberty, constraints,
derates (5% on cells and nets), 30 ps uncertainty and CRPR, the flow's SPEF
gives +17.91 ps and the sign-off's SPEF +10.57 ps, which is the sign-off's
own figure to the digit. The flow's report of +18.0 ps therefore differs from
OpenROAD's reading of the same SPEF by 0.1 ps, and the delay calculation,
derates, uncertainty and CRPR method give nothing of the 7.4 ps.

The two extractions use the same rules file (``rcx_patterns.rules``) but
place the capacitance differently. Over all 59,424 signal nets the sign-off's
SPEF has 8.6% less capacitance than the flow's. It holds far less ground
capacitance (29,454 against 47,071 fF) and almost twice the coupling (26,822
against 14,516 fF). A least-squares fit of each net's capacitance to its
routed length by layer in the DEF gives these values per um:

.. list-table::
   :header-rows: 1

   * - fF/um (signal nets)
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
   * - flow
     - 0.175
     - 0.128
     - 0.168
     - 0.146
     - 0.147
     - 0.113
   * - sign-off
     - 0.147
     - 0.117
     - 0.158
     - 0.135
     - 0.153
     - 0.117

So short nets on M2 and M3 read 10 to 39% lighter at sign-off, while long
runs on M6 read heavier wherever wires of the same direction lie under them
on M4. The sign-off's extraction counts that coupling across M5, and the
flow's misses much of it. The resistance differs little. The sign-off's is
1.9% higher, nearly all of it in the vias (16.9 against 16.3 ohm a cut in the
fit).

On this path the two effects pull in opposite directions. The launch clock
runs 127 um from the root to the west wing on the M6 and M7 trunk, and then
41.6 um on M6 from the history copy's clock gate buffer to its registers.
These nets are the ones that the sign-off reads heavier:

.. list-table::
   :header-rows: 1

   * - net
     - wire (um)
     - C flow, sign-off (fF)
     - coupling flow, sign-off (fF)
     - R flow, sign-off (ohm)
   * - ``clock_trunk5453``
     - M6 277.8, M7 109.8, M5 5.5
     - 45.73, 47.15 (+3%)
     - 9.38, 11.24
     - 5,387, 5,410
   * - ``clock_west5454``
     - M6 23.8, M5 4.3, M7 2.9
     - 3.68, 4.16 (+13%)
     - 0.83, 0.88
     - 580, 587
   * - ``clknet_0_clock_west5454``
     - M6 195.9, M7 42.1
     - 28.61, 30.48 (+7%)
     - 6.63, 7.59
     - 3,555, 3,579
   * - ``clknet_0__010861_``
     - M6 41.6, M4 5.0, M5 2.6
     - 6.60, 8.60 (+30%)
     - 0.41, 2.67
     - 1,145, 1,161
   * - ``net713`` (``rebuffer713/Y``)
     - M6 50.4, M4 19.5
     - 9.12, 9.94 (+9%)
     - 3.37, 3.78
     - 1,156, 1,164
   * - ``net716`` (``rebuffer716/Y``)
     - M4 31.9, M6 25.0, M7 10.3
     - 10.81, 10.58 (-2%)
     - 2.87, 4.26
     - 1,626, 1,645
   * - 21 adder nets behind ``_056825_``
     - M2 and M3, 0.1 to 9.6 each
     - 10 to 39% less at sign-off
     - 0 to 0.66 at sign-off
     - 0.5 to 3% more at sign-off

``clknet_0__010861_`` is the clearest case. Its 41.6 um on M6 at y = 72.464 um
lie over 45 um of ``net1743`` on M4 at y = 72.444 um, and the sign-off finds
1.12 fF of coupling between them, plus 0.58 fF between the net's own M6 run
and its M5 stubs. The flow finds neither.

The 7.34 ps add up by part as follows:

- Launch clock, -6.44 ps, and the launching register's clock-to-QN, -1.25 ps,
  which follows the slower clock edge at its CLK pin (22.4 against 18.9 ps).
  The trunk to ``clock_west5695`` alone costs 4.02 ps (2.79 ps of wire and
  1.23 ps in the buffer, whose input slew is 113.6 against 105.8 ps). The west
  zone's first two levels cost 1.66 ps and the gate's buffer and its M6 net
  1.98 ps, and the shared root and the short nets give back 1.22 ps.
- The rebuffered nets from the history copy towards the tap, on M4 and M6,
  -2.61 ps, most of it ``rebuffer713`` (-2.32 ps) and ``rebuffer716``
  (-1.34 ps).
- The echo tap's adder on short M2 and M3 nets, +4.58 ps, since every one of
  its 19 stages is 0.1 to 0.8 ps faster at sign-off.
- Capture clock, -1.14 ps, nearly all at the echo tap's ICGx1, whose six
  registers' net reads 0.17 fF lighter, so the capture edge comes earlier.
- CRPR -0.18 ps and setup time -0.28 ps, both from the changed clock slews.
  The uncertainty is the same.

Stage by stage, timed by ``openroad`` on the flow's SPEF and on the sign-off's
(delay is wire into the stage plus the cell, in ps; C is the stage's load in
fF; slack is what the sign-off's reading costs or gains):

=============  =============================================================  ======  ==========  ======  ========  =====
part           stage                                                          C flow  C sign-off  flow    sign-off  slack
=============  =============================================================  ======  ==========  ======  ========  =====
launch clock   ``clk`` port                                                   7.15    6.82        17.44   16.99     +0.45
               ``clock_root5694/Y`` BUFx16f L                                 50.40   51.83       35.64   35.21     +0.43
               ``clock_west5695/Y`` BUFx10 L                                  5.94    6.41        75.83   79.85     -4.02
               ``clkbuf_0_clock_west5454/Y`` BUFx16f L                        42.72   44.59       35.40   36.04     -0.64
               ``clkbuf_2_3__f_clock_west5454/Y`` BUFx8 L                     2.39    2.37        47.49   48.51     -1.02
               ``clkbuf_leaf_3_clock_west5454/Y`` BUFx12f L                   15.24   14.99       24.94   24.83     +0.11
               ``clockgate$_1011/GCLK`` ICGx1 R                               2.52    2.49        39.99   39.76     +0.23
               ``clkbuf_0__010861_/Y`` BUFx12f L                              9.28    11.29       28.04   28.70     -0.66
               ``g_echo[0].u_history_copy.sample[0]$_DFFE_PP_/CLK`` SDFHx1 R                      2.83    4.15      -1.32
data           ``g_echo[0].u_history_copy.sample[0]$_DFFE_PP_/QN`` SDFHx1 R   0.56    0.56        78.81   80.06     -1.25
               ``rebuffer4790/Y`` BUFx2 SL                                    7.35    7.28        34.67   34.14     +0.53
               ``rebuffer712/Y`` INVx2 SL                                     10.17   9.94        35.93   35.41     +0.52
               ``rebuffer713/Y`` INVx2 SL                                     10.89   11.70       37.40   39.72     -2.32
               ``rebuffer716/Y`` INVx3 SL                                     12.93   12.70       40.65   41.99     -1.34
               ``_056825_/Y`` INVx1 SL                                        6.73    6.58        52.31   51.91     +0.40
               ``_057418_/Y`` OR2x2 L                                         2.56    2.53        42.21   42.01     +0.20
               ``_057428_/Y`` NAND2x1 R                                       1.86    1.78        27.13   26.56     +0.57
               ``_077400_/SN`` FAx1 L                                         1.83    1.81        78.22   77.38     +0.84
               ``_083784_/CON`` FAx1 L                                        1.82    1.81        48.38   48.17     +0.21
               ``_083793_/CON`` FAx1 L                                        2.19    2.17        39.79   39.56     +0.23
               ``_083793_/SN`` FAx1 L                                         0.66    0.64        25.48   25.27     +0.21
               ``_083794_/Y`` INVx1 SL                                        1.99    1.97        17.74   17.61     +0.13
               ``_083796_/CON`` FAx1 L                                        1.96    1.95        45.07   44.83     +0.24
               ``_083812_/Y`` MAJx2 L                                         1.48    1.47        37.59   37.51     +0.08
               ``_083813_/SN`` FAx1 L                                         0.66    0.65        42.46   42.19     +0.27
               ``_083815_/Y`` INVx1 SL                                        1.54    1.52        15.45   15.31     +0.14
               ``_083816_/Y`` AND3x1 SL                                       1.49    1.48        22.93   22.86     +0.07
               ``_083827_/CON`` FAx1 L                                        1.51    1.49        33.91   33.77     +0.14
               ``_083837_/CON`` FAx1 L                                        1.62    1.60        37.79   37.55     +0.24
               ``_083838_/Y`` AOI21x1 SL                                      3.14    3.12        28.34   28.14     +0.20
               ``_083842_/CON`` FAx1 SL                                       1.59    1.57        24.31   24.16     +0.15
               ``_083843_/Y`` INVx1 SL                                        0.60    0.59        14.62   14.53     +0.09
               ``_083846_/Y`` MAJx2 L                                         0.78    0.74        28.15   27.98     +0.17
               ``g_echo[0].u_echo_tap.echo[29]$_DFFE_PP_/D`` SDFHx1 R                             0.06    0.06      -0.00
capture clock  ``clk`` port                                                   6.54    6.21        14.53   14.11     -0.42
               ``clock_root5694/Y`` BUFx16f L                                 49.25   50.68       31.45   31.17     -0.28
               ``clock_centre_delay5710/Y`` BUFx2 L                           0.41    0.41        30.34   30.67     +0.33
               ``clock_centre_delay5712/Y`` BUFx2 L                           1.84    1.79        20.69   20.56     -0.13
               ``clock_centre5696/Y`` BUFx16f L                               3.10    2.94        19.89   19.75     -0.14
               ``clkbuf_0_clock_centre5455/Y`` BUFx16f L                      33.00   34.19       26.40   26.57     +0.17
               ``clkbuf_3_6__f_clock_centre5455/Y`` BUFx12f L                 14.74   14.72       36.15   36.77     +0.62
               ``clkbuf_4_12__f_clock_centre5455/Y`` BUFx12f L                10.34   10.13       26.27   26.27     +0.00
               ``clkbuf_leaf_181_clock_centre5455/Y`` BUFx12f L               9.11    8.92        22.05   21.89     -0.16
               ``clockgate$_711/GCLK`` ICGx1 R                                2.73    2.56        34.48   33.35     -1.13
               ``g_echo[0].u_echo_tap.echo[29]$_DFFE_PP_/CLK`` SDFHx1 R                           0.12    0.12      +0.00
adjustment     clock uncertainty                                                                  -30.00  -30.00    +0.00
               clock reconvergence pessimism                                                      7.10    6.92      -0.18
               library setup time                                                                 -24.56  -24.84    -0.28
=============  =============================================================  ======  ==========  ======  ========  =====

The sign-off's own report of the path agrees with the second column, such as:

::

     1    6.4108    0.0206    0.0798    0.1321 ^ clock_west5695/Y (BUFx10_ASAP7_75t_L)
     6   11.2891    0.0194    0.0287    0.3099 ^ clkbuf_0__010861_/Y (BUFx12f_ASAP7_75t_L)
                    0.0224    0.0042    0.3140 ^ g_echo[0].u_history_copy.sample[0]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
                              0.0069    1.2381   clock reconvergence pessimism
                                        0.0106   slack (MET)

Fix
---

No setting of the flow's own extraction moves these nets towards the
sign-off's values. The same database was extracted again with
``-cc_model`` 2 and 10, ``-context_depth`` 1 and 5, ``-coupling_threshold``
0.01 and 0.1 with ``-max_res`` 50, ``-exact`` and ``-lef_res``, and with the
layout tool's three older extraction engines. The defaults equal
``-cc_model 10 -context_depth 5 -coupling_threshold 0.1``, the other values
changed only the coupling lists, and the older engines moved the path's nets
by at most 4%, the clock nets away from the sign-off's values. A coupling threshold only decides what is grounded, which the
timer does anyway.

The sign-off's SPEF can be made in the flow, however. OpenROAD's
``extract_parasitics -ext_model_file rcx_patterns.rules`` on the final DEF,
after the platform's ``setRC.tcl`` has set the via resistances (the
technology LEF gives the cuts none), writes a SPEF that equals the
sign-off's ``parasitics/SS.spef`` byte for byte below the header (564,202
resistors, 745,640 couplings). Without ``setRC.tcl`` it gives the sign-off's
capacitance with no via resistance (4,831 against 5,410 ohm on the trunk), and
the path then reads +17.92 ps, the flow's figure by coincidence.

The proposal for release 5.0: the final stage writes the DEF after detailed
routing, extracts it in ``openroad`` as above, and reads that SPEF with
``read_spef`` for Vt recovery and the final report, in place
of the layout tool's extraction. Vt recovery swaps cells of equal footprint,
so the wires, and with them the SPEF, stay valid through it. The Vt guard
(16 ps now, from the 9.0 ps gap of run r29) can then be set from the
remaining difference between the timers, 0.1 ps here.

With that SPEF, the 20 worst setup endpoints of the sign-off (listed from its
``timing/func/SS/sta.tsv``) read exactly the sign-off's slack, against a gap
of -3.3 to +7.1 ps on the flow's SPEF (each endpoint's worst path, in ps):

.. list-table::
   :header-rows: 1

   * - endpoint
     - flow SPEF
     - sign-off
     - flow less sign-off
     - proposed SPEF
   * - ``g_echo[0].u_echo_tap.echo[29]``
     - 17.60
     - 10.57
     - +7.03
     - 10.57
   * - ``g_echo[0].u_echo_tap.echo[28]``
     - 18.71
     - 11.58
     - +7.13
     - 11.58
   * - ``g_echo[0].u_echo_tap.echo[43]``
     - 16.98
     - 11.92
     - +5.06
     - 11.92
   * - ``g_echo[1].u_echo_tap.echo[13]``
     - 16.98
     - 13.19
     - +3.79
     - 13.19
   * - ``g_echo[0].u_echo_tap.echo[44]``
     - 16.92
     - 14.04
     - +2.88
     - 14.04
   * - ``g_echo[1].u_echo_tap.echo[28]``
     - 17.08
     - 15.60
     - +1.48
     - 15.60
   * - ``g_echo[0].u_echo_tap.echo[26]``
     - 22.91
     - 15.91
     - +7.00
     - 15.91
   * - ``g_echo[0].u_echo_tap.echo[13]``
     - 17.71
     - 16.44
     - +1.27
     - 16.44
   * - ``g_echo[3].u_echo_tap.echo[58]``
     - 19.81
     - 16.81
     - +3.00
     - 16.81
   * - ``g_echo[1].u_echo_tap.echo[58]``
     - 17.58
     - 16.82
     - +0.76
     - 16.82
   * - ``u_short_eq.s7_product_i[0][1][16]``
     - 16.78
     - 16.89
     - -0.11
     - 16.89
   * - ``u_echo_sum.s6_word[25]``
     - 16.48
     - 17.22
     - -0.74
     - 17.22
   * - ``u_echo_sum.s6_word[21]``
     - 18.12
     - 18.33
     - -0.21
     - 18.33
   * - ``g_echo[1].u_echo_tap.echo[43]``
     - 18.63
     - 19.16
     - -0.53
     - 19.16
   * - ``u_short_eq.s7_product_q[1][1][13]``
     - 17.54
     - 19.19
     - -1.65
     - 19.19
   * - ``u_echo_sum.s6_word[23]``
     - 19.28
     - 19.28
     - 0.00
     - 19.28
   * - ``u_short_eq.s7_product_q[0][0][12]``
     - 16.36
     - 19.64
     - -3.28
     - 19.64
   * - ``u_tap_update.s13_step_q[4][10]``
     - 17.56
     - 19.96
     - -2.40
     - 19.96
   * - ``u_echo_sum.s6_word[5]``
     - 17.17
     - 20.02
     - -2.85
     - 20.02
   * - ``g_echo[3].u_echo_tap.echo[28]``
     - 17.15
     - 20.07
     - -2.92
     - 20.07

Every echo-tap path out of a history copy reads worse at sign-off (0.8 to
7.1 ps), since its clock and its first nets run long on M6. The centre's
paths, whose nets are short, read better (up to 3.3 ps). A flat guard
therefore either costs the centre's Vt mix or misses the wings. The
derivative's echo paths, up to about 190 um, will lean further the same way.

Reproducing
-----------

With ``R`` the r34 build folder, from the project's root (one ``openroad``
session of about two minutes each):

::

    awk -F'\t' '$1=="slack" && $2=="max" && $3=="setup"' $R/signoff/balas_req_lp/timing/func/SS/sta.tsv \
      | sort -t"$(printf '\t')" -k5,5g | head -20 | cut -f6 > build/gap/endpoints.txt
    export GAP_DEF=$R/lp/flow/final.def GAP_ENDPOINTS=build/gap/endpoints.txt \
      GAP_FROM='g_echo[0].u_history_copy.sample[0]$_DFFE_PP_/CLK' GAP_TO='g_echo[0].u_echo_tap.echo[29]$_DFFE_PP_/D'
    GAP_SPEF=$R/lp/flow/final.spef GAP_OUT=build/gap/flow openroad -threads 1 -exit scripts/path_gap.tcl
    GAP_SPEF=$R/signoff/balas_req_lp/parasitics/SS.spef GAP_OUT=build/gap/signoff openroad -threads 1 -exit scripts/path_gap.tcl
    GAP_SPEF=extract GAP_OUT=build/gap/extract openroad -threads 3 -exit scripts/path_gap.tcl
    python3 scripts/path_gap_table.py build/gap/flow/path.rpt build/gap/signoff/path.rpt
    sed -n 's/^ *\([^ ]*\) (net)$/\1/p' build/gap/signoff/path.rpt | sort -u > build/gap/nets.txt
    python3 scripts/spef_compare.py $R/lp/flow/final.def $R/lp/flow/final.spef \
      $R/signoff/balas_req_lp/parasitics/SS.spef --nets build/gap/nets.txt

``scripts/path_gap.tcl`` writes ``path.rpt`` (the path with slews, loads,
input pins and nets), ``nets.rpt`` (``report_net`` of each of the path's 40 nets) and
``endpoints.tsv``. In the third form it extracts the DEF itself and writes
``extracted.spef``. ``scripts/path_gap_table.py`` gives the stage table and
stops if the two reports follow different paths or the stages don't add up to
the change in slack. ``scripts/spef_compare.py`` gives the nets' table and the
per-layer fit.

Not checked
-----------

- The flow's own timer was not run again stage by stage. Only its figure
  (+18.0 ps, run r33) stands against OpenROAD's +17.91 ps on the same SPEF.
  The flow also times with ``scan_en`` free and both corners loaded, which we
  did not repeat.
- Hold, the FF and TT corners and the shift mode were not compared.
- Which extraction is closer to silicon was not judged. The sign-off is the
  reference here.
- The proposal was not run through the flow, since that changes flow scripts
  and needs a layout run. Whether the layout tool's Vt recovery keeps a SPEF
  read with ``read_spef`` through its swaps, rather than estimating the
  swapped nets again, is still to be seen there.
