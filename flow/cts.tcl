# Clock tree: a trunk from the north pin, a tree for each zone, and the SRAM clocks fed early

source flow/common.tcl
open_stage detail_place
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

# The SRAM clock gates leave the clock net, so that the zone trees don't balance them with the
# registers. They come back on a branch of their own once the trees stand.
set sram_gates [sram_clock_gates]
set sram_pins [dict create]
foreach gate $sram_gates {
  set net [[$gate findITerm GCLK] getNet]
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
      dict set sram_pins $gate "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  [$gate findITerm CLK] disconnect
}
puts "SRAM clock gates taken off the clock: [llength $sram_gates]"

proc centre_of {insts} {
  set x 0.0
  set y 0.0
  foreach inst $insts {
    set box [$inst getBBox]
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0}]
  }
  list [microns [expr {$x / [llength $insts]}]] [microns [expr {$y / [llength $insts]}]]
}

proc pin_name {iterm} {
  string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
}

# Clock gates whose few registers lie apart (clock_leaf_gate_split) get a copy for each cluster of
# them within the leaf span, on the same clock, enable and test enable, so that each can drive its
# registers as a leaf. A gate that kept a tree behind it arrived up to 45 ps after the leaf gates
# of its zone.
if {$clock_leaf_gate_fanout > 0 && [info exists clock_leaf_gate_split] && $clock_leaf_gate_split} {
  set span_limit [dbu $clock_leaf_gate_span]
  set copies 0
  set joined 0
  set copies_by_function [dict create]
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    set gate [$iterm getInst]
    if {[$iterm isOutputSignal] || ![regexp {^ICG} [[$gate getMaster] getName]]} continue
    if {[info exists clock_leaf_gates_in_guides] && !$clock_leaf_gates_in_guides && [$gate getRegion] ne "NULL"} {
      continue
    }
    set gated [[$gate findITerm GCLK] getNet]
    set loads {}
    foreach load [$gated getITerms] {
      if {[$load isOutputSignal]} continue
      set box [[$load getInst] getBBox]
      lappend loads [list [$box xMin] [$box yMin] $load]
    }
    if {[llength $loads] < 2 || [llength $loads] > $clock_leaf_gate_fanout} continue

    # Clusters from west to east, each within the span
    set clusters {}
    set cluster {}
    foreach entry [lsort -integer -index 0 $loads] {
      set trial [concat $cluster [list $entry]]
      set xs [lmap item $trial { lindex $item 0 }]
      set ys [lmap item $trial { lindex $item 1 }]
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[llength $cluster] && $span > $span_limit} {
        lappend clusters $cluster
        set trial [list $entry]
      }
      set cluster $trial
    }
    lappend clusters $cluster

    # A copy of a gate with the same clock, enable and test enable takes a cluster within its span
    # while it has room. Two such copies in a full channel between macros left one of them 39 um
    # from its registers, 24 ps late.
    set function [lmap pin {CLK ENA SE} { [[$gate findITerm $pin] getNet] getName }]
    set index 0
    foreach cluster [lrange $clusters 1 end] {
      lassign [lindex $cluster 0] x y
      set host -1
      if {[dict exists $copies_by_function $function]} {
        set candidates [dict get $copies_by_function $function]
        for {set i 0} {$i < [llength $candidates]} {incr i} {
          lassign [lindex $candidates $i] net host_x host_y count
          if {abs($host_x - $x) + abs($host_y - $y) <= $span_limit
              && $count + [llength $cluster] <= $clock_leaf_gate_fanout} {
            set host $i
            break
          }
        }
      }
      if {$host >= 0} {
        foreach entry $cluster {
          set load [lindex $entry 2]
          $load disconnect
          $load connect $net
        }
        lset candidates $host 3 [expr {$count + [llength $cluster]}]
        dict set copies_by_function $function $candidates
        incr joined
        continue
      }

      incr index
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_c$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[$gated getName]_c$index"]
      [$copy findITerm GCLK] connect $net
      foreach entry $cluster {
        set load [lindex $entry 2]
        $load disconnect
        $load connect $net
      }
      $copy setLocation $x $y
      $copy setPlacementStatus PLACED
      dict lappend copies_by_function $function [list $net $x $y [llength $cluster]]
      incr copies
    }
  }
  puts "Clock gate copies for apart registers: $copies, clusters joined to an equivalent copy: $joined"
}

# Clock sinks by zone: clock gates and the few free-running registers
set clock_net [[$block findBTerm clk] getNet]
set zone_sinks [dict create west {} centre {} east {}]
foreach iterm [$clock_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  dict lappend zone_sinks [zone_of [$iterm getInst]] $iterm
}

# Root at the middle of the strip below the clock pin, driving the trunk east and west
set die [$block getDieArea]
set core [$block getCoreArea]
set root_location [list [microns [expr {([$die xMin] + [$die xMax]) / 2}]] [microns [expr {([$core yMin] + [$core yMax]) / 2}]]]
set root [insert_buffer -net clk -buffer_cell $clock_root_buffer -location $root_location \
  -buffer_name clock_root -net_name clock_trunk]
set trunk_net [get_full_name [get_nets -of_objects [get_pins [get_full_name $root]/Y]]]

# A driver at the centre of each zone's sinks, on the trunk
set zone_drivers [dict create]
dict for {zone iterms} $zone_sinks {
  set location [centre_of [lmap iterm $iterms { $iterm getInst }]]
  set driver [insert_buffer -load_pins [lmap iterm $iterms { pin_name $iterm }] -buffer_cell $clock_zone_buffer \
    -location $location -buffer_name clock_$zone -net_name clock_$zone]
  dict set zone_drivers $zone [$block findInst [get_full_name $driver]]
  puts [format "Zone %s: %d sinks, driver at %.1f %.1f um" $zone [llength $iterms] {*}$location]
}

# Each zone's tree is built as a clock of its own, so that the builder balances its gated and
# free branches without reaching back into the trunk. The zone clocks go once the trees stand.
dict for {zone driver} $zone_drivers {
  create_clock -name clock_$zone -period $period [get_pins [$driver getName]/Y]
}
set_cts_config -skip_nets [list clk $trunk_net]

# Clock gates as leaves (clock_leaf_gate_fanout above 0): a gate whose few registers lie close
# together drives them itself, in place of a leaf buffer of its own behind it.
if {$clock_leaf_gate_fanout > 0} {
  set leaf_gates {}
  foreach iterm [concat {*}[dict values $zone_sinks]] {
    set gate [$iterm getInst]
    if {![regexp {^ICG} [[$gate getMaster] getName]]} continue
    if {[info exists clock_leaf_gates_in_guides] && !$clock_leaf_gates_in_guides && [$gate getRegion] ne "NULL"} {
      continue
    }
    set loads [lmap load [[[$gate findITerm GCLK] getNet] getITerms] {
      if {[$load isOutputSignal]} continue
      $load getInst
    }]
    if {[llength $loads] == 0 || [llength $loads] > $clock_leaf_gate_fanout} continue
    set xs [lmap load $loads { [$load getBBox] xMin }]
    set ys [lmap load $loads { [$load getBBox] yMin }]
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[microns $span] > $clock_leaf_gate_span} continue
    lappend leaf_gates [$gate getName]

    # The gate moves to the middle of its registers, where detailed placement finds it a site
    set x [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2}]
    set y [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2}]
    $gate setLocation $x $y
  }
  set_cts_config -leaf_gates [get_cells $leaf_gates]
  puts "Clock gates as leaves: [llength $leaf_gates]"
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer

# Each leaf gate takes the smallest size whose edge at its registers is within
# clock_leaf_gate_slew at the slow corner. The tree is then built again, so that it balances the
# gates at their new sizes.
if {$clock_leaf_gate_fanout > 0} {
  estimate_parasitics -placement
  set sizes [dict create]
  foreach name $leaf_gates {
    set gate [$block findInst $name]
    foreach size $clock_leaf_gate_sizes {
      $gate swapMaster [[ord::get_db] findMaster $size]
      if {[get_property [get_pins -of_objects [get_cells $name] -filter "direction==output"] slew_max] \
          <= $clock_leaf_gate_slew} break
    }
    dict incr sizes [[$gate getMaster] getName]
  }
  puts "Leaf gate sizes: $sizes"

  # A gate that seldom opens pays for a larger size on every clock edge. Such a gate keeps the
  # smallest size and stays a leaf, with a slower edge, since the list of leaf gates only grows.
  if {[info exists clock_leaf_gate_quiet] && [llength $clock_leaf_gate_quiet]} {
    set smallest [lindex $clock_leaf_gate_sizes 0]
    set quiet {}
    foreach name $leaf_gates {
      set gate [$block findInst $name]
      if {[[$gate getMaster] getName] eq $smallest} continue
      set quiet_loads 0
      set loads 0
      foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isOutputSignal]} continue
        incr loads
        foreach prefix $clock_leaf_gate_quiet {
          if {[string first $prefix [[$load getInst] getName]] == 0} {
            incr quiet_loads
            break
          }
        }
      }
      if {$loads && $quiet_loads == $loads} {
        $gate swapMaster [[ord::get_db] findMaster $smallest]
        lappend quiet $name
      }
    }
    set busy {}
    foreach name $leaf_gates {
      if {$name ni $quiet} {
        lappend busy $name
      }
    }
    set leaf_gates $busy
    set_cts_config -leaf_gates [get_cells $leaf_gates]
    puts "Quiet leaf gates kept at the smallest size: [llength $quiet]"
  }
  clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer
}
foreach zone [dict keys $zone_drivers] {
  delete_clock [get_clocks clock_$zone]
}
set_propagated_clock [get_clocks clk]

# SRAM clock branch: in each zone one buffer off the trunk, ahead of the zone driver, feeds the
# zone's SRAM gates. An ICGx1 alone takes over 180 ps to drive the 25 fF of an SRAM clock pin at
# the slow corner, so each gate drives its pin through a buffer of its own.
dict for {zone driver} $zone_drivers {
  set gates [lmap gate $sram_gates { if {[zone_of $gate] eq $zone} { set gate } else continue }]
  if {![llength $gates]} continue
  set trunk [[$driver findITerm A] getNet]
  foreach gate $gates {
    [$gate findITerm CLK] connect $trunk
  }

  insert_buffer -load_pins [lmap gate $gates { string cat [$gate getName] /CLK }] \
    -buffer_cell $sram_branch_buffer -location [centre_of $gates] -buffer_name clock_sram_$zone -net_name clock_sram_$zone
}
foreach gate $sram_gates {
  set box [$gate getBBox]
  insert_buffer -net [[[$gate findITerm GCLK] getNet] getName] -buffer_cell $sram_clock_buffer \
    -location [list [microns [$box xMin]] [microns [$box yMin]]] -buffer_name clock_sram_pin -net_name clock_sram_pin
}
detailed_placement

# Trunk from the pin to the zone drivers, under a wide rule
proc trunk_nets {net zone_drivers} {
  set found [list $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {$inst in [dict values $zone_drivers] || [regexp {^clock_sram} [$inst getName]]} continue
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend found {*}[trunk_nets [[$inst findITerm Y] getNet] $zone_drivers]
    }
  }
  return $found
}

create_ndr -name clock_trunk -width $clock_trunk_width -spacing $clock_trunk_spacing
set trunk [trunk_nets $clock_net $zone_drivers]
foreach net $trunk {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "Trunk nets: [lmap net $trunk { $net getName }]"

# The trunk's delay depends on its route far more than a placement estimate shows, so the tree is
# balanced on global routes.
proc route_estimates {} {
  global_route
  estimate_parasitics -global_routing
}
route_estimates

# Mean arrival at the slow corner of the registers below a zone driver
proc zone_mean {driver} {
  set times {}
  foreach pin [tree_registers [[$driver findITerm Y] getNet]] {
    set time [clock_arrival $pin slow]
    if {$time ne ""} {
      lappend times $time
    }
  }
  expr {[tcl::mathop::+ {*}$times] / [llength $times]}
}

proc zone_means {zone_drivers} {
  dict map {zone driver} $zone_drivers { zone_mean $driver }
}

# Zones balanced to the latest one with small buffers in front of the earlier zone drivers
set added 0
while 1 {
  set means [zone_means $zone_drivers]
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  puts "Zone means at SS (ps): $means"
  set early {}
  dict for {zone mean} $means {
    if {$latest - $mean > $clock_zone_tolerance} {
      lappend early $zone
    }
  }
  if {![llength $early] || $added >= 12} break
  foreach zone $early {
    set driver [dict get $zone_drivers $zone]
    set box [$driver getBBox]
    insert_buffer -load_pins [list [$driver getName]/A] -buffer_cell $clock_delay_buffer \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name clock_${zone}_delay -net_name clock_${zone}_delay
    incr added
  }
  route_estimates
}
puts "Zone balance buffers: $added"

# The rest is evened out by the size of each zone driver, which drives only its tree's root
set means [zone_means $zone_drivers]
set latest [tcl::mathfunc::max {*}[dict values $means]]
dict for {zone driver} $zone_drivers {
  set best [list [[$driver getMaster] getName] [dict get $means $zone]]
  foreach size $clock_zone_sizes {
    $driver swapMaster [[ord::get_db] findMaster $size]
    estimate_parasitics -global_routing
    set mean [zone_mean $driver]
    if {abs($mean - $latest) < abs([lindex $best 1] - $latest)} {
      set best [list $size $mean]
    }
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  puts [format "Zone %s driver %s, mean %.1f ps" $zone {*}$best]
}
route_estimates

# Each SRAM clock pin leads the register mean by sram_tree_lead at the slow corner, made up by
# small buffers in front of its gate.
set times [lmap pin [tree_registers $clock_net] { clock_arrival $pin slow }]
set register_mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
set sram_target [expr {$register_mean - $sram_tree_lead}]
puts [format "Register mean at SS %.1f ps, SRAM clock target %.1f ps" $register_mean $sram_target]
foreach gate $sram_gates {
  set macro_pin [dict get $sram_pins $gate]
  set arrival [clock_arrival $macro_pin slow]
  set box [$gate getBBox]
  for {set count 0} {$count < 8 && $sram_target - $arrival > $sram_clock_tolerance} {incr count} {
    insert_buffer -load_pins [list [$gate getName]/CLK] -buffer_cell $clock_delay_buffer \
      -location [list [microns [$box xMin]] [microns [$box yMin]]] \
      -buffer_name clock_sram_delay -net_name clock_sram_delay
    route_estimates
    set arrival [clock_arrival $macro_pin slow]
  }
  puts [format "%s: %.1f ps, %.1f ps ahead of the register mean" $macro_pin $arrival [expr {$register_mean - $arrival}]]
}

# Repairs leave the hand-made part of the tree as it is
foreach inst [$block getInsts] {
  if {[regexp {^clock_} [$inst getName]]} {
    set_dont_touch [get_cells [$inst getName]]
  }
}

detailed_placement
connect_supplies
route_estimates
puts "Zone means at SS (ps): [zone_means $zone_drivers]"
save_stage cts
