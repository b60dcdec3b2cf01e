r03: frozen RTL from synthesis to GDS, and the first whole sign-off
===================================================================

The frozen RTL with the frozen outline went through the whole flow from a
clean build folder (``make final clock-report``, flow content of commit
e8bcbac), and the sign-off command ran whole on the result
(``signoff run signoff/balas_req.toml -j 12 --record``). It gave SIGNOFF
PASS. A run just before it, identical but for the missing record of figures,
failed only its ``record`` check, because runs/signoff.csv did not exist yet.

The one change in the layout against r02 is the grid. An early IR analysis
of a routed trial layout showed most of the drop at busy flops and clock
gates on the thin M1 and M2 rails between two M5 via stacks, so the M5 straps
now stand 3.6 um apart instead of 5.4. The IR analysis feeds each rail only
where the chip's M8 straps cross the block's M7 pins (21.6 um a net, from the
integration notes), 132 points for VDD and 99 for VSS.

.. list-table::
   :header-rows: 1

   * - stage
     - setup worst slack, SS (ps)
     - setup TNS, SS (ps)
     - hold worst slack, FF (ps)
   * - detailed placement (ideal clock)
     - +2.1
     - 0
     - -5.9
   * - after the tree, before repair
     - -38.4
     - -3,533
     - -41.4
   * - after repair
     - +14.2
     - 0
     - +5.2
   * - after global route and repair
     - +7.0
     - 0
     - +6.5
   * - routed, extracted (flow)
     - +6.2
     - 0
     - +6.4
   * - sign-off (own extraction)
     - +13.4
     - 0
     - +6.4

Global route had no congested gcell, and detailed route and the final check
no marker. The project's own checks on the final netlist and DEF:

::

    clock report, SS: zone skew 23.3 / 23.8 / 20.3 ps, insertion at most 293.1 ps,
                      SRAM clock lead 44.8 to 62.3 ps: all met
    scan flush:       8 chains of 1,113 and 1,114 flops, 0 mismatches: SCAN PASS
    four-state runs:  RTL and final netlist, no control output unknown: XPROP PASS
    Vt mix:           SLVT 13.5%, LVT 31.5%, RVT 55.0% of 57,446 cells: VT MIX PASS
    utilization:      59.2% (cells, taps and macros over the core)
    TT leakage:       1.2665 mW, of which the SRAM views 1.1601 mW
    floorplan check:  PASS (core 355.482 x 71.28 um, starting utilization 0.530)

The sign-off command's verdict, with times left out:

::

    PASS  lock         2 of 2 items passed
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   antenna      the kit has no antenna rules
    PASS  placement    4 of 4 items passed
    PASS  design       14 of 14 items passed
    PASS  size         2 of 2 items passed
    PASS  structure    6 of 6 items passed
    PASS  grid         7 of 7 items passed
    PASS  bench        15 of 15 items passed
    PASS  coverage     3 of 3 items passed
    PASS  macros       11 of 11 items passed
    PASS  crossings    2 of 2 items passed
    PASS  equiv        6 of 6 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  electrical   13 of 13 items passed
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
    PASS  goals        2 of 2 items passed
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_symbols_per_cycle=1 bench_error_to_tap_cycles=8 synth_cells=49737 die_area_um2=26265 core_area_um2=25339 cell_area_um2=8923.1 wire_length_um=3.679e+05 power_mw=61.364 period_ns=1 setup_slack_ns=0.013384 hold_slack_ns=0.006352 timed_endpoints=40141 exceptions=2 excepted_endpoints=0
    SIGNOFF PASS balas_req: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Other figures of the run: IR drop 0.717% (5.0 mV) against the limit of 2%,
power 61.4 mW on the workload (33.8 mW of it the SRAMs with the
specification's added figures, 9.1 mW the clock), clock skew 35.0 ps, clock
slew 31.7 ps at TT, port registers at most 9.9 ps from the mean arrival,
mutants 27 of 30 caught overall and 20 of 20 in control logic, coverage 100%
of lines and branches.

Every figure on a path through an SRAM, and the power and IR figures, rest on
the SRAMs' typical-only views and on the specification's estimates of their
power, so they are estimates. The DRC deck ran on 58 of the die's 288
windows, as the command does for a die of this size, and 34,606 markers in 11
rules that stock blocks break too were not judged. The SRAMs have no layout in
the kit, so DRC and LVS took them as their LEF pins. No Vt recovery stage ran:
the mix already meets the specification's bounds on the routed database.
