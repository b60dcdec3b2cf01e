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

# Guides for the echo taps: each tap's registers in the band under its own history copy, so that
# its reads stay short and the four echoes run to the subtractor in the centre. A clock gate whose
# registers all lie in the tap joins them, so that its subtree stays in the tap's zone. The guide
# spreads a gate's registers along the band, up to 27 um from the gate, and an ICGx1 took 75 ps
# into such a net at the slow corner (run r19), so these gates take the stronger echo_tap_gate
# (run r20). The grade runs without the guides (echo_tap_guides 0).
if {$echo_tap_guides} {
  set strong [$db findMaster $echo_tap_gate]
  foreach path $copy_paths {
    lassign [dict get $copies $path] bank_a bank_b
    set tap $path.u_echo_tap
    set region [odb::dbRegion_create $block [regsub -all {[^A-Za-z0-9]+} $tap _]guide]
    odb::dbBox_create $region [[$bank_a getBBox] xMin] [dbu $core_bottom] \
      [[$bank_b getBBox] xMax] [dbu $band_top]
    set members 0
    foreach inst [$block getInsts] {
      if {[string first $tap. [$inst getName]] == 0} {
        $region addInst $inst
        incr members
      }
    }
    set gates 0
    foreach inst [$block getInsts] {
      if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
      set loads 0
      set outside 0
      foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
        if {[$iterm isOutputSignal]} continue
        incr loads
        if {[string first $tap. [[$iterm getInst] getName]] != 0} {
          incr outside
        }
      }
      if {$loads && !$outside} {
        $region addInst $inst
        $inst swapMaster $strong
        incr gates
      }
    }
    puts [format "Guide for %s: %d registers, %d clock gates" $tap $members $gates]
  }
}

save_stage floorplan
