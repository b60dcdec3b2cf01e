# Vt mix and utilization of a placed or routed DEF

source flow/settings.tcl

# The specification's targets after recovery, as shares of standard cells
set slvt_max 35.0
set rvt_min 35.0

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

# Macros and physical-only cells (taps, fill, decap) are kept out of the mix. Tie cells are
# logic cells with a threshold flavour, so they count.
array set count {SLVT 0 LVT 0 RVT 0 tie 0 tap 0 fill 0 decap 0 macro 0}
array set area {logic 0.0 tap 0.0 fill 0.0 decap 0.0 macro 0.0}
set unknown {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]

  if {$type eq "BLOCK"} {
    incr count(macro)
    set area(macro) [expr {$area(macro) + $cell_area}]
    continue
  }
  if {$type eq "CORE_WELLTAP"} {
    incr count(tap)
    set area(tap) [expr {$area(tap) + $cell_area}]
    continue
  }
  if {$type eq "CORE_SPACER"} {
    set kind [expr {[string match DECAP* $name] ? "decap" : "fill"}]
    incr count($kind)
    set area($kind) [expr {$area($kind) + $cell_area}]
    continue
  }
  if {![regexp {_ASAP7_75t_(SL|L|R)$} $name -> suffix]} {
    lappend unknown $name
    continue
  }
  incr count([dict get {SL SLVT L LVT R RVT} $suffix])
  if {$type eq "CORE_TIEHIGH" || $type eq "CORE_TIELOW"} {
    incr count(tie)
  }
  set area(logic) [expr {$area(logic) + $cell_area}]
}
if {[llength $unknown] > 0} {
  puts "vt mix: [llength $unknown] cells of no known flavour, such as [lindex $unknown 0]"
  exit 1
}

set cells [expr {$count(SLVT) + $count(LVT) + $count(RVT)}]
if {$cells == 0} {
  puts "vt mix: no standard cells in $def_file"
  exit 1
}

# Threshold mix
puts "Vt mix of $def_file"
puts [format "%-6s %8s %8s" flavour cells share]
foreach flavour {SLVT LVT RVT} {
  set share($flavour) [expr {100.0 * $count($flavour) / $cells}]
  puts [format "%-6s %8d %7.1f%%" $flavour $count($flavour) $share($flavour)]
}
puts [format "%-6s %8d" total $cells]
puts "Tie cells counted above: $count(tie)"
puts "Not counted: $count(macro) macros, $count(tap) taps, $count(fill) fill, $count(decap) decap"

# Utilization, standard cells and macros over the core, fill and decap left out
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set used [expr {$area(logic) + $area(tap) + $area(macro)}]
puts ""
puts [format "%-22s %10s" area um2]
puts [format "%-22s %10.1f" "logic cells" $area(logic)]
puts [format "%-22s %10.1f" "taps" $area(tap)]
puts [format "%-22s %10.1f" "macros" $area(macro)]
puts [format "%-22s %10.1f" "fill and decap" [expr {$area(fill) + $area(decap)}]]
puts [format "%-22s %10.1f" "core" $core_area]
puts [format "Utilization: %.1f%% (standard cells and macros over the core)" [expr {100.0 * $used / $core_area}]]

# Verdict
set failed 0
if {$share(SLVT) > $slvt_max} {
  puts [format "SLVT is %.1f%% of cells, above %.0f%%" $share(SLVT) $slvt_max]
  set failed 1
}
if {$share(RVT) < $rvt_min} {
  puts [format "RVT is %.1f%% of cells, below %.0f%%" $share(RVT) $rvt_min]
  set failed 1
}
if {$failed} {
  puts "VT MIX FAIL"
  exit 1
}
puts "VT MIX PASS"
