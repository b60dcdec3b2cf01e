# Release 5.0, the long-reach derivative: release 4.0's settings with sixteen history macros in
# its own 5:1 outline

source flow/lp/settings.tcl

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
set die_goal 37300.0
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
# that core, within one point.
set utilization 0.54

# Macros: four history macros a copy in two facing pairs, the pairs and the copies abutted on
# their pinless sides, and the tap store on the south edge west of the output pins
set copy_macros 4
set tap_store_gap 4.0

# Clock zones: the wings end at the inner keep-outs of the copies. The registers of the adaptation
# loop form the centre zone wherever they are placed, since about half of them lie under copies 1
# and 2, and their gates go with them.
set bank_width [lindex [lef_size [lindex $macro_lefs 0] $history_master] 0]
set wing_width [expr {2 * $copy_macros * $bank_width + 4 * $bank_channel + $macro_halo}]
set west_wing_end [expr {$wing_width / $core_width}]
set east_wing_start [expr {1.0 - $west_wing_end}]
set clock_unit_zones {
  u_short_eq. centre
  u_rde_error. centre
  u_tail_error. centre
  u_tap_update. centre
  u_tap_sequencer. centre
  u_tail_update. centre
  u_echo_gain. centre
}

# Placement: the cells take about the share of the free area that release 4.0's took
set place_density 0.62

# Echo-tap guides with release 3.0's stronger gates, and leaf gates only outside them (R52). The
# configuration registers' gates open only on a write, so they stay at the smallest size.
set echo_tap_guides 1
set clock_leaf_gates_in_guides 0

set clock_leaf_gate_quiet {u_config_regs.}

# A gate whose registers lie apart gets a copy for each cluster, so that no gate outside the guides
# keeps a tree of its own behind it
set clock_leaf_gate_split 1

# SRAM clock lead: release 3.0's aim and tolerance (R46, R55)
set sram_tree_lead 41.4
set sram_clock_tolerance 11.6

# Vt recovery reads the wires that OpenROAD extracts from the routed DEF, which are the sign-off's
# (FLOW_EXTRACTION in flow/long/long.mk). The flow then read release 4.0's worst path 0.1 ps
# above the sign-off (run r36), so the setup guard keeps that and release 1.0's 2.5 ps for
# another layout. The hold guard follows the same reasoning, since the flow read hold at FF at most
# 0.11 ps above the sign-off near the worst endpoint (run r41). At 15 ps it kept the clock balance
# from speeding the centre zone's late registers (run r44).
set vt_setup_guard 3.0
set vt_hold_guard 3.0

# Clock balance on the routed design (flow/clock_balance.tcl): threshold swaps of clock cells
# bring each zone's skew under 26 ps on the extracted wires, 2 ps inside the clock plan's 28 ps,
# and each SRAM clock pin's lead within 9 ps of 50 ps, 4 ps inside the plan's 37 to 63 ps. The
# tree builder balances on its own estimates, which left the zones 37 to 44 ps wide (run r37).
set clock_balance_skew 26.0
set clock_balance_sram_band 9.0
