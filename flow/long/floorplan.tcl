# Long-reach derivative: outline, sixteen history macros abutted in pairs, pins, taps, spares and
# the echo-tap guides

source flow/common.tcl

# Netlist
read_physical
read_libraries
read_verilog $::env(FLOW_NETLIST)
link_design balas_req
read_constraints
set block [ord::get_db_block]
set db [ord::get_db]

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

# Core from the settings' rows and sites
set rows $frozen_rows
set sites $frozen_sites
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

# History copies: the first level at which the macros' paths part is that of the copies. Within a
# copy, bank b and half h hold the words of bit 0 equal to b and of top bit equal to h.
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
  error "expected 4 history copies, found [llength $copy_paths]: $copy_paths"
}

proc copy_macro {macros bank half} {
  foreach inst $macros {
    set name [string map {\\ {}} [$inst getName]]
    if {[string first "bank\[$bank\].half\[$half\]." $name] >= 0} {
      return $inst
    }
  }
  error "no macro of bank $bank, half $half among [lmap inst $macros { $inst getName }]"
}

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

# Each copy is two facing pairs, the low halves of its even and odd banks and then the high ones.
# The even macro is mirrored so that its pins face the odd one's across the channel, and the pairs
# and copies touch on the pinless sides. Copies 0 and 1 fill the west wing from the core's edge and
# 2 and 3 the east wing.
set bank_width [microns [[[lindex $banks 0] getMaster] getWidth]]
set pair_width [expr {2 * $bank_width + $bank_channel}]
set copy_width [expr {2 * $pair_width}]
set copy_x [list \
  $core_left \
  [expr {$core_left + $copy_width}] \
  [expr {$core_right - 2 * $copy_width}] \
  [expr {$core_right - $copy_width}]]
set pairs {}
foreach path $copy_paths x $copy_x {
  set macros [dict get $copies $path]
  if {[llength $macros] != $copy_macros} {
    error "history copy $path has [llength $macros] macros"
  }
  foreach half {0 1} {
    set even [copy_macro $macros 0 $half]
    set odd [copy_macro $macros 1 $half]
    set pair_x [expr {$x + $half * $pair_width}]
    place_north $even $pair_x MY
    place_north $odd [expr {$pair_x + $bank_width + $bank_channel}] R0
    lappend pairs [list $even $odd]
  }
}

# Neighbouring macros must touch without overlap; place_macro may round a location
set ordered [lsort -integer -index 0 [lmap inst $banks { list [[$inst getBBox] xMin] $inst }]]
for {set i 1} {$i < [llength $ordered]} {incr i} {
  set left [lindex $ordered [expr {$i - 1}] 1]
  set right [lindex $ordered $i 1]
  if {[[$left getBBox] xMax] > [[$right getBBox] xMin]} {
    error "[$left getName] overlaps [$right getName]"
  }
}

# Tap store on the south edge, just west of the output pins, with its pins facing east
set outputs [llength [get_ports out_*]]
set output_west [expr {$die_width / 2.0 - ($outputs - 1) * $pin_pitch / 2.0}]
set tap_store [macros_of $tap_store_master]
if {[llength $tap_store] != 1} {
  error "expected one $tap_store_master, found [llength $tap_store]"
}
set store_width [microns [[$tap_store getMaster] getWidth]]
set store_x [expr {$output_west - $tap_store_gap - $store_width}]
place_macro -macro_name [$tap_store getName] -location [list $store_x [expr {$core_bottom + $track_pitch}]] \
  -orientation MY
if {[microns [[$tap_store getBBox] yMin]] < $core_bottom - 1e-6} {
  error "the tap store starts below the core's edge"
}

# Keep-out round every macro
foreach inst [concat $banks [list $tap_store]] {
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

# Inputs on the north edge with the clock at its centre, between the wings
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

# Spare groups: columns along the band under the macros, one in the centre between the wings, and
# one in each channel
source flow/spares.tcl

set macro_bottom $core_top
set west_edge $core_left
set east_edge $core_right
set centre [expr {($core_left + $core_right) / 2}]
foreach inst $banks {
  set box [$inst getBBox]
  set macro_bottom [expr {min($macro_bottom, [microns [$box yMin]])}]
  if {[microns [$box xMax]] < $centre} {
    set west_edge [expr {max($west_edge, [microns [$box xMax]] + $macro_halo)}]
  } else {
    set east_edge [expr {min($east_edge, [microns [$box xMin]] - $macro_halo)}]
  }
}
set band_top [expr {$macro_bottom - $macro_halo}]
set band_y [expr {($core_bottom + $band_top) / 2}]
set upper_y [expr {($band_top + $core_top) / 2}]

set points {}
set columns [expr {round($core_width / $spare_pitch)}]
# A band point on the tap store moves up into the band above it, and the rows beside the store's
# west side get a group of their own
set store_box [$tap_store getBBox]
set store_west [expr {[microns [$store_box xMin]] - $macro_halo}]
set store_top [expr {[microns [$store_box yMax]] + $macro_halo}]
for {set column 0} {$column < $columns} {incr column} {
  set x [expr {$core_left + ($column + 0.5) * $core_width / $columns}]
  set y $band_y
  if {$x > $store_west && $x < [microns [$store_box xMax]] + $macro_halo} {
    set y [expr {($store_top + $band_top) / 2}]
  }
  lappend points [list $x $y]
}
lappend points [list [expr {$store_west - $spare_pitch / 8}] [expr {($core_bottom + $store_top) / 2}]]
set logic_width [expr {$east_edge - $west_edge}]
set columns [expr {max(1, int(ceil($logic_width / $spare_pitch)))}]
for {set column 0} {$column < $columns} {incr column} {
  lappend points [list [expr {$west_edge + ($column + 0.5) * $logic_width / $columns}] $upper_y]
}
foreach pair $pairs {
  lassign $pair even odd
  set channel [expr {([microns [[$even getBBox] xMax]] + [microns [[$odd getBBox] xMin]]) / 2}]
  lappend points [list $channel $upper_y]
}
puts [format "Logic between the wings: %.1f to %.1f um, band %.1f um high" $west_edge $east_edge \
  [expr {$band_top - $core_bottom}]]

add_spare_groups $points $spare_flops_on_chains
record_spares

# Each echo tap's cone in a guide over the band under its own copy, with its gates split by copy
# and tap and given the stronger echo_tap_gate, as in release 3.0
source flow/echo_guides.tcl

if {$echo_tap_guides} {
  puts "Clock gates split by copy and tap: [split_echo_gates]"
  set strong [$db findMaster $echo_tap_gate]
  foreach path $copy_paths {
    set macros [dict get $copies $path]
    set west [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
    set east [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
    set tap $path.u_echo_tap
    set region [odb::dbRegion_create $block [regsub -all {[^A-Za-z0-9]+} $tap _]guide]
    odb::dbBox_create $region $west [dbu $core_bottom] $east [dbu $band_top]
    lassign [tap_cone $tap] members gates
    foreach name $members {
      $region addInst [$block findInst $name]
    }
    foreach gate $gates {
      $gate swapMaster $strong
    }
    puts "Guide for $tap: [llength $members] cells, [llength $gates] clock gates"
  }
}

save_stage floorplan
