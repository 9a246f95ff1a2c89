source flow/settings/common.tcl

# LIBRARIES
foreach lib $corner_libs {
  read_liberty $lib
}
if {$level eq "enforcer"} {
  read_liberty build/inspect/inspect_$corner.lib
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
    read_lef build/inspect/inspect.lef
  }
  read_verilog $build/synth.v
  link_design $level
}

# CONSTRAINTS
read_sdc constraints/$level/on.sdc
source $platform/setRC.tcl
