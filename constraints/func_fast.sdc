# Balas-REQ functional mode of the 1.1 GHz speed grade (times in ps, loads in fF)

source /opt/signoff/sdc.tcl

# Clock
create_clock -name clk -period 909 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan shift is off in this mode, so every scan flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM macros have a typical view only, so their arcs take twice the margin.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_128x64}]
set_timing_derate -early 0.90 -cell_delay $sram_cells
set_timing_derate -late 1.10 -cell_delay $sram_cells

# Outside drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
set outside [at_mean_arrival clk]

# Symbol and configuration stream from the demultiplexer
set stream_inputs [get_ports {rst_n in_valid in_config in_burst_start in_subcarrier[*] in_data[*]}]
set_input_delay {*}$outside -max 400 $stream_inputs
set_input_delay {*}$outside -min 0 $stream_inputs
set_output_delay {*}$outside -max 450 [get_ports in_ready]
set_output_delay {*}$outside -min 0 [get_ports in_ready]

# Output stream to carrier recovery
set stream_outputs [get_ports {out_valid out_config out_burst_start out_subcarrier[*] out_data[*]}]
set_output_delay {*}$outside -max 450 $stream_outputs
set_output_delay {*}$outside -min 0 $stream_outputs

# Scan ports keep the functional budgets
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$outside -max 400 $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max 450 [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[*]}]
