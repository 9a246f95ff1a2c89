set stage_input build/$::env(LEVEL)/final.odb
set clock_tree_built 1
set views_without_drivers 1
source flow/load.tcl

# VIEWS FOR THE LEVEL ABOVE
# One session a corner, so that each view takes only its own corner's delays, on the routed wires. The
# abstract keeps the level's own shapes, grown until they merge: an abstract that closes whole layers also
# covers the pins, and the level above then shorts every wire that reaches one.
# The abstract comes first, so that it is the oldest of the views.
if {$corner eq "slow"} {
  write_abstract_lef $build/$level.lef
}
read_spef $build/final.spef
write_timing_model -library_name ${level}_$corner $build/${level}_$corner.lib
