r28: release 4.0, the power measured before any change
======================================================

Release 2.1's RTL went through release 1.0's stages in release 1.0's outline,
with release 3.0's spare grid and no power measure (``make lp-final`` with
the build's settings of that time, which were release 1.0's with the spare
groups, 3.5 minutes of flow stages). The sign-off command's power, parasitics,
slack and clock checks ran on it (``--only``, 6.3 minutes at 8 threads) and
passed. The flow's estimate ran at placement, after the trial tree and on the
routed database, and the sign-off's own per-instance table was summed by group
and unit with ``make power-signoff-breakdown``. The databases were rebuilt
once more later from the same settings (``clock_leaf_gate_fanout`` 0), and the
sign-off's table matched the rebuilt netlist instance for instance.

::

    PASS  power        3 of 3 items passed
    PASS  clocks       10 of 10 items passed
    figures: power_mw=62.206 period_ns=1 setup_slack_ns=0.010903 hold_slack_ns=0.005238
    clock_power_mw=9.775 sequential_power_mw=8.169 combinational_power_mw=10.459 macro_power_mw=33.803
    setup/func/SS : 0.010903 ns, g_echo[3].u_history_copy.sample[4]$_DFFE_PP_/QN to g_echo[3].u_echo_tap.echo[28]$_DFFE_PP_/D
    hold/func/FF  : 0.005238 ns, in_data[17] to u_stream_in.word_data[17]$_DFF_P_/D

Power by group
--------------

.. list-table::
   :header-rows: 1

   * - group
     - cells
     - sign-off (mW)
     - release 1.0, r25 (mW)
   * - clock buffers
     - 2,877
     - 8.211
     - 8.263
   * - clock gates
     - 1,584
     - 1.564
     - 1.556
   * - registers, spare flops included
     - 9,333
     - 8.169
     - 8.203
   * - repair buffers
     - 2,961
     - 2.576
     - 2.641
   * - hold buffers
     - 1,825
     - 0.244
     - 0.339
   * - port buffers and other logic
     - 39,673
     - 7.639
     - 7.793
   * - clock, registers and logic
     -
     - 28.404
     - 28.795
   * - macro accesses, leakage and the fixed 21.0 mW
     - 9
     - 33.803
     - 33.805
   * - ``power_mw``
     -
     - 62.206
     - 62.601

Release 2.1's function draws 0.4 mW less than release 1.0 here. The clock,
register and logic power must fall from 28.40 to 25.9 mW, by 2.5 mW (8.8%).

Power by unit (sign-off's table, mW)
------------------------------------

.. list-table::
   :header-rows: 1

   * - unit
     - clock network
     - registers
     - logic
     - total without macros
   * - echo taps (four)
     - 2.479
     - 2.371
     - 3.029
     - 7.879
   * - ``u_short_eq``
     - 1.746
     - 1.835
     - 1.966
     - 5.546
   * - ``u_tap_update``
     - 1.417
     - 1.057
     - 2.320
     - 4.794
   * - history copies (four)
     - 1.459
     - 1.084
     - 1.165
     - 3.709
   * - ``u_rde_error``
     - 0.435
     - 0.510
     - 0.915
     - 1.860
   * - ``u_echo_sum``
     - 0.300
     - 0.420
     - 0.315
     - 1.034
   * - ``u_config_regs``
     - 0.543
     - 0.245
     - 0.170
     - 0.958
   * - the rest (stream ports, tail units, tap sequencer, echo gain, spares, shared clock)
     - 1.396
     - 0.647
     - 0.579
     - 2.622

Where the clock power sits
--------------------------

Every clock gate of the RTL drives at most eight registers (1,584 gates for
9,265 registers, 5.8 on average, 1,414 of them within 10 um). The tree builder
put a leaf buffer behind each gate, so 2,515 buffers (1,943 BUFx4 and 538
BUFx16f) sat directly behind a gate and drew 4.239 mW, of which 3.091 mW was
their own internal power and 1.140 mW the switching of the register clock
pins and wires that they drive. The gates themselves drew 1.564 mW. The tree
had 2,843 buffers in the zone trees, 6 and 5 levels deep.

Enable activity on the workload
-------------------------------

The sign-off's workload run gives each register's clock pin and output
toggles. Registers are clocked on 41% of the cycles on average (3,810 clocked
register-cycles a cycle). Some groups are clocked while their value does not
change:

.. list-table::
   :header-rows: 1

   * - registers
     - count
     - clocked (share of cycles)
     - output changes (share of cycles)
   * - ``u_short_eq`` ``carry_main_taps``, ``s7_main_taps``, ``s8_main_taps``
     - 192
     - 0.99
     - 0.000
   * - ``u_tap_update`` ``tap_i``, ``tap_q``
     - 128
     - 0.77
     - 0.015
   * - ``u_tap_update`` ``accumulator_i``, ``accumulator_q``
     - 512
     - 0.51
     - 0.07
   * - ``u_stream_out`` ``clear_carry``
     - 16
     - 1.00
     - 0.000

At about 1.1 uW a clocked register-cycle (the flow's estimate parts 4.18 mW
of register power to the clock edges, run r27), narrowing these enables could
save about 0.3 mW for the main taps and the taps together, less the gates and
comparators it adds. The data registers of the pipeline change on about half
of their cycles, as random data does, so they are not candidates.

The flow's estimate through the flow
------------------------------------

.. list-table::
   :header-rows: 1

   * - stage
     - clock
     - registers
     - logic
     - total (mW)
   * - placement (ideal clock, gates only)
     - 1.965
     - 8.297
     - 10.715
     - 54.769
   * - after the trial tree and its repair
     - 9.869
     - 8.313
     - 10.769
     - 62.743
   * - routed, after Vt recovery
     - 9.856
     - 8.222
     - 10.625
     - 62.493

The routed estimate reads 0.29 mW over the sign-off, as in run r27.

Timing and clock
----------------

The flow closed with +12.0 ps of setup and +7.4 ps of hold, and the sign-off
read +10.9 ps and +5.2 ps. The clock report shows the register mean at
287.6 ps, the latest register at 306.2 ps, zone skews of 23.8, 27.3 and
22.0 ps, and SRAM leads of 47.3 to 64.1 ps, one of them over the 63 ps that
the plan allows with its spare. The database is a measurement, not a
candidate.

Not run: the other sign-off checks (this run judges power only).
