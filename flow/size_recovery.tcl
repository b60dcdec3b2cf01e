# Sizing recovery behind the tree: smaller cells and fewer repair buffers where slack allows

source flow/common.tcl
set ::clock_tree_built 1
open_stage cts_repair
report_stage_timing size_recovery_before

proc cell_area {} {
  set area 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller]} continue
    set area [expr {$area + [$master getWidth] * [$master getHeight]}]
  }
  expr {$area / pow([[ord::get_db_block] getDbUnitsPerMicron], 2)}
}

proc cell_counts {} {
  set counts [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isFiller] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} continue
    dict incr counts [regsub {_ASAP7_75t_.*$} [$master getName] ""]
  }
  return $counts
}
set before [cell_counts]
set area_before [cell_area]

# Sizes of each function and threshold that repairs may use, smallest first
set db [ord::get_db]
set families [dict create]
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set name [$master getName]
    if {![regexp {^([A-Za-z0-9]+?)x([0-9]+[a-z]*)_(ASAP7_75t_[A-Z]+)$} $name -> function size flavour]} continue
    if {[llength [get_lib_cells -quiet */$name]] == 0 || [get_property [lindex [get_lib_cells */$name] 0] dont_use]} continue
    dict lappend families "$function $flavour" [list [expr {[$master getWidth]}] $name]
  }
}
dict for {family sizes} $families {
  dict set families $family [lmap entry [lsort -integer -index 0 $sizes] { lindex $entry 1 }]
}

proc setup_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set slack [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Logic cells off the clock, ties, spares and hand-made cells, by the setup slack through them
set candidates {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master isFiller] || [$master isSequential] || [$inst isDoNotTouch]} continue
  if {[regexp {^(clock_|clkbuf|spare_|hold)} [$inst getName]] || [regexp {^(ICG|TIE|TAP|DECAP|FILL)} [$master getName]]} continue
  if {![regexp {^([A-Za-z0-9]+?)x([0-9]+[a-z]*)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> function size flavour]} continue
  set sizes [expr {[dict exists $families "$function $flavour"] ? [dict get $families "$function $flavour"] : {}}]
  if {[lsearch $sizes [$master getName]] < 1} continue
  set slack [setup_slack $inst]
  if {$slack > $size_setup_guard} {
    lappend candidates [list $slack $inst $sizes]
  }
}
puts "Cells that may step down: [llength $candidates]"

# One size down at a time, kept while the slack through the cell stays over the guard
set down 0
foreach entry [lsort -real -decreasing -index 0 $candidates] {
  lassign $entry slack inst sizes
  set master [[$inst getMaster] getName]
  set index [lsearch $sizes $master]
  while {$index > 0} {
    set smaller [lindex $sizes [expr {$index - 1}]]
    replace_cell [$inst getName] $smaller
    if {[setup_slack $inst] < $size_setup_guard} {
      replace_cell [$inst getName] $master
      break
    }
    set master $smaller
    incr index -1
    incr down
  }
}
puts "Steps down: $down"

# A repair buffer goes where the slack at its driver and the hold slack of the design stay over
# their guards
set removed 0
set hold_floor [expr {min($size_hold_guard, [worst_slack -min])}]
foreach inst [[ord::get_db_block] getInsts] {
  if {![regexp {^rebuffer} [$inst getName]] || ![regexp {^BUF} [[$inst getMaster] getName]]} continue
  set input [[$inst findITerm A] getNet]
  if {$input eq "NULL" || [llength [$input getBTerms]] || [llength [[[$inst findITerm Y] getNet] getBTerms]]} continue
  set driver ""
  foreach iterm [$input getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq "" || [setup_slack $inst] < $size_setup_guard} continue
  begin_trial
  remove_buffers [list [$inst getName]]
  if {[setup_slack $driver] < $size_setup_guard || [worst_slack -min] < $hold_floor} {
    end_trial -undo
  } else {
    end_trial -keep
    incr removed
  }
}
puts "Repair buffers removed: $removed"

estimate_parasitics -placement
report_stage_timing size_recovery_unrepaired

# Limits and ends that the smaller cells took under the tree's margins are repaired as behind
# the tree
repair_design
repair_timing -setup -setup_margin $tree_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $tree_hold_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
connect_supplies

estimate_parasitics -placement
report_stage_timing size_recovery
set after [cell_counts]
set report [open $report_dir/size_recovery.txt w]
puts $report "Steps down: $down, repair buffers removed: $removed"
puts $report [format "Cell area: %.1f -> %.1f um2" $area_before [cell_area]]
puts $report [format "%-14s %8s %8s" cell before after]
foreach kind [lsort [dict keys [dict merge $before $after]]] {
  set old [expr {[dict exists $before $kind] ? [dict get $before $kind] : 0}]
  set new [expr {[dict exists $after $kind] ? [dict get $after $kind] : 0}]
  if {$old != $new} {
    puts $report [format "%-14s %8d %8d" $kind $old $new]
  }
}
close $report
check_placement -verbose -report_file_name $report_dir/size_recovery_placement.txt
save_stage size_recovery
