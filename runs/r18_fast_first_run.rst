r18: the speed grade, first run of release 2.1's RTL at 909 ps
==============================================================

Release 2.1's RTL, with no patch of the grade's own, went through release
1.0's stages at 909 ps with the grade's settings, constraints and floorplan
script (``make fast-final``, release 1.0's macro placement with the grade's
spare groups, working tree on top of commit f035ef3), and was then signed off
with the whole command into a folder of its own. The question for the run was
the one of design review R43: how far the design misses 909 ps once the
trial clock tree stands and has been repaired on propagated clocks, by unit,
and at what SLVT share.

Synthesis at 909 ps gave 53,021 cells (9,265 registers), 2,171 more than
release 1.0's RTL at 1.0 GHz, and its own estimate met the clock with 4 ps to
spare. Placement then missed by 95 ps on the flow's placement estimate, and
the trial tree by 159 ps before its repair. The repair behind the tree closed
every endpoint with 19.4% of the cells in SLVT:

.. list-table::
   :header-rows: 1

   * - stage (run r18)
     - worst setup at SS
     - TNS
     - failing endpoints
     - worst hold at FF
     - SLVT share
   * - placement, ideal clocks
     - -95.0 ps
     - -18,797.9 ps
     - 519 before repair, 472 after
     - -6.0 ps
     - 15.1%
   * - trial tree, before its repair
     - -159.0 ps
     - -43,373.8 ps
     - 717
     - -56.0 ps
     - 14.4%
   * - trial tree, repaired
     - +4.8 ps
     - 0
     - 0
     - +5.6 ps
     - 19.4%
   * - global route, repaired
     - +10.0 ps
     - 0
     - 0
     - +5.9 ps
     -
   * - routed, after Vt recovery (flow)
     - +10.9 ps
     - 0
     - 0
     - +8.1 ps
     - 7.4%

The failing endpoints of the trial tree before its repair, by unit and by
how far they miss (``scripts/unit_timing.tcl``, bands as shares of the
period):

::

    Failing setup endpoints at SS, stage cts, period 909 ps: 717
    unit                                    <5%    5-10%     >10%   worst ps
    (top)                                    14        0        0      -12.3
    g_echo[*].u_echo_tap                     70       94       50     -131.7
    g_echo[*].u_history_copy                  8        0        0      -18.4
    u_echo_gain                               6       32       10     -125.0
    u_echo_sum                               19        1        0      -52.5
    u_rde_error                               7        8        7     -122.5
    u_short_eq                               27       43       28     -159.0
    u_tail_error                              4        2       10     -111.5
    u_tap_update                             30      174       30     -128.5

The worst of them is the filter multiply of the short equalizer, fed by the
tap registers of ``tap_update``, which launch 66 ps after the capture clock
before the repair:

::

    -159.0 ps  u_tap_update.tap_i[1][1]$_DFFE_PP_ -> u_short_eq.s7_product_q[0][1][16]$_DFFE_PP_
              launch clock 337, data 946 in 26 cells (largest FAx1 106, FAx1 67), capture clock 271, library -33

The history copies' endpoints among them include the enables of their SRAM
clock gates, at up to -18.4 ps, inside the 5% band. The repair closed all of
them by sizing, buffering and 29,856 threshold swaps, so after the trial tree
the grade is within the stopping rule (within 5% of the period, SLVT under
35%) on its first run, and no RTL patch is called for. No path into a clock
gate enable fails after the repair.

The routed design passed every check of the sign-off command but the record,
which has no row for a new configuration until a run with ``--record``:

::

    SIGNOFF FAIL balas_req_fast (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    figures: synth_cells=53012 die_area_um2=26265 core_area_um2=25339 cell_area_um2=9531.4 wire_length_um=3.8242e+05 power_mw=68.944 period_ns=0.909 setup_slack_ns=0.01205 hold_slack_ns=0.00793

Sign-off's setup slack (+12.1 ps at SS) and hold slack (+7.9 ps at FF, the
same in ``shift``) sit within 1.2 ps of the flow's, so the Vt recovery guards
of 12 ps and 15 ps carry over to 909 ps.

Two things in the run were not right and were changed before the next one.
The placement left each echo tap far from its own history copy: the registers
of copy 0's tap sat at x = 207 um, 184 um east of the copy's banks, and copy
1's at 252 um, 179 um east of its own, so the samples crossed most of the
strip to the echo multiplies, which were among the worst paths. Run r19 gives
each tap a placement guide in the band under its copy. Routing also moved the
SRAM clock leads that the tree had built to 50 ps within 3 ps by 1.7 to
13.9 ps, 8.6 ps on average, to 39.7 to 57.6 ps, so the grade's tree now aims
at 41.4 ps (R46). The clock report met its figures with 2.7 ps to spare at
the closest (copy 3's east bank). Global routing had no congested gcell:

::

    region       layer   mean%   worst% worst gcell (um)    >90%   >100%
    channels     all      15.0     46.7 (26.5, 39.6)           0       0
    band         all      14.8     66.0 (55.6, 14.0)           0       0
    centre       all      20.1     57.4 (127.4, 8.8)           0       0
    design       all      15.7     66.0 (55.6, 14.0)           0       0

Not checked in this run: the project's own checks other than the clock
report, which the sign-off run of the grade's final database covers.
