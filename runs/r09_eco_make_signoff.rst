r09: the whole make signoff of both releases from a clean checkout
==================================================================

``make signoff SIGNOFF_ARGS=--record`` ran from a clean checkout of commit
93ace8f with an empty build folder and an empty HOME, in 53.5 minutes on 8
threads, and ended with exit 0. It rebuilt release 1.0 from the committed
tree, its final DEF equal byte for byte to that of r05, signed it off, and then
built the ECO of release 1.1 on it and signed that off. Every project check in
the target passed on both databases.

::

    SIGNOFF PASS balas_req: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS balas_req-eco1: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    PASS  frozen       6 of 6 items passed
            note: placement: frozen.except allows 2 changes
            note: clock_tree: frozen.except allows 20 changes
    PASS  goals        7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  rtl          7 of 7 items passed
            note: not a full proof: 1013 of 28522 compare points rest on 20000 random cycles
    PASS  mutants      2 of 2 items passed
            note: survivor 18 (all): history_copy.sv:102: g_echo[3].u_history_copy.bypass_data[46] inverted
            note: survivor 24 (all): history_copy.sv:122: u_stream_in.east_rst_n[0] stuck at 1 ... bank_select
    figures: synth_cells=50917 power_mw=62.64 setup_slack_ns=0.007161 hold_slack_ns=0.007724

The lock check was N/A in the clean checkout, which has no locked folder beside
it; the release run r10 compares it. The ECO's own stages took 40 s on top of
its synthesis (16 s) and patch (about 90 s), and the GDS another minute. The
surviving mutants are release 1.0's two, explained in tests/cases/README.rst.

Worst paths of the ECO database at sign-off, the same as release 1.0's:

::

    setup, SS:
       +7.2 ps  u_stream_in.stage_ring[0]$_DFFE_PP_ -> clockgate$_1168
       +7.2 ps  u_stream_in.stage_ring[0]$_DFFE_PP_ -> clockgate$_1169
       +7.7 ps  u_stream_in.stage_ring[0]$_DFFE_PP_ -> clockgate$_1172
       +7.8 ps  g_echo[0].u_history_copy.sample[17]$_DFFE_PP_ -> g_echo[0].u_echo_tap.echo[58]$_DFFE_PP_
    hold, FF:
       +7.7 ps  in_data[13] -> u_stream_in.word_data[13]$_DFF_P_
       +8.5 ps  in_data[10] -> u_stream_in.word_data[10]$_DFF_P_

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.0 (r05, rebuilt in r09)
     - release 1.1 ECO (r09)
   * - standard cells placed
     - 58,791
     - 58,895 (106 added: 20 flops, 30 gates, 28 taps, 28 hold buffers; 2 removed)
   * - frozen figures
     - none
     - cells moved 0, resized 0, nets rerouted 174 (161 with changed pins)
   * - setup at SS, hold at FF
     - +7.2 ps, +7.7 ps
     - +7.2 ps, +7.7 ps
   * - worst new cell, flow's setup slack
     - none
     - +11.4 ps (clip bits at the end of S8)
   * - Vt mix by count, SLVT / LVT / RVT
     - 5.7% / 24.9% / 69.4%
     - 5.7% / 24.8% / 69.4%
   * - TT leakage (estimate)
     - 1.2094 mW
     - 1.2095 mW
   * - power on the workload (estimate)
     - 62.6 mW
     - 62.6 mW
   * - IR drop, DRC, router markers
     - 0.69%, 0, 0
     - 0.69%, 0, 0
   * - scan chains
     - 1,155 or 1,156 flops
     - 1,155 to 1,163 flops, flush passed
