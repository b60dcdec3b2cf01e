# Failing setup endpoints by unit and slack band, with the Vt mix, at a saved stage of the flow

source flow/common.tcl
source scripts/vt_mix.tcl
set stage $::env(UNIT_STAGE)
if {$stage ni {detail_place}} {
  set ::clock_tree_built 1
}
open_stage $stage
if {[file exists $build_dir/$stage.spef]} {
  read_spef $build_dir/$stage.spef
} elseif {![tree_built]} {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set period [get_property [get_clocks clk] period]

# Bands as shares of the period: within 5%, 5 to 10% and over 10% short
set bands [list [expr {-0.05 * $period}] [expr {-0.10 * $period}]]
proc band_of {slack} {
  lassign $::bands near far
  if {$slack >= $near} {
    return near
  } elseif {$slack >= $far} {
    return mid
  }
  return far
}

# Unit of an endpoint: its instance path down to the first module instance (u_* or g_*.u_*)
proc unit_of {pin} {
  set parts [split [regsub {/[^/]+$} $pin ""] .]
  set unit {}
  foreach part $parts {
    lappend unit $part
    if {[string match u_* $part]} break
  }
  set name [join $unit .]
  if {![string match *u_* $name]} {
    return "(top)"
  }
  regsub {g_echo\[[0-9]+\]} $name {g_echo[*]} name
  return $name
}

# Slack histogram over every setup endpoint, in ps
set edges {-100 -50 -25 0 25 50 100 200}
proc bin_of {slack} {
  set label "< [lindex $::edges 0]"
  foreach low $::edges high [lrange $::edges 1 end] {
    if {$slack >= $low} {
      set label [expr {$high eq "" ? ">= $low" : "$low to $high"}]
    }
  }
  return $label
}

set counts [dict create]
set worst [dict create]
set unit_worst [dict create]
set histogram [dict create]
set total 0
set endpoints 0
foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 1000000 -endpoint_path_count 1 -slack_max 1e6] {
  set slack [expr {[get_property $path slack]}]
  dict incr histogram [bin_of $slack]
  incr endpoints
  set pin [get_full_name [get_property $path endpoint]]
  set unit [unit_of $pin]
  if {![dict exists $unit_worst $unit] || $slack < [lindex [dict get $unit_worst $unit] 0]} {
    dict set unit_worst $unit [list $slack $pin]
  }
  if {$slack >= 0} continue
  dict incr counts "$unit [band_of $slack]"
  if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
    dict set worst $unit $slack
  }
  incr total
}

set report [open $report_dir/${stage}_units.txt w]
puts $report [format "Failing setup endpoints at SS, stage %s, period %.0f ps: %d" $stage $period $total]
puts $report [format "%-34s %8s %8s %8s %10s" unit "<5%" "5-10%" ">10%" "worst ps"]
foreach unit [lsort -dictionary [dict keys $worst]] {
  set row [list $unit]
  foreach band {near mid far} {
    lappend row [expr {[dict exists $counts "$unit $band"] ? [dict get $counts "$unit $band"] : 0}]
  }
  puts $report [format "%-34s %8d %8d %8d %10.1f" {*}$row [dict get $worst $unit]]
}
puts $report ""
puts $report "Setup slack at SS over $endpoints endpoints:"
foreach label [concat [list "< [lindex $edges 0]"] [lmap low [lrange $edges 0 end-1] high [lrange $edges 1 end] { string cat "$low to $high" }] [list ">= [lindex $edges end]"]] {
  puts $report [format "  %-14s %7d" $label [expr {[dict exists $histogram $label] ? [dict get $histogram $label] : 0}]]
}
puts $report ""
puts $report "Worst setup endpoint of each unit at SS:"
foreach unit [lsort -dictionary [dict keys $unit_worst]] {
  lassign [dict get $unit_worst $unit] slack pin
  puts $report [format "  %-32s %8.1f ps  %s" $unit $slack $pin]
}
puts $report ""
puts $report "Vt mix of the standard cells:"
foreach line [vt_mix_lines [vt_mix_of $block]] {
  puts $report "  $line"
}
close $report
puts "Endpoints by unit in $report_dir/${stage}_units.txt"
