r50: release runs of the six other databases
============================================

``signoff run signoff/NAME.toml --release`` on each database, one at a time,
each into its own output folder. Releases 1.0, 1.1, 3.0 and 4.0 ran on the
databases of runs r45 and r46 (final DEFs as in runs/r49_final_defs.sha256)
from a checkout of commit cefbd59, whose runs/signoff.csv holds their rows of
runs r45 and r46. Releases 2.0 and 2.1 ran on the databases of run r49 from a
checkout of commit 6dcb267, which records their rows of run r49.

::

    balas_req               PASS  lock  3 of 3   PASS  record 16 of 16   SIGNOFF PASS: 29 passed
    balas_req-eco1          PASS  lock  2 of 2   PASS  record 16 of 16   SIGNOFF PASS: 29 passed
    balas_req_compact       PASS  lock  3 of 3   PASS  record 16 of 16   SIGNOFF PASS: 29 passed
    balas_req_compact-eco1  PASS  lock  2 of 2   PASS  record 16 of 16   SIGNOFF PASS: 30 passed (frozen and goals included)
    balas_req_fast          PASS  lock  3 of 3   PASS  record 16 of 16   SIGNOFF PASS: 29 passed
    balas_req_lp            PASS  lock  3 of 3   PASS  record 16 of 16   SIGNOFF PASS: 29 passed

Not applicable in each: antenna (the kit has no antenna rules), rebuilt (no
view listed), levels (no hardened block inside), faults (no fault listed) and,
except for release 2.1, frozen. Nothing was open, the lock was compared, and
every recorded figure was equal. With run r48 on release 5.0's database, the
release run has now passed on all seven.
