# Compact derivative: outline, macros, pins and taps by release 1.0's rules on the new core, then
# the spare groups

source flow/floorplan.tcl

source flow/spares.tcl

# Group points: a column every spare_pitch along the core, in the band under the macros and in the
# upper half, where a wing's column moves to the nearest channel between facing banks
set db [ord::get_db]
set macro_bottom $core_top
foreach inst [macros_of $history_master] {
  set macro_bottom [expr {min($macro_bottom, [microns [[$inst getBBox] yMin]])}]
}
set band_top [expr {$macro_bottom - $macro_halo}]
set channels {}
foreach {bank_a bank_b} [macros_of $history_master] {
  lappend channels [expr {([microns [[$bank_a getBBox] xMax]] + [microns [[$bank_b getBBox] xMin]]) / 2}]
}
set columns [expr {round($core_width / $spare_pitch)}]
set points {}
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$core_left + ($column + 0.5) * $core_width / $columns}]
  lappend points [list $x [expr {($core_bottom + $band_top) / 2}]]
  set fraction [expr {($x - $core_left) / $core_width}]
  if {$fraction <= $west_wing_end || $fraction >= $east_wing_start} {
    set x [lindex [lsort -real -index 1 [lmap channel $channels { list $channel [expr {abs($channel - $x)}] }]] 0 0]
  }
  lappend points [list $x [expr {($band_top + $core_top) / 2}]]
}

add_spare_groups $points 0
record_spares

save_stage floorplan
