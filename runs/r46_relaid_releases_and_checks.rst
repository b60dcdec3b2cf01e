r46: releases 1.1, 3.0 and 4.0 on the sign-off's parasitics, and every check
============================================================================

Run r45 left three releases short (run record r45). Commit f179fad mends
release 2.1's floorplan check and scan trace, which did not take the spare
flop that the ECO joins to a chain. Commit f286dc1 moves the Vt recovery of
releases 1.1, 3.0 and 4.0 to OpenROAD's extraction of the routed DEF, which
gives the sign-off's parasitics, starts it with release 5.0's clock balance,
gives release 4.0 release 5.0's 3 ps guards, and makes the clock report read
that extraction on every release. This run built all seven databases from a
clean checkout of f286dc1, signed off the three that changed, and ran every
project check on all seven. Releases 1.0, 2.0, 2.1 and 5.0 keep run r45's
sign-off, since their final DEFs are byte for byte r45's.

::

    SIGNOFF PASS balas_req-eco1: 28 passed
    SIGNOFF PASS balas_req_fast: 28 passed
    SIGNOFF PASS balas_req_lp: 28 passed
    (the benches at sizes 1 and 3 of the three: PASS)
    floorplan check: PASS (all seven), scan chain trace: pass, SCAN PASS
    RESET RANDOM PASS, XPROP PASS, VT MIX PASS, history unit bench: 127 delays passed
    clock report: All met (all seven, on the sign-off's parasitics)
    build/flow/final.def: OK  (and the six others, against runs/r46_final_defs.sha256)
    r46 exit 0

Clock balance on the three changed releases, at SS on the sign-off's
parasitics:

.. list-table::
   :header-rows: 1

   * - release
     - zone skews before (ps)
     - after (ps)
     - steps
   * - 1.1
     - 21.4 / 31.1 / 34.6
     - 21.4 / 25.2 / 19.4
     - 5
   * - 3.0
     - 21.3 / 27.0 / 23.5, SRAM leads from 34.7
     - 21.3 / 25.6 / 23.5, SRAM leads 41.0 to 55.2
     - 4
   * - 4.0
     - 34.8 / 33.7 / 25.1
     - 24.1 / 24.7 / 23.3
     - 7

Sign-off of the three, against run r45's databases:

.. list-table::
   :header-rows: 1

   * - release
     - setup at SS (ps)
     - hold at FF (ps)
     - power (mW)
     - Vt mix (SLVT / RVT)
   * - 1.1
     - +9.1 (r45), +12.1
     - +10.0, +10.2
     - 61.53, 61.51
     - 5.8 / 69.9%, 5.3 / 71.1%
   * - 3.0
     - -0.03 (r45), +12.0
     - +6.5, +6.5
     - 68.4 (r45), 68.36
     - 8.1 / 65.8%, 7.6 / 67.1%
   * - 4.0
     - +14.5 (r45), +2.9
     - +8.5, +8.9
     - 58.78, 58.68
     - 5.8 / 72.9% (flow), 5.0 / 75.0%

On the sign-off's parasitics the flow now reads what the sign-off reads:
+12.0 ps against +12.0 ps on release 3.0, +3.0 against +2.9 ps on release
4.0, whose 3 ps guard let Vt recovery step more cells to RVT (SLVT 5.0%, TT
leakage of the standard cells 0.0358 mW). Release 4.0's power goal holds
with 1.0 mW to spare.

Release 2.1's own checks, with commit f179fad, passed on the database of run
r45: the floorplan check with the used spares and the joined flop (chain 7 at
1,160 flops), the scan trace with ``--joined-spares`` and the flush through
all chains, the same-cells comparison with release 2.0, the reset, the
four-state runs.

Not run here: the whole sign-offs of releases 1.0, 2.0, 2.1 and 5.0, whose
final DEFs equal run r45's (rebuild check), and the sign-off command's
release runs of all seven.
