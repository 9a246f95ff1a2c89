set stage_input build/$::env(LEVEL)/floorplan.odb
source flow/load.tcl
source flow/scan.tcl

# SWAP
# Every flop but a synchronizer's first stage becomes its scan twin in place, with its enable on scan_en. The
# scan inputs stay open until the chains are stitched by location.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [port_net scan_en]
set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $scan_twins $master]} {
    continue
  }
  if {[is_first_stage $inst]} {
    lappend kept [$inst getName]
    continue
  }
  set name [$inst getName]
  set connections {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  set twin [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master]] $name]
  foreach {pin net} $connections {
    [$twin findITerm $pin] connect $net
  }
  [$twin findITerm SCE] connect $scan_enable
  incr swapped
}
puts "scan: $swapped flops swapped, [llength $kept] synchronizer first stages kept plain: $kept"

write_db $build/scan.odb
