# Port buffers, repair at both corners and detailed placement, with the checks that end the placed flow

source flow/common.tcl
open_stage scan_stitch

# Repair on placed wires; the tree is still ideal, so hold is only reported here
estimate_parasitics -placement
buffer_ports
repair_design
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
connect_supplies
estimate_parasitics -placement

# Timing at the slow corner for setup and the fast corner for hold
set timing [open $report_dir/placed_timing.txt w]
foreach {label value} [list \
  "setup WNS at SS (ps)" [format %.1f [expr {min(0, [worst_slack -max -scene slow])}]] \
  "setup TNS at SS (ps)" [format %.1f [total_negative_slack -max -scene slow]] \
  "setup worst slack at SS (ps)" [format %.1f [worst_slack -max -scene slow]] \
  "hold worst slack at FF (ps)" [format %.1f [worst_slack -min -scene fast]] \
  "hold TNS at FF (ps)" [format %.1f [total_negative_slack -min -scene fast]]] {
  puts $timing "$label: $value"
  puts "$label: $value"
}
close $timing
report_worst_slack -max -digits 1 > $report_dir/placed_worst_slack.txt
report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} > $report_dir/placed_setup_paths.txt
report_checks -path_delay min -scenes fast -group_path_count 20 > $report_dir/placed_hold_paths.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/placed_limits.txt
report_design_area > $report_dir/placed_area.txt
report_cell_usage -verbose > $report_dir/placed_cells.txt

# Results for sign-off, the picture and the equivalence check
write_def $build_dir/placed.def
write_verilog $build_dir/placed.v

# Checks: constraints, macros, placement and supplies
check_constraints $report_dir/placed_constraints.txt
check_macros
check_placement -verbose -report_file_name $report_dir/placed_placement.txt
check_supplies

save_stage detail_place

# Names in the shift mode's constraints must match too. A new mode drops the functional one, so
# this comes after the checkpoint.
read_sdc_strict constraints/shift.sdc -mode shift
