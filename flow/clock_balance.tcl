# Clock balance on the routed design by threshold swaps of clock cells

# The tree builder balances on its own estimates, and on the extracted wires a zone can spread
# further than the clock plan allows. A swap keeps the footprint and every wire, so the one
# extraction read by Vt recovery serves each step, and each step is judged on the timer.

set balance_skew $clock_balance_skew
set balance_band $clock_balance_sram_band
set balance_rounds 40

# Clock tree: parents, registers below each cell, zones and SRAM pin paths
set clock_parent [dict create]
set cell_registers [dict create]
set register_zone [dict create]
set register_driver [dict create]
set sram_path [dict create]
proc walk_clock {net up} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master isBlock]} {
      dict set ::sram_path "$name/[[$iterm getMTerm] getName]" $up
      continue
    }
    if {[is_register_master [$master getName]]} {
      if {[[$iterm getMTerm] getName] ne "CLK"} continue
      foreach cell $up {
        dict lappend ::cell_registers $cell $name
      }
      dict set ::register_zone $name [zone_of $inst]
      dict set ::register_driver $name [lindex $up end]
      continue
    }
    if {[llength $up]} {
      dict set ::clock_parent $name [lindex $up end]
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        walk_clock [$output getNet] [concat $up [list $name]]
      }
    }
  }
}
walk_clock [[$block findBTerm clk] getNet] {}

# Hand-made trunk, zone drivers and SRAM branches stay
proc balance_fixed {name} {
  expr {[regexp {^clock_} $name] && ![regexp {^clock_sram_(pin|delay)} $name]}
}

# One threshold step of the same footprint, or empty
proc vt_step {name direction} {
  if {![regexp {^(.+)_ASAP7_75t_(SL|L|R)$} $name -> base suffix]} {
    return ""
  }
  set order {SL L R}
  set index [expr {[lsearch $order $suffix] + ($direction eq "faster" ? -1 : 1)}]
  if {$index < 0 || $index > 2} {
    return ""
  }
  set target ${base}_ASAP7_75t_[lindex $order $index]
  set other [$::db findMaster $target]
  # The kit's clock gates are kept out of synthesis and repair but for one, and the tree stage
  # sizes them against that list; here a gate may take its own size in another flavour.
  set listed [expr {[dont_use $target] && ![regexp {^ICG} $name]}]
  if {$other eq "NULL" || $listed || ![llength [get_lib_cells -quiet */$target]]} {
    return ""
  }
  if {[footprint [$::db findMaster $name]] ne [footprint $other]} {
    return ""
  }
  return $target
}

# Expected change of an SRAM pin step, as a share of the cell delay
set balance_ratio {faster {L 0.20 R 0.26} slower {SL 0.25 L 0.35}}

proc clock_cell_delay {name} {
  set input ""
  set output ""
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set time [get_property $pin arrival_max]
    if {![string is double -strict $time]} continue
    if {[get_property $pin direction] eq "output"} {
      set output $time
    } elseif {[get_full_name $pin] eq "$name/A" || [get_full_name $pin] eq "$name/CLK"} {
      set input $time
    }
  }
  if {$input eq "" || $output eq ""} {
    return 0.0
  }
  expr {max(0.0, $output - $input)}
}

proc register_arrivals {} {
  set arrivals [dict create]
  dict for {name zone} $::register_zone {
    set time [clock_arrival $name/CLK slow]
    if {$time eq ""} {
      error "clock balance: no clock arrival at $name/CLK"
    }
    dict set arrivals $name $time
  }
  return $arrivals
}

proc zone_times {arrivals zone} {
  set times {}
  dict for {name time} $arrivals {
    if {[dict get $::register_zone $name] eq $zone} {
      lappend times [list $time $name]
    }
  }
  lsort -real -index 0 $times
}

proc zone_skews {arrivals} {
  set skews [dict create]
  foreach zone {west centre east} {
    set times [zone_times $arrivals $zone]
    dict set skews $zone [expr {[lindex $times end 0] - [lindex $times 0 0]}]
  }
  return $skews
}

proc sram_leads {arrivals} {
  set mean [expr {[tcl::mathop::+ {*}[dict values $arrivals]] / [dict size $arrivals]}]
  set leads [dict create]
  foreach pin [dict keys $::sram_path] {
    dict set leads $pin [expr {$mean - [clock_arrival $pin slow]}]
  }
  return $leads
}

proc balance_swap {name master} {
  set cell [get_cells $name]
  set touch [[$::block findInst $name] isDoNotTouch]
  if {$touch} {
    unset_dont_touch $cell
  }
  replace_cell $cell [lindex [get_lib_cells */$master] 0]
  if {$touch} {
    set_dont_touch $cell
  }
}

# Clock cells above a register, driver first
proc clock_ancestors {register} {
  set cells {}
  if {![dict exists $::register_driver $register]} {
    return $cells
  }
  set cell [dict get $::register_driver $register]
  while {$cell ne ""} {
    lappend cells $cell
    set cell [expr {[dict exists $::clock_parent $cell] ? [dict get $::clock_parent $cell] : ""}]
  }
  return $cells
}

# The window of each zone: where its skew is over the aim, the span of the aim that holds most of
# its registers, or that starts at its earliest or ends at its latest register; otherwise the span
# in which its registers may move and keep the skew within it
proc zone_windows {arrivals {anchor most}} {
  set windows [dict create]
  foreach zone {west centre east} {
    set times [zone_times $arrivals $zone]
    set count [llength $times]
    set earliest [lindex $times 0 0]
    set latest [lindex $times end 0]
    if {$latest - $earliest <= $::balance_skew} {
      dict set windows $zone [list [expr {$latest - $::balance_skew}] [expr {$earliest + $::balance_skew}]]
      continue
    }
    if {$anchor eq "earliest"} {
      dict set windows $zone [list $earliest [expr {$earliest + $::balance_skew}]]
      continue
    } elseif {$anchor eq "latest"} {
      dict set windows $zone [list [expr {$latest - $::balance_skew}] $latest]
      continue
    }
    set most 0
    set low $earliest
    set upper 0
    for {set lower 0} {$lower < $count} {incr lower} {
      while {$upper < $count && [lindex $times $upper 0] <= [lindex $times $lower 0] + $::balance_skew} {
        incr upper
      }
      if {$upper - $lower > $most} {
        set most [expr {$upper - $lower}]
        set low [lindex $times $lower 0]
      }
    }
    dict set windows $zone [list $low [expr {$low + $::balance_skew}]]
  }
  return $windows
}

# Distance outside the zone's window
proc outside {windows name time} {
  lassign [dict get $windows [dict get $::register_zone $name]] low high
  expr {$time < $low ? $low - $time : ($time > $high ? $time - $high : 0.0)}
}

# Zone steps of one round, the cells above most tail registers first. Each is tried on the
# timer and kept only if no register moves further out of its window and the tail comes in.
proc zone_moves {arrivals windows} {
  set moves [dict create]
  set taken [dict create]
  foreach direction {faster slower} {
    set votes [dict create]
    dict for {name time} $arrivals {
      lassign [dict get $windows [dict get $::register_zone $name]] low high
      if {($direction eq "faster" && $time > $high) || ($direction eq "slower" && $time < $low)} {
        foreach cell [clock_ancestors $name] {
          dict incr votes $cell
        }
      }
    }
    set order [lsort -integer -decreasing -index 1 [lmap {cell votes_for} $votes { list $cell $votes_for }]]
    foreach entry $order {
      set cell [lindex $entry 0]
      if {[balance_fixed $cell] || [info exists ::balance_frozen($cell)] || [dict exists $taken $cell]} continue
      set master [get_property [get_cells $cell] ref_name]
      set target [vt_step $master $direction]
      if {$target eq ""} continue
      set registers [dict get $::cell_registers $cell]
      # No cell above or below one already taken
      set clash 0
      foreach other [clock_ancestors [lindex $registers 0]] {
        if {[dict exists $taken $other]} {
          set clash 1
          break
        }
      }
      foreach name $registers {
        if {[dict exists $taken "register $name"]} {
          set clash 1
          break
        }
      }
      if {$clash} continue
      balance_swap $cell $target
      set gain 0.0
      set worse 0
      foreach name $registers {
        set before [outside $windows $name [dict get $arrivals $name]]
        set after [outside $windows $name [clock_arrival $name/CLK slow]]
        if {$after > $before + 0.05} {
          set worse 1
          break
        }
        set gain [expr {$gain + $before - $after}]
      }
      if {$worse || $gain < 0.2} {
        balance_swap $cell $master
        continue
      }
      dict set taken $cell 1
      foreach name $registers {
        dict set taken "register $name" 1
      }
      dict set moves $cell [list $master $target $direction]
    }
  }
  return $moves
}

# SRAM pin steps, slowest own cell first
proc sram_moves {leads} {
  set moves [dict create]
  dict for {pin lead} $leads {
    set distance [expr {abs($lead - $::sram_clock_lead)}]
    if {$distance <= $::balance_band} continue
    set direction [expr {$lead < $::sram_clock_lead ? "faster" : "slower"}]
    set need [expr {$distance - $::balance_band}]
    set own {}
    foreach cell [dict get $::sram_path $pin] {
      if {[regexp {^clock_sram_(pin|delay)} $cell] && ![info exists ::balance_frozen($cell)]} {
        lappend own [list $cell [clock_cell_delay $cell]]
      }
    }
    set covered 0.0
    foreach entry [lsort -real -decreasing -index 1 $own] {
      lassign $entry cell delay
      set master [get_property [get_cells $cell] ref_name]
      set target [vt_step $master $direction]
      if {$target eq ""} continue
      regexp {_ASAP7_75t_(SL|L|R)$} $master -> flavour
      dict set moves $cell [list $master $target $direction]
      set covered [expr {$covered + [dict get $::balance_ratio $direction $flavour] * $delay}]
      if {$covered >= $need} break
    }
  }
  return $moves
}

# Swapped clock cells behind endpoints that fell under a guard
proc balance_suspects {moves} {
  set suspects [dict create]
  foreach {side guard floors} [list max $::setup_guard $::balance_setup_floors min $::hold_guard $::balance_hold_floors] {
    foreach miss [misses $side $guard $floors] {
      set end [lindex $miss 0]
      foreach pin [list [get_property $end startpoint] [get_property $end endpoint]] {
        if {[get_property $pin is_port]} continue
        set register [get_full_name [get_property $pin instance]]
        set cells [clock_ancestors $register]
        if {[dict exists $::sram_path $register/clk]} {
          set cells [dict get $::sram_path $register/clk]
        }
        foreach cell $cells {
          if {[dict exists $moves $cell]} {
            dict set suspects $cell $side
          }
        }
      }
    }
  }
  return $suspects
}

set balance_setup_floors [endpoint_slacks max $setup_guard]
set balance_hold_floors [endpoint_slacks min $hold_guard]
set balance_timing_before [list [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
set arrivals [register_arrivals]
set balance_skews_before [zone_skews $arrivals]
set balance_leads_before [sram_leads $arrivals]
array set balance_frozen {}
set balance_lines {}
set balance_kept [dict create faster 0 slower 0]
set balance_undone 0
set balance_overshoots 0
for {set round 1} {$round <= $balance_rounds} {incr round} {
  # Windows that hold the most registers first, then those at either end where these gave no step
  foreach anchor {most earliest latest} {
    set windows [zone_windows $arrivals $anchor]
    set moves [zone_moves $arrivals $windows]
    if {[dict size $moves]} break
  }
  set kind zones
  if {![dict size $moves]} {
    set moves [sram_moves [sram_leads $arrivals]]
    set kind "SRAM pins"
  }
  if {![dict size $moves]} break
  if {$kind ne "zones"} {
    dict for {cell move} $moves {
      balance_swap $cell [lindex $move 1]
    }
  }
  # The port budgets count from the registers' mean clock arrival, which the swaps move
  read_constraints
  # Undo what takes an endpoint under its guard, until none does
  set undone 0
  set overshoots 0
  while 1 {
    set suspects [balance_suspects $moves]
    if {![dict size $suspects]} break
    dict for {cell side} $suspects {
      balance_swap $cell [lindex [dict get $moves $cell] 0]
      dict unset moves $cell
      set balance_frozen($cell) 1
      incr undone
    }
  }
  # A step that took one of its registers further out of its zone's window, as its neighbours'
  # steps moved it too, is undone
  set now [register_arrivals]
  if {$kind eq "zones"} {
    dict for {cell move} $moves {
      foreach name [dict get $cell_registers $cell] {
        if {[outside $windows $name [dict get $now $name]] > [outside $windows $name [dict get $arrivals $name]] + 0.5} {
          balance_swap $cell [lindex $move 0]
          dict unset moves $cell
          set balance_frozen($cell) 1
          incr overshoots
          break
        }
      }
    }
    set now [register_arrivals]
  }
  set arrivals $now
  # A cell steps once in each direction at most
  dict for {cell move} $moves {
    set direction [lindex $move 2]
    if {[info exists balance_dir($cell)] && $balance_dir($cell) ne $direction} {
      set balance_frozen($cell) 1
    }
    set balance_dir($cell) $direction
    dict incr balance_kept $direction
  }
  incr balance_undone $undone
  incr balance_overshoots $overshoots
  set skews [zone_skews $arrivals]
  set line [format "round %2d, %-9s: %3d swaps kept, %2d undone for timing, %2d for overshoot; skews west %.1f, centre %.1f, east %.1f ps" \
    $round $kind [dict size $moves] $undone $overshoots {*}[dict values $skews]]
  puts $line
  lappend balance_lines $line
}

read_constraints
set balance_skews_after [zone_skews $arrivals]
set balance_leads_after [sram_leads $arrivals]
set lines [list "Clock balance by threshold swaps of clock cells, on the routed design's extracted wires" \
  [format "Aims at SS: zone skew up to %.1f ps, SRAM lead %.1f +- %.1f ps" $balance_skew $sram_clock_lead $balance_band] \
  [format "Zone skews before: west %.1f, centre %.1f, east %.1f ps" {*}[dict values $balance_skews_before]] \
  [format "Zone skews after:  west %.1f, centre %.1f, east %.1f ps" {*}[dict values $balance_skews_after]] \
  [format "Swaps kept: %d towards SLVT, %d towards RVT; %d undone for timing, %d for overshoot" \
    [dict get $balance_kept faster] [dict get $balance_kept slower] $balance_undone $balance_overshoots] \
  {*}$balance_lines "" [format "  %-62s %9s %9s" "SRAM clock pin" "lead before" "after"]]
foreach pin [dict keys $sram_path] {
  lappend lines [format "  %-62s %9.1f %9.1f" $pin [dict get $balance_leads_before $pin] [dict get $balance_leads_after $pin]]
}
lappend lines "" [format "Before: setup worst slack at SS %.1f ps, hold worst slack at FF %.1f ps, at SS %.1f ps" {*}$balance_timing_before]
lappend lines [format "After:  setup worst slack at SS %.1f ps, hold worst slack at FF %.1f ps, at SS %.1f ps" \
  [worst_slack -max -scene slow] [worst_slack -min -scene fast] [worst_slack -min -scene slow]]
set report [open $report_dir/clock_balance.txt w]
puts $report [join $lines \n]
close $report
puts [join $lines \n]
