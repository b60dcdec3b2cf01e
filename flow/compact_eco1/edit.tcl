# Release 2.1 ECO: the spare cells of release 2.0 take the cut-off flag, in metal only

source flow/common.tcl
set ::clock_tree_built 1
read_libraries
read_db $::env(ECO_START)
set_wire_values
read_constraints
set_layers
read_spef $::env(ECO_START_SPEF)
set block [ord::get_db_block]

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

# Cells, places and pins as release 2.0 left them
set old_cells {}
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set old_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient]]
}
set old_pins {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  dict set old_pins [$net getName] [pin_set $net]
}

global_route -start_incremental

# The patch: new nets, spare pins taken from their ties, and loads moved behind the new logic
proc find_iterm {inst_name pin} {
  set inst [[ord::get_db_block] findInst $inst_name]
  if {$inst eq "NULL"} {
    error "the patch names $inst_name, which is not in the database"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  return $iterm
}

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "the patch names net $name, which does not exist"
  }
  return $net
}

set patch [open $::env(ECO_PATCH)]
set edits 0
set patched_cells {}
while {[gets $patch line] >= 0} {
  if {[regexp {^\s*(#|$)} $line]} continue
  set fields [regexp -all -inline {\S+} $line]
  switch -- [lindex $fields 0] {
    net {
      if {[$block findNet [lindex $fields 1]] ne "NULL"} {
        error "new net [lindex $fields 1] exists already"
      }
      odb::dbNet_create $block [lindex $fields 1]
    }
    connect - move {
      lassign $fields word inst_name pin net_name
      lappend patched_cells $inst_name
      set iterm [find_iterm $inst_name $pin]
      set net [find_net $net_name]
      # Spare cells are dont_touch against the flow's repairs, and keep it once they are used
      set inst [$iterm getInst]
      set touch [$inst isDoNotTouch]
      $inst setDoNotTouch 0
      set old [$iterm getNet]
      if {$word eq "move" && $old eq "NULL"} {
        error "$inst_name/$pin has no net to move from"
      }
      if {$old ne "NULL"} {
        set old_name [$old getName]
        if {$word eq "connect" && [$iterm isInputSignal] && ![string match spare_g*_low_* $old_name]} {
          error "$inst_name/$pin is on $old_name, not on a tie net"
        }
        $iterm disconnect
      }
      $iterm connect $net
      $inst setDoNotTouch $touch
      incr edits
    }
    default {
      error "cannot read patch line '$line'"
    }
  }
}
close $patch
puts "Pins connected or moved: $edits"

# No cell may be added, removed, moved, resized or swapped
set cells_now 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $old_cells $name]} {
    error "cell $name is new"
  }
  lassign [$inst getLocation] x y
  if {[dict get $old_cells $name] ne [list [[$inst getMaster] getName] $x $y [$inst getOrient]]} {
    error "cell $name changed its master or place"
  }
  incr cells_now
}
if {$cells_now != [dict size $old_cells]} {
  error "[expr {[dict size $old_cells] - $cells_now}] cells were removed"
}

# The wires of every net whose pins changed go, for the router to draw anew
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
global_route -end_incremental -congestion_report_file $report_dir/eco_congestion.rpt

set record [open $report_dir/eco_edit.txt w]
foreach name [lsort -dictionary $changed] {
  puts $record "changed net $name"
}
puts $record "pins connected or moved: $edits"
puts $record "nets with changed pins: [llength $changed]"
close $record

# Timing on the new paths. Unchanged nets keep release 2.0's extracted parasitics, and the changed
# ones carry only pin loads until they are routed and extracted.
report_stage_timing eco_global_route
set paths [open $report_dir/eco_new_paths.txt w]
foreach name [lsort -unique $patched_cells] {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [get_pins $name/[[$iterm getMTerm] getName]]
    foreach {corner check} {slow max fast min slow min} {
      with_output_to_variable text {
        report_checks -through $pin -path_delay $check -scenes $corner -format end
      }
      puts $paths "$name $corner $check"
      puts $paths $text
    }
  }
}
close $paths

save_stage eco_global_route
