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
# The stages time the on mode with scan_en free, so that the shift paths from one flop to the next get hold
# repair too. The last stage times each of the sign-off's modes as it stands.
if {[info exists timing_mode]} {
  read_sdc constraints/$level/$timing_mode.sdc
} else {
  read_sdc constraints/$level/on.sdc
  unset_case_analysis [get_ports scan_en]
}
source $platform/setRC.tcl
source_hook POST_SDC_TCL
