# Vt mix and utilization of a placed or routed DEF

# The specification's targets after recovery, as shares of standard cells by count
set slvt_max 35.0
set rvt_min 35.0
set vt_flavour_names {SLVT LVT RVT}

# Threshold flavour of a kit master by its suffix, empty for none
proc vt_flavour {master_name} {
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master_name -> suffix]} {
    return [dict get {SL SLVT L LVT R RVT} $suffix]
  }
  return ""
}

proc is_register_master {master_name} {
  regexp {^(DFF|SDF|DHL|DLL|ASYNC_DFF)} $master_name
}

# Input ports on a clock net, or, before the tree marks its nets, on a net that reaches a clock pin
proc clock_port_nets {block} {
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT"} continue
    set clock [expr {[$net getSigType] eq "CLOCK"}]
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
        set clock 1
      }
    }
    if {$clock} {
      lappend nets $net
    }
  }
  return $nets
}

# Everything between a clock port and the register and macro clock pins: buffers, inverters,
# clock gates and any other cell that the clock passes
proc clock_tree_instances {block} {
  set found [dict create]
  set waiting [clock_port_nets $block]
  set seen [dict create]
  while {[llength $waiting]} {
    set net [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if {[dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [is_register_master [$master getName]]} continue
      dict set found [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend waiting [$output getNet]
        }
      }
    }
  }
  return $found
}

# Cells and area by flavour, for all standard cells and for the clock tree apart. Macros and
# physical-only cells (taps, fill, decap) are kept out. Tie cells are logic cells with a
# flavour, so they count.
proc vt_mix_of {block} {
  set dbu [$block getDbUnitsPerMicron]
  set clock_cells [clock_tree_instances $block]
  set mix [dict create unknown {} ties 0]
  foreach group {all clock} {
    foreach flavour $::vt_flavour_names {
      dict set mix $group $flavour cells 0
      dict set mix $group $flavour area 0.0
    }
  }
  foreach kind {macro tap fill decap} {
    dict set mix $kind cells 0
    dict set mix $kind area 0.0
  }
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {$type eq "BLOCK"} {
      set kind macro
    } elseif {$type eq "CORE_WELLTAP"} {
      set kind tap
    } elseif {$type eq "CORE_SPACER"} {
      set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
    } else {
      set kind ""
    }
    if {$kind ne ""} {
      dict set mix $kind cells [expr {[dict get $mix $kind cells] + 1}]
      dict set mix $kind area [expr {[dict get $mix $kind area] + $area}]
      continue
    }
    set flavour [vt_flavour $name]
    if {$flavour eq ""} {
      dict lappend mix unknown $name
      continue
    }
    set groups all
    if {[dict exists $clock_cells [$inst getName]]} {
      lappend groups clock
    }
    foreach group $groups {
      dict set mix $group $flavour cells [expr {[dict get $mix $group $flavour cells] + 1}]
      dict set mix $group $flavour area [expr {[dict get $mix $group $flavour area] + $area}]
    }
    if {$type eq "CORE_TIEHIGH" || $type eq "CORE_TIELOW"} {
      dict incr mix ties
    }
  }
  return $mix
}

proc vt_mix_total {mix group field} {
  set sum 0
  foreach flavour $::vt_flavour_names {
    set sum [expr {$sum + [dict get $mix $group $flavour $field]}]
  }
  return $sum
}

# Shares by count and by area, all standard cells, the clock tree, and the cells outside it
proc vt_mix_lines {mix} {
  set lines [list [format "%-20s %-6s %8s %7s %10s %7s" cells flavour count share "area um2" share]]
  foreach group {all clock rest} label {"standard cells" "clock tree" "outside the tree"} {
    set counts {}
    set areas {}
    foreach flavour $::vt_flavour_names {
      if {$group eq "rest"} {
        lappend counts [expr {[dict get $mix all $flavour cells] - [dict get $mix clock $flavour cells]}]
        lappend areas [expr {[dict get $mix all $flavour area] - [dict get $mix clock $flavour area]}]
      } else {
        lappend counts [dict get $mix $group $flavour cells]
        lappend areas [dict get $mix $group $flavour area]
      }
    }
    set count_sum [tcl::mathop::+ 0 {*}$counts]
    set area_sum [tcl::mathop::+ 0.0 {*}$areas]
    foreach flavour $::vt_flavour_names count $counts area $areas {
      lappend lines [format "%-20s %-6s %8d %6.1f%% %10.1f %6.1f%%" $label $flavour $count \
        [expr {$count_sum ? 100.0 * $count / $count_sum : 0.0}] $area \
        [expr {$area_sum > 0 ? 100.0 * $area / $area_sum : 0.0}]]
      set label ""
    }
    lappend lines [format "%-20s %-6s %8d %7s %10.1f" "" total $count_sum "" $area_sum]
  }
  return $lines
}

# The specification's bounds, judged by count on all standard cells
proc vt_mix_failures {mix} {
  set cells [vt_mix_total $mix all cells]
  if {$cells == 0} {
    return [list "no standard cells"]
  }
  set failures {}
  set slvt [expr {100.0 * [dict get $mix all SLVT cells] / $cells}]
  set rvt [expr {100.0 * [dict get $mix all RVT cells] / $cells}]
  if {$slvt > $::slvt_max} {
    lappend failures [format "SLVT is %.1f%% of cells, above %.0f%%" $slvt $::slvt_max]
  }
  if {$rvt < $::rvt_min} {
    lappend failures [format "RVT is %.1f%% of cells, below %.0f%%" $rvt $::rvt_min]
  }
  return $failures
}

# The verdict must reject a design moved wholly to SLVT or LVT, and one just past each bound
proc vt_mix_self_test {mix} {
  set cells [vt_mix_total $mix all cells]
  set rvt_short [expr {int(ceil($cells * $::rvt_min / 100.0)) - 1}]
  set slvt_over [expr {int(floor($cells * $::slvt_max / 100.0)) + 1}]
  set cases [list \
    "all SLVT" [list $cells 0 0] \
    "all LVT" [list 0 $cells 0] \
    "RVT one cell short" [list 0 [expr {$cells - $rvt_short}] $rvt_short] \
    "SLVT one cell over" [list $slvt_over 0 [expr {$cells - $slvt_over}]]]
  foreach {label counts} $cases {
    set test $mix
    foreach flavour $::vt_flavour_names count $counts {
      dict set test all $flavour cells $count
    }
    if {![llength [vt_mix_failures $test]]} {
      puts "vt mix: the verdict passed a design with $label"
      return 0
    }
  }
  return 1
}

if {![info exists ::env(CHECK_DEF)]} return

# Run on its own, the check reads release 1.0's settings; the flow has read its own by now.
source flow/settings.tcl

set def_file $::env(CHECK_DEF)
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
if {$block eq "NULL" || [llength [$block getInsts]] == 0} {
  puts "vt mix: no instances in $def_file"
  exit 1
}
set dbu [$block getDbUnitsPerMicron]

set mix [vt_mix_of $block]
set unknown [dict get $mix unknown]
if {[llength $unknown] > 0} {
  puts "vt mix: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  exit 1
}
if {[vt_mix_total $mix all cells] == 0} {
  puts "vt mix: no standard cells in $def_file"
  exit 1
}
if {![llength [clock_port_nets $block]]} {
  puts "vt mix: no clock port in $def_file"
  exit 1
}

# Threshold mix
puts "Vt mix of $def_file"
puts [join [vt_mix_lines $mix] \n]
puts "Tie cells counted above: [dict get $mix ties]"
puts "Not counted: [dict get $mix macro cells] macros, [dict get $mix tap cells] taps,\
  [dict get $mix fill cells] fill, [dict get $mix decap cells] decap"

# Utilization, standard cells and macros over the core, fill and decap left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set logic_area [vt_mix_total $mix all area]
set used [expr {$logic_area + [dict get $mix tap area] + [dict get $mix macro area]}]
puts ""
puts [format "%-22s %10s" area um2]
puts [format "%-22s %10.1f" "logic cells" $logic_area]
puts [format "%-22s %10.1f" "taps" [dict get $mix tap area]]
puts [format "%-22s %10.1f" "macros" [dict get $mix macro area]]
puts [format "%-22s %10.1f" "fill and decap" [expr {[dict get $mix fill area] + [dict get $mix decap area]}]]
puts [format "%-22s %10.1f" "core" $core_area]
puts [format "Utilization: %.1f%% (standard cells and macros over the core)" [expr {100.0 * $used / $core_area}]]

# Verdict
if {![vt_mix_self_test $mix]} {
  puts "VT MIX FAIL: the self-test failed"
  exit 1
}
set failures [vt_mix_failures $mix]
if {[llength $failures]} {
  puts [join $failures \n]
  puts "VT MIX FAIL"
  exit 1
}
puts "VT MIX PASS"
