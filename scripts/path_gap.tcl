# One setup path and a list of endpoints at SS on a routed DEF, timed on a given SPEF

source flow/lp/settings.tcl
set def_file $::env(GAP_DEF)
set spef_file $::env(GAP_SPEF)
set out_dir $::env(GAP_OUT)
file mkdir $out_dir

# Slow corner with the macros' typical view, as the flow reads it
define_corners slow
foreach file [concat $slow_libs $macro_libs] {
  read_liberty -corner slow $file
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $def_file

# Parasitics from a file, or extracted here from the DEF with the kit's rules. The technology
# LEF gives the cuts no resistance, so the platform's via values are set first.
if {$spef_file eq "extract"} {
  source $rc_script
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $out_dir/extracted.spef
  set spef_file $out_dir/extracted.spef
}
read_spef $spef_file

# Constraints behind the tree, with scan_en held as in the functional mode
set ::clock_tree_built 1
read_sdc $func_sdc
set_propagated_clock [all_clocks]

# The path in full
set from $::env(GAP_FROM)
set to $::env(GAP_TO)
report_checks -path_delay max -from $from -to $to -format full_clock_expanded \
  -fields {slew cap input_pins net fanout} -digits 2 > $out_dir/path.rpt

# Each net of the path, clock nets included
set report [open $out_dir/path.rpt]
set nets [lsort -unique [regexp -all -inline -line {\S+(?= \(net\)$)} [read $report]]]
close $report
file delete $out_dir/nets.rpt
foreach net $nets {
  report_net -digits 3 $net >> $out_dir/nets.rpt
}

# Worst path to each listed endpoint
if {[info exists ::env(GAP_ENDPOINTS)]} {
  set list [open $::env(GAP_ENDPOINTS)]
  set file [open $out_dir/endpoints.tsv w]
  foreach line [split [read $list] \n] {
    set endpoint [string trim $line]
    if {$endpoint eq ""} continue
    set worst [find_timing_paths -path_delay max -to $endpoint]
    if {$worst eq ""} {
      error "no path to $endpoint"
    }
    set start [get_full_name [get_property $worst startpoint]]
    puts $file [format "%s\t%s\t%.2f" $endpoint $start [get_property $worst slack]]
  }
  close $list
  close $file
}
