# Fill and detailed route

source flow/common.tcl
set ::clock_tree_built 1
open_stage global_route

# Decap and filler cells go in ahead of the router, which then sees their M1 shapes
filler_placement $fill_cells
connect_supplies

detailed_route -output_drc $report_dir/route_drc.rpt -bottom_routing_layer $min_routing_layer \
  -top_routing_layer $max_routing_layer -or_seed $route_seed -verbose 1

set report [open $report_dir/route_drc.rpt]
set markers [llength [lsearch -all [split [read $report] \n] "*violation type*"]]
close $report
set record [open $report_dir/route_drc.txt w]
puts $record "router violations left: $markers"
close $record
puts "Router violations left: $markers"

save_stage detail_route
