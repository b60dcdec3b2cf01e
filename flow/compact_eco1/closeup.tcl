# Close-up of release 2.1's change over the dimmed layout, and an inset of the whole die that frames it

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# Dimmed layout: the cells' layers in dark blue-grey, and the routing above M1 in a darker grey at half
# opacity (the colour's last byte) that lets the cell rows show through
proc layer_colours {cells routing} {
  gui::set_display_controls "Layers/*" color $cells
  set above_cells 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if {$above_cells} {
      gui::set_display_controls "Layers/[$layer getName]" color $routing
    }
    if {[$layer getRoutingLevel] == 1} {
      set above_cells 1
    }
  }
}
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
layer_colours "#34404c" "#22222280"

# Used spares in one colour group, new nets in a second and release 2.0's changed nets in a third
set record [open $::env(ECO_RECORD)]
set nets {}
while {[gets $record line] >= 0} {
  if {[regexp {^changed net (\S+)$} $line -> name]} {
    lappend nets $name
  }
}
close $record
set used {}
set file [open $::env(ECO_USED)]
while {[gets $file line] >= 0} {
  if {[regexp {^(spare_\S+)} $line -> name]} {
    lappend used $name
  }
}
close $file

# The area: the used spares and every pin of the changed nets
set xs {}
set ys {}
proc take_box {box} {
  lappend ::xs [$box xMin] [$box xMax]
  lappend ::ys [$box yMin] [$box yMax]
}
foreach name $used {
  gui::highlight_inst $name 0
  take_box [[$block findInst $name] getBBox]
}
foreach name $nets {
  if {[string match spare_g*_low_* $name]} continue
  set net [$block findNet $name]
  gui::highlight_net $name [expr {[string match $::env(ECO_PREFIX)* $name] ? 1 : 3}]
  foreach iterm [$net getITerms] {
    take_box [[$iterm getInst] getBBox]
  }
}

# The margin may reach past the die, so the die edge is drawn where the change is near it.
set dbu [$block getDbUnitsPerMicron]
set margin [expr {$::env(CLOSEUP_MARGIN) * $dbu}]
set x0 [expr {([tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}]
set y0 [expr {([tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}]
set x1 [expr {([tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}]
set y1 [expr {([tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]
puts "Close-up area (um): $x0 $y0 $x1 $y1"

# Scale bar, 10 um in the lower left corner. The ruler prints its own length, so only the unit is added.
set resolution 0.034
set pad [expr {20 * $resolution}]
gui::add_ruler [expr {$x0 + $pad}] [expr {$y0 + $pad}] [expr {$x0 + $pad + 10}] [expr {$y0 + $pad}] ""
add_label -position [list [expr {$x0 + 1.5 * $pad + 10}] [expr {$y0 + $pad}]] -anchor "left center" -color white um

# Die edge named when the close-up reaches the top of the die
set die [$block getDieArea]
set die_top [expr {double([$die yMax]) / $dbu}]
if {$y1 > $die_top} {
  add_label -position [list [expr {$x0 + $pad}] [expr {$die_top + 0.2 * $pad}]] -anchor "bottom left" -color white -size 14 "die edge"
}

# Legend in the colours of highlight groups 0, 1 and 3
set y [expr {min($y1, $die_top) - 1.5 * $pad}]
foreach {text color} {"used spares" "#00ff00" "new nets" "#ffff00" "release 2.0 nets with changed pins" "#ff00ff"} {
  add_label -position [list [expr {$x0 + $pad}] $y] -anchor "left center" -color $color -size 14 $text
  set y [expr {$y - 1.2 * $pad}]
}

save_image -area [list $x0 $y0 $x1 $y1] -resolution $resolution $::env(FLOW_IMAGE)
gui::clear_rulers
gui::clear_labels

# The inset leaves out the layers above M4, the macros' top layer, because their routing would hide the
# macros. Its frame is a region made for the picture only, since the GUI draws regions as outlines, and
# the database is never written.
layer_colours "#56606c" "#30303080"
set above_macros 0
foreach layer [[ord::get_db_tech] getLayers] {
  if {$above_macros} {
    gui::set_display_controls "Layers/[$layer getName]" visible false
  }
  if {[$layer getRoutingLevel] == 4} {
    set above_macros 1
  }
}
set frame [odb::dbRegion_create $block closeup_frame]
odb::dbBox_create $frame [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
set border [expr {$dbu / 2}]
set die_area [lmap value [list [expr {[$die xMin] - $border}] [expr {[$die yMin] - $border}] \
  [expr {[$die xMax] + $border}] [expr {[$die yMax] + $border}]] { expr {double($value) / $dbu} }]
save_image -area $die_area -width [expr {round(($x1 - $x0) / $resolution / 3)}] $::env(FLOW_INSET)
