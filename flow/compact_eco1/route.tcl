# Release 2.1 ECO: detailed routing of the changed nets on release 2.0's wires, M1 to M7

source flow/common.tcl
set ::clock_tree_built 1
open_stage eco_global_route

detailed_route -output_drc $report_dir/eco_route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -or_seed $route_seed -verbose 1

set report [open $report_dir/eco_route_drc.rpt]
set markers [llength [lsearch -all [split [read $report] \n] "*violation type*"]]
close $report
set record [open $report_dir/eco_route_drc.txt w]
puts $record "router violations left: $markers"
close $record
puts "Router violations left: $markers"

save_stage eco_route
