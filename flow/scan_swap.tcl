# Scan flops in place of the plain ones, and the clock gates' test enable on scan_en

source flow/common.tcl
open_stage pdn
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]

# Each rising-edge flop becomes its SDFH twin of the same drive and threshold; the scan input
# stays open until the chains are stitched after placement.
set flops {}
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
foreach inst $flops {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(\w+)_ASAP7_75t_(\w+)$} $master_name -> kind vt] || ![dict exists $scan_flop_map $kind]} {
    error "no scan twin for [$inst getName] ($master_name)"
  }
  set twin [$db findMaster [dict get $scan_flop_map $kind]_ASAP7_75t_$vt]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  set name [$inst getName]
  set region [$inst getRegion]
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $twin $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }

  # A placement guide keeps its member through the swap
  if {$region ne "NULL"} {
    $region addInst $scan_flop
  }
  [$scan_flop findITerm SE] connect $scan_en
}
puts "Scan flops: [llength $flops]"

# Clock gates: synthesis tied the test enable of the gates that it made low
set gates 0
foreach inst [$block getInsts] {
  if {![regexp {^ICG} [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set old [$test_enable getNet]
  if {$old eq $scan_en} continue
  if {$old ne "NULL"} {
    $test_enable disconnect
    remove_idle_tie $old
  }
  $test_enable connect $scan_en
  incr gates
}
puts "Clock gates moved to scan_en: $gates"

connect_supplies
save_stage scan_swap
