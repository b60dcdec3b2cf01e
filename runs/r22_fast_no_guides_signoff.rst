r22: the speed grade without guides, signed off
===============================================

Commit 33b8637 built the grade with timing-driven placement alone (no echo-tap
guides) and the SRAM aim of 41.4 ps with a tolerance of 11.6 ps
(``make fast-final``). Its final DEF and netlist equal run r18's byte for
byte, since that tolerance stops the tree where r18's 50 ps aim and 3 ps
tolerance did. The whole sign-off command ran on it with ``--record`` into a
folder of its own (13.6 minutes at 8 threads) and passed every check:

::

    SIGNOFF PASS balas_req_fast: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    figures: bench_symbols_per_cycle=1 bench_error_to_tap_cycles=8 synth_cells=53012 die_area_um2=26265 core_area_um2=25339 cell_area_um2=9531.4 wire_length_um=3.8242e+05 power_mw=68.944 period_ns=0.909 setup_slack_ns=0.01205 hold_slack_ns=0.00793 timed_endpoints=41785 exceptions=2 excepted_endpoints=0
    setup/func/SS : 0.01205 ns, g_echo[0].u_history_copy.sample[5]$_DFFE_PP_/QN to g_echo[0].u_echo_tap.echo[12]$_DFFE_PP_/D
    hold/func/FF : 0.00793 ns, u_tap_update.tap_q[6][0]$_DFFE_PP_/QN to u_tap_update.accumulator_q[1][6][12]$_DFFE_PP_/SI
    drop/VDD : 0.784 % (at most 2), 5.49 mV
    drop/VSS : 0.65414 % (at most 2), 4.58 mV

Its worst setup path is the one the floorplan was about: copy 0's samples,
at x = 23 um, to its echo tap, which placement had put at x = 208 um. The
clock report met every figure, with the SRAM leads between 39.7 and 57.6 ps
(2.7 ps to spare at the low end, copy 3's second bank) and zone skews of 19.0,
19.5 and 16.1 ps.

The grade does not keep this database: run r23, with each tap's cone under
its copy, starts its trial tree 51 ps closer, ends with fewer cells and meets
the clock plan with more to spare. The row that this run wrote to
runs/signoff.csv was not committed; r23's is.
