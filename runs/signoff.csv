name,figure,value
balas_req,bench_error_to_tap_cycles,8
balas_req,bench_symbols_per_cycle,1
balas_req,cell_area_um2,9183.72
balas_req,core_area_um2,25338.8
balas_req,die_area_um2,26265.2
balas_req,excepted_endpoints,0
balas_req,exceptions,2
balas_req,hold_slack_ns,0.007724
balas_req,period_ns,1
balas_req,power_mw,62.6007
balas_req,setup_slack_ns,0.007177
balas_req,synth_cells,50841
balas_req,timed_endpoints,41565
balas_req,wire_length_um,378888
balas_req-eco1,bench_error_to_tap_cycles,8
balas_req-eco1,bench_symbols_per_cycle,1
balas_req-eco1,cell_area_um2,9197.44
balas_req-eco1,core_area_um2,25338.8
balas_req-eco1,die_area_um2,26265.2
balas_req-eco1,excepted_endpoints,0
balas_req-eco1,exceptions,2
balas_req-eco1,hold_slack_ns,0.007724
balas_req-eco1,period_ns,1
balas_req-eco1,power_mw,62.6397
balas_req-eco1,setup_slack_ns,0.007161
balas_req-eco1,synth_cells,50917
balas_req-eco1,timed_endpoints,41645
balas_req-eco1,wire_length_um,379532
balas_req_compact,bench_error_to_tap_cycles,8
balas_req_compact,bench_symbols_per_cycle,1
balas_req_compact,cell_area_um2,9163.97
balas_req_compact,core_area_um2,21346.6
balas_req_compact,die_area_um2,22198
balas_req_compact,excepted_endpoints,0
balas_req_compact,exceptions,2
balas_req_compact,hold_slack_ns,0.00906
balas_req_compact,period_ns,1
balas_req_compact,power_mw,62.2513
balas_req_compact,setup_slack_ns,0.006257
balas_req_compact,synth_cells,50604
balas_req_compact,timed_endpoints,41645
balas_req_compact,wire_length_um,364729
balas_req_compact-eco1,bench_error_to_tap_cycles,8
balas_req_compact-eco1,bench_symbols_per_cycle,1
balas_req_compact-eco1,cell_area_um2,9163.97
balas_req_compact-eco1,core_area_um2,21346.6
balas_req_compact-eco1,die_area_um2,22198
balas_req_compact-eco1,excepted_endpoints,0
balas_req_compact-eco1,exceptions,2
balas_req_compact-eco1,hold_slack_ns,0.00906
balas_req_compact-eco1,period_ns,1
balas_req_compact-eco1,power_mw,62.252
balas_req_compact-eco1,setup_slack_ns,0.006257
balas_req_compact-eco1,synth_cells,50848
balas_req_compact-eco1,timed_endpoints,41647
balas_req_compact-eco1,wire_length_um,364835
balas_req_fast,bench_error_to_tap_cycles,8
balas_req_fast,bench_symbols_per_cycle,1
balas_req_fast,cell_area_um2,9436.92
balas_req_fast,core_area_um2,25338.8
balas_req_fast,die_area_um2,26265.2
balas_req_fast,excepted_endpoints,0
balas_req_fast,exceptions,2
balas_req_fast,hold_slack_ns,0.008732
balas_req_fast,period_ns,0.909
balas_req_fast,power_mw,68.177
balas_req_fast,setup_slack_ns,0.00676
balas_req_fast,synth_cells,53012
balas_req_fast,timed_endpoints,41811
balas_req_fast,wire_length_um,404439
balas_req_long,bench_error_to_tap_cycles,8
balas_req_long,bench_symbols_per_cycle,1
balas_req_long,cell_area_um2,9293.89
balas_req_long,core_area_um2,36167.5
balas_req_long,die_area_um2,37274.4
balas_req_long,excepted_endpoints,0
balas_req_long,exceptions,2
balas_req_long,hold_slack_ns,0.006695
balas_req_long,period_ns,1
balas_req_long,power_mw,82.2995
balas_req_long,setup_slack_ns,0.003058
balas_req_long,synth_cells,52132
balas_req_long,timed_endpoints,43745
balas_req_long,wire_length_um,501353
balas_req_lp,bench_error_to_tap_cycles,8
balas_req_lp,bench_symbols_per_cycle,1
balas_req_lp,cell_area_um2,8810.59
balas_req_lp,core_area_um2,25338.8
balas_req_lp,die_area_um2,26265.2
balas_req_lp,excepted_endpoints,0
balas_req_lp,exceptions,2
balas_req_lp,hold_slack_ns,0.00908
balas_req_lp,period_ns,1
balas_req_lp,power_mw,59.5168
balas_req_lp,setup_slack_ns,0.010568
balas_req_lp,synth_cells,50848
balas_req_lp,timed_endpoints,41785
balas_req_lp,wire_length_um,379160
