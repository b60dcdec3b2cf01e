r10: the release run on the ECO database
========================================

The sign-off command ran whole with the release bars
(``signoff run signoff/balas_req_eco1.toml --release``) on the ECO database of
release 1.1 in the working checkout at commit d6563fa, whose design, flow and
ECO inputs are those of 93ace8f. The database was rebuilt there by ``make
eco1``, and its final DEF and reference netlist equal those of run r09 byte for
byte. It gave SIGNOFF PASS with nothing open, in 16 minutes.

Against r09 the lock check compared the project's copy of the locked limits
with the locked ones, and the record check compared 16 figures with the rows
that r09 wrote into runs/signoff.csv, all equal.

::

    PASS  lock         1 of 1 items passed
    PASS  frozen       6 of 6 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        7 of 7 items passed
    PASS  record       16 of 16 items passed
    SIGNOFF PASS balas_req-eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make eco1-views`` then wrote release 1.1's views from the same database, and
the views check passed (104 ports in the LEF and three models, FF faster than
SS). The release bars leave out the benches at sizes 1 and 3, which r09 ran
through their own configurations.
