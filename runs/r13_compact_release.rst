r13: the release run on the derivative's database
=================================================

``signoff run signoff/balas_req_compact.toml --release`` ran on the
derivative's database, whose final DEF is byte for byte that of run r12 (from
commit 55766f6), with the recorded figures of commit 021bbca and the locked
folder beside the project. It took 22.5 minutes and passed with nothing open.

::

    PASS  lock         3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: synth_cells=50604 die_area_um2=22198 core_area_um2=21347 cell_area_um2=9164 power_mw=62.251 setup_slack_ns=0.006257 hold_slack_ns=0.00906
    SIGNOFF PASS balas_req_compact: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equals its record, and the die goal of 22,325 um2 holds with the
die of 22,198 um2. ``make compact-views`` built the hand-off views from the
same database, and the views check passed (SS setup at the ports 260.4 ps,
clock-to-output 473.1 ps late, minimum period 989.1 ps).
