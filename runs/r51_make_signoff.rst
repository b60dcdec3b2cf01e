r51: make signoff from a clean checkout of 45d1fd7
=================================================

One whole ``make signoff`` (without ``--record``, so that each sign-off
compares its figures with the rows in runs/signoff.csv) from a clean
checkout of commit 45d1fd7 into an empty build folder, 133.5 minutes, exit 0.
Commits after 45d1fd7 change documents and run records only.

::

    SIGNOFF PASS balas_req: 29 passed
    SIGNOFF PASS balas_req-eco1: 29 passed
    SIGNOFF PASS balas_req_compact: 29 passed
    SIGNOFF PASS balas_req_compact-eco1: 30 passed
    SIGNOFF PASS balas_req_fast: 29 passed
    SIGNOFF PASS balas_req_lp: 29 passed
    SIGNOFF PASS balas_req_long: 29 passed
    PASS  record  16 of 16 items passed   (in each of the seven)
    the benches at sizes 1 and 3 of every release: 14 runs, each lock, design and bench passed
    floorplan check: PASS (7), SCAN PASS (7), RESET RANDOM PASS (7), XPROP PASS (14: RTL and netlist)
    VT MIX PASS (6), release 2.1's Vt mix and leakage equal release 2.0's
    clock report: All met (7, on the sign-off's parasitics)
    build/flow/final.def: OK  (and the six others, against runs/r49_final_defs.sha256)
    exit 0

Every database equals the one that was signed off before: releases 1.0 and
5.0 run r45's, releases 1.1, 3.0 and 4.0 run r46's, and releases 2.0 and 2.1
run r49's, and every recorded figure is equal.
