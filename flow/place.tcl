# First global placement, timing-driven, before the scan chains are stitched

source flow/common.tcl
open_stage scan_swap

global_placement -timing_driven -density $place_density
report_design_area

save_stage place
