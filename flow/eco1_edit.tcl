# Release 1.1 ECO: the netlist patch on release 1.0's final database, placed among the old cells

source flow/common.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
set_wire_values
read_constraints
set_layers

# Old nets keep release 1.0's extracted parasitics; new and changed nets carry only pin loads
# until they are routed, which makes their hold slack pessimistic.
read_spef $::env(ECO_START_SPEF)
set block [ord::get_db_block]
set db [ord::get_db]

# Old cells and nets as they stand, fill aside
set fill_pattern {^(FILLER|DECAP)}
set old_status {}
set old_master {}
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} continue
  dict set old_status [$inst getName] [$inst getPlacementStatus]
  dict set old_master [$inst getName] [[$inst getMaster] getName]
}

proc pin_set {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  lsort $pins
}

set old_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set old_pins [$net getName] [pin_set $net]
}

# Fill leaves, so that the new cells find free sites; it goes in again before routing
remove_fillers
global_route -start_incremental

# Netlist patch
proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "the patch names net $name, which the database lacks"
  }
  return $net
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the patch names instance $name, which the database lacks"
  }
  return $inst
}

# The database keeps the brackets of an escaped Verilog name escaped, as in
# u_stream_out.out_data\[1\]$_SDFF_PP0_, and only a bus bit of a port plain. New names follow it,
# or the DEF's names would part from the netlist's and leave the new nets without parasitics.
proc database_name {name} {
  if {[string first "\\" $name] >= 0} {
    return $name
  }
  string map {[ \\[ ] \\]} $name
}

set new_insts {}
set new_flops {}
set gated_flops {}
set taps {}
set removed {}
set patch [open $::env(ECO_PATCH)]
while {[gets $patch line] >= 0} {
  set fields [split [string trim $line] " "]
  if {[llength $fields] == 0 || [string index $line 0] eq "#"} continue
  set fields [lassign $fields kind]
  switch -- $kind {
    net {
      set name [database_name [lindex $fields 0]]
      if {[$block findNet $name] ne "NULL"} {
        error "new net $name exists already"
      }
      odb::dbNet_create $block $name
    }
    inst {
      lassign $fields name master_name
      set name [database_name $name]
      set master [$db findMaster $master_name]
      if {$master eq "NULL"} {
        error "no master $master_name for $name"
      }
      if {[$block findInst $name] ne "NULL"} {
        error "new instance $name exists already"
      }
      odb::dbInst_create $block $master $name
      lappend new_insts $name
    }
    tap {
      lassign $fields name net_name
      dict set taps [database_name $name] $net_name
    }
    connect {
      lassign $fields name pin net_name
      set iterm [[find_inst $name] findITerm $pin]
      if {$iterm eq "NULL"} {
        error "$name has no pin $pin"
      }
      if {[$iterm getNet] ne "NULL"} {
        error "$name/$pin is connected already"
      }
      $iterm connect [find_net $net_name]
    }
    disconnect {
      lassign $fields name pin
      [[find_inst $name] findITerm $pin] disconnect
    }
    flop {
      lappend new_flops [database_name [lindex $fields 0]]
    }
    gate {
      set fields [lassign $fields name]
      dict set gated_flops [database_name $name] $fields
    }
    remove {
      lassign $fields name
      set inst [find_inst $name]
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
          error "$name is to be removed but still drives [[$iterm getNet] getName]"
        }
      }
      odb::dbInst_destroy $inst
      lappend removed $name
    }
    default {
      error "unknown patch record: $line"
    }
  }
}
close $patch
puts "Patch: [llength $new_insts] new cells, [llength $new_flops] of them flops, [dict size $taps] taps, [llength $removed] removed"

# Nets left without any pin by the removals go too
foreach net [$block getNets] {
  if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 && [$net getSigType] ni {POWER GROUND}} {
    odb::dbNet_destroy $net
  }
}

proc centre_of {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Clock leaves that no clock gate feeds, by the place of their buffer. A new flop captures in
# every cycle (a clear or a reset can come in a gap, when the stage gates are shut), so it must
# hang on one of these.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc ungated {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return [expr {[llength [$net getBTerms]] > 0}]
    }
    set master [[$driver getInst] getMaster]
    if {[regexp {^ICG} [$master getName]]} {
      return 0
    }
    set input [[$driver getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set net [$input getNet]
  }
}

set leaves {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} continue
  set sinks 0
  set others 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[regexp {^SDFH} [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    } else {
      incr others
    }
  }
  if {$sinks == 0 || $others > 0} continue
  set driver [driver_of $net]
  if {$driver eq "" || ![ungated $net]} continue
  lappend leaves [list [$net getName] {*}[centre_of [$driver getInst]] $sinks]
}
puts "Ungated clock leaves: [llength $leaves]"
if {[llength $leaves] == 0} {
  error "no ungated clock leaf for the new flops"
}

# Target places: each tap beside the driver of the net that it buffers, every other new cell at
# the mean of the pins that it connects to, repeated until the chains of new cells settle. Nets
# of high fanout (reset, scan enable) do not pull.
set place {}
foreach name $new_insts {
  if {[dict exists $taps $name]} {
    set driver [driver_of [find_net [dict get $taps $name]]]
    if {$driver ne ""} {
      dict set place $name [centre_of [$driver getInst]]
      continue
    }
  }
  set core [$block getCoreArea]
  dict set place $name [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
}

set pull_fanout 16
for {set round 0} {$round < 40} {incr round} {
  foreach name $new_insts {
    if {[dict exists $taps $name]} continue
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      set others [lsearch -all -inline -not -exact [$net getITerms] $iterm]
      if {[llength $others] == 0 || [llength $others] > $pull_fanout} continue
      set net_x 0.0
      set net_y 0.0
      foreach other $others {
        set other_name [[$other getInst] getName]
        if {[dict exists $place $other_name]} {
          lassign [dict get $place $other_name] x y
        } else {
          lassign [centre_of [$other getInst]] x y
        }
        set net_x [expr {$net_x + $x}]
        set net_y [expr {$net_y + $y}]
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
        set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
        lappend others $bterm
      }
      set sum_x [expr {$sum_x + $net_x / [llength $others]}]
      set sum_y [expr {$sum_y + $net_y / [llength $others]}]
      incr count
    }
    if {$count} {
      dict set place $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    }
  }
}

foreach name $new_insts {
  set inst [$block findInst $name]
  lassign [dict get $place $name] x y
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
  $inst setPlacementStatus PLACED
}

# Leaf nets below a clock gate, by the place of their driver
proc gated_leaves {gate_name} {
  set found {}
  set pending [list [[[find_inst $gate_name] findITerm GCLK] getNet]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^SDFH} $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        incr sinks
      } elseif {[regexp {^(BUF|INV)} $master]} {
        lappend pending [[$inst findITerm Y] getNet]
      }
    }
    if {$sinks} {
      lappend found [list [$net getName] {*}[centre_of [[driver_of $net] getInst]] $sinks]
    }
  }
  return $found
}

# Each new flop on the nearest ungated leaf, at most a few new sinks a leaf, or, where the patch
# names clock gates whose enable equals its own, on the nearest leaf below one of them; and on the
# scan enable net of the nearest old scan flop
set leaf_limit 6
set leaf_use {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && [lsearch -exact $new_flops [$inst getName]] < 0} {
    lappend scan_flops [list $inst {*}[centre_of $inst]]
  }
}

proc nearest {items x y} {
  set best ""
  set best_distance Inf
  foreach item $items {
    set distance [expr {abs([lindex $item 1] - $x) + abs([lindex $item 2] - $y)}]
    if {$distance < $best_distance} {
      set best $item
      set best_distance $distance
    }
  }
  return $best
}

# A new sink changes its leaf's load and wire, which moves the clock of every flop on it by a few
# ps, so a leaf qualifies only where its flops have slack to spare as launch (setup) and capture
# (hold) points on release 1.0's parasitics. Where no leaf below the right clock gates qualifies,
# the one with the most setup slack among the nearest few is taken.
set leaf_setup_slack 30.0
set leaf_hold_slack 15.0
set leaf_slacks {}
proc leaf_slack {net_name} {
  if {[dict exists $::leaf_slacks $net_name]} {
    return [dict get $::leaf_slacks $net_name]
  }
  set setup 1e30
  set hold 1e30
  foreach iterm [[find_net $net_name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst_name [[$iterm getInst] getName]
    if {[lsearch -exact $::new_flops $inst_name] >= 0} continue
    set output [get_pins -quiet "$inst_name/QN"]
    if {[llength $output]} {
      set value [get_property $output slack_max]
      if {[string is double -strict $value]} {
        set setup [expr {min($setup, $value)}]
      }
    }
    set input [get_pins -quiet "$inst_name/D"]
    if {[llength $input]} {
      set value [get_property $input slack_min]
      if {[string is double -strict $value]} {
        set hold [expr {min($hold, $value)}]
      }
    }
  }
  dict set ::leaf_slacks $net_name [list $setup $hold]
  return [list $setup $hold]
}

# Clock arrival at a leaf's flops at the slow corner
set gated_choices 8
proc leaf_arrival {net_name} {
  foreach iterm [[find_net $net_name] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set value [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max]
    if {[string is double -strict $value]} {
      return $value
    }
  }
  return -1e30
}

set leaf_record {}
foreach name $new_flops {
  set inst [find_inst $name]
  lassign [dict get $place $name] x y
  set candidates $leaves
  if {[dict exists $gated_flops $name]} {
    set candidates {}
    foreach gate [dict get $gated_flops $name] {
      lappend candidates {*}[gated_leaves $gate]
    }
  }
  set by_distance {}
  foreach leaf $candidates {
    set leaf_name [lindex $leaf 0]
    if {[dict exists $leaf_use $leaf_name] && [dict get $leaf_use $leaf_name] >= $leaf_limit} continue
    lappend by_distance [list $leaf [expr {abs([lindex $leaf 1] - $x) + abs([lindex $leaf 2] - $y)}]]
  }
  if {[llength $by_distance] == 0} {
    error "no clock leaf left for $name"
  }
  set by_distance [lsort -real -index 1 $by_distance]
  set leaf ""
  set latest -1e30
  set qualified 0
  foreach entry $by_distance {
    lassign [leaf_slack [lindex $entry 0 0]] setup hold
    if {$setup < $leaf_setup_slack || $hold < $leaf_hold_slack} continue
    if {![dict exists $gated_flops $name]} {
      set leaf [lindex $entry 0]
      break
    }

    # Below a clock gate the register takes the end of a long S8 path, so of the nearest
    # qualified leaves it takes the one with the latest clock
    set arrival [leaf_arrival [lindex $entry 0 0]]
    if {$arrival > $latest} {
      set latest $arrival
      set leaf [lindex $entry 0]
    }
    if {[incr qualified] >= $gated_choices} break
  }
  if {$leaf eq ""} {
    set best -1e30
    foreach entry [lrange $by_distance 0 4] {
      lassign [leaf_slack [lindex $entry 0 0]] setup hold
      if {$setup > $best} {
        set best $setup
        set leaf [lindex $entry 0]
      }
    }
  }
  set leaf_name [lindex $leaf 0]
  dict incr leaf_use $leaf_name
  lassign [leaf_slack $leaf_name] setup hold
  lappend leaf_record [format "leaf %s %s setup %.1f hold %.1f clock %.1f" $name $leaf_name $setup $hold \
    [leaf_arrival $leaf_name]]
  [$inst findITerm CLK] connect [find_net $leaf_name]
  set neighbour [lindex [nearest $scan_flops $x $y] 0]
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
}

# Legal sites for the new cells only: every old cell is locked meanwhile
proc lock_old {} {
  foreach name [dict keys $::old_status] {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
}

proc unlock_old {} {
  dict for {name status} $::old_status {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus $status
    }
  }
}

lock_old
detailed_placement
unlock_old

# Scan: each new flop joins the chain of its band, ahead of the first old flop east of it. The
# chains are traced from their ports along SI, through the buffers and inverter pairs that
# release 1.0's repairs put on some of the links; a new flop goes in after those, so that none of
# them is left idle.
proc next_link {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SI"} {
      return [list si $iterm]
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return [list port $bterm]
    }
  }
  if {$depth > 6} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
      set found [next_link [[$inst findITerm Y] getNet] [expr {$depth + 1}]]
      if {$found ne ""} {
        return $found
      }
    }
  }
  return ""
}

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {1} {
    set link [next_link $net]
    if {$link eq ""} {
      error "chain $chain breaks after [llength $order] flops at net [$net getName]"
    }
    lassign $link kind term
    if {$kind eq "port"} {
      if {[$term getName] ne "scan_out\[$chain\]"} {
        error "chain $chain ends at [$term getName]"
      }
      break
    }
    lappend order [$term getInst]
    set net [[[$term getInst] findITerm QN] getNet]
  }
  lappend chains $order
}

set band_of {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  foreach inst [lindex $chains $chain] {
    dict set band_of [$inst getName] $chain
  }
}

foreach name $new_flops {
  set inst [find_inst $name]
  lassign [centre_of $inst] x y
  set chain [dict get $band_of [[lindex [nearest $scan_flops $x $y] 0] getName]]
  set order [lindex $chains $chain]

  set position 0
  for {set index 0} {$index < [llength $order]} {incr index} {
    if {[lindex [centre_of [lindex $order $index]] 0] <= $x} {
      set position [expr {$index + 1}]
    }
  }
  set output [$inst findITerm QN]
  if {[$output getNet] eq "NULL"} {
    $output connect [odb::dbNet_create $block [database_name ${name}_scan]]
  }
  if {$position < [llength $order]} {
    set after [[lindex $order $position] findITerm SI]
    set from [$after getNet]
    $after disconnect
    $after connect [$output getNet]
  } else {
    set port [$block findBTerm scan_out\[$chain\]]
    set from [$port getNet]
    $port disconnect
    $port connect [$output getNet]
  }
  [$inst findITerm SI] connect $from
  lset chains $chain [linsert $order $position $inst]
}

set record [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  puts $record [format "chain %d: %d flops, from %s to %s" $chain [llength $order] \
    [[lindex $order 0] getName] [[lindex $order end] getName]]
}
close $record

# Hold on the new paths, with new RVT buffers only. Old nets whose pins stay as they were, and
# every clock and scan enable net, are held untouched meanwhile, and no old cell may change its
# master.
set held {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  set clock [expr {[$net getSigType] eq "CLOCK" || [string match clknet_* $name]}]
  set unchanged [expr {[dict exists $old_pins $name] && [dict get $old_pins $name] eq [pin_set $net]}]
  if {$clock || $unchanged} {
    lappend held $net
  }
}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]]} {
    lappend held [[$inst findITerm SE] getNet]
  }
}
foreach net [lsort -unique $held] {
  $net setDoNotTouch 1
}
# New cells start at RVT and step one flavour faster, up to SLVT, where their worst slack lies under
# the setup guard of Vt recovery (specification, Vt recovery). Their own nets carry only pin loads
# here, and the final check runs on extracted wires.
set setup_guard 12.0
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

set vt_steps {}
for {set round 0} {$round < 2} {incr round} {
  set stepped 0
  foreach name $new_insts {
    set inst [$block findInst $name]
    if {[worst_pin_slack $name] >= $setup_guard} continue
    set master [[$inst getMaster] getName]
    if {![regexp {^(.+)_ASAP7_75t_(R|L)$} $master -> base flavour]} continue
    set target ${base}_ASAP7_75t_[dict get {R L L SL} $flavour]
    replace_cell [get_cells $name] [get_lib_cells */$target]
    lappend vt_steps "$name $master -> $target"
    incr stepped
  }
  if {$stepped == 0} break
}
puts "New cells stepped to a faster flavour: [llength $vt_steps]"

set_dont_use {*_ASAP7_75t_L *_ASAP7_75t_SL}

# The hold guard of Vt recovery (specification, Vt recovery), the flow's largest hold optimism
# against sign-off, since the new paths get no other margin
set eco_hold_margin 15

lock_old
repair_timing -hold -hold_margin $eco_hold_margin -max_utilization $max_utilization
detailed_placement
unlock_old
foreach net [lsort -unique $held] {
  $net setDoNotTouch 0
}

foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $old_master $name] && [dict get $old_master $name] ne [[$inst getMaster] getName]} {
    error "old cell $name changed its master"
  }
}
report_stage_timing eco1_placed

# Every new cell must be placed legally now
set unplaced {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
    lappend unplaced [$inst getName]
  }
}
if {[llength $unplaced]} {
  error "[llength $unplaced] cells unplaced, such as [lrange $unplaced 0 9]"
}

# Fill again, then the wires of every net whose pins changed go, for the router to draw anew
filler_placement $fill_cells
connect_supplies

set changed {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} continue
  if {![dict exists $old_pins $name] || [dict get $old_pins $name] ne [pin_set $net]} {
    lappend changed $name
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "Nets with changed pins: [llength $changed]"
global_route -end_incremental -congestion_report_file $report_dir/eco1_congestion.rpt

# Record of the change
set record [open $report_dir/eco1_edit.txt w]
set added 0
foreach inst [$block getInsts] {
  if {[regexp $fill_pattern [[$inst getMaster] getName]]} continue
  if {![dict exists $old_status [$inst getName]]} {
    lassign [centre_of $inst] x y
    puts $record [format "new %s %s at %.3f %.3f" [$inst getName] [[$inst getMaster] getName] [microns $x] [microns $y]]
    incr added
  }
}
foreach name $removed {
  puts $record "removed $name"
}
foreach line $leaf_record {
  puts $record $line
}
foreach step $vt_steps {
  puts $record "stepped $step"
}
foreach name $changed {
  puts $record "changed net $name"
}
puts $record "cells added: $added"
puts $record "cells removed: [llength $removed]"
puts $record "nets with changed pins: [llength $changed]"
close $record
puts "Cells added: $added, removed: [llength $removed]"

save_stage eco1_global_route
