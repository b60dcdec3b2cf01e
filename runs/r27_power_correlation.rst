r27: the flow's power estimate against the sign-off on release 1.0
=====================================================================

Release 4.0 judges each power measure by the flow's own estimate at
placement, after the trial tree and after routing, so the estimate must take
its activity the way the sign-off does (design review R49). It ran on
release 1.0's database from the clean ``make signoff`` of commit fe52446
(run r25), read in place, and compared it with that run's sign-off figure of
62.60 mW. The scripts are those of the working tree of this run.

The estimate writes the netlist of a saved stage, runs the locked bench's
workload on it with the kit's cell models and no cell delays (10,348 cycles
at 1.0 ns, ``BENCH PASS``), and reads the dump at the block's scope into the
timer at the typical corner, with every Vt flavour's TT library, the macros'
views and the functional SDC. Wires come from the flow's extraction once the
design is routed and from its estimates before. Every pin of the final
netlist was annotated from the run::

    Pins annotated from the run: 240041 of 240041 (100.00%, at least 95%)
    Standard cells and macros (mW): internal 27.773, switching 12.913, leakage 1.215, total 41.901

Both per-instance tables, the sign-off's and ours, were summed over the
final netlist by the same script. Our grouping of the sign-off's table gives
its four groups to the last digit, and with the fixed macro estimates of the
limits (8 x 2.5 + 1.0 = 21.0 mW) it adds up to its ``power_mw``.

Result
------

.. list-table::
   :header-rows: 1

   * - group (mW)
     - sign-off, r25
     - flow estimate, final
     - gap
   * - clock (clock buffers, clock gates)
     - 9.819
     - 9.895
     - +0.076
   * - sequential
     - 8.203
     - 8.262
     - +0.059
   * - combinational
     - 10.773
     - 10.953
     - +0.180
   * - clock, registers and logic
     - 28.795
     - 29.110
     - +0.315 (+1.1%)
   * - macro (accesses, leakage, fixed 21.0)
     - 33.805
     - 33.791
     - -0.014
   * - total (``power_mw``)
     - 62.601
     - 62.901
     - +0.300 (+0.5%)

The finer groups show where it sits. The clock buffers are 8.324 against
8.263 mW, the clock gates 1.571 against 1.556, the repair buffers 2.703
against 2.641, the hold buffers 0.341 against 0.339 and the other logic
7.831 against 7.716. By unit, the clock, register and logic power of the
four echo taps is 0.088 mW higher, of ``short_eq`` 0.071, of ``tap_update``
0.065, of the history copies and ``rde_error`` 0.025 each, and of every other
unit less than 0.011 mW.

Our table also splits the registers, which the sign-off's table can't,
since it holds whole instances. With every data pin and output of a register
held still, the registers draw 4.175 mW, so about half of their 8.26 mW goes
with the clock edges alone.

Cause of the gap
----------------

The gap comes from the wires. The flow's extraction (the stage's
``final.spef``) holds 64.50 pF of net capacitance, and the sign-off's own
typical extraction 58.70 pF, which is 9.9% less. Switching power accounts for
+0.295 of the +0.300 mW, and internal power, which follows the activity and
the slews, differs by only 0.005 mW. As a diagnosis the same estimate ran
once more with the sign-off's typical parasitics read from its output
folder. The groups then came to 9.821, 8.201 and 10.774 mW for clock,
sequential and combinational, within 0.002 mW of the sign-off's, and the
total to 62.587 mW. Only 42 instances still differed by more than 0.1 uW, and
the largest of them were the held-pair registers of history copy 3 that take
the macros' read data (up to 8%).

The activity agrees. Our run starts every register and memory word at zero.
A second run from random start values (seed 1) moved no group by more than
0.004 mW.

The remaining -0.014 mW is in the macros. Their internal power agrees
(11.606 against 11.600 mW), but the switching on their read-data nets is
24.7 uW against 45.1 uW. The sign-off prices the macros from views of its
own, which were not compared with the kit's. The fixed estimates are the
same 21.0 mW in both.

The estimate stays as it is. It reads high by about 1% on the power that
release 4.0 can move, and the same extraction drives every routed stage, so a
change between two routed runs is judged on equal terms.

Through the flow
----------------

The same database's earlier stages, each with the netlist written from that
stage and its own workload run:

.. list-table::
   :header-rows: 1

   * - stage (wires)
     - clock
     - sequential
     - combinational
     - macro
     - total (mW)
   * - detail_place (placement estimates, ideal clock)
     - 1.975
     - 8.421
     - 10.856
     - 33.793
     - 55.044
   * - cts_repair (placement estimates)
     - 9.903
     - 8.486
     - 11.140
     - 33.792
     - 63.321
   * - global_route (global-route estimates)
     - 9.867
     - 8.453
     - 11.207
     - 33.791
     - 63.318
   * - detail_route (extraction, before Vt recovery)
     - 9.905
     - 8.470
     - 11.212
     - 33.791
     - 63.378
   * - final (extraction, after Vt recovery)
     - 9.895
     - 8.262
     - 10.953
     - 33.791
     - 62.901
   * - sign-off, r25
     - 9.819
     - 8.203
     - 10.773
     - 33.805
     - 62.601

At placement the clock group holds only the 1,584 clock gates. There is no
tree yet, and the power of the ``clk`` net is not counted because a port
drives it, so a placement figure is compared with other placement figures
only. From the trial tree to detailed routing the estimate moves by less than
0.06 mW. Vt recovery then takes 0.48 mW off, 0.35 mW of it internal power
of the cells that it puts back to RVT, 0.07 mW leakage and 0.06 mW
switching.

What ran, and what didn't
-------------------------

- ``make power-estimate FLOW_DIR=/var/cache/balas_req/r25/build/flow
  POWER_DIR=build/power_corr/r25 CHECK_DIR=build/power_corr/checks`` for the
  stages ``detail_place``,
  ``cts_repair``, ``global_route``, ``detail_route`` and ``final``, and
  ``make power-signoff-breakdown`` on the sign-off's table. The workload run
  took 200 s on one thread (up to 272 s with two runs side by side). Writing
  the netlist, building the bench, the estimate and the breakdown took under
  30 s more, the extraction of ``detail_route`` included.
- The netlist written from ``final`` is the run's ``final.v``, byte for byte,
  and the bench, the vectors and the design description equal those of
  fe52446.
- Self-tests: the estimate stops when its activity covers only the ports
  (0.04% annotated), and the breakdown rejects a table cut in its last row,
  an instance that is not in the netlist, an instance of the netlist left
  out, a value that is not a number and parts that do not add up to the
  total.
- ``make lp-power-estimate POWER_STAGE=detail_place`` ran on release 4.0's
  placed database into a folder of its own (54.77 mW, with 0.086 mW for the
  68 spare flops). It is not a result of release 4.0.
- The stages ``cts`` and ``vt_recovery`` were not estimated. The sign-off's
  parasitics and a random-start run were used for the diagnosis above only.
  Glitch power is counted by neither side, since both runs have no cell
  delays.
