source flow/settings/common.tcl
set_thread_count 4
set mode $::env(VIEWS_MODE)
set spef_pattern $::env(VIEWS_SPEF)
set result $::env(VIEWS_SDC)

# LIBRARIES
# Every corner in one session, so that each port budget's reference register is the one nearest the mean
# clock arrival at all three.
set rc_corners {slow typical fast}
define_corners {*}$rc_corners
foreach rc_corner $rc_corners {
  foreach lib [corner_libraries $rc_corner] {
    read_liberty -corner $rc_corner $lib
  }
}

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach macro $kit_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "enforcer"} {
  read_lef $partition_views/inspect.lef
}
read_verilog $build/final.v
link_design $level
foreach rc_corner $rc_corners {
  read_spef -corner $rc_corner [string map [list CORNER $rc_corner] $spef_pattern]
}

# CONSTRAINTS
# The mode's own file, with the clock tree built, written back as plain numbers. The port budgets then name
# the register that the sign-off helper chose as reference, and nothing is sourced.
set ::clock_tree_built 1
read_sdc constraints/$level/$mode.sdc
write_sdc -no_timestamp -digits 6 $result
