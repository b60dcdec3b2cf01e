# Clock figures of a built tree: insertion and skew by zone at both corners, and the SRAM clocks' lead

source flow/common.tcl
set ::clock_tree_built 1
set stage $::env(CLOCK_STAGE)
read_libraries
read_db $build_dir/$stage.odb
set block [ord::get_db_block]

# A clock port that reaches registers or clock gates with no buffer between has no tree
set port_net [[$block findBTerm clk] getNet]
set bare {}
foreach iterm [$port_net getITerms] {
  set master [[$iterm getInst] getMaster]
  if {[$master isSequential] || [$master isBlock]} {
    lappend bare [[$iterm getInst] getName]
  }
}
if {[llength $bare]} {
  error "$stage.odb has no clock tree: the clock port drives [llength $bare] sinks, such as [lrange $bare 0 4]"
}

# Extracted wires on a routed design, else estimates from global routes, which the trunk needs.
# The constraints come first, so that global routing knows the clock nets.
read_constraints
set_layers
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed && [info exists ::env(FLOW_ROUTED_SPEF)]} {
  read_spef $::env(FLOW_ROUTED_SPEF)
} elseif {$routed} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $report_dir/clock_$stage.spef
  read_spef $report_dir/clock_$stage.spef
  file delete $report_dir/clock_$stage.spef
} else {
  global_route
  estimate_parasitics -global_routing
}

# Registers by zone, and the macros' clock pins
set registers {}
set macro_pins {}
set unit_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend macro_pins "[$inst getName]/clk"
  } elseif {[$master isSequential] && ![regexp {^ICG} [$master getName]]} {
    lappend registers [list "[$inst getName]/CLK" [zone_of $inst]]
    if {[info exists clock_unit_zones] && [unit_zone $inst] ne ""} {
      lappend unit_registers "[$inst getName]/CLK" [microns [[$inst getBBox] xMin]]
    }
  }
}

set lines {}
set misses {}
foreach scene {slow fast} {
  set by_zone [dict create west {} centre {} east {}]
  set all {}
  foreach entry $registers {
    lassign $entry pin zone
    set time [clock_arrival $pin $scene]
    if {$time eq ""} {
      error "no clock arrival at $pin at the $scene corner"
    }
    dict lappend by_zone $zone $time
    lappend all $time
  }
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  lappend lines [format "%s corner: %d registers, mean arrival %.1f ps" $scene [llength $all] $mean]
  lappend lines [format "  %-8s %9s %9s %9s %9s %9s" zone registers earliest mean latest skew]
  dict for {zone times} $by_zone {
    if {![llength $times]} {
      error "no registers in the $zone zone"
    }
    set earliest [tcl::mathfunc::min {*}$times]
    set latest [tcl::mathfunc::max {*}$times]
    set skew [expr {$latest - $earliest}]
    lappend lines [format "  %-8s %9d %9.1f %9.1f %9.1f %9.1f" $zone [llength $times] $earliest \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] $latest $skew]
    if {$scene eq "slow" && $latest > $clock_max_insertion - $clock_spare} {
      lappend misses [format "%s insertion %.1f ps over %.0f ps less %.0f ps" $zone $latest $clock_max_insertion $clock_spare]
    }
    if {$scene eq "slow" && $skew > $clock_max_zone_skew - $clock_spare} {
      lappend misses [format "%s skew %.1f ps over %.0f ps less %.0f ps" $zone $skew $clock_max_zone_skew $clock_spare]
    }
  }

  # Registers zoned by their unit, such as the adaptation loop's, wherever they are placed
  if {[llength $unit_registers]} {
    set times [lmap {pin x} $unit_registers { clock_arrival $pin $scene }]
    set xs [lmap {pin x} $unit_registers { set x }]
    lappend lines [format "  zoned by unit: %d registers placed from %.1f to %.1f um, arrivals %.1f to %.1f ps, skew %.1f ps" \
      [llength $times] [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::min {*}$times] \
      [tcl::mathfunc::max {*}$times] [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]]
  }

  # The SRAM clock pins lead the register mean on purpose
  lappend lines [format "  %-62s %9s %9s" "SRAM clock pin" arrival lead]
  foreach pin $macro_pins {
    set time [clock_arrival $pin $scene]
    if {$time eq ""} {
      error "no clock arrival at $pin at the $scene corner"
    }
    set lead [expr {$mean - $time}]
    lappend lines [format "  %-62s %9.1f %9.1f" $pin $time $lead]
    if {$scene eq "slow" && abs($lead - $sram_clock_lead) > $sram_lead_tolerance - $clock_spare} {
      lappend misses [format "%s leads by %.1f ps, not %.0f +- %.0f ps less %.0f ps" $pin $lead $sram_clock_lead \
        $sram_lead_tolerance $clock_spare]
    }
  }
}

set report [open $report_dir/clock_$stage.txt w]
puts $report [join $lines \n]
puts $report "Targets at the slow corner: insertion up to $clock_max_insertion ps and skew up to $clock_max_zone_skew ps in each zone, SRAM lead $sram_clock_lead +- $sram_lead_tolerance ps, each met with $clock_spare ps to spare"
puts $report [expr {[llength $misses] ? "MISSED:\n[join $misses \n]" : "All met"}]
close $report
puts [join $lines \n]

if {[llength $misses]} {
  error "clock targets missed:\n[join $misses \n]"
}
