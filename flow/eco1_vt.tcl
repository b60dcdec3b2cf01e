# Release 1.1 ECO: new cells stay RVT unless their slack on extracted wires needs a faster flavour

source flow/common.tcl
set ::clock_tree_built 1
open_stage eco1_route
set block [ord::get_db_block]
set db [ord::get_db]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/eco1_vt.spef
read_spef $build_dir/eco1_vt.spef

# The same guard as Vt recovery (specification, Vt recovery): a new cell whose worst pin slack at
# either corner lies under it steps from RVT to LVT, and from LVT to SLVT in a later round.
set setup_guard 12.0
set release_cells {}
set record [open $::env(ECO_EDIT_RECORD)]
foreach line [split [read $record] \n] {
  if {[regexp {^new (\S+) (\S+)} $line -> name master]} {
    lappend release_cells $name
  }
}
close $record

proc worst_pin_slack {name} {
  set slack 1e30
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
      set slack $pin_slack
    }
  }
  return $slack
}

set steps {}
for {set round 0} {$round < 2} {incr round} {
  set stepped 0
  foreach name $release_cells {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    if {[worst_pin_slack $name] >= $setup_guard} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavour]} continue
    set target ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
    set other [$db findMaster $target]
    if {$other eq "NULL" || [$other getWidth] != [[$inst getMaster] getWidth]} continue
    replace_cell [get_cells $name] [get_lib_cells */$target]
    lappend steps "$name $master -> $target"
    incr stepped
  }
  if {$stepped == 0} break
}

set report [open $report_dir/eco1_vt.txt w]
puts $report "new cells: [llength $release_cells]"
puts $report "stepped to a faster flavour: [llength $steps]"
foreach step $steps {
  puts $report "  $step"
}
set worst 1e30
foreach name $release_cells {
  if {[$block findInst $name] ne "NULL"} {
    set worst [expr {min($worst, [worst_pin_slack $name])}]
  }
}
puts $report [format "worst setup slack on a new cell: %.1f ps" $worst]
close $report
puts "New cells stepped down: [llength $steps]"

report_stage_timing eco1_vt
save_stage eco1_vt
