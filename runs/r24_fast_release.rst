r24: release 3.0, the release run
=================================

``signoff run signoff/balas_req_fast.toml --release`` ran on run r23's
database (final DEF sha256 dbb22f39..., rebuilt from scratch after commit
254c571 with the same bytes) with the checkout at 254c571, into a folder of
its own (13.7 minutes at 8 threads). Every check ran, the lock was compared
and every recorded figure equalled the row of runs/signoff.csv:

::

    PASS  lock         3 of 3 items passed
    PASS  record       16 of 16 items passed
    figures: bench_symbols_per_cycle=1 bench_error_to_tap_cycles=8 synth_cells=53012 die_area_um2=26265 core_area_um2=25339 cell_area_um2=9436.9 wire_length_um=4.0444e+05 power_mw=68.177 period_ns=0.909 setup_slack_ns=0.00676 hold_slack_ns=0.008732 timed_endpoints=41811 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS balas_req_fast: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Not applicable, as in the earlier releases: frozen (the grade freezes
nothing), antenna (the kit has no antenna rules), rebuilt (no view is
listed), levels (no macro of the project's own) and faults (none listed).
