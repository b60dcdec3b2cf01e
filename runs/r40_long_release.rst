r40: release 5.0, the release run
=================================

``signoff run signoff/balas_req_long.toml --release`` ran on the derivative's
database in the working tree (final DEF sha256 907d1142..., equal to runs
r38 and r39), with the row that run r39 recorded in runs/signoff.csv
(commit fdddcfe and later).

::

    PASS  lock         3 of 3 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS balas_req_long: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every figure equalled the record. The release bars judge the sign-off's own
checks only; the project's clock report, which fails on this database, is
not among them.
