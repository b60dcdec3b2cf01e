r29: release 4.0, clock gates as leaves of the tree
===================================================

Run r28 showed 2,515 buffers directly behind the clock gates, drawing
4.24 mW. In this run each gate whose registers lie close together drives them
itself. Before the tree is built, ``flow/cts.tcl`` marks every gate of at most
8 registers within a half-perimeter of 20 um as a leaf of its zone's tree
(``set_cts_config -leaf_gates``), and the tree builder then stops at the gate
instead of building a tree behind it. The placement is r28's.

Three forms ran on the same placement, each to the trial tree and its repair,
the last two to the sign-off's power, parasitics, slack and clock checks.

Leaves only
-----------

1,500 of the 1,575 gates of registers became leaves (the nine SRAM gates keep
their own branch), and the zone trees shrank from 2,843 to 395 buffers. ICGx1
gates that stood away from their registers drove them with
edges of up to 194 ps at SS (``clockgate$_966``, 6 registers), against the
sign-off's 60 ps at TT. Not routed.

Gates moved and sized, tree kept (form kept for the record only)
----------------------------------------------------------------

Each leaf gate then moved to the middle of its registers before the tree, and
after it took the smallest size from ICGx1 to ICGx5 whose edge at its
registers is at most 60 ps at SS: 1,171 stayed ICGx1 and 329 became ICGx2.
The tree had 332 buffers. It was built for the gates at their old size, so
the larger gates came early and the small ones late:

::

    CTS-0901  Latency 156.9 - 186.4 ps, skew 29.5 ps, largest slew at a register 97.0 ps   (centre, before sizing)
    clock report, routed: zone skews 35.5 / 38.9 / 21.9 ps at SS   (MISSED, 28 ps allowed)
    figures: power_mw=58.769 setup_slack_ns=0.003057 hold_slack_ns=0.007614 clock_slew_ps=39.954

Gates moved and sized, tree built again (kept)
----------------------------------------------

The tree is built a second time around the sized gates, so that it balances
their delays (the form in the flow since this run). The zone trees have 449
buffers (86, 301 and 62), 4 to 5 levels deep against 5 to 6, with BUFx12f at
most leaves, and the routed clock report meets the plan:

::

    CTS-0901  Latency 161.0 - 180.8 ps, skew 19.8 ps, largest slew at a register 59.5 ps   (centre)
    clock report, routed: mean 284.5 ps, latest 302.9 ps, zone skews 27.7 / 24.5 / 21.4 ps, SRAM leads 45.5 to 61.7 ps: All met
    figures: power_mw=59.495 setup_slack_ns=0.003219 hold_slack_ns=0.00908 clock_slew_ps=39.614

A whole sign-off on this database passed every check but ``record`` (no row
yet), so nothing else in the build depends on the tree's old form.

.. list-table::
   :header-rows: 1

   * - figure
     - r28
     - sized, tree kept
     - sized, built again
   * - estimate after the tree, routed (mW)
     - 62.74, 62.49
     - 59.47, 59.06
     - 60.23, 59.78
   * - sign-off: clock, registers, logic (mW)
     - 9.775, 8.169, 10.459
     - 6.477, 8.108, 10.381
     - 7.229, 8.125, 10.336
   * - sign-off ``power_mw``
     - 62.206
     - 58.769
     - 59.495
   * - zone tree buffers
     - 2,843
     - 332
     - 449
   * - hold buffers (routed)
     - 1,825
     - not counted
     - 1,307
   * - setup in the flow, at sign-off (ps)
     - +12.0, +10.9
     - +3.4, +3.1
     - +10.0, +3.2

Building the tree again costs 0.73 mW of the 3.44 mW, but only that form
meets the clock plan. The gates' faster edges also shrink the skew that hold
repair has to pad, so the routed design has 518 fewer hold buffers.

The flow and the sign-off
-------------------------

The sign-off's worst setup path on the kept form runs from history copy 0 in
the west wing to its echo tap in the centre. The flow times the same path at
+12.2 ps and the sign-off at +3.2 ps. The launch clock arrives 3.3 ps later at
sign-off and the data 4.3 ps later, on a path whose repair inverters drive
19 fF of wire across the strip, and the capture side reads 1.3 ps earlier, so
the gap on this path is 9.0 ps, against 4.8 ps on release 1.0's worst path
(r05). Vt recovery had brought the path down to its 12 ps guard, so the
sign-off's margin is what is left of the guard. Run r32 raises the guard.
