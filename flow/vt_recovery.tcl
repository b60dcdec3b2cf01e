# Vt recovery on the routed design: cells step towards RVT by slack, judged on extracted wires

source flow/common.tcl
source scripts/vt_mix.tcl
set ::clock_tree_built 1
open_stage detail_route
set block [ord::get_db_block]
set db [ord::get_db]

# The swaps keep every wire, so one extraction serves all passes. Extraction here leaves the
# router's patches in place (the DEF before and after is the same), and the router's check in
# the final stage would show any that went missing.
# A derivative may read the wires as extracted from the routed DEF instead (FLOW_ROUTED_SPEF).
if {[info exists ::env(FLOW_ROUTED_SPEF)]} {
  read_spef $::env(FLOW_ROUTED_SPEF)
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/vt_recovery.spef
  read_spef $build_dir/vt_recovery.spef
}

# Guard margins on the flow's own extracted slack, derived in the specification (Vt recovery).
# An endpoint already under a guard before the swaps may lose at most the tolerance. Swapped
# flops load their clock leaves differently, which moves clock arrivals, and with them the
# reference of the port budgets, by a few hundredths of a ps that no single swap accounts for.
set setup_guard $vt_setup_guard
set hold_guard $vt_hold_guard
set slack_tolerance 0.1

# Expected delay increase of one step at SS, as a share of the cell's delay, and the passes:
# a cell steps only if its slack above the guard covers its own increase that many times over
set step_delay_ratio {SL 0.25 L 0.35}
set pass_factors {16 8 4 2 1 1 1 1 1 1}
set revert_rounds 30
set partial_rounds 3

proc box_shape {box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    set name [[$box getTechVia] getName]
  } elseif {[$layer getType] ni {ROUTING CUT MASTERSLICE}} {
    return ""
  } else {
    set name [$layer getName]
  }
  list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# Size, site, pins and routing obstructions of a master. Implant layers are left out, since
# they are what a threshold swap changes.
proc footprint {master} {
  set shape [list [$master getWidth] [$master getHeight] [[$master getSite] getName]]
  set pins {}
  foreach mterm [$master getMTerms] {
    set boxes {}
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes [box_shape $box]
      }
    }
    lappend pins [list [$mterm getName] [$mterm getIoType] [$mterm getSigType] [lsort $boxes]]
  }
  set obstructions {}
  foreach box [$master getObstructions] {
    set text [box_shape $box]
    if {$text ne ""} {
      lappend obstructions $text
    }
  }
  concat $shape [list [lsort -index 0 $pins] [lsort $obstructions]]
}

proc dont_use {name} {
  foreach pattern $::dont_use_cells {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# The master one step towards RVT, with the same footprint, a model and no dont_use; empty if none
array set next_step {}
set refused_footprints {}
proc next_master {name} {
  if {[info exists ::next_step($name)]} {
    return $::next_step($name)
  }
  set found ""
  if {[regexp {^(.+)_ASAP7_75t_(SL|L)$} $name -> base suffix]} {
    set target ${base}_ASAP7_75t_[dict get {SL L L R} $suffix]
    set master [$::db findMaster $name]
    set other [$::db findMaster $target]
    if {$other ne "NULL" && ![dont_use $target] && [llength [get_lib_cells -quiet */$target]]} {
      if {[footprint $master] eq [footprint $other]} {
        set found $target
      } else {
        lappend ::refused_footprints "$name $target"
      }
    }
  }
  set ::next_step($name) $found
  return $found
}

# Fixed cells: the clock tree as built, macros, physical-only cells, latches (scan lockups)
# and anything set dont_touch
set clock_cells [clock_tree_instances $block]

set candidates {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER} || [$inst isDoNotTouch]} continue
  if {[regexp {^(DHL|DLL)} $name] || [dict exists $clock_cells [$inst getName]]} continue
  if {[vt_flavour $name] eq ""} continue
  lappend candidates [get_cells [$inst getName]]
}

# Slack and delay of a cell: its worst pin slack over both corners, and its input to output
# delay at SS
proc cell_timing {cell} {
  set slack 1e30
  set latest_input -1e30
  set latest_output -1e30
  foreach pin [get_pins -of_objects $cell] {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack] && $pin_slack < $slack} {
      set slack $pin_slack
    }
    set arrival [get_property $pin arrival_max]
    if {![string is double -strict $arrival]} continue
    if {[get_property $pin direction] eq "output"} {
      set latest_output [expr {max($latest_output, $arrival)}]
    } else {
      set latest_input [expr {max($latest_input, $arrival)}]
    }
  }
  set delay [expr {$latest_output > -1e29 && $latest_input > -1e29 ? max(1.0, $latest_output - $latest_input) : 1.0}]
  list $slack $delay
}

# Endpoints under a guard, with their slack
proc endpoint_slacks {side guard} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $guard] {
    dict set found [get_full_name [get_property $end endpoint]] [get_property $end slack]
  }
  return $found
}

# Endpoints under their floor: the guard, or the slack before the swaps where that was lower
proc misses {side guard floors} {
  set found {}
  foreach end [find_timing_paths -path_delay $side -group_path_count 1000000 -endpoint_path_count 1 -slack_max $guard] {
    set name [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set floor $guard
    if {[dict exists $floors $name]} {
      set floor [expr {min($guard, [dict get $floors $name] - $::slack_tolerance)}]
    }
    if {$slack < $floor} {
      lappend found [list $end [expr {$floor - $slack}]]
    }
  }
  return $found
}

proc limit_violators {} {
  with_output_to_variable text { report_check_types -max_slew -max_capacitance -max_fanout -violators }
  set pins {}
  foreach line [split $text \n] {
    if {[string match "*(VIOLATED)*" $line]} {
      lappend pins [lindex $line 0]
    }
  }
  lsort -unique $pins
}

proc swap {name master} {
  replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
}

# A cell whose swap had to be undone twice keeps its flavour for good
set undo_limit 2
array set undone_count {}
array set refused {}
proc revert {name} {
  swap $name [dict get $::batch $name master]
  if {[incr ::undone_count($name)] >= $::undo_limit} {
    set ::refused($name) 1
  }
  dict unset ::batch $name
}

proc instances_on {end} {
  set names {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend names [get_full_name [get_property $pin instance]]
    }
  }
  lsort -unique $names
}

proc loads_on {end} {
  set names {}
  foreach point [get_property $end points] {
    set pin [get_property $point pin]
    if {[get_property $pin direction] ne "output"} continue
    set net [get_property $pin net]
    if {$net eq ""} continue
    foreach load [get_pins -quiet -of_objects $net] {
      if {![get_property $load is_port]} {
        lappend names [get_full_name [get_property $load instance]]
      }
    }
  }
  lsort -unique $names
}

# Cells in the fan-in of an endpoint. A swap off the path can still slow it, because a slower
# side input raises the output slew of the cell that it enters, and slew carries on down.
proc cone_of {end} {
  lmap cell [get_fanin -to [get_property $end endpoint] -only_cells] { get_full_name $cell }
}

# Registers beside the launching and capturing ones on their leaf nets. A swapped flop changes
# the load of its leaf, and so the clock arrival of its neighbours by a few hundredths of a ps.
proc clock_loads_on {end} {
  set names {}
  foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
    if {[get_property $pin is_port]} continue
    foreach clock_pin [get_pins -of_objects [get_property $pin instance]] {
      if {![get_property $clock_pin is_register_clock]} continue
      foreach load [get_pins -quiet -of_objects [get_property $clock_pin net]] {
        if {![get_property $load is_port]} {
          lappend names [get_full_name [get_property $load instance]]
        }
      }
    }
  }
  lsort -unique $names
}

proc swapped_of {names} {
  set found {}
  foreach name $names {
    if {[dict exists $::batch $name]} {
      lappend found $name
    }
  }
  return $found
}

# A setup miss undoes the swaps on its path, the largest expected increase first, until the
# miss is covered, and all of them once that has failed for a few rounds. A hold miss can come
# from a driver that a swap unloaded, or from a leaf whose load a swapped flop changed, so it
# undoes the swaps on its path, among the loads along it and beside its registers. A miss with
# none of these undoes the swaps in its fan-in, and a limit the swap of the failing pin's driver.
proc repair_misses {} {
  set counts [dict create setup 0 hold 0 limits 0]
  for {set round 0} {$round < $::revert_rounds} {incr round} {
    set undo {}
    foreach miss [misses max $::setup_guard $::setup_floors] {
      lassign $miss end deficit
      set order [lsort -real -decreasing -index 0 [lmap name [swapped_of [instances_on $end]] {
        list [dict get $::batch $name increase] $name
      }]]
      if {![llength $order]} {
        foreach name [swapped_of [concat [loads_on $end] [clock_loads_on $end] [cone_of $end]]] {
          dict set undo $name setup
        }
      }
      set covered 0.0
      foreach pair $order {
        lassign $pair increase name
        dict set undo $name setup
        set covered [expr {$covered + $increase}]
        if {$covered >= $deficit && $round < $::partial_rounds} break
      }
    }
    foreach miss [misses min $::hold_guard $::hold_floors] {
      set end [lindex $miss 0]
      set suspects [swapped_of [concat [instances_on $end] [loads_on $end] [clock_loads_on $end]]]
      if {![llength $suspects]} {
        set suspects [swapped_of [cone_of $end]]
      }
      foreach name $suspects {
        dict set undo $name hold
      }
    }
    foreach pin_name [limit_violators] {
      if {[dict exists $::limit_floor $pin_name]} continue
      foreach name [swapped_of [drivers_of $pin_name]] {
        dict set undo $name limits
      }
    }
    if {![dict size $undo]} {
      return $counts
    }
    dict for {name kind} $undo {
      revert $name
      dict incr counts $kind
    }
  }
  error "misses remain after $::revert_rounds rounds of undoing swaps"
}

proc drivers_of {pin_name} {
  set pin [get_pins $pin_name]
  if {[get_property $pin direction] eq "output"} {
    return [list [get_full_name [get_property $pin instance]]]
  }
  set drivers {}
  foreach other [get_pins -quiet -of_objects [get_property $pin net]] {
    if {[get_property $other direction] eq "output" && ![get_property $other is_port]} {
      lappend drivers [get_full_name [get_property $other instance]]
    }
  }
  return $drivers
}

# A release whose settings give clock_balance_skew first evens out its clock tree on the same
# wires (flow/clock_balance.tcl), and the floors below are taken on the balanced tree
if {[info exists clock_balance_skew]} {
  source flow/clock_balance.tcl
}

# Targets as they stand before the swaps
set setup_floors [endpoint_slacks max $setup_guard]
set hold_floors [endpoint_slacks min $hold_guard]
set limit_floor [dict create]
foreach pin_name [limit_violators] {
  dict set limit_floor $pin_name 1
}
set mix_before [vt_mix_of $block]
set timing_before [list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
puts "Vt recovery: [llength $candidates] candidates, [dict size $setup_floors] setup and\
  [dict size $hold_floors] hold endpoints under their guards"

# Passes
set pass_lines {}
set totals [dict create SL 0 L 0]
set last_steps [dict create]
set pass 0
foreach factor $pass_factors {
  incr pass
  set start [clock milliseconds]
  set batch [dict create]
  foreach cell $candidates {
    set name [get_full_name $cell]
    if {[info exists refused($name)]} continue
    set master [get_property $cell ref_name]
    set target [next_master $master]
    if {$target eq ""} continue
    lassign [cell_timing $cell] slack delay
    set from [expr {[string match *_SL $master] ? "SL" : "L"}]
    set increase [expr {[dict get $step_delay_ratio $from] * $delay}]
    if {$slack - $setup_guard > $factor * $increase} {
      dict set batch $name [dict create master $master increase $increase step $from]
    }
  }
  dict for {name step} $batch {
    swap $name [next_master [dict get $step master]]
  }
  set tried [dict size $batch]
  set undone [repair_misses]
  set steps [dict create SL 0 L 0]
  dict for {name step} $batch {
    dict incr steps [dict get $step step]
    dict incr totals [dict get $step step]
    dict set last_steps $name $step
  }
  set line [format "pass %d, factor %2d: %5d tried, %5d kept (SLVT to LVT %5d, LVT to RVT %5d),\
    undone for setup %d, hold %d, limits %d, %.0f s" $pass $factor $tried [dict size $batch] \
    [dict get $steps SL] [dict get $steps L] [dict get $undone setup] [dict get $undone hold] \
    [dict get $undone limits] [expr {([clock milliseconds] - $start) / 1000.0}]]
  puts $line
  lappend pass_lines $line
  if {$factor == 1 && [dict size $batch] == 0} break
}

# Judgement on a fresh extraction. Any miss found there undoes the last step of the cells
# concerned, as in the passes.
if {[info exists ::env(FLOW_ROUTED_SPEF)]} {
  read_spef $::env(FLOW_ROUTED_SPEF)
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/vt_recovery.spef
  read_spef $build_dir/vt_recovery.spef
}
# Behind a clock balance the constraints are read again on the extracted wires, as the sign-off
# reads them, so that the port budgets count from the register that it finds nearest the mean
# clock arrival. Read at the opening of a stage, before the wires, they can take another one.
if {[info exists clock_balance_skew]} {
  read_constraints
}
set batch $last_steps
set undone [repair_misses]
lappend pass_lines [format "after a fresh extraction: undone for setup %d, hold %d, limits %d" \
  [dict get $undone setup] [dict get $undone hold] [dict get $undone limits]]
dict for {name step} $last_steps {
  if {![dict exists $batch $name]} {
    dict incr totals [dict get $step step] -1
  }
}
set left [llength [concat [misses max $setup_guard $setup_floors] [misses min $hold_guard $hold_floors]]]
if {$left} {
  error "after the swaps $left endpoints miss their guard"
}

save_stage vt_recovery

# Reports
report_stage_timing vt_recovery
set mix_after [vt_mix_of $block]
set lines [list "Vt mix before recovery" {*}[vt_mix_lines $mix_before] "" \
  "Vt mix after recovery" {*}[vt_mix_lines $mix_after] "" \
  "Swaps kept: SLVT to LVT [dict get $totals SL], LVT to RVT [dict get $totals L]" {*}$pass_lines]
if {[llength $refused_footprints]} {
  lappend lines "Never swapped, footprints differ: [join $refused_footprints {, }]"
} else {
  lappend lines "Every step that was looked at keeps the footprint"
}
lappend lines "" [format "Guards on the flow's extracted slack: setup %.1f ps, hold %.1f ps" $setup_guard $hold_guard]
lappend lines [format "Before: setup worst slack at SS %.1f ps, hold worst slack at FF %.1f ps, at SS %.1f ps" {*}$timing_before]
lappend lines [format "After:  setup worst slack at SS %.1f ps, hold worst slack at FF %.1f ps, at SS %.1f ps" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
foreach {label side scene} {"Worst setup paths at SS" max slow "Worst hold paths at FF" min fast} {
  lappend lines "" "$label (start, end, slack)"
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 5 -endpoint_path_count 1] {
    lappend lines [format "  %s  %s  %.1f ps" [get_full_name [get_property $end startpoint]] \
      [get_full_name [get_property $end endpoint]] [get_property $end slack]]
  }
}
set report [open $report_dir/vt_recovery.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]

