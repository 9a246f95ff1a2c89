source flow/settings/common.tcl

# LAYOUT PICTURE
read_lef $tech_lef
read_lef $cell_lef
foreach macro $kit_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "enforcer"} {
  read_lef $partition_views/inspect.lef
}
read_def $build/final.def
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Layers/*" visible false
foreach layer {Metal4 Metal5 TopMetal1} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Signal" visible false
save_image -width 640 build/flow/$level.png
