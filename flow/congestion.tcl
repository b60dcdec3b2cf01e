# Global-route congestion by region of the floorplan, and the gcell table for the congestion map

source flow/common.tcl
set stage global_route
if {[info exists ::env(CONGESTION_STAGE)]} {
  set stage $::env(CONGESTION_STAGE)
}
read_db $build_dir/$stage.odb
set_layers
set block [ord::get_db_block]
set core [$block getCoreArea]

# The self-test takes the history banks out, so that the regions can't be found
if {[info exists ::env(CONGESTION_SELF_TEST)]} {
  foreach bank [macros_of $history_master] {
    odb::dbInst_destroy $bank
  }
}

# History banks, west to east
set banks {}
foreach bank [macros_of $history_master] {
  set box [$bank getBBox]
  lappend banks [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]] \
    [microns [[$bank getHalo] xMin]]]
}
set banks [lsort -real -index 0 $banks]
if {[llength $banks] < 2} {
  error "$stage.odb has [llength $banks] history banks ($history_master), so the regions can't be drawn"
}

set core_y0 [microns [$core yMin]]
set core_y1 [microns [$core yMax]]

# The widest gap between neighbours splits the wings
set widest 0
for {set index 1} {$index < [llength $banks]} {incr index} {
  set gap [expr {[lindex $banks $index 0] - [lindex $banks [expr {$index - 1}] 2]}]
  if {$gap > $widest} {
    set widest $gap
    set split $index
  }
}

# Channels: the other gaps wider than both keep-outs, from the banks' bottom to the core top
set regions {}
for {set index 1} {$index < [llength $banks]} {incr index} {
  lassign [lindex $banks [expr {$index - 1}]] west_x0 west_y0 west_x1 west_y1 west_halo
  lassign [lindex $banks $index] east_x0 east_y0 east_x1 east_y1 east_halo
  if {$index != $split && $east_x0 - $west_x1 > $west_halo + $east_halo + 0.01 && $west_y0 < $east_y1 && $east_y0 < $west_y1} {
    lappend regions channels [list $west_x1 [expr {min($west_y0, $east_y0)}] $east_x0 $core_y1]
  }
}
if {![dict exists $regions channels]} {
  error "no channel between facing history banks in $stage.odb"
}

# Band under each wing's keep-outs, and the centre between the wings
foreach wing [list [lrange $banks 0 [expr {$split - 1}]] [lrange $banks $split end]] {
  set x0 [tcl::mathfunc::min {*}[lmap bank $wing { lindex $bank 0 }]]
  set x1 [tcl::mathfunc::max {*}[lmap bank $wing { lindex $bank 2 }]]
  set y1 [tcl::mathfunc::min {*}[lmap bank $wing { expr {[lindex $bank 1] - [lindex $bank 4]} }]]
  lappend regions band [list $x0 $core_y0 $x1 $y1]
  lappend wing_ends $x0 $x1
}
lappend regions centre [list [lindex $wing_ends 1] $core_y0 [lindex $wing_ends 2] $core_y1]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend regions "over macros" [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

set file [open $report_dir/congestion_boxes.csv w]
puts $file "region,x0,y0,x1,y1"
foreach {region box} $regions {
  puts $file "$region,[join $box ,]"
}
close $file

# Routing layers
set layers {}
set tech [$block getTech]
set low [[$tech findLayer $min_routing_layer] getRoutingLevel]
set high [[$tech findLayer $max_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= $low && [$layer getRoutingLevel] <= $high} {
    lappend layers $layer
  }
}

# Capacity and usage are the router's own, per gcell and layer, as the global route stored them.
# Its usage counts blocked tracks (macros, supply wires, pins) as used, so they are found below and
# taken off both.
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  error "$stage.odb holds no global route"
}
set columns [$grid getGridX]
set rows [$grid getGridY]
set column_count [llength $columns]
set row_count [llength $rows]
lappend columns [[$block getDieArea] xMax]
lappend rows [[$block getDieArea] yMax]
foreach layer $layers {
  for {set column 0} {$column < $column_count} {incr column} {
    for {set row 0} {$row < $row_count} {incr row} {
      set capacity($layer,$column,$row) [$grid getCapacity $layer $column $row]
      set usage($layer,$column,$row) [$grid getUsage $layer $column $row]
    }
  }
}

# A route with every net left out uses only the blocked tracks. It also blocks the tracks to pins
# that the real route opens, so a gcell never counts more blocked tracks than the route used.
suppress_message GRT 280
global_route -skip_large_fanout_nets 0
set pin_gcells 0
foreach layer $layers {
  for {set column 0} {$column < $column_count} {incr column} {
    for {set row 0} {$row < $row_count} {incr row} {
      set used $usage($layer,$column,$row)
      set blocked [$grid getUsage $layer $column $row]
      if {$blocked > $used} {
        set blocked $used
        incr pin_gcells
      }
      set capacity($layer,$column,$row) [expr {$capacity($layer,$column,$row) - $blocked}]
      set demand($layer,$column,$row) [expr {$used - $blocked}]
    }
  }
}

# Sums by region and layer, the worst gcell and the counts over 90% and 100%. A layer without a
# free track in a gcell counts there only if it carries demand, and then as if it had one track.
proc add_gcell {key demand capacity where} {
  global sums
  if {$capacity > 0} {
    set percent [expr {100.0 * $demand / $capacity}]
  } elseif {$demand > 0} {
    set percent [expr {100.0 * $demand}]
  } else {
    return
  }
  if {![info exists sums($key)]} {
    set sums($key) {0 0 -1 {} 0 0}
  }
  lassign $sums($key) total_demand total_capacity worst worst_at over_90 over_100
  if {$percent > $worst} {
    set worst $percent
    set worst_at $where
  }
  set sums($key) [list [expr {$total_demand + $demand}] [expr {$total_capacity + $capacity}] $worst $worst_at \
    [expr {$over_90 + ($percent > 90)}] [expr {$over_100 + ($percent > 100)}]]
  return $percent
}

set map [open $report_dir/congestion_map.csv w]
puts $map "x0,y0,x1,y1,usage_percent,max_layer_percent"
set total_demand 0
for {set column 0} {$column < $column_count} {incr column} {
  set x0 [microns [lindex $columns $column]]
  set x1 [microns [lindex $columns [expr {$column + 1}]]]
  set x [expr {($x0 + $x1) / 2}]
  for {set row 0} {$row < $row_count} {incr row} {
    set y0 [microns [lindex $rows $row]]
    set y1 [microns [lindex $rows [expr {$row + 1}]]]
    set y [expr {($y0 + $y1) / 2}]
    set where [format "(%.1f, %.1f)" $x $y]
    set inside {design}
    foreach {region box} $regions {
      lassign $box box_x0 box_y0 box_x1 box_y1
      if {$x >= $box_x0 && $x < $box_x1 && $y >= $box_y0 && $y < $box_y1 && $region ni $inside} {
        lappend inside $region
      }
    }
    set gcell_demand 0
    set gcell_capacity 0
    set layer_max 0
    foreach layer $layers {
      set layer_demand $demand($layer,$column,$row)
      set layer_capacity $capacity($layer,$column,$row)
      foreach region $inside {
        set percent [add_gcell [list $region [$layer getName]] $layer_demand $layer_capacity $where]
      }
      if {$percent ne ""} {
        set layer_max [expr {max($layer_max, $percent)}]
      }
      set gcell_demand [expr {$gcell_demand + $layer_demand}]
      set gcell_capacity [expr {$gcell_capacity + $layer_capacity}]
    }
    foreach region $inside {
      set gcell_percent [add_gcell [list $region all] $gcell_demand $gcell_capacity $where]
    }
    set total_demand [expr {$total_demand + $gcell_demand}]
    puts $map [format "%.3f,%.3f,%.3f,%.3f,%.1f,%.1f" $x0 $y0 $x1 $y1 [expr {$gcell_percent eq "" ? 0 : $gcell_percent}] $layer_max]
  }
}
close $map
if {$total_demand <= 0} {
  error "the global route of $stage.odb uses no track"
}

# Report
set lines [list "Global-route congestion of $stage.odb" \
  [format "%d x %d gcells of %.2f um, layers %s to %s" $column_count $row_count \
    [microns [expr {[lindex $columns 1] - [lindex $columns 0]}]] $min_routing_layer $max_routing_layer] \
  "Usage is the router's demand over its capacity in tracks, blocked tracks taken off both." \
  "A mean is the region's demand over its capacity. Counts are gcells over 90% and over 100%." \
  "Gcells whose blocked tracks were capped at the route's own usage (pin access): $pin_gcells" \
  "" [format "%-12s %s" region "box (x0 y0 x1 y1, um)"]]
foreach {region box} $regions {
  lappend lines [format "%-12s %s" $region [join [lmap value $box { format %.2f $value }]]]
}
lappend lines "" [format "%-12s %-5s %7s %8s %-16s %7s %7s" region layer mean% worst% "worst gcell (um)" >90% >100%]
foreach region {channels band centre "over macros" design} {
  foreach layer [concat [lmap layer $layers { $layer getName }] all] {
    if {![info exists sums([list $region $layer])]} {
      if {$region ne "over macros" || $layer eq "all"} {
        error "no gcell with capacity on $layer in the $region region"
      }
      lappend lines [format "%-12s %-5s %7s" $region $layer blocked]
      continue
    }
    lassign $sums([list $region $layer]) region_demand region_capacity worst worst_at over_90 over_100
    lappend lines [format "%-12s %-5s %7.1f %8.1f %-16s %7d %7d" $region $layer \
      [expr {100.0 * $region_demand / $region_capacity}] $worst $worst_at $over_90 $over_100]
  }
}
set file [open $report_dir/congestion_regions.txt w]
puts $file [join $lines \n]
close $file
puts [join $lines \n]
