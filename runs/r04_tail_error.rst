r04: the tail error through the main taps, synthesis to GDS
===========================================================

This run took the RTL of the change after the freeze (the tail correlators
take ``t = W^H e``, design review rows R17 and R18) from synthesis to GDS in
the frozen outline, with the flow of r03 unchanged (``make final`` on commit
22780c9, which holds the RTL change; the flow and constraints are those of
r03). The sign-off command then ran every layout and timing check
(``signoff run signoff/balas_req.toml --only placement,size,structure,grid,
macros,crossings,equiv,parasitics,electrical,slack,corners,lvs,routing,
exceptions,constrained,clocks,sdc,drc,power,rtl,ir,goals``). The bench, its
gate-level runs, coverage and mutants were left out, because the committed
vectors still came from the model of the frozen rule. Every check that ran
passed except ``goals``, whose two bench figures need the bench.

Synthesis gave 50,841 cells against 49,737 for the frozen RTL, which is
1,104 more, close to the 1,100 of the plan. The synthesis register record
shows 339 added registers: the main taps' carry takes 192 (32 bits in each
stage from S7 to S12), the tail error's S13 register 19 and the correlators'
alignment cycle 128.

.. list-table::
   :header-rows: 1

   * - stage
     - setup worst slack, SS (ps)
     - setup TNS, SS (ps)
     - hold worst slack, FF (ps)
   * - detailed placement (ideal clock)
     - +8.1
     - 0
     - -5.8
   * - after the tree, before repair
     - -53.5
     - -6,385
     - -42.2
   * - after repair
     - +14.2
     - 0
     - +5.0
   * - global route, before repair
     - -0.1
     - -0.1
     - +3.2
   * - global route, after repair
     - +8.7
     - 0
     - +8.5
   * - routed, extracted (flow)
     - +11.1
     - 0
     - +7.6
   * - sign-off (own extraction)
     - +18.8
     - 0
     - +5.9

Global route left no congested gcell, and the router and the final check left
no marker. Utilization rose from 58% placed to 60% routed (cells, taps and
macros over the core). Use of each layer at global route:

.. list-table::
   :header-rows: 1

   * - layer
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - total
   * - usage
     - 13.0%
     - 18.4%
     - 26.6%
     - 8.1%
     - 21.3%
     - 7.0%
     - 15.7%

The tightest gcell (at 115.1, 12.5 um, in the west wing's echo taps) reached
105% of what detailed routing can fill, and no part of the die was over 100%.

Worst paths at sign-off, setup at SS (``func``):

::

    +18.8 ps  u_rde_error.update_error[0] -> u_tap_update.s13_step_q[7][9]
              launch clock 328, data 880 in 22 cells (largest FAx1 77, FAx1 70), capture clock 276
    +20.5 ps  u_rde_error.update_error[0] -> u_tap_update.s13_step_q[7][2]
              launch clock 328, data 884 in 22 cells, capture clock 276
    +21.1 ps  u_rde_error.update_error[0] -> u_tap_update.s13_step_q[7][1]
              launch clock 328, data 883 in 22 cells, capture clock 276
    +21.9 ps  u_rde_error.update_error[0] -> u_tap_update.s13_step_q[7][7]
              launch clock 328, data 879 in 22 cells, capture clock 276
    +23.6 ps  u_rde_error.update_error[0] -> u_tap_update.s13_step_q[7][6]
              launch clock 328, data 881 in 22 cells, capture clock 276

Hold at FF (``func``):

::

    +5.9 ps  in_data[3] -> u_stream_in.word_data[3]
             launch clock 161 (port budget), data 43 in 5 cells, capture clock 188
    +7.5 ps  u_short_eq.carry_samples[3][42] -> u_short_eq.g_line.line[1]   (scan path)
    +7.6 ps  in_data[10] -> u_stream_in.word_data[10]
    +7.6 ps  u_tail_update.used[2][0] -> u_stream_in.stage_payload[19]      (scan path)
    +7.7 ps  u_tap_update.bias[0][7] -> u_short_eq.g_line.line[5]          (scan path)

The update multiply in S13 limits the design, as in r03, and the new unit is
not on any of the worst paths. The error register sits behind a clock gate at
the end of the centre's tree, so it is launched about 50 ps after the tap
update's registers capture, and that skew is most of what the path lacks.
Pulling the error register's clock forward (a leaf of its own off the gate,
or useful skew by a buffer on the capture side) would be the next step if
the slack were needed. Hold is set by the input ports' budgets and by
short scan links between neighbouring flops, each with some 6 to 8 ps.

Other figures of the run: IR drop 0.69% (4.9 mV), power 63.1 mW on the
workload (33.8 mW in the SRAMs, 9.8 mW in the clock), clock skew 36.2 ps,
clock slew 32.3 ps at TT, 41,565 timed endpoints.
