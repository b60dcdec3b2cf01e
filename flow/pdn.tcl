# Power grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the block's supply pins

source flow/common.tcl
open_stage floorplan

# Supplies
connect_supplies
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid; the M5 straps run on over the macros, whose supply pins lie on M4.
define_pdn_grid -name core -voltage_domains CORE -pins $top_supply_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M7 $m7_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# pdngen packs V6 cuts 34 nm apart and the rule asks for 45, so the cut pitch is set.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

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
