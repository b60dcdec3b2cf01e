# Speed grade: release 1.0's outline, macros, pins and taps, then the spare groups

source flow/floorplan.tcl

source flow/spares.tcl

# Group points. The lower band runs the whole core under the macro row. In the upper half the
# columns span the logic between the wings' keep-outs, measured from the placed banks rather than
# from the clock zones, so that no site near a wing's inner edge falls between two groups.
set db [ord::get_db]
set macro_bottom $core_top
set west_edge $core_left
set east_edge $core_right
set centre [expr {($core_left + $core_right) / 2}]
foreach inst [macros_of $history_master] {
  set box [$inst getBBox]
  set macro_bottom [expr {min($macro_bottom, [microns [$box yMin]])}]
  if {[microns [$box xMax]] < $centre} {
    set west_edge [expr {max($west_edge, [microns [$box xMax]] + $macro_halo)}]
  } else {
    set east_edge [expr {min($east_edge, [microns [$box xMin]] - $macro_halo)}]
  }
}
set band_top [expr {$macro_bottom - $macro_halo}]
set band_y [expr {($core_bottom + $band_top) / 2}]
set upper_y [expr {($band_top + $core_top) / 2}]

set points {}
set columns [expr {round($core_width / $spare_pitch)}]
for {set column 0} {$column < $columns} {incr column} {
  lappend points [list [expr {$core_left + ($column + 0.5) * $core_width / $columns}] $band_y]
}
set logic_width [expr {$east_edge - $west_edge}]
set columns [expr {max(1, round($logic_width / $spare_pitch))}]
for {set column 0} {$column < $columns} {incr column} {
  lappend points [list [expr {$west_edge + ($column + 0.5) * $logic_width / $columns}] $upper_y]
}
foreach {bank_a bank_b} [macros_of $history_master] {
  set channel [expr {([microns [[$bank_a getBBox] xMax]] + [microns [[$bank_b getBBox] xMin]]) / 2}]
  lappend points [list $channel $upper_y]
}
puts [format "Logic between the wings: %.1f to %.1f um" $west_edge $east_edge]

add_spare_groups $points $spare_flops_on_chains
record_spares

# Echo taps under their history copies (echo_tap_guides). Timing-driven placement alone put the
# taps of copies 0 and 1 about 185 um east of their copies (run r18). Guides that held only a tap's
# registers and clock gates left the logic between them free, which pulled them apart along the
# band, so that gates drove nets up to 27 um long and the west and east zones' skews reached 79
# and 72 ps (run r19). The guides therefore hold each tap's whole cone, and the few gates whose
# registers span copies or taps are split first (run r20).

source flow/echo_guides.tcl

# Each cone in a guide over the band under its copy's two banks. A guided gate's registers still
# spread along the band, and an ICGx1 took 75 ps into such a net at the slow corner (run r19), so
# the gates take the stronger echo_tap_gate.
if {$echo_tap_guides} {
  puts "Clock gates split by copy and tap: [split_echo_gates]"
  set strong [$db findMaster $echo_tap_gate]
  foreach path $copy_paths {
    lassign [dict get $copies $path] bank_a bank_b
    set tap $path.u_echo_tap
    set region [odb::dbRegion_create $block [regsub -all {[^A-Za-z0-9]+} $tap _]guide]
    odb::dbBox_create $region [[$bank_a getBBox] xMin] [dbu $core_bottom] \
      [[$bank_b getBBox] xMax] [dbu $band_top]
    lassign [tap_cone $tap] members gates
    foreach name $members {
      $region addInst [$block findInst $name]
    }
    foreach gate $gates {
      $gate swapMaster $strong
    }
    puts "Guide for $tap: [llength $members] cells, [llength $gates] clock gates"
  }
}

save_stage floorplan
