# Scan chains stitched by place: one chain a horizontal band, west to east

source flow/common.tcl
open_stage place
set block [ord::get_db_block]

# Scan flops from south to north, dealt into bands of equal count. Spare flops stay off the
# chains, since their clock leaves and tied pins are kept for metal-only fixes, unless the
# settings put them on, with their scan input left open by the floorplan.
set chain_spares [expr {[info exists spare_flops_on_chains] && $spare_flops_on_chains}]
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^SDFH} [[$inst getMaster] getName]] && ($chain_spares || ![string match spare_* [$inst getName]])} {
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
  }
}
set flops [lsort -integer -index 1 $flops]
set count [llength $flops]
if {$count < $scan_chains} {
  error "only $count scan flops for $scan_chains chains"
}

set report [open $report_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lsort -integer -index 0 [lrange $flops $first $last]]

  # scan_in, then each flop's QN into the next one's SI
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  foreach entry $band {
    set inst [lindex $entry 2]
    [$inst findITerm SI] connect $net
    set output [$inst findITerm QN]
    set net [$output getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block [$inst getName]_scan]
      $output connect $net
    }
  }

  # The chain's last QN takes over scan_out from the constant that the RTL drives
  set port [$block findBTerm scan_out\[$chain\]]
  set old [$port getNet]
  $port disconnect
  $port connect $net
  remove_idle_driver $old

  puts $report [format "chain %d: %d flops, from %s to %s" $chain [llength $band] \
    [[lindex $band 0 2] getName] [[lindex $band end 2] getName]]
}
close $report
puts "Scan chains: $scan_chains over $count flops"

save_stage scan_stitch
