# Global route, with repair on the routed wires

source flow/common.tcl
set ::clock_tree_built 1
open_stage $route_from_stage

# Global routing stops on overflow, and the record counts congested gcells
file delete $report_dir/congestion.rpt
global_route -congestion_report_file $report_dir/congestion.rpt -verbose
set overflow 0
if {[file exists $report_dir/congestion.rpt]} {
  set report [open $report_dir/congestion.rpt]
  set overflow [llength [lsearch -all [split [read $report] \n] "*violation type*"]]
  close $report
}
set record [open $report_dir/global_route_overflow.txt w]
puts $record "congested gcells: $overflow"
close $record
estimate_parasitics -global_routing
report_stage_timing global_route_unrepaired

# Repair on the routed estimates; the changed nets are routed again incrementally
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $route_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $route_hold_margin -max_utilization $max_utilization
detailed_placement
connect_supplies
global_route -end_incremental -congestion_report_file $report_dir/congestion_repaired.rpt

estimate_parasitics -global_routing
report_stage_timing global_route
save_stage global_route
