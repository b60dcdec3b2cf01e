r43: release 5.0, the release run with the clock balance
========================================================

``signoff run signoff/balas_req_long.toml --release`` ran on the derivative's
database in the working tree (final DEF sha256 b9fe557b..., equal to runs
r41 and r42), with the row that run r42 recorded in runs/signoff.csv (commit
12df65f), in 14.5 minutes at 8 threads.

::

    PASS  lock         3 of 3 items passed
    PASS  goals        3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: ... power_mw=82.299 period_ns=1 setup_slack_ns=0.003058 hold_slack_ns=0.006695 timed_endpoints=43745
    SIGNOFF PASS balas_req_long: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled the record. The release bars judge the sign-off's own
checks; the project's own checks on this database, the clock report among
them, passed in runs r41 and r42.
