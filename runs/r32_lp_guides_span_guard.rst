r32: release 4.0, echo-tap guides, the reach of a leaf gate, and the Vt guard
============================================================================

Three further ideas were run on the tree of run r29, each through the whole
flow, the sign-off's power, parasitics, slack and clock checks, and the
project's clock report. Each changed one setting of the build.

- Release 3.0's echo-tap guides (``echo_tap_guides`` 1), which keep each echo
  tap's cone under its history copy. They cut release 3.0's tree by 618
  buffers and should shorten the gated nets in the wings.
- A wider reach for a leaf gate (``clock_leaf_gate_span`` 40 um, or every
  gate). In r29 the 75 register gates that were not leaves kept a small tree
  each, most of them rooted in a BUFx16f, and those trees drew 0.52 mW.
- A setup guard of 16 ps for Vt recovery in place of 12 ps
  (``vt_setup_guard``), since r29 measured a flow-to-sign-off gap of 9.0 ps on
  the worst path.

.. list-table::
   :header-rows: 1

   * - form
     - ``power_mw``
     - setup, hold at sign-off (ps)
     - clock report
     - kept
   * - r29's tree
     - 59.495
     - +3.2, +9.1
     - met
     - as the base
   * - guides
     - 59.326
     - +2.8, +9.2
     - not run
     - no
   * - guides, span 40 um
     - 58.501
     - -1.1 (FAIL), +8.1
     - not run
     - no
   * - r29's tree, guard 16 ps
     - 59.517
     - +10.6, +9.1
     - met, skews 27.7 / 24.5 / 21.4 ps
     - yes
   * - guides, guard 16 ps
     - 59.342
     - +7.3, +9.2
     - west and east skews 30.1 and 33.3 ps
     - no
   * - guides, span 40 um, guard 16 ps
     - 58.519
     - +8.8, +8.1
     - centre and east skews 29.5 and 30.4 ps
     - no
   * - guides, every gate a leaf, guard 16 ps
     - 58.711
     - +7.9, +8.0
     - west skew 31.8 ps
     - no
   * - every gate a leaf, guard 16 ps
     - 58.898
     - +8.9, +6.2
     - met; sign-off clock slew FAIL
     - no
   * - span 40 um, guard 16 ps
     - 58.678
     - +9.7, +9.3
     - west skew 29.6 ps, SRAM lead 63.2 ps
     - no

The flow's estimate agreed in each case: with the guides 59.92 mW after the
tree and 59.62 mW routed, with the guides and a 40 um span 59.06 and 58.80 mW.

With the guides, the worst path at sign-off becomes copy 0's echo to the echo
sum, release 3.0's worst path, and the gates of the guided cones, now leaves,
sit at the far ends of the wings: the latest registers of the east zone are
``g_echo[3].u_echo_tap`` registers behind gates and behind a small BUFx16f
tree, 30 ps after the earliest. A wider reach saves 0.8 mW, but the gates that
it adds drive registers spread over up to 40 um, such as
``u_rde_error.update_error`` in the west zone (an ICGx2 with 6 registers, the
latest register of the zone at 301.0 ps). Every gate as a leaf puts gates over
registers that lie in two history copies, such as the even-bank data of copy
0, whose edges reached 115.8 ps at TT even as ICGx5 (12 pins over 60 ps).

The build keeps r29's tree with the 16 ps guard. Recovery then leaves 128
more cells in SLVT (5.8% against 5.5%) and 148 fewer in RVT (74.0% against
74.3%), for 0.022 mW, and the sign-off's setup margin is back at +10.6 ps. The power margin to the target is 0.18 mW. The
forms with a wider reach would give about 0.8 mW more margin if their skew
were mended, for instance by splitting the gates whose registers spread, as
release 3.0 split 13 gates across copies; that was not tried.
