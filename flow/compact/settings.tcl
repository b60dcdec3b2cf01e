# Release 2.0, the compact derivative: release 1.0's settings with its own outline and spare cells

source flow/settings.tcl

proc lef_size {file name} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  set start [string first "SITE $name\n" $text]
  if {$start < 0} {
    set start [string first "MACRO $name\n" $text]
  }
  if {$start < 0 || ![regexp -start $start {SIZE ([0-9.]+) BY ([0-9.]+)} $text -> width height]} {
    error "$file has no size for $name"
  }
  list $width $height
}

# Outline: the die at the goal with release 1.0's margin, the core in whole rows and sites at 5:1
set die_goal 22325.0
lassign [lef_size [lindex $cell_lefs 0] $site] site_width row_height
set frozen_rows [expr {int(sqrt($die_goal / $aspect_ratio) / $row_height)}]
while 1 {
  set core_height [expr {$frozen_rows * $row_height}]
  set frozen_sites [expr {round($aspect_ratio * $core_height / $site_width)}]
  set die_area [expr {($frozen_sites * $site_width + 2 * $core_margin) * ($core_height + 2 * $core_margin)}]
  if {$die_area <= $die_goal} break
  incr frozen_rows -1
}
set core_width [expr {$frozen_sites * $site_width}]

# The floorplan takes the rows above and never reads this figure. It is what the floorplan check
# expects of the starting utilization that the synthesized cells, the spares and the macros give in
# that core (0.6392 in the floorplan's record of run r11), within one point.
set utilization 0.64

# Clock zones: the wings end at the keep-outs of the two pairs of banks on each side
set bank_width [lindex [lef_size [lindex $macro_lefs 0] $history_master] 0]
set wing_width [expr {2 * (2 * $bank_width + $bank_channel) + 3 * $macro_halo}]
set west_wing_end [expr {$wing_width / $core_width}]
set east_wing_start [expr {1.0 - $west_wing_end}]

# Placement: the cells take about 61% of the free area outside the keep-outs at the start
set place_density 0.70

# Spare groups on a grid: a column every 40 um along the strip, with a group in the band under the
# macros and one in the upper half (in the wings, in the nearest channel between facing banks)
set spare_pitch 40.0
set spare_flop SDFHx1_ASAP7_75t_R
set spare_tie TIELOx1_ASAP7_75t_R
set spare_tie_fanout 10
set spare_group {
  SDFHx1_ASAP7_75t_R 4
  NAND2x1_ASAP7_75t_R 3
  NOR2x1_ASAP7_75t_R 3
  AOI21x1_ASAP7_75t_R 3
  OAI21x1_ASAP7_75t_R 3
  AOI22x1_ASAP7_75t_R 2
  OAI22x1_ASAP7_75t_R 2
  INVx2_ASAP7_75t_R 3
  BUFx4_ASAP7_75t_R 3
}

# Every logic site lies within this distance of a group's centre
set spare_reach 32.0

# Vt recovery and the final timing read OpenROAD's extraction of the routed DEF (FLOW_EXTRACTION in
# flow/compact/compact.mk), which gives the sign-off's parasitics. On those wires the east zone of
# the tree spread to 29.9 ps, and release 2.1's metal-only ECO, which keeps this tree, to 30.1 ps,
# over the plan's 30 ps (run r49), so the clock balance of release 5.0 runs at the start of Vt
# recovery with release 5.0's aims.
set clock_balance_skew 26.0
set clock_balance_sram_band 9.0
