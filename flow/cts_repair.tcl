# Repair behind the tree: port budgets from the tree's mean arrival, setup and hold at both corners

source flow/common.tcl
set ::clock_tree_built 1
open_stage cts
report_stage_timing cts

repair_design
repair_timing -setup -setup_margin $tree_setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $tree_hold_margin -max_utilization $max_utilization
detailed_placement
optimize_mirroring
connect_supplies

estimate_parasitics -placement
report_stage_timing cts_repair
check_placement -verbose -report_file_name $report_dir/cts_repair_placement.txt
save_stage cts_repair
