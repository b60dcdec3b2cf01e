# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins

source flow/common.tcl
open_stage floorplan

# Supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# Straps. The M5 straps stand 3.6 um apart because most of the drop at a busy flop or clock gate
# is on the thin rails between two via stacks. They run on over the macros, whose supply pins lie on M4.
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 3.6 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0

# Vias
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart and the rule asks for 45, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078

# Macro supply pins on M4 up to the M5 straps
define_pdn_grid -name macros -macro -cells [list $history_master $tap_store_master] -voltage_domains CORE \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Each supply net in one piece
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $report_dir/pdn_$net.rpt
}

save_stage pdn
