# Workload power of a saved stage at the typical corner, with the activity of a gate-level run

source flow/common.tcl
set stage $::env(POWER_STAGE)
set out_dir $::env(POWER_OUT)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
file mkdir $out_dir

set stages {detail_place cts cts_repair size_recovery global_route detail_route vt_recovery final}
if {$stage ni $stages} {
  error "no power estimate at stage $stage (one of: $stages)"
}
if {![file exists $build_dir/$stage.odb]} {
  error "no database $build_dir/$stage.odb"
}
if {$stage ne "detail_place"} {
  set ::clock_tree_built 1
}

# The typical corner alone stands in for the flow's slow and fast corners: every flavour's TT
# library and the macros' typical view.
proc read_libraries {} {
  foreach file [concat [kit_libs TT] $::macro_libs] {
    read_liberty $file
  }
}
open_stage $stage

# Wires: the flow's own extraction once routed, its estimates before
switch $stage {
  final {
    set wires $build_dir/final.spef
    if {![file exists $wires]} {
      error "no parasitics $wires"
    }
    read_spef $wires
  }
  detail_route -
  vt_recovery {
    set wires $out_dir/$stage.spef
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
    write_spef $wires
    read_spef $wires
  }
  global_route {
    set wires "estimates on the global routes"
    estimate_parasitics -global_routing
  }
  default {
    set wires "estimates on placement"
    estimate_parasitics -placement
  }
}

# Activity of the workload run, read at the block's scope
read_saif -scope $scope $activity

# Share of the pins whose activity comes from the run. Every other source (none, a default, one
# propagated by the timer) counts against it.
with_output_to_variable text { report_activity_annotation }
set sources [dict create]
foreach line [split $text \n] {
  if {[string trim $line] eq ""} continue
  if {![regexp {^\s*(\S+)\s+([0-9]+)\s*$} $line -> source count]} {
    error "unparsed line of the annotation report: $line"
  }
  dict set sources $source $count
}
set annotated [expr {[dict exists $sources saif] ? [dict get $sources saif] : 0}]
set pins [tcl::mathop::+ {*}[dict values $sources]]
if {$pins == 0} {
  error "the annotation report counts no pins"
}
set share [expr {double($annotated) / $pins}]

set scene [sta::cmd_scene]
lassign [sta::design_power $scene] internal switching leakage total
with_output_to_variable groups { report_power -digits 6 }

set summary [open $out_dir/power_$stage.txt w]
puts $summary "Workload power at TT (0.7 V, 25 C), stage $stage of $build_dir"
puts $summary "Netlist: $::env(POWER_NETLIST)"
puts $summary "Activity: $activity, scope $scope"
puts $summary "Wires: $wires"
puts $summary [format "Pins annotated from the run: %d of %d (%.2f%%, at least 95%%)" $annotated $pins [expr {100.0 * $share}]]
puts $summary [format "Standard cells and macros (mW): internal %.3f, switching %.3f, leakage %.3f, total %.3f" \
  [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
puts $summary "The macros' fixed estimates of the sign-off limits are not included."
puts $summary ""
puts -nonewline $summary $groups
close $summary
puts "Power summary in $out_dir/power_$stage.txt"

if {$share < 0.95} {
  error [format "only %.2f%% of the pins are annotated from the run %s (at least 95%%)" [expr {100.0 * $share}] $activity]
}

# Per-instance table in the sign-off's columns, by name without escapes
set rows {}
foreach inst [get_cells *] {
  lappend rows [list [string map {\\ ""} [get_full_name $inst]] [get_property $inst ref_name] \
    {*}[lrange [sta::instance_power $inst $scene] 0 3]]
}
set table [open $out_dir/${stage}_instances.tsv w]
puts $table [join {instance cell internal_w switching_w leakage_w total_w} \t]
foreach row [lsort -index 0 $rows] {
  puts $table [join $row \t]
}
close $table
puts "Instances: [llength $rows] in $out_dir/${stage}_instances.tsv"

# Register clock pins: each register's internal power once its data pins and output hold still,
# which leaves the clock edges alone. The rest of its power is taken as its data's.
set registers {}
set held_pins {}
foreach inst [get_cells *] {
  set master [get_property $inst ref_name]
  if {![regexp {^(DFF|SDF|DHL|DLL)} $master]} continue
  lappend registers [list [string map {\\ ""} [get_full_name $inst]] $inst]
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin lib_pin_name] ne "CLK"} {
      lappend held_pins $pin
    }
  }
}
set_power_activity -pins $held_pins -activity 0 -duty 0.5
set clock_table [open $out_dir/${stage}_register_clock.tsv w]
puts $clock_table [join {instance cell clock_internal_w} \t]
set clock_sum 0.0
foreach pair [lsort -index 0 $registers] {
  lassign $pair name inst
  set clock_internal [lindex [sta::instance_power $inst $scene] 0]
  set clock_sum [expr {$clock_sum + $clock_internal}]
  puts $clock_table [join [list $name [get_property $inst ref_name] $clock_internal] \t]
}
close $clock_table
puts [format "Register clock pins: %.3f mW over %d registers" [expr {$clock_sum * 1e3}] [llength $registers]]
