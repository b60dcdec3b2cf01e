name,figure,value
balas_req,bench_error_to_tap_cycles,8
balas_req,bench_symbols_per_cycle,1
balas_req,cell_area_um2,8923.11
balas_req,core_area_um2,25338.8
balas_req,die_area_um2,26265.2
balas_req,excepted_endpoints,0
balas_req,exceptions,2
balas_req,hold_slack_ns,0.006352
balas_req,period_ns,1
balas_req,power_mw,61.3642
balas_req,setup_slack_ns,0.013384
balas_req,synth_cells,49737
balas_req,timed_endpoints,40141
balas_req,wire_length_um,367902
