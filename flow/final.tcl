# Routed design after Vt recovery: the router's check, the results for sign-off, and timing on
# extracted wires

source flow/common.tcl
set ::clock_tree_built 1
open_stage vt_recovery
set block [ord::get_db_block]

# Router's check of the whole design, which must leave no marker
drt::check_drc -output_file $report_dir/final_drc.rpt
set report [open $report_dir/final_drc.rpt]
set markers [llength [lsearch -all [split [read $report] \n] "*violation type*"]]
close $report
set record [open $report_dir/final_drc.txt w]
puts $record "router markers: $markers"
close $record
puts "Router markers: $markers"

# Placement with fill, supplies and macros
check_placement -verbose -report_file_name $report_dir/final_placement.txt
connect_supplies
check_supplies
check_macros

# Signal and clock wires stay on M1 to M7
set top_level [[[$block getTech] findLayer $max_routing_layer] getRoutingLevel]
set high {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set shapes [odb::dbWireShapeItr]
  $shapes begin $wire
  set shape [odb::dbShape]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > $top_level} {
      lappend high [$net getName]
      break
    }
  }
}
if {[llength $high]} {
  error "[llength $high] nets have wire above $max_routing_layer, such as [lrange $high 0 9]"
}

# Results, written before extraction, which drops the router's patches
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing on extracted wires at both corners
if {[info exists ::env(FLOW_ROUTED_SPEF)]} {
  file copy -force $::env(FLOW_ROUTED_SPEF) $build_dir/final.spef
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/final.spef
}
read_spef $build_dir/final.spef
# Behind a clock balance the port budgets count from the register nearest the mean clock arrival
# on the extracted wires, as in Vt recovery and the sign-off
if {[info exists clock_balance_skew]} {
  read_constraints
}
report_stage_timing final
report_cell_usage -verbose > $report_dir/final_cells.txt

if {$markers} {
  error "the router's check left $markers markers (see $report_dir/final_drc.rpt)"
}
