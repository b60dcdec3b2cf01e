r41: release 5.0, the clock balance on the routed design and its sign-off
==========================================================================

Release 5.0's routed tree missed the clock plan (runs r37 to r39): zone skews
44.1, 37.2 and 38.0 ps against 28 ps, and two of copy 1's SRAM pins leading
by 33.1 and 35.4 ps against 37 ps. This run found the cause, added a clock
balance on the routed design to the derivative's Vt recovery stage (commit
2104b85), rebuilt the database with ``make long-final`` and ran the whole
sign-off command and ``make long-checks`` on it.

Cause
-----

The clock report read on the tree stage's own database, with estimates from
global routes, already gave zones 35 to 38 ps wide, while the tree builder
reported 18 to 29 ps for the same trees by its own estimates. Sorted by the
kind of cell that drives them, the registers of each zone spread 20 to 33 ps
within each kind (leaf gates of each size, the guides' gates, ungated
leaves), so the spread is not an offset between gated and ungated leaves that
one delay could mend; it is the builder's estimate against the extracted
wires, register by register.

Tried first, on a copy of the database from the tree stage on: the tree
builder's own limit on all skew, at 20 and at 14 ps. Both gave the same tree
(the builder said that its reserve for routing took up the limit): zone skews
57.8, 29.6 and 38.0 ps, SRAM leads down to 8.5 ps and hold at FF +7.2 ps in
the flow. Not kept.

The clock balance
-----------------

Threshold swaps of clock cells keep every wire, so the routed design's
extraction serves the whole step and the balance can judge each swap on the
wires that the sign-off reads (specification, Release 5.0, Clock balance).
Four forms ran on a copy of the routed database, from Vt recovery on:

.. list-table::
   :header-rows: 1

   * - form
     - zone skews after (ps)
     - kept
   * - steps chosen by an expected change (a share of the cell's delay)
     - 25.3 / 26.3 / 25.5 after 16 rounds, swinging in the centre
     - no: the estimate gave buffers no delay, so steps overshot
   * - the same, with overshooting steps undone and the cell left
     - 25.4 / 29.1 / 27.6
     - no: the centre ran out of steps
   * - each step tried on the timer, kept where no register moves further
       out of its zone's window
     - 25.4 / 29.5 / 23.8
     - no: early registers behind RVT leaf gates had no step left
   * - the same, with windows at either end of a zone where the window of
       most registers gave no step
     - 25.4 / 26.0 / 23.8
     - yes

The kept form took five rounds: 61 steps (43 towards SLVT, 18 towards RVT,
four of them on SRAM pins' own buffers), none undone for timing. On the first
routed database its final timing showed +0.2 ps of setup on paths from
``scan_en`` (which the sign-off holds at 0 in ``func``), because the final
stage read the constraints before the extracted wires, and the port budgets'
reference register was another one than Vt recovery's. Vt recovery and the
final stage of a balanced release now read the constraints again on the
extracted wires; the flow then read +3.0 ps, as Vt recovery left it.

Results
-------

``make long-final`` rebuilt the routed DEF equal to run r38's (sha256
52539d93...) and wrote the final DEF b9fe557b.... The clock report passed:

::

    slow corner: 9463 registers, mean arrival 305.0 ps
      zone     registers  earliest      mean    latest      skew
      west          2219     296.5     309.9     321.9      25.4
      centre        5274     291.3     304.4     317.3      26.0
      east          1970     289.7     301.2     313.5      23.8
      zoned by unit: 3644 registers placed from 19.9 to 406.1 um, arrivals 291.3 to 317.3 ps, skew 26.0 ps
    SRAM leads 41.1 to 56.5 ps (copy 1's half-1 pins 47.7 and 42.1 ps)
    All met

The whole sign-off command (``signoff run signoff/balas_req_long.toml -j 8``,
16.8 minutes beside a CI run) passed every check, the record included, since
the row of run r39 holds within its tolerances:

::

    PASS  record       16 of 16 items passed, 0 s
    figures: ... power_mw=82.299 period_ns=1 setup_slack_ns=0.003058 hold_slack_ns=0.006695 timed_endpoints=43745
    setup/func/SS : 0.003058 ns, u_tap_update.tap_i[7][4]$_DFFE_PP_/QN to u_short_eq.s7_product_q[1][1][17]$_DFFE_PP_/D
    hold/func/FF  : 0.006695 ns, u_short_eq.s7_samples[37]$_DFFE_PP_/QN to u_short_eq.s8_samples[36]$_DFFE_PP_/SI
    drop/VDD : 1.366 % (at most 2), 9.56 mV at rebuffer3929 (72.981, 42.39)
    drop/VSS : 1.3884 % (at most 2), 9.72 mV at clkbuf_leaf_53_clock_west14443 (72.792, 42.66)
    mutants: 27 of 30 (survivors 12, 19, 20 as in run r38); clock slew 50.92 ps (at most 60)
    SIGNOFF PASS balas_req_long: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``make long-checks`` passed every step: clock report, floorplan check and its
self-test, random-start reset (8 seeds), scan flush with the 88 spare flops,
four-state runs on RTL and netlist, Vt mix, and TT leakage before and after
recovery.

.. list-table::
   :header-rows: 1

   * - figure
     - run r38 (commit 3c9ab4c)
     - run r41 (commit 2104b85)
   * - zone skews at SS
     - 44.1 / 37.2 / 38.0 ps
     - 25.4 / 26.0 / 23.8 ps
   * - zone skews at FF (no target)
     - not recorded
     - 36.1 / 25.7 / 23.7 ps
   * - SRAM leads at SS
     - 33.1 to 59.3 ps
     - 41.1 to 56.5 ps
   * - latest register, register mean at SS
     - 335.1, 305.2 ps
     - 321.9, 305.0 ps
   * - clock tree by flavour (SLVT / LVT / RVT cells)
     - not counted
     - 30 / 457 / 1,745
   * - worst setup at sign-off
     - +3.0 ps, the loop's tap into the short equalizer's product
     - +3.1 ps, the same loop path (another bit)
   * - worst hold at sign-off, FF, both modes
     - +8.2 ps, echo tap 2's delay line scan input
     - +6.7 ps, the short equalizer's sample line scan input
   * - Vt mix after recovery (SLVT / LVT / RVT)
     - 5.1 / 18.3 / 76.5%
     - 5.1 / 18.4 / 76.6%
   * - TT leakage after recovery (standard cells)
     - 2.2308 mW (0.0400 mW)
     - 2.2310 mW (0.0403 mW)
   * - power on the workload; clock, registers, logic
     - 82.275 mW; 7.725, 8.197, 11.357 mW
     - 82.299 mW; 7.753, 8.197, 11.353 mW
   * - static IR drop, VDD and VSS
     - 1.37%, 1.39%
     - 1.37%, 1.39%

The hold margin at FF fell from +8.2 to +6.7 ps. The path was at +5.9 ps in
the flow before the balance and stayed there (the balance keeps every
endpoint under Vt recovery's 15 ps hold guard at its floor); in run r38, Vt
recovery's own swaps had lifted it. The 8 ps hold uncertainty is inside both
figures. The balance judges the plan at SS only, and the west zone at FF
widened from about 26 to 36.1 ps, which the hold check at FF covers.

Mutant survivor 20 (bit 46 of copy 3's bypass data inverted at the
register's output) is the mutant that survives in every release and cannot
change any output (tests/cases/README.rst, Surviving mutants). The derivative
keeps the bypass register and its read two cycles after the load. Run r38
said that it needed a case with DELAY3 at 2, which was wrong: ``long_fill``
writes DELAY3 as 2, and every case passes with the mutant on.

The hold buffers, which run r38 left untraced (2,384 against release 4.0's
1,307), were counted by the pins that each buffer's chain feeds
(``python3 scripts/hold_buffer_ends.py build/long/flow/final.v``, and the
same on release 4.0's final netlist of run r33):

.. list-table::
   :header-rows: 1

   * - the chain feeds
     - release 4.0 (r33)
     - release 5.0 (r41)
   * - scan inputs
     - 744
     - 1,369
   * - SRAM inputs
     - 12
     - 306
   * - logic inputs
     - 297
     - 385
   * - flop data inputs
     - 249
     - 308
   * - scan inputs and others
     - 5
     - 16

Flow against sign-off, endpoint by endpoint
-------------------------------------------

``make long-slack-compare SLACK_SIGNOFF_DIR=build/signoff/balas_req_long``
timed every endpoint of the final database as the flow does (OpenROAD's
extraction of the routed DEF, the constraints read on those wires, scan_en
held low) and set it beside the sign-off's slack table of this run:

::

    setup at SS: 21889 endpoints in both, 0 in the flow alone, 0 in the sign-off alone
      worst slack: flow +3.0 ps, sign-off +3.1 ps
      flow minus sign-off: mean -0.37 ps, from -43.55 to +1.22 ps
      within 20 ps of the worst: 963 endpoints, flow minus sign-off from -10.95 to +0.33 ps
    hold at FF: 21889 endpoints in both, 0 in the flow alone, 0 in the sign-off alone
      worst slack: flow +6.7 ps, sign-off +6.7 ps
      flow minus sign-off: mean -0.54 ps, from -23.56 to +11.33 ps
      within 20 ps of the worst: 6490 endpoints, flow minus sign-off from -3.47 to +0.11 ps

Near the worst slack the flow reads at most 0.33 ps above the sign-off on
setup and 0.11 ps on hold, inside the 3 ps setup guard. The largest
differences are the scan outputs in the functional mode, where the flow reads
23 to 44 ps less than the sign-off. The flow does not time TT, so TT was not
compared. The comparison exits 1 on a flow table with one endpoint missing
and on an unparsed line (both tried).
