r16: the release run on release 2.1's database
==============================================

``signoff run signoff/balas_req_compact_eco1.toml --release`` ran in the
project's working tree at commit 06b751e, with the locked folder beside the
project and the figures recorded in run r15. The database is the one built in
this working tree, whose final DEF equals those of runs r14 and r15 byte for
byte. It took 24 minutes and passed with nothing open::

    PASS  lock         2 of 2 items passed
    PASS  frozen       9 of 9 items passed
    PASS  goals        8 of 8 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS balas_req_compact-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals its record, the die goal of 22,325 um2 holds, and the ECO
goals hold: no cell added, removed, moved or resized, 20 nets rerouted against
the bound of 24. ``make compact-eco1-views`` built the hand-off views from the
same database, and the views check passed (SS setup at the ports 260.4 ps,
clock-to-output 473.1 ps late, minimum period 989.1 ps, as release 2.0's).
