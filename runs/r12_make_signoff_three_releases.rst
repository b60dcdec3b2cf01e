r12: the whole make signoff of the three releases from a clean checkout
=======================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
55766f6 with an empty build folder and an empty HOME, in 106.7 minutes, and
ended with exit 0. It rebuilt and signed off release 1.0, built and signed off
the ECO of release 1.1 on it, checked that both final DEFs equal those of run
r09 byte for byte, and then built the compact derivative of release 2.0 from
synthesis and signed it off. Every project check in the target passed on the
three databases: the random-start reset, the floorplan check, the scan flush
through every chain, the four-state runs on RTL and netlist, the Vt mix,
leakage and the clock report. CI ran beside it for part of the time, so the
time is longer than it would be alone.

::

    SIGNOFF PASS balas_req: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    build/flow/final.def: OK
    build/eco1/flow/final.def: OK
    SIGNOFF PASS balas_req_compact: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1019 of 28522 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
            note: survivor 18 (all): build/eco1/tree/rtl/history_copy.sv:102: g_echo[3].u_history_copy.bypass_data[46] inverted
            note: survivor 24 (all): build/eco1/tree/rtl/history_copy.sv:122: u_stream_in.east_rst_n[0] stuck at 1 ... bank_select
    figures: synth_cells=50604 die_area_um2=22198 core_area_um2=21347 cell_area_um2=9164 power_mw=62.251 setup_slack_ns=0.006257 hold_slack_ns=0.00906
    {"core_um": [326.7, 65.34], "starting_utilization": 0.6392, "placed_utilization": 0.7131, "chains": [1158, 1158, 1158, 1158, 1158, 1158, 1158, 1158], "spare_cells": 528, "farthest_site_from_spares_um": 29.8}
    TT leakage: 1.2040 mW (standard cells 0.0438 mW, SRAM views 1.1601 mW)

The derivative's final DEF is the same, byte for byte, as that of run r11,
so every figure of r11 stands for r12 (runs/r11_compact_first_layout.rst has
the comparison with release 1.0). The record check was not applicable while
recording, and the lock check was not applicable in a checkout with no locked
folder beside it; the release run r13 compares both. The surviving mutants are
release 1.0's two, explained in tests/cases/README.rst, and the derivative
shares them, since its RTL is release 1.1's.
