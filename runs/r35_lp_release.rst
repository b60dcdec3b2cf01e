r35: release 4.0, the release run
=================================

``signoff run signoff/balas_req_lp.toml --release`` ran on run r33's
database (final DEF sha256 9d7a1207..., which run r34 rebuilt from a clean
checkout with the same bytes) with the checkout at c65d327, which holds the
row that r34 recorded (14.8 minutes at 8 threads). Every check ran, the lock
was compared and every recorded figure equalled the row of runs/signoff.csv:

::

    PASS  lock         3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: bench_symbols_per_cycle=1 bench_error_to_tap_cycles=8 synth_cells=50848 die_area_um2=26265 core_area_um2=25339 cell_area_um2=8810.6 wire_length_um=3.7916e+05 power_mw=59.517 period_ns=1 setup_slack_ns=0.010568 hold_slack_ns=0.00908 timed_endpoints=41785 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS balas_req_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The goals of the locked limits passed, the power goal (at most 59.7 mW)
among them, with 0.18 mW to spare. Not applicable, as in the earlier
releases: frozen (the build freezes nothing), antenna (the kit has no antenna
rules), rebuilt (no view is listed), levels (no macro of the project's own)
and faults (none listed).
