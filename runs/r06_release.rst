r06: the release run on the recovered database
==============================================

The sign-off command ran whole with the release bars
(``signoff run signoff/balas_req.toml --release``) on the database of run r05,
the recovered, routed design of commit f7661e0. It ran in the working
checkout, at commit c976907 when it started, whose design and flow inputs are
those of f7661e0; documents and one comment in the flow settings were
committed while it ran. The database files (synthesized netlist, final DEF
and GDS) were copies of those that r05 built. It gave SIGNOFF PASS with nothing open, with
the same figures as r05, and its record check found every figure equal to
runs/signoff.csv, which r05 had written.

Against r05 the lock check now compared the project's copy of the locked
limits with the locked ones (2 items passed), and the record check compared
16 figures. The release bars leave out the benches at the other sizes, which
are not extra benches of this configuration in any case.

::

    PASS  lock         2 of 2 items passed
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  size         2 of 2 items passed
    PASS  grid         7 of 7 items passed
    PASS  design       14 of 14 items passed
    PASS  structure    6 of 6 items passed
    PASS  bench        15 of 15 items passed
    PASS  macros       11 of 11 items passed
    PASS  coverage     3 of 3 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  electrical   13 of 13 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  slack        36 of 36 items passed
    PASS  corners      11 of 11 items passed
    PASS  lvs          7 of 7 items passed
    PASS  routing      5 of 5 items passed
    PASS  exceptions   3 of 3 items passed
    PASS  constrained  19 of 19 items passed
    PASS  clocks       10 of 10 items passed
    PASS  sdc          20 of 20 items passed
    PASS  gatesim      24 of 24 items passed
    PASS  mutants      2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  power        3 of 3 items passed
    PASS  rtl          7 of 7 items passed
    PASS  ir           2 of 2 items passed
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       16 of 16 items passed
    figures: bench_symbols_per_cycle=1 bench_error_to_tap_cycles=8 synth_cells=50841 die_area_um2=26265 core_area_um2=25339 cell_area_um2=9183.7 wire_length_um=3.7889e+05 power_mw=62.601 period_ns=1 setup_slack_ns=0.007177 hold_slack_ns=0.007724 timed_endpoints=41565 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS balas_req: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The hand-off views were built by ``make views`` in the clean checkout of r05
from the same database, and the views check passed (104 ports in the LEF and
three timing models, the fast one faster than the slow one), as did its
self-test.
