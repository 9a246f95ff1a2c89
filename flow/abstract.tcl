set stage_input build/$::env(LEVEL)/placed.odb
set views_without_drivers 1
source flow/load.tcl

# VIEWS FOR THE TOP LEVEL
# One session a corner, so that each view takes only its own corner's delays. The abstract closes every
# layer that the partition uses; its supply pins stay open on Metal5.
estimate_parasitics -placement
write_timing_model -library_name inspect_$corner $build/inspect_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/inspect.lef
}
