# Leakage of a netlist at the typical corner, by threshold flavour

source flow/settings.tcl
suppress_msg 1212

set netlist $::env(CHECK_NETLIST)
foreach lib [concat [kit_libs TT] $macro_libs] {
  read_liberty $lib
}
read_verilog $netlist
link_design balas_req

# Every cell needs a model, except the physical-only ones, which the kit gives none
set missing {}
set physical 0
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[llength [get_lib_cells -quiet */$master]] > 0} continue
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    incr physical
  } else {
    lappend missing $master
  }
}
if {[llength $missing] > 0} {
  set masters [lsort -unique $missing]
  puts "leakage: [llength $missing] instances of [llength $masters] masters have no Liberty, such as [lindex $masters 0]"
  exit 1
}

# Leakage needs no activity, so none is given. The first power query takes about two minutes on
# the placed design, and the ones after it are quick.
set scene [sta::cmd_scene]
array set leakage {RVT 0.0 LVT 0.0 SLVT 0.0 macro 0.0}
array set cells {RVT 0 LVT 0 SLVT 0 macro 0}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  if {[regexp {_ASAP7_75t_(SL|L|R)$} $master -> suffix]} {
    set group [dict get {SL SLVT L LVT R RVT} $suffix]
  } elseif {[regexp {^fakeram} $master]} {
    set group macro
  } else {
    puts "leakage: no group for $master"
    exit 1
  }
  set power [sta::instance_power $inst $scene]
  set leakage($group) [expr {$leakage($group) + [lindex $power 2]}]
  incr cells($group)
}
set total [lindex [sta::design_power $scene] 2]

# Every group that has cells must leak something, or its models were not applied
foreach group {SLVT LVT RVT macro} {
  if {$cells($group) > 0 && $leakage($group) <= 0.0} {
    puts "leakage: $cells($group) cells of $group give no leakage"
    exit 1
  }
}
if {$cells(macro) == 0} {
  puts "leakage: no SRAM instance in $netlist"
  exit 1
}

set standard [expr {$leakage(SLVT) + $leakage(LVT) + $leakage(RVT)}]
puts "Leakage at TT (0.7 V, 25 C) of $netlist"
puts [format "%-14s %8s %10s %8s" group cells mW share]
foreach group {SLVT LVT RVT} {
  puts [format "%-14s %8d %10.4f %7.1f%%" $group $cells($group) [expr {$leakage($group) * 1e3}] \
    [expr {100.0 * $leakage($group) / $standard}]]
}
puts [format "%-14s %8d %10.4f" "standard cells" [expr {$cells(SLVT) + $cells(LVT) + $cells(RVT)}] [expr {$standard * 1e3}]]
puts [format "%-14s %8d %10.4f" "SRAM views" $cells(macro) [expr {$leakage(macro) * 1e3}]]
puts "Physical-only cells without a model: $physical"
set sum [expr {$standard + $leakage(macro)}]
if {abs($sum - $total) > 1e-3 * $total} {
  puts [format "leakage: groups add up to %.4f mW, the design total is %.4f mW" [expr {$sum * 1e3}] [expr {$total * 1e3}]]
  exit 1
}
puts [format "TT leakage: %.4f mW (standard cells %.4f mW, SRAM views %.4f mW)" [expr {$total * 1e3}] \
  [expr {$standard * 1e3}] [expr {$leakage(macro) * 1e3}]]
