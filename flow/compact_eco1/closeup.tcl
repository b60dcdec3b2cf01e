# Close-up of release 2.1's change: the used spares and the nets whose pins changed, highlighted

source $::env(FLOW_SETTINGS)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false
gui::set_display_controls "Instances/StdCells/*" visible false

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

set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set margin [expr {$::env(CLOSEUP_MARGIN) * $dbu}]
set area [list [expr {max([$die xMin], [tcl::mathfunc::min {*}$xs] - $margin) / double($dbu)}] \
  [expr {max([$die yMin], [tcl::mathfunc::min {*}$ys] - $margin) / double($dbu)}] \
  [expr {min([$die xMax], [tcl::mathfunc::max {*}$xs] + $margin) / double($dbu)}] \
  [expr {min([$die yMax], [tcl::mathfunc::max {*}$ys] + $margin) / double($dbu)}]]
puts "Close-up area (um): $area"
save_image -area $area -resolution 0.034 $::env(FLOW_IMAGE)
