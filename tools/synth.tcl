# Balas-REQ synthesis with gatesyn at the slow corner

source flow/settings.tcl
set_thread_count $thread_count

# Libraries: RVT first, then LVT and SLVT, macros last
foreach file $slow_libs {
  read_liberty $file
}
foreach file $macro_libs {
  read_liberty $file
}

# DFFHQx4 has Q but no scan twin, and scan flops come in by swap after the floorplan.
set_dont_use [concat $dont_use_cells $scan_dont_use]
set_tie_cells -high {TIEHIx1_ASAP7_75t_R H} -low {TIELOx1_ASAP7_75t_R L}

# Registers keep their names, polarity and count for the equivalence check and sign-off.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs rst_n

# Register groups with one enable get their own ICGx1; layout ties its SE to scan_en.
set_clock_gating -cells ICGx1_ASAP7_75t_R

# Design
set parameters {}
foreach assignment $::env(SYNTH_PARAMS) {
  lappend parameters -parameter $assignment
}
read_rtl -top $::env(SYNTH_TOP) {*}$parameters {*}$::env(SYNTH_RTL)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $::env(SYNTH_HINTS)
write_hints $::env(SYNTH_HINTS)

# Results
set reports $::env(SYNTH_REPORTS)
write_netlist $::env(SYNTH_NETLIST)
write_register_record $reports/synth_registers.tsv
report_results > $reports/synth_results.txt
report_cell_usage -flat > $reports/synth_cells.txt
report_design_area > $reports/synth_area.txt
report_estimate > $reports/synth_estimate.txt
report_checks -path_count 10 > $reports/synth_paths.txt
report_self_check > $reports/synth_self_check.txt
