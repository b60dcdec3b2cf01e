# First global placement, timing-driven, before the scan chains are stitched

source flow/common.tcl
open_stage scan_swap

# Registers drawn together by their clock gates, where the settings price clock power
if {$place_area_per_power > 0} {
  set_opt_config -area_per_power $place_area_per_power
}
global_placement -timing_driven -density $place_density
report_design_area

save_stage place
