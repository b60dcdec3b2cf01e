r48: release run of release 5.0's database
==========================================

``signoff run signoff/balas_req_long.toml --release`` on release 5.0's
database of runs r45 and r46 (final DEF 5595db57...), from a checkout of
commit 990efa6, whose runs/signoff.csv holds run r45's row.

::

    PASS  lock         3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS balas_req_long: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Nothing was open, the lock was compared, and every recorded figure was
equal. The release runs of the other six databases were not repeated.
