# Spare groups: free row spans, group placement and the record, for a floorplan script that has
# placed the macros and taps

# Free spans of each row, in database units, outside every placed cell and macro keep-out
set row_list [lsort -real -index 0 [lmap row [$block getRows] {
  list [microns [lindex [$row getOrigin] 1]] $row
}]]
set occupied [dict create]
foreach entry $row_list {
  dict set occupied [[lindex $entry 1] getName] {}
}
proc block_span {x0 y0 x1 y1} {
  foreach entry $::row_list {
    lassign $entry y row
    set bottom [dbu $y]
    set top [expr {$bottom + [dbu $::row_height]}]
    if {$bottom < $y1 && $top > $y0} {
      dict lappend ::occupied [$row getName] [list $x0 $x1]
    }
  }
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE"} continue
  set box [$inst getBBox]
  set margin [expr {[[$inst getMaster] isBlock] ? [dbu $macro_halo] : 0}]
  block_span [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]
}

proc span_free {row x0 x1} {
  set box [$row getBBox]
  if {$x0 < [$box xMin] || $x1 > [$box xMax]} {
    return 0
  }
  foreach span [dict get $::occupied [$row getName]] {
    if {$x0 < [lindex $span 1] && $x1 > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# First free site at or east of x in the row, within a window; empty if none
proc free_site {row x width limit} {
  set site [[$row getSite] getWidth]
  set origin [lindex [$row getOrigin] 0]
  set x [expr {$origin + int(ceil(($x - $origin) / double($site))) * $site}]
  while {$x + $width <= $limit} {
    if {[span_free $row $x [expr {$x + $width}]]} {
      return $x
    }
    incr x $site
  }
  return ""
}

# A group's cells fill rows outward from its point, a few microns of each row west to east
set group_row_length 6.0
proc place_group {group x y} {
  set rows [lsort -real -index 0 [lmap entry $::row_list {
    list [expr {abs([lindex $entry 0] + $::row_height / 2 - $y)}] [lindex $entry 1]
  }]]
  set cells $group
  foreach entry $rows {
    if {![llength $cells]} break
    set row [lindex $entry 1]
    set start [free_site $row [dbu [expr {$x - $::group_row_length / 2}]] 0 [dbu [expr {$x + 3 * $::group_row_length}]]]
    if {$start eq ""} continue
    set cursor $start
    set end [expr {$start + [dbu $::group_row_length]}]
    while {[llength $cells] && $cursor < $end} {
      set inst [lindex $cells 0]
      set width [[$inst getMaster] getWidth]
      set cursor [free_site $row $cursor $width [expr {$end + $width}]]
      if {$cursor eq ""} break
      $inst setOrient [$row getOrient]
      $inst setLocation $cursor [lindex [$row getOrigin] 1]
      $inst setPlacementStatus FIRM
      dict lappend ::occupied [$row getName] [list $cursor [expr {$cursor + $width}]]
      set cursor [expr {$cursor + $width + [[$row getSite] getWidth]}]
      set cells [lrange $cells 1 end]
    }
  }
  if {[llength $cells]} {
    error "spare group at $x $y um: no room for [llength $cells] cells"
  }
}

# Each group: its cells, tie cells for every input, and its flops on the clock net, whose tree
# takes them as ordinary sinks. Chained flops take scan_en and leave their scan input open for the
# chains, and only their data input is tied.
proc add_spare_groups {points chained} {
  global block db spare_group spare_tie spare_tie_fanout spare_count record_groups
  set clock_net [[$block findBTerm clk] getNet]
  set scan_en [[$block findBTerm scan_en] getNet]
  set spare_count 0
  set record_groups {}
  foreach point $points {
    set group_name [format spare_g%02d [llength $record_groups]]
    set cells {}
    foreach {master count} $spare_group {
      regexp {^([A-Za-z0-9]+)_} $master -> kind
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [odb::dbInst_create $block [$db findMaster $master] ${group_name}_[string tolower $kind]_$index]
      }
    }
    set inputs {}
    foreach inst $cells {
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock_net
        } elseif {$chained && $pin eq "SE"} {
          $iterm connect $scan_en
        } elseif {$chained && $pin eq "SI"} {
          continue
        } else {
          lappend inputs $iterm
        }
      }
    }
    set ties {}
    for {set first 0} {$first < [llength $inputs]} {incr first $spare_tie_fanout} {
      set tie [odb::dbInst_create $block [$db findMaster $spare_tie] ${group_name}_tie_[llength $ties]]
      set net [odb::dbNet_create $block ${group_name}_low_[llength $ties]]
      [$tie findITerm L] connect $net
      foreach iterm [lrange $inputs $first [expr {$first + $spare_tie_fanout - 1}]] {
        $iterm connect $net
      }
      lappend ties $tie
    }
    place_group [concat $ties $cells] {*}$point
    foreach inst [concat $ties $cells] {
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
    }
    set spare_count [expr {$spare_count + [llength $ties] + [llength $cells]}]
    lappend record_groups [format {{"name": "%s", "x_um": %.3f, "y_um": %.3f, "cells": %d}} \
      $group_name {*}$point [expr {[llength $ties] + [llength $cells]}]]
  }
  connect_supplies
  puts "Spare groups: [llength $points], $spare_count cells"
}

# Record of the outline and the spares, which count in the utilization
proc record_spares {} {
  global block cell_area macro_area core_width core_height die_width die_height spare_count spare_reach record_groups report_dir
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^TAPCELL} [$master getName]]} continue
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  puts [format "Starting utilization with spares: %.1f%%" [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
  set record [open $report_dir/floorplan.json w]
  puts $record [format {{"cell_area_um2": %.3f, "macro_area_um2": %.3f, "core_width_um": %.3f, "core_height_um": %.3f, "die_width_um": %.3f, "die_height_um": %.3f, "utilization": %.4f, "spare_cells": %d, "spare_reach_um": %.1f, "spare_groups": [%s]}} \
    $cell_area $macro_area $core_width $core_height $die_width $die_height \
    [expr {($cell_area + $macro_area) / ($core_width * $core_height)}] $spare_count $spare_reach [join $record_groups ", "]]
  close $record
}
