# Hand-off views of the routed block: the abstract, or the timing model of one corner

source flow/common.tcl
set views_top balas_req

# Abstract: every metal that the block uses is blocked over the whole die, so the chip routes
# across it on M8 and M9 only.
if {[info exists ::env(VIEWS_LEF)]} {
  read_db $build_dir/final.odb
  write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF)
  exit
}

# Timing model at one corner, with only that corner's libraries loaded. With several corners in
# one session the fast model takes some of the slow figures (its minimum period here).
set corner $::env(VIEWS_CORNER)
if {$corner ni {SS TT FF}} {
  error "VIEWS_CORNER must be SS, TT or FF, not '$corner'"
}
foreach file [concat [kit_libs $corner] $macro_libs] {
  read_liberty $file
}
read_db $build_dir/final.odb
read_spef $build_dir/final.spef

# The model's constraints are the functional ones without the outside driver, so that no arc can
# hold a driver on clk and the chip counts its own driver once.
set model_sdc $::env(VIEWS_SDC)
set file [open $model_sdc]
set text [read $file]
close $file
if {[regexp -line {^\s*set_driving_cell} $text]} {
  error "$model_sdc still sets a driving cell"
}
set ::clock_tree_built 1
read_sdc_strict $model_sdc

# scan_en is left free, so that the model holds the shift paths from scan_in and to scan_out
# and the clock gates' test enable as well as the functional paths.
unset_case_analysis [get_ports scan_en]
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end
write_timing_model -library_name ${views_top}_$corner -cell_name $views_top $::env(VIEWS_LIB)
