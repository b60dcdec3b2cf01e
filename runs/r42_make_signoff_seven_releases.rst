r42: make signoff of seven releases, with release 5.0's clock balance
======================================================================

One ``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of
commit 2104b85 with an empty build folder (140.5 minutes, with the CI run of
the same commit beside it for its first 38 minutes). It exited 0.

::

    SIGNOFF PASS balas_req: 27 passed
    SIGNOFF PASS balas_req-eco1: 28 passed
    SIGNOFF PASS balas_req_compact: 27 passed
    SIGNOFF PASS balas_req_compact-eco1: 28 passed
    SIGNOFF PASS balas_req_fast: 27 passed
    build/flow/final.def: OK
    build/eco1/flow/final.def: OK
    build/compact/flow/final.def: OK
    build/compact_eco1/flow/final.def: OK
    build/fast/flow/final.def: OK
    build/lp/flow/final.def: OK
    SIGNOFF PASS balas_req_lp: 27 passed
    SIGNOFF PASS balas_req_long: 27 passed; not applicable: ... record
    delays checked: 127 passed, 0 failed
    history_copy_tb PASSED
    west 25.4, centre 26.0, east 23.8 ps; All met
    floorplan check: PASS
    RESET RANDOM PASS: seeds 1 2 3 4 5 6 7 8
    SCAN PASS
    XPROP PASS (RTL and netlist)
    VT MIX PASS
    exit 0 after 8428 s

- Every release passed its whole sign-off, and the benches at sizes 1 and 3
  passed for each. The derivative's row in runs/signoff.csv took its new
  setup, hold and power figures (0.003058 ns, 0.006695 ns, 82.2995 mW), and
  the older releases' rows are unchanged.
- The rebuild check found the six older final DEFs equal to runs r09, r14,
  r17, r23 and r33, so the clock balance, which only a setting of the
  derivative's turns on, leaves releases 1.0 to 4.0 as they were. The
  derivative's final DEF equals run r41's (sha256 b9fe557b...).
- Every project check passed on all seven databases. On the derivative the
  clock report met the plan, the floorplan check and its self-test passed
  (chains of 1,182 and 1,183 flops with the 88 spare flops, every logic site
  within 29.7 um of a spare group), the random-start reset, the scan flush,
  the four-state runs, the Vt mix (SLVT 5.1%, RVT 76.6%) and the leakage
  before and after recovery (2.2991 to 2.2310 mW) passed, and the history
  unit bench passed on all 127 delays.

The lock check had no lock beside the clean checkout, so it compared
nothing here; the release run (run r43) compares it.
