source flow/settings/common.tcl

# LIBRARIES
if {[info exists analysis_corners]} {
  define_corners {*}$analysis_corners
  foreach name $analysis_corners {
    foreach lib [corner_libraries $name] {
      read_liberty -corner $name $lib
    }
  }
} else {
  foreach lib $corner_libs {
    read_liberty $lib
  }
}

# DESIGN
# A stage starts from the netlist, or from the database of the stage before it.
if {[info exists stage_input]} {
  read_db $stage_input
} else {
  read_lef $tech_lef
  read_lef $cell_lef
  foreach macro $kit_macros {
    read_lef $kit/sg13g2_sram/lef/$macro.lef
  }
  if {$level eq "enforcer"} {
    read_lef $partition_views/inspect.lef
  }
  read_verilog $build/synth.v
  link_design $level
}

# CONSTRAINTS
# Behind the clock tree, port budgets count from the tree's mean arrival.
if {[info exists clock_tree_built]} {
  set ::clock_tree_built $clock_tree_built
}
read_sdc constraints/$level/on.sdc
# The layout times scan_en free, so that the shift paths from one flop to the next get hold repair too.
unset_case_analysis [get_ports scan_en]
source $platform/setRC.tcl
# Timing and repairs read the design as the sign-off will, with its extraction and derates. The port
# budgets are the specification's figures, not shares of the period, so they stay as they are. The factor on
# late data is held at that of a quiet stage: with the clock gate of the switched domain the aim otherwise
# takes 1.15, and the top level's SRAM reads then missed by 0.6 ns where the sign-off found 0.6 ns to spare.
set_signoff_aim -ports 0 -share 1.01
