# Floorplan: outline, macros, pins and taps

source flow/common.tcl

# Netlist
read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design balas_req
read_constraints
set block [ord::get_db_block]

# Measured area of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Core in whole rows and sites. Before RTL freeze it follows the starting utilization at 5:1; since
# the freeze it is the outline that this rule gave then.
foreach lib [[ord::get_db] getLibs] {
  set row_site [$lib findSite $site]
  if {$row_site ne "NULL"} break
}
set site_width [microns [$row_site getWidth]]
set row_height [microns [$row_site getHeight]]
if {[info exists frozen_rows]} {
  set rows $frozen_rows
  set sites $frozen_sites
} else {
  set core_target [expr {($cell_area + $macro_area) / $utilization}]
  set rows [expr {int(ceil(sqrt($core_target / $aspect_ratio) / $row_height))}]
  set sites [expr {int(ceil($core_target / ($rows * $row_height) / $site_width))}]
}
puts [format "Starting utilization: %.1f%%" \
  [expr {100.0 * ($cell_area + $macro_area) / ($rows * $row_height * $sites * $site_width)}]]
initialize_floorplan -site $site -rows $rows -sites $sites -core_space $core_margin
source $platform_dir/openRoad/make_tracks.tcl
align_tracks
set_layers

set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set die [$block getDieArea]
set die_width [microns [$die xMax]]
set die_height [microns [$die yMax]]
puts [format "Outline: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.2f x %.2f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]

# History copies: the first level at which the banks' paths part is that of the copies
set banks [macros_of $history_master]
set level 0
while {[llength [lsort -unique [lmap inst $banks { lindex [split [$inst getName] .] $level }]]] == 1} {
  incr level
}
set copies [dict create]
foreach inst $banks {
  dict lappend copies [join [lrange [split [$inst getName] .] 0 $level] .] $inst
}
set copy_paths [lsort -dictionary [dict keys $copies]]
if {[llength $copy_paths] != 4} {
  error "expected 4 history copies of 2 banks, found [llength $copy_paths]: $copy_paths"
}
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set pair_width [expr {2 * $bank_width + $bank_channel}]

# A macro goes flush with the core's north edge. place_macro puts its pins on the tracks, which can
# lift it past the edge, so it is asked one track lower.
set track_pitch [microns [[[$block getTech] findLayer $pin_layer_east_west] getPitch]]
proc place_north {inst x orientation} {
  set height [microns [[$inst getMaster] getHeight]]
  set y [expr {$::core_top - $height - $::track_pitch}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  set top [microns [[$inst getBBox] yMax]]
  if {$top > $::core_top + 1e-6} {
    error "[$inst getName] ends at $top um, above the core's edge at $::core_top um"
  }
}

# Copies 0 and 1 fill the west wing from the core's edge and 2 and 3 the east wing, back to back.
set pair_step [expr {$pair_width + 2 * $macro_halo}]
set pair_x [list \
  $core_left \
  [expr {$core_left + $pair_step}] \
  [expr {$core_right - $pair_step - $pair_width}] \
  [expr {$core_right - $pair_width}]]
foreach path $copy_paths x $pair_x {
  set pair [dict get $copies $path]
  if {[llength $pair] != 2} {
    error "history copy $path has [llength $pair] banks"
  }
  lassign $pair bank_a bank_b
  place_north $bank_a $x MY
  place_north $bank_b [expr {$x + $bank_width + $bank_channel}] R0
}

# Tap store at the west end of the centre, pins facing east. Where that would leave a strip of rows
# too narrow for taps between it and copy 1, it moves up against that copy instead.
set tap_store [macros_of $tap_store_master]
if {[llength $tap_store] != 1} {
  error "expected one $tap_store_master, found [llength $tap_store]"
}
set west_end [expr {[lindex $pair_x 1] + $pair_width + 2 * $macro_halo}]
set store_x [expr {max($west_end, $core_left + $west_wing_end * $core_width)}]
if {$store_x - $west_end < $narrowest_row_strip} {
  set store_x $west_end
}
place_north $tap_store $store_x MY

# Keep-out round every macro
foreach inst [concat [macros_of $history_master] [list $tap_store]] {
  set margin [dbu $macro_halo]
  odb::dbBox_create $inst $margin $margin $margin $margin
  $inst setPlacementStatus FIRM
}

# Pins
proc place_row {names layer x_centre y pitch} {
  set x [expr {$x_centre - ([llength $names] - 1) * $pitch / 2.0}]
  foreach name $names {
    place_pin -pin_name $name -layer $layer -location [list $x $y] -force_to_die_boundary
    set x [expr {$x + $pitch}]
  }
}

proc port_bits {pattern} {
  set found {}
  foreach port [get_ports $pattern] {
    set name [get_full_name $port]
    regexp {\[(\d+)\]$} $name -> index
    lappend found [list $index $name]
  }
  lmap pair [lsort -integer -decreasing -index 0 $found] { lindex $pair 1 }
}

# Inputs on the north edge with the clock at its centre, so the symbol path runs down the middle
set x_centre [expr {$die_width / 2.0}]
set north_west [concat rst_n in_valid in_config in_burst_start [port_bits in_subcarrier*] [lrange [port_bits in_data*] 0 15]]
set north_east [concat [lrange [port_bits in_data*] 16 end] in_ready]
place_pin -pin_name clk -layer $pin_layer_north_south -location [list $x_centre $die_height] -force_to_die_boundary
place_row $north_west $pin_layer_north_south [expr {$x_centre - ([llength $north_west] + 1) * $pin_pitch / 2.0}] $die_height $pin_pitch
place_row $north_east $pin_layer_north_south [expr {$x_centre + ([llength $north_east] + 1) * $pin_pitch / 2.0}] $die_height $pin_pitch

# Outputs at the centre of the south edge
set south [concat out_valid out_config out_burst_start [port_bits out_subcarrier*] [port_bits out_data*]]
place_row $south $pin_layer_north_south $x_centre 0 $pin_pitch

# Scan: chain k enters on the west edge and leaves on the east edge at the middle of band k from the south
set band_height [expr {$core_height / $scan_chains}]
foreach name [lreverse [port_bits scan_in*]] output [lreverse [port_bits scan_out*]] {
  regexp {\[(\d+)\]$} $name -> chain
  set y [expr {$core_bottom + ($chain + 0.5) * $band_height}]
  place_pin -pin_name $name -layer $pin_layer_east_west -location [list 0 $y] -force_to_die_boundary
  place_pin -pin_name $output -layer $pin_layer_east_west -location [list $die_width $y] -force_to_die_boundary
}
place_pin -pin_name scan_en -layer $pin_layer_east_west -location [list 0 [expr {$core_bottom + $core_height / 2.0}]] -force_to_die_boundary

# Taps, with rows cut back by the macro keep-out
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Record of the outline for the floorplan check
set record [open $report_dir/floorplan.json w]
puts $record [format {{"cell_area_um2": %.3f, "macro_area_um2": %.3f, "core_width_um": %.3f, "core_height_um": %.3f, "die_width_um": %.3f, "die_height_um": %.3f, "utilization": %.4f}} \
  $cell_area $macro_area $core_width $core_height $die_width $die_height [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]
close $record

save_stage floorplan
