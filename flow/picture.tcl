source flow/settings/common.tcl

# LAYOUT
read_lef $tech_lef
read_lef $cell_lef
foreach macro $kit_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "enforcer"} {
  read_lef $partition_views/inspect.lef
}
read_def $build/final.def
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($micron)}] [expr {[$die yMax] / double($micron)}]]

# FLOORPLAN VIEW
# The viewer leaves out every instance smaller than a few pixels, so both views are drawn five times wider
# than the README's pictures and shrunk afterwards.
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Misc/Instances/Pins" visible false
gui::set_display_controls "Shape Types/Pin Names" visible false
gui::set_display_controls "Misc/Scale bar" visible false
save_image -area $area -width 3200 build/flow/${level}_floorplan.png

# ROUTED VIEW
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Instances/Physical/*" visible true
save_image -area $area -width 3200 build/flow/${level}_routed.png

# MARKS
# The level's pins and the partition are drawn on the shrunk pictures, where the pins would be lost. The
# partition is a named box over its abstract, whose blockages cover five metal layers.
set scale [expr {640.0 / [$die xMax]}]
set height [expr {round([$die yMax] * $scale)}]
set marks [open build/flow/${level}_marks.mvg w]

puts $marks "fill #ff2020"
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {min(max(round(([$box xMin] + [$box xMax]) / 2.0 * $scale), 2), 637)}]
  set y [expr {min(max(round(([$die yMax] - ([$box yMin] + [$box yMax]) / 2.0) * $scale), 2), $height - 3)}]
  puts $marks "rectangle [expr {$x - 2}],[expr {$y - 2}] [expr {$x + 2}],[expr {$y + 2}]"
}

puts $marks "fill #303030 stroke white stroke-width 2 font DejaVu-Sans font-size 16"
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] ne "BLOCK" || $master in $kit_macros} {
    continue
  }
  set box [$inst getBBox]
  set left [expr {round([$box xMin] * $scale)}]
  set top [expr {round(([$die yMax] - [$box yMax]) * $scale)}]
  set right [expr {round([$box xMax] * $scale)}]
  set bottom [expr {round(([$die yMax] - [$box yMin]) * $scale)}]
  puts $marks "rectangle $left,$top $right,$bottom"
  puts $marks "push graphic-context fill white stroke none text [expr {$left + 8}],[expr {$top + 22}] '$master' pop graphic-context"
}
close $marks
