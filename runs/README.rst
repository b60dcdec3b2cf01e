Runs
====

One row per run that decided something. Setup figures are at SS with 5% OCV
and 30 ps of uncertainty, hold figures at FF with 8 ps. Figures before the
clock tree use ideal clocks and are estimates on every path that touches an
SRAM, whose views are typical only.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - overflow
     - DRC
     - area (um2)
     - record
   * - r01
     - 1392282
     - detailed placement
     - 0 (worst slack +2.1)
     - 0
     - -5.9 (SRAM address, unrepaired)
     - not routed
     - not routed
     - 14,424 placed (core 25,338)
     - r01_first_placement.rst
   * - r02
     - 5cd5ca8
     - routed, GDS
     - 0 (worst slack +10.7)
     - 0
     - +8.1
     - 0
     - 0 router markers
     - 14,287 placed before the tree
     - r02_clock_tree_and_route.rst
   * - r03
     - e8bcbac
     - routed, GDS, whole sign-off (PASS)
     - 0 (worst slack +13.4)
     - 0
     - +6.4
     - 0
     - 0 (deck and router)
     - 14,990 routed (cells 8,923 and macros 5,979; core 25,339)
     - r03_first_signoff.rst
   * - r04
     - 22780c9
     - routed, GDS, layout and timing checks of the sign-off (bench left out)
     - 0 (worst slack +18.8)
     - 0
     - +5.9
     - 0
     - 0 (deck and router)
     - 15,233 routed (cells 9,166 and macros 5,979; core 25,339)
     - r04_tail_error.rst
   * - r05
     - f7661e0
     - Vt recovery, routed, GDS, whole ``make signoff`` from a clean checkout (PASS)
     - 0 (worst slack +7.2)
     - 0
     - +7.7
     - 0
     - 0 (deck and router)
     - 15,251 routed (cells 9,184 and macros 5,979; core 25,339)
     - r05_vt_recovery_signoff.rst
   * - r06
     - c976907 (database of f7661e0)
     - release run of the sign-off command on the r05 database (PASS)
     - 0 (worst slack +7.2)
     - 0
     - +7.7
     - 0
     - 0 (deck and router)
     - as r05
     - r06_release.rst
   * - r07
     - 3ac7bd0 (edit stage before its name fix)
     - ECO on release 1.0's database, routed, GDS, whole sign-off stopped after its layout and timing checks (FAIL: parasitics, frozen)
     - 0 (worst slack +7.2)
     - 0
     - +7.7
     - 0
     - 0 (router)
     - 15,264 routed (106 cells added)
     - r07_eco_first_signoff.rst
   * - r08
     - 3f5a057
     - ECO, whole sign-off (FAIL: equiv undecided against a fresh synthesis, no record row)
     - 0 (worst slack +7.2)
     - 0
     - +7.7
     - 0
     - 0 (deck and router)
     - 15,264 routed (cells 9,197 and macros 5,979; core 25,339)
     - r08_eco_signoff_equivalence.rst
   * - r09
     - 93ace8f
     - whole ``make signoff`` from a clean checkout: release 1.0 rebuilt and signed off, the ECO of release 1.1 and its sign-off (PASS on both)
     - 0 (worst slack +7.2)
     - 0
     - +7.7
     - 0
     - 0 (deck and router)
     - 15,264 routed (cells 9,197 and macros 5,979; core 25,339)
     - r09_eco_make_signoff.rst
   * - r10
     - d6563fa (database of 93ace8f)
     - release run of the sign-off command on the ECO database (PASS)
     - 0 (worst slack +7.2)
     - 0
     - +7.7
     - 0
     - 0 (deck and router)
     - as r09
     - r10_eco_release.rst
   * - r11
     - 55766f6
     - release 2.0, the compact derivative: first floorplan, routed, GDS, whole sign-off (all passed but the record, which had no row yet)
     - 0 (worst slack +6.3)
     - 0
     - +9.1
     - 0
     - 0 (deck and router)
     - 15,143 routed (cells 9,164 and macros 5,979; core 21,347, die 22,198)
     - r11_compact_first_layout.rst
   * - r12
     - 55766f6
     - whole ``make signoff`` from a clean checkout: releases 1.0 and 1.1 rebuilt byte for byte and signed off, the derivative built and signed off (PASS on all three)
     - 0 (worst slack +6.3)
     - 0
     - +9.1
     - 0
     - 0 (deck and router)
     - as r11
     - r12_make_signoff_three_releases.rst
   * - r13
     - 021bbca (database of 55766f6)
     - release run of the sign-off command on the derivative's database (PASS)
     - 0 (worst slack +6.3)
     - 0
     - +9.1
     - 0
     - 0 (deck and router)
     - as r11
     - r13_compact_release.rst
   * - r14
     - 9ce6157 (release 2.0), c770b98 (release 2.1)
     - release 2.0 rebuilt and signed off in an empty build folder (figures equal to r12), then release 2.1's first metal-only ECO and its whole sign-off (all passed but the record, which had no row yet)
     - 0 (worst slack +6.3)
     - 0
     - +9.1
     - 0
     - 0 (deck and router)
     - as r11; 20 nets rerouted, no cell changed
     - r14_compact_eco_first_signoff.rst
   * - r15
     - 9482865, completed on dff0650
     - whole ``make signoff`` from a clean checkout: releases 1.0, 1.1 and 2.0 rebuilt byte for byte and signed off (PASS), release 2.1 built with every own check passing; its sign-off, which lacked the reference netlist, run again once dff0650 built it (PASS)
     - 0 (worst slack +6.3)
     - 0
     - +9.1
     - 0
     - 0 (deck and router)
     - as r11; 20 nets rerouted, no cell changed
     - r15_make_signoff_four_releases.rst
   * - r16
     - 06b751e (database of r15)
     - release run of the sign-off command on release 2.1's database (PASS)
     - 0 (worst slack +6.3)
     - 0
     - +9.1
     - 0
     - 0 (deck and router)
     - as r11
     - r16_compact_eco_release.rst
   * - r17
     - e783c4c
     - one whole ``make signoff`` from a clean checkout: releases 1.0, 1.1 and 2.0 rebuilt byte for byte, release 2.1's ECO database rebuilt equal to r15's, all four signed off (PASS) and every project check in the target passing
     - 0 (worst slack +6.3)
     - 0
     - +9.1
     - 0
     - 0 (deck and router)
     - as r11; 20 nets rerouted, no cell changed
     - r17_make_signoff_four_releases.rst
   * - r18
     - working tree on f035ef3
     - release 3.0, first run at 909 ps: routed, GDS, whole sign-off (all but the record passed)
     - -159.0 after the trial tree before repair; 0 routed (sign-off +12.1)
     - -43,374 before repair; 0 routed
     - +7.9
     - 0
     - 0 (deck and router)
     - 9,531 standard cells routed
     - r18_fast_first_run.rst
   * - r19
     - working tree on f035ef3
     - release 3.0, echo-tap guides of registers and their gates: routed, clock report missed
     - -73.6 before repair, -8.8 after
     - -35.1 placed
     - not signed off
     - 0
     - not signed off
     - not kept
     - r19_fast_register_guides.rst
   * - r20
     - working tree on 33b8637
     - release 3.0, guides of whole tap cones and ICGx3 gates: routed, clock report missed
     - -119.7 before repair (cones), +12.0 routed (flow)
     - not kept
     - +8.4 (flow)
     - 0
     - not signed off
     - 9,511 standard cells (cones)
     - r20_fast_cone_guides.rst
   * - r21
     - working tree on 33b8637
     - release 3.0, SRAM aim's tolerance and pin-buffer sizes: routed, clock report missed at the tap store (37.0 ps)
     - as r18
     - as r18
     - as r18
     - 0
     - not signed off
     - as r18
     - r21_fast_sram_lead.rst
   * - r22
     - 33b8637
     - release 3.0 without guides, whole sign-off (PASS), not kept
     - 0 (worst slack +12.1)
     - 0
     - +7.9
     - 0
     - 0 (deck and router)
     - 9,531 standard cells
     - r22_fast_no_guides_signoff.rst
   * - r23
     - 2ff46d1, recorded in 254c571
     - release 3.0 with tap cones under their copies: whole sign-off with ``--record`` (PASS), every own check passed
     - 0 (worst slack +6.8)
     - 0
     - +8.7
     - 0
     - 0 (deck and router)
     - 9,437 standard cells routed (core 25,339)
     - r23_fast_signoff.rst
   * - r24
     - 254c571 (database of r23)
     - release run of the sign-off command on release 3.0's database (PASS)
     - 0 (worst slack +6.8)
     - 0
     - +8.7
     - 0
     - 0 (deck and router)
     - as r23
     - r24_fast_release.rst
   * - r25
     - fe52446
     - one whole ``make signoff`` from a clean checkout: all five releases signed off (PASS), the four older DEFs rebuilt byte for byte, release 3.0 equal to r23, every project check passing
     - 0 (release 3.0's worst slack +6.8)
     - 0
     - +8.7 (release 3.0)
     - 0
     - 0 (deck and router)
     - as r23
     - r25_make_signoff_five_releases.rst
   * - r26
     - working tree on fe52446
     - release 3.0 with a guide for the echo sum: routed, sign-off slack check only (FAIL), not kept
     - -5.9 at sign-off (ring position register into a clock gate enable)
     - -41.8 at sign-off
     - +9.5
     - 0
     - not run
     - not kept
     - r26_fast_echo_sum_guide.rst
   * - r27
     - working tree on 5787078 (database of r25)
     - the flow's power estimate on release 1.0's database against the sign-off: 62.90 against 62.60 mW
     - not timed
     - not timed
     - not timed
     - as r25
     - not run
     - as r25
     - r27_power_correlation.rst
   * - r28
     - working tree on 08bb73c
     - release 4.0 measured before any change: routed, sign-off power, parasitics, slack and clocks (PASS), 62.21 mW
     - 0 (worst slack +10.9)
     - 0
     - +5.2
     - 0
     - not run
     - 9,177 um2 of standard cells routed (core 25,339)
     - r28_lp_measurement.rst
   * - r29
     - working tree on 08bb73c
     - release 4.0 with clock gates as leaves, three forms: routed and signed off for power, slack and clocks; the tree built again kept (59.50 mW)
     - 0 (worst slack +3.2)
     - 0
     - +9.1
     - 0
     - 0 (deck and router, whole sign-off)
     - 8,811 um2 of standard cells routed
     - r29_lp_leaf_gates.rst
   * - r30
     - working tree on 08bb73c
     - release 4.0 placed with clock power priced, to the trial tree; not kept
     - 0 at placement (worst slack +9.2)
     - 0
     - -5.4 at placement, ideal clock
     - not routed
     - not run
     - not kept
     - r30_lp_placement_clock_power.rst
   * - r31
     - working tree on 08bb73c
     - release 4.0 with sizing recovery before routing: routed, sign-off power, slack and clocks (PASS), 59.48 mW; not kept
     - 0 (worst slack +8.5)
     - 0
     - +9.3
     - 0
     - not run
     - 8,801 um2 of standard cells routed
     - r31_lp_sizing_recovery.rst
   * - r32
     - working tree on 08bb73c
     - release 4.0: echo-tap guides, wider leaf reach and a 16 ps Vt guard, eight forms routed and signed off for power, slack and clocks; the guard kept (59.52 mW)
     - 0 (worst slack +10.6 for the kept form; -1.1 for guides with a 40 um reach)
     - 0
     - +9.1
     - 0
     - not run
     - 8,811 um2 of standard cells routed
     - r32_lp_guides_span_guard.rst
   * - r33
     - 88001b6
     - release 4.0: whole sign-off, every check passed but ``record`` (no row yet); every own check passed
     - 0 (worst slack +10.6)
     - 0
     - +9.1
     - 0
     - 0 (deck and router)
     - 8,811 um2 of standard cells routed (core 25,339)
     - r33_lp_signoff.rst
   * - r34
     - 88001b6
     - one whole ``make signoff`` from a clean checkout: all six releases signed off (PASS), the five older DEFs rebuilt byte for byte, release 4.0 equal to r33, every project check passing
     - 0 (release 4.0's worst slack +10.6)
     - 0
     - +9.1 (release 4.0)
     - 0
     - 0 (deck and router)
     - as r33
     - r34_make_signoff_six_releases.rst
   * - r35
     - c65d327 (database of r33)
     - release run of the sign-off command on release 4.0's database (PASS)
     - 0 (worst slack +10.6)
     - 0
     - +9.1
     - 0
     - 0 (deck and router)
     - as r33
     - r35_lp_release.rst
   * - r36
     - 88001b6 (database of r34)
     - release 4.0's worst setup path timed stage by stage on both extractions: the 7.4 ps gap is all extraction
     - 0 (worst slack +10.6 at sign-off, +18.0 in the flow)
     - 0
     - as r33
     - 0
     - as r33
     - as r33
     - r36_lp_path_gap.rst
   * - r37
     - a1b4684 to 3c9ab4c
     - release 5.0: first layouts and tree forms, each to the routed database
     - 0 on the two kept forms (worst slack +3.0)
     - 0
     - +7.9 and +8.2 in the flow on the kept forms
     - 0
     - 0 (router)
     - 60,712 cells placed (core 36,168)
     - r37_long_first_layouts.rst
   * - r38
     - 3c9ab4c
     - release 5.0: whole sign-off, every check passed but ``record`` (no row yet); the clock report missed the plan
     - 0 (worst slack +3.0)
     - 0
     - +8.2
     - 0
     - 0 (deck and router)
     - 9,294 um2 of standard cells routed (core 36,168)
     - r38_long_signoff.rst
   * - r39
     - 3c9ab4c
     - one whole ``make signoff`` from a clean checkout: all seven releases signed off (PASS), the six older DEFs equal; exit 2 on release 5.0's clock report
     - 0 (release 5.0's worst slack +3.0)
     - 0
     - +8.2 (release 5.0)
     - 0
     - 0 (deck and router)
     - as r38
     - r39_make_signoff_seven_releases.rst
   * - r40
     - fdddcfe (database of r38)
     - release run of the sign-off command on release 5.0's database (PASS)
     - 0 (worst slack +3.0)
     - 0
     - +8.2
     - 0
     - 0 (deck and router)
     - as r38
     - r40_long_release.rst
   * - r41
     - 2104b85
     - release 5.0: clock balance on the routed design, whole sign-off (PASS, record included) and every own check passed, the clock report included
     - 0 (worst slack +3.1)
     - 0
     - +6.7
     - 0
     - 0 (deck and router)
     - 9,294 um2 of standard cells routed (core 36,168)
     - r41_long_clock_balance.rst
   * - r42
     - 2104b85
     - one whole ``make signoff`` from a clean checkout: all seven releases signed off (PASS), the six older DEFs equal, release 5.0 equal to r41, every project check passing
     - 0 (release 5.0's worst slack +3.1)
     - 0
     - +6.7 (release 5.0)
     - 0
     - 0 (deck and router)
     - as r41
     - r42_make_signoff_seven_releases.rst
   * - r43
     - 12df65f (database of r41)
     - release run of the sign-off command on release 5.0's database (PASS)
     - 0 (worst slack +3.1)
     - 0
     - +6.7
     - 0
     - 0 (deck and router)
     - as r41
     - r43_long_release.rst
   * - r44
     - c3080d7, ed29c4a, fe2f717
     - the short equalizer's 20-bit Q sum and its test, all seven releases laid out again, release 1.1's ECO against its bounds (laid out anew instead), release 5.0's gate copies and hold guard
     - 0 (release 1.0's worst slack +8.7 at sign-off)
     - 0
     - +8.9 (release 1.0)
     - 0
     - 0 (router)
     - as before, each release in its own outline
     - r44_short_equalizer_mend.rst
   * - r45
     - fe2f717
     - one whole ``make signoff`` from a clean checkout: six releases signed off; release 3.0 missed setup by 0.03 ps, release 4.0's clock report and release 2.1's floorplan check and scan trace failed
     - 0.032 (release 3.0), 0 elsewhere
     - 0.032
     - +5.7 (release 5.0)
     - 0
     - 0 (deck and router)
     - as r44
     - r45_make_signoff_mended_releases.rst
   * - r46
     - f286dc1
     - all seven built from a clean checkout, four equal to r45's; releases 1.1, 3.0 and 4.0 on the sign-off's parasitics with the clock balance, signed off (PASS); every project check on all seven passed, the clock report on the sign-off's parasitics
     - 0 (release 4.0's worst slack +2.9)
     - 0
     - +6.5 (release 3.0)
     - 0
     - 0 (deck and router)
     - as r44
     - r46_relaid_releases_and_checks.rst
   * - r47
     - f286dc1 (databases of r46)
     - hand-off views of all seven releases, views check and its self-test (PASS)
     - as r46
     - 0
     - as r46
     - 0
     - 0
     - as r44
     - r47_views.rst
   * - r48
     - 990efa6 (database of r45)
     - release run of the sign-off command on release 5.0's database (PASS)
     - 0 (worst slack +3.1)
     - 0
     - +5.7
     - 0
     - 0 (deck and router)
     - as r44
     - r48_long_release.rst
   * - r49
     - c781f14
     - release 2.1's clock report on the sign-off's parasitics (east zone 30.1 ps); release 2.0 with Vt recovery on those parasitics and the clock balance, release 2.1's ECO timed on them; both built again from a clean checkout, signed off with the record (PASS), their project checks and views passed
     - 0 (worst slack +12.3)
     - 0
     - +9.5
     - 0
     - 0 (deck and router)
     - as r44
     - r49_compact_clock_balance.rst
   * - r50
     - cefbd59 and the commit of r49's rows (databases of r45, r46 and r49)
     - release runs of the sign-off command on releases 1.0, 1.1, 2.0, 2.1, 3.0 and 4.0 (PASS)
     - 0 (release 4.0's worst slack +2.9)
     - 0
     - +6.5 (release 3.0)
     - 0
     - 0 (deck and router)
     - as r44
     - r50_release_runs.rst
   * - r51
     - 45d1fd7
     - make signoff from a clean checkout: all seven signed off (PASS), records equal, every project check passed, the seven final DEFs equal to runs/r49_final_defs.sha256
     - 0 (release 4.0's worst slack +2.9)
     - 0
     - +5.7 (release 5.0)
     - 0
     - 0 (deck and router)
     - as r44
     - r51_make_signoff.rst
