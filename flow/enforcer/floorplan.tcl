source flow/load.tcl
source flow/settings/floorplan.tcl

# RELEASE 1.3'S FLOORPLAN
# The top is laid out again on the floorplan that the chip already holds: the die, rows and tracks, the
# partition and the hold buffers with their orientations and keep-outs, the closed layers over the partition
# and the pins, all as release 1.3 has them (release 1.1's floorplan script made them, and the ECOs since kept
# them). The grid stage builds the supply grid again.
read_def -floorplan_initialize $::env(START_FLOORPLAN)

set block [ord::get_db_block]

# The reader takes the core from the rows, which stop below the partition. The core spans it, as the supply
# grid's straps do: the die less the supply and pin margins.
set die [$block getDieArea]
set units [$block getDbUnitsPerMicron]
lassign $top_core_space bottom_margin top_margin left_margin right_margin
$block setCoreArea [odb::new_Rect [expr {[$die xMin] + round($left_margin * $units)}] \
  [expr {[$die yMin] + round($bottom_margin * $units)}] [expr {[$die xMax] - round($right_margin * $units)}] \
  [expr {[$die yMax] - round($top_margin * $units)}]]

set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    if {[$inst getPlacementStatus] ne "FIRM"} {
      error "floorplan: macro [$inst getName] is not fixed by the start's floorplan"
    }
    incr macros
  }
}
set pins 0
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    error "floorplan: port [$bterm getName] has no pin in the start's floorplan"
  }
  incr pins
}

# The top level's wires cross the partition on TopMetal1 alone, so Metal1 to Metal5 stay closed over it but
# for a strip along its south edge, where the pins are reached.
set closed {}
foreach obstruction [$block getObstructions] {
  lappend closed [[[$obstruction getBBox] getTechLayer] getName]
}
if {[lsort $closed] ne {Metal1 Metal2 Metal3 Metal4 Metal5}} {
  error "floorplan: the layers closed over the partition are {$closed}, not Metal1 to Metal5"
}

set core [$block getCoreArea]
puts [format "outline: die %.2f x %.2f um, core %.2f x %.2f um, %d rows, %d macros, %d pins, %d closed layers from release 1.3" \
  [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}] [expr {[$core dx] / double($units)}] \
  [expr {[$core dy] / double($units)}] [llength [$block getRows]] $macros $pins \
  [llength $closed]]

write_db $build/floorplan.odb
