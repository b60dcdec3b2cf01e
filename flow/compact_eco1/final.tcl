# Release 2.1 ECO, routed and checked: the router's check, the results for sign-off, and timing on
# extracted wires

source flow/common.tcl
set ::clock_tree_built 1
open_stage eco_route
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

# Results
save_stage final
write_def $build_dir/final.def
write_verilog $build_dir/final.v

# Timing at both corners on the sign-off's parasitics: OpenROAD's extraction of the routed DEF
# (FLOW_ROUTED_SPEF), whose wires are this stage's
if {![info exists ::env(FLOW_ROUTED_SPEF)]} {
  error "FLOW_ROUTED_SPEF must name the extraction of the routed DEF"
}
file copy -force $::env(FLOW_ROUTED_SPEF) $build_dir/final.spef
read_spef $build_dir/final.spef
report_stage_timing final
report_cell_usage -verbose > $report_dir/final_cells.txt

# Worst setup and hold through each output of the used spares, on extracted wires
set used [open $::env(ECO_USED)]
set paths [open $report_dir/final_new_paths.txt w]
puts $paths [format "%-22s %-4s %12s %12s %12s" cell pin "setup SS" "hold FF" "hold SS"]
while {[gets $used line] >= 0} {
  if {![regexp {^(spare_\S+)} $line -> name]} continue
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    set row [list $name [[$iterm getMTerm] getName]]
    foreach {scene check} {slow max fast min slow min} {
      set path [find_timing_paths -through $pin -path_delay $check -scenes $scene]
      lappend row [expr {$path eq "" ? "unconstrained" : [format %.1f [get_property $path slack]]}]
    }
    puts $paths [format "%-22s %-4s %12s %12s %12s" {*}$row]
  }
}
close $used
close $paths

if {$markers} {
  error "the router's check left $markers markers (see $report_dir/final_drc.rpt)"
}
