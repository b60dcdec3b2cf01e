name,figure,value
balas_req,bench_error_to_tap_cycles,8
balas_req,bench_symbols_per_cycle,1
balas_req,cell_area_um2,9072.35
balas_req,core_area_um2,25338.8
balas_req,die_area_um2,26265.2
balas_req,excepted_endpoints,0
balas_req,exceptions,2
balas_req,hold_slack_ns,0.008867
balas_req,period_ns,1
balas_req,power_mw,61.6558
balas_req,setup_slack_ns,0.008681
balas_req,synth_cells,50698
balas_req,timed_endpoints,41583
balas_req,wire_length_um,371132
balas_req-eco1,bench_error_to_tap_cycles,8
balas_req-eco1,bench_symbols_per_cycle,1
balas_req-eco1,cell_area_um2,9094.55
balas_req-eco1,core_area_um2,25338.8
balas_req-eco1,die_area_um2,26265.2
balas_req-eco1,excepted_endpoints,0
balas_req-eco1,exceptions,2
balas_req-eco1,hold_slack_ns,0.010168
balas_req-eco1,period_ns,1
balas_req-eco1,power_mw,61.5056
balas_req-eco1,setup_slack_ns,0.01206
balas_req-eco1,synth_cells,50881
balas_req-eco1,timed_endpoints,41663
balas_req-eco1,wire_length_um,373096
balas_req_compact,bench_error_to_tap_cycles,8
balas_req_compact,bench_symbols_per_cycle,1
balas_req_compact,cell_area_um2,9187.37
balas_req_compact,core_area_um2,21346.6
balas_req_compact,die_area_um2,22198
balas_req_compact,excepted_endpoints,0
balas_req_compact,exceptions,2
balas_req_compact,hold_slack_ns,0.009473
balas_req_compact,period_ns,1
balas_req_compact,power_mw,61.9914
balas_req_compact,setup_slack_ns,0.012255
balas_req_compact,synth_cells,50881
balas_req_compact,timed_endpoints,41663
balas_req_compact,wire_length_um,362516
balas_req_compact-eco1,bench_error_to_tap_cycles,8
balas_req_compact-eco1,bench_symbols_per_cycle,1
balas_req_compact-eco1,cell_area_um2,9187.37
balas_req_compact-eco1,core_area_um2,21346.6
balas_req_compact-eco1,die_area_um2,22198
balas_req_compact-eco1,excepted_endpoints,0
balas_req_compact-eco1,exceptions,2
balas_req_compact-eco1,hold_slack_ns,0.009473
balas_req_compact-eco1,period_ns,1
balas_req_compact-eco1,power_mw,61.9923
balas_req_compact-eco1,setup_slack_ns,0.012255
balas_req_compact-eco1,synth_cells,51361
balas_req_compact-eco1,timed_endpoints,41667
balas_req_compact-eco1,wire_length_um,362678
balas_req_fast,bench_error_to_tap_cycles,8
balas_req_fast,bench_symbols_per_cycle,1
balas_req_fast,cell_area_um2,9396.68
balas_req_fast,core_area_um2,25338.8
balas_req_fast,die_area_um2,26265.2
balas_req_fast,excepted_endpoints,0
balas_req_fast,exceptions,2
balas_req_fast,hold_slack_ns,0.006481
balas_req_fast,period_ns,0.909
balas_req_fast,power_mw,68.3611
balas_req_fast,setup_slack_ns,0.012005
balas_req_fast,synth_cells,51988
balas_req_fast,timed_endpoints,41829
balas_req_fast,wire_length_um,401973
balas_req_long,bench_error_to_tap_cycles,8
balas_req_long,bench_symbols_per_cycle,1
balas_req_long,cell_area_um2,9214.62
balas_req_long,core_area_um2,36167.5
balas_req_long,die_area_um2,37274.4
balas_req_long,excepted_endpoints,0
balas_req_long,exceptions,2
balas_req_long,hold_slack_ns,0.005711
balas_req_long,period_ns,1
balas_req_long,power_mw,81.4173
balas_req_long,setup_slack_ns,0.003077
balas_req_long,synth_cells,51328
balas_req_long,timed_endpoints,43763
balas_req_long,wire_length_um,523878
balas_req_lp,bench_error_to_tap_cycles,8
balas_req_lp,bench_symbols_per_cycle,1
balas_req_lp,cell_area_um2,8855.18
balas_req_lp,core_area_um2,25338.8
balas_req_lp,die_area_um2,26265.2
balas_req_lp,excepted_endpoints,0
balas_req_lp,exceptions,2
balas_req_lp,hold_slack_ns,0.008874
balas_req_lp,period_ns,1
balas_req_lp,power_mw,58.6822
balas_req_lp,setup_slack_ns,0.002942
balas_req_lp,synth_cells,51361
balas_req_lp,timed_endpoints,41803
balas_req_lp,wire_length_um,373099
