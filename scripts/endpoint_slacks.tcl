# Worst slack of every endpoint of a routed design as the flow times it: setup at SS and hold at
# FF, with scan_en held low as in the functional mode

source flow/common.tcl
set ::clock_tree_built 1
read_libraries
read_db $build_dir/$::env(SLACK_STAGE).odb
read_constraints
set_layers
if {[info exists ::env(FLOW_ROUTED_SPEF)]} {
  read_spef $::env(FLOW_ROUTED_SPEF)
} else {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $build_dir/endpoint_slacks.spef
  read_spef $build_dir/endpoint_slacks.spef
  file delete $build_dir/endpoint_slacks.spef
}

# The port budgets count from the register nearest the mean arrival on these wires
read_constraints
set_case_analysis 0 [get_ports scan_en]

set file [open $::env(SLACK_OUT) w]
foreach {side scene label} {max slow setup min fast hold} {
  set count 0
  foreach end [find_timing_paths -path_delay $side -scenes $scene -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
    puts $file [format "%s\t%s\t%.4f" $label [get_full_name [get_property $end endpoint]] \
      [expr {[get_property $end slack] * 1.0}]]
    incr count
  }
  if {!$count} {
    error "no $label endpoints timed"
  }
  puts "$label endpoints: $count"
}
close $file
