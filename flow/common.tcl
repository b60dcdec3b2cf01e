# Steps common to the layout stages

# A derivative names its own settings, which start from these
if {[info exists ::env(FLOW_SETTINGS)]} {
  source $::env(FLOW_SETTINGS)
} else {
  source flow/settings.tcl
}

set build_dir $::env(FLOW_BUILD)
set report_dir $build_dir/reports
file mkdir $report_dir

proc read_physical {} {
  read_lef $::tech_lef
  foreach lef [concat $::cell_lefs $::macro_lefs] {
    read_lef $lef
  }
}

# Slow and fast corners, each with the macros' typical view
proc read_libraries {} {
  define_corners slow fast
  foreach file [concat $::slow_libs $::macro_libs] {
    read_liberty -corner slow $file
  }
  foreach file [concat $::fast_libs $::macro_libs] {
    read_liberty -corner fast $file
  }
}

proc read_constraints {} {
  read_sdc_strict $::func_sdc

  # The flow leaves scan_en free, so that scan_en gets its buffer tree and repairs see the shift
  # paths too. Sign-off holds it by case analysis in each mode.
  unset_case_analysis [get_ports scan_en]

  set_wire_values
  set_dont_use $::dont_use_cells
  if {[tree_built]} {
    set_propagated_clock [all_clocks]
  }

  # A speed grade may steer the repairs of every stage through a hook of the layout tool
  if {[info exists ::env(FLOW_GRADE_HOOK)]} {
    source $::env(FLOW_GRADE_HOOK)
  }
}

# Wire values for estimates. The platform prices clock wires at 51 ohm/um, and the tree is routed
# on M5 and above, which have under 20. A hook of the layout tool, named by FLOW_HOOK, may refine
# the estimates further.
proc set_wire_values {} {
  source $::rc_script
  set_wire_rc -clock -layer $::clock_wire_layer
  if {[info exists ::env(FLOW_HOOK)]} {
    source $::env(FLOW_HOOK)
  }
}

proc tree_built {} {
  expr {[info exists ::clock_tree_built] && $::clock_tree_built}
}

# An SDC whose patterns or exceptions match nothing stops the stage
proc read_sdc_strict {file args} {
  with_output_to_variable text { read_sdc {*}$args $file }
  puts -nonewline $text
  set misses [lsearch -all -inline -regexp [split $text \n] {not found|does nothing|matches nothing|STA-0[0-9]+}]
  if {[llength $misses]} {
    error "$file: [llength $misses] constraints match nothing:\n[join $misses \n]"
  }
}

proc set_layers {} {
  set_routing_layers -signal $::min_routing_layer-$::max_routing_layer \
    -clock $::min_clock_layer-$::max_routing_layer
}

# Behind the tree the port budgets count from the registers' mean clock arrival, so wires are
# estimated before the constraints are read.
proc open_stage {name} {
  read_libraries
  read_db $::build_dir/$name.odb
  if {[tree_built]} {
    set_wire_values
    estimate_parasitics -placement
  }
  read_constraints
  set_layers
}

proc save_stage {name} {
  write_db $::build_dir/$name.odb
}

proc microns {dbu} {
  expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
  expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}
}

# Instances of a block master, sorted by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }
}

# A tie cell whose net no longer has a load goes, with its net
proc remove_idle_tie {net} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      return
    }
  }
  if {[llength [$net getBTerms]]} return
  if {$driver ne "" && [regexp {^TIE} [[$driver getMaster] getName]]} {
    odb::dbInst_destroy $driver
  }
  odb::dbNet_destroy $net
}

# A net left without loads loses its driving buffer and that buffer's idle tie, or its tie cell
proc remove_idle_driver {net} {
  if {[llength [$net getBTerms]]} return
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} return
    lappend drivers [$iterm getInst]
  }
  foreach inst $drivers {
    set master [[$inst getMaster] getName]
    if {[regexp {^BUF} $master]} {
      set input [[$inst findITerm A] getNet]
      odb::dbInst_destroy $inst
      if {$input ne "NULL"} {
        remove_idle_tie $input
      }
    } elseif {[regexp {^TIE} $master]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $net
}

proc connect_supplies {} {
  add_global_connection -net VDD -pin_pattern {^VDD$} -power
  add_global_connection -net VSS -pin_pattern {^VSS$} -ground
  global_connect
}

# Every endpoint and port under a constraint
proc check_constraints {report} {
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock -generated_clocks
  }
  set file [open $report w]
  puts -nonewline $file $text
  close $file
  set misses [lsearch -all -inline -regexp [split $text \n] {^Warning}]
  if {[llength $misses]} {
    error "constraints leave gaps (see $report):\n[join $misses \n]"
  }
}

# Macros inside the core, on the grid, unturned, apart by their keep-outs and held in place
proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[$block getTech] getManufacturingGrid]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro $name is not fixed ([$inst getPlacementStatus])"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macro $name lies outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      error "macro $name is off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY MX R180}} {
      error "macro $name is turned ([$inst getOrient])"
    }
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
      error "macro $name has no keep-out"
    }
    lappend macros [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$halo xMin]]
  }
  foreach one $macros {
    lassign $one name x0 y0 x1 y1 margin
    foreach other $macros {
      lassign $other other_name ox0 oy0 ox1 oy1
      if {$other_name eq $name} continue

      # Macros of a derivative that abuts them (copy_macros) may touch side to side, at equal heights
      if {[info exists ::copy_macros]} {
        if {$x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1} {
          error "macro $name overlaps $other_name"
        }
        if {($x1 == $ox0 || $ox1 == $x0) && $y0 == $oy0 && $y1 == $oy1} continue
      }
      if {$x0 - $margin < $ox1 && $ox0 < $x1 + $margin && $y0 - $margin < $oy1 && $oy0 < $y1 + $margin} {
        error "macro $name reaches into the keep-out of $other_name"
      }
    }
  }
  puts "Macros: [llength $macros] legal"
}

# Every supply pin on its net, and each net in one piece
proc check_supplies {} {
  set open {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      set type [$iterm getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set expected [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $expected} {
        lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $open]} {
    error "[llength $open] supply pins off their net, such as [lrange $open 0 9]"
  }
  foreach net {VDD VSS} {
    check_power_grid -net $net -error_file $::report_dir/grid_$net.rpt
  }
}

# Zone of an instance by its centre: west wing, centre or east wing
proc zone_of {inst} {
  if {[info exists ::clock_unit_zones]} {
    set zone [unit_zone $inst]
    if {$zone ne ""} {
      return $zone
    }
  }
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set box [$inst getBBox]
  set fraction [expr {(([$box xMin] + [$box xMax]) / 2.0 - [$core xMin]) / double([$core xMax] - [$core xMin])}]
  if {$fraction < $::west_wing_end} {
    return west
  } elseif {$fraction > $::east_wing_start} {
    return east
  }
  return centre
}

# Zone of a cell by its unit (clock_unit_zones: name prefixes and their zone), else empty. A clock
# gate takes the zone of most of its registers, since synthesis names gates by number only.
proc unit_zone {inst} {
  set name [$inst getName]
  if {[regexp {^ICG} [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set votes [dict create]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      dict incr votes [unit_zone [$iterm getInst]]
    }
    set best ""
    set most 0
    dict for {zone count} $votes {
      if {$count > $most} {
        set best $zone
        set most $count
      }
    }
    return $best
  }
  foreach {prefix zone} $::clock_unit_zones {
    if {[string first $prefix $name] == 0} {
      return $zone
    }
  }
  return ""
}

# Clock gates in front of the SRAM clock pins
proc sram_clock_gates {} {
  set gates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend gates $inst
        break
      }
    }
  }
  return $gates
}

# Rising clock arrival at a pin, midway between early and late, in ps; empty if none reaches it
proc clock_arrival {pin scene {clock clk}} {
  with_output_to_variable text { report_arrival -scene $scene -digits 3 $pin }
  if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return ""
}

# Register clock pins below a clock net, through buffers, inverters and clock gates
proc tree_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set name [$master getName]
    if {[regexp {^(BUF|INV|ICG)} $name]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[tree_registers [$output getNet]]
        }
      }
    } elseif {[$master isSequential]} {
      lappend found "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
  return $found
}

# Setup at the slow corner and hold at the fast one, with the worst paths and limits
proc report_stage_timing {stage} {
  set lines [list \
    "setup WNS at SS (ps)" [format %.1f [expr {min(0, [worst_slack -max -scene slow])}]] \
    "setup TNS at SS (ps)" [format %.1f [total_negative_slack -max -scene slow]] \
    "setup worst slack at SS (ps)" [format %.1f [worst_slack -max -scene slow]] \
    "setup worst slack at FF (ps)" [format %.1f [worst_slack -max -scene fast]] \
    "hold worst slack at FF (ps)" [format %.1f [worst_slack -min -scene fast]] \
    "hold TNS at FF (ps)" [format %.1f [total_negative_slack -min -scene fast]] \
    "hold worst slack at SS (ps)" [format %.1f [worst_slack -min -scene slow]]]
  set file [open $::report_dir/${stage}_timing.txt w]
  foreach {label value} $lines {
    puts $file "$label: $value"
    puts "$label: $value"
  }
  close $file
  report_checks -path_delay max -scenes slow -group_path_count 20 -fields {slew capacitance fanout} > $::report_dir/${stage}_setup_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 > $::report_dir/${stage}_hold_paths.txt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::report_dir/${stage}_limits.txt
  report_design_area > $::report_dir/${stage}_area.txt
  if {[tree_built]} {
    file delete $::report_dir/${stage}_clock.txt
    foreach scene {slow fast} {
      report_clock_skew -scenes $scene >> $::report_dir/${stage}_clock.txt
      report_clock_latency -scenes $scene >> $::report_dir/${stage}_clock.txt
    }
  }
}
