source flow/settings/common.tcl
read_db $::env(START_LAYOUT)
set block [ord::get_db_block]

# FLOORPLAN ALONE
# The macros stay with their places, orientations and keep-outs, and the ports with their pins. Cells, wires
# and the supply nets go: the grid stage builds the grid again from its own script.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    odb::dbNet_destroy $net
  } elseif {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set macros [llength [$block getInsts]]
set pins [llength [$block getBTerms]]
puts "start floorplan: $macros macros, $pins pins, [llength [$block getRows]] rows,\
  [llength [$block getBlockages]] keep-outs; $removed cells removed"

# The reader of the floorplan takes placements and pins; the nets and the grid's via rules stay out, since the
# new netlist names its nets differently and the grid stage defines its own vias.
set scratch $::env(START_FLOORPLAN).full
write_def $scratch
set input [open $scratch]
set output [open $::env(START_FLOORPLAN) w]
set skip 0
while {[gets $input line] >= 0} {
  if {[regexp {^(NETS|VIAS) } $line]} {
    set skip 1
  }
  if {!$skip} {
    puts $output $line
  }
  if {[regexp {^END (NETS|VIAS)} $line]} {
    set skip 0
  }
}
close $input
close $output
file delete $scratch
