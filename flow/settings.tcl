# Balas-REQ layout settings by stage

# Kit
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef \
  $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_lefs [list $lef_dir/fakeram_256x64.lef $lef_dir/fakeram7_128x64.lef]
set rc_script $platform_dir/setRC.tcl
set site asap7sc7p5t

# RVT comes first, so its library sets the units (ps, fF) and the cells that synthesis tries first.
set vt_flavours {RVT LVT SLVT}
proc kit_libs {corner} {
  set files {}
  foreach vt $::vt_flavours {
    lappend files \
      $::lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
      $::lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz \
      $::lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib \
      $::lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
  }
  return $files
}
set slow_libs [kit_libs SS]
set fast_libs [kit_libs FF]

# The macros have one typical view, read last in every corner
set macro_libs [list $lib_dir/fakeram_256x64.lib $lib_dir/fakeram7_128x64.lib]

# Cells kept out of synthesis and repair: the kit's sizes with poor pin access, flops without a
# scan twin, and every clock gate but ICGx1_ASAP7_75t_R
set dont_use_cells {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_* DFFLQx4_* DFFASRHQNx1_*
  ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8* ICGx1_ASAP7_75t_L ICGx1_ASAP7_75t_SL
}
set thread_count 4

# Functional constraints, which set the period
set func_sdc constraints/func.sdc

# Floorplan
set utilization 0.53
set aspect_ratio 5.0

# Outline frozen with the RTL: the core of 355.48 x 71.28 um that 53% gave at the freeze
set frozen_rows 264
set frozen_sites 6583
set core_margin 1.08
set history_master fakeram_256x64
set tap_store_master fakeram7_128x64
set macro_halo 2.0
set bank_channel 12.0
set west_wing_end 0.29
set east_wing_start 0.71
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25
set narrowest_row_strip 14.0
set pin_layer_north_south M5
set pin_layer_east_west M4
set pin_pitch 0.96

# Power grid: widths and pitches are in flow/pdn.tcl, beside the commands that use them
set top_supply_layer M7

# Routing layers
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Scan: synthesis maps plain flops, which the layout swaps for their scan twins
set scan_dont_use {SDF*}
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set scan_chains 8

# Placement and repair. Above 0, place_area_per_power prices the registers' clock pins in
# placement, so that a clock gate's registers are placed together.
set place_density 0.62
set place_area_per_power 0
set setup_margin 0
set max_utilization 80

# Clock tree: LVT buffers, a driver for each zone off the trunk, balanced by delay buffers and
# then by the driver's size
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_zone_buffer BUFx16f_ASAP7_75t_L
set clock_delay_buffer BUFx2_ASAP7_75t_L
set clock_zone_tolerance 10.0
set clock_zone_sizes {BUFx16f_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx8_ASAP7_75t_L
  BUFx6f_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx3_ASAP7_75t_L}

# Clock gates that drive their registers without a tree behind them: at most this many registers
# within this half-perimeter (um); 0 builds a tree behind every gate
set clock_leaf_gate_fanout 0
set clock_leaf_gate_span 20.0
set clock_leaf_gate_slew 60.0
set clock_leaf_gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R
  ICGx5_ASAP7_75t_R}

# M6 and M7 allow only the widths of their width table (0.032 um, then 0.16 um), and the router
# draws a wider rule there at the least width, so the trunk's rule doubles the width on M4 and M5
# and the spacing on M4 to M7.
set clock_trunk_width {M4:M5 *2}
set clock_trunk_spacing {M4:M7 *2}

# SRAM clocks: a branch buffer per zone, a buffer at each pin, and a lead on the register mean
set sram_branch_buffer BUFx8_ASAP7_75t_L
set sram_clock_buffer BUFx8_ASAP7_75t_L
set sram_clock_lead 50.0

# The tree's estimates put the SRAM branches up to 11 ps later than extraction finds them after
# routing (run r04), so the SRAM lead is met to within 3 ps at the tree, well inside the 15 ps of the
# clock report. The tree aims at the SRAM lead itself.
set sram_clock_tolerance 3.0
set sram_tree_lead $sram_clock_lead

# Own clock figures, at the slow corner, and what each must have to spare
set clock_max_insertion 400.0
set clock_max_zone_skew 30.0
set sram_lead_tolerance 15.0
set clock_spare 0.0

# Repair behind the tree, with margins for the wires still to come
set tree_setup_margin 10
set tree_hold_margin 5

# Sizing recovery behind the tree: the stage that routing starts from (cts_repair, or
# size_recovery with its own guards in ps)
set route_from_stage cts_repair
set size_setup_guard 15.0
set size_hold_guard 5.0

# Global route
set route_setup_margin 5
set route_hold_margin 3

# Vt recovery: guard margins on the flow's own extracted slack
set vt_setup_guard 12.0
set vt_hold_guard 15.0

# Fill and detailed route: decaps and fillers in every threshold flavour, since a gap takes the
# implant of its neighbours, and a fixed seed
set fill_cells {DECAPx10_ASAP7_75t_* DECAPx6_ASAP7_75t_* DECAPx4_ASAP7_75t_* DECAPx2_ASAP7_75t_*
  DECAPx1_ASAP7_75t_* FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
set route_seed 1

# GDS: the platform's layer map and cell layouts; the SRAM models have none and stay black boxes
set klayout_tech $platform_dir/KLayout/asap7.lyt
set cell_gds [list \
  $platform_dir/gds/asap7sc7p5t_28_R_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_L_220121a.gds \
  $platform_dir/gds/asap7sc7p5t_28_SL_220121a.gds]
set black_box_cells fakeram*
