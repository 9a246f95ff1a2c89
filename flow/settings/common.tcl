# LEVEL
set level $::env(LEVEL)
set build build/$level
# The top reads the partition's views from its routed database, or in CI from its placement.
set partition_views build/inspect
if {[info exists ::env(PARTITION_VIEWS)]} {
  set partition_views $::env(PARTITION_VIEWS)
}
# Every stage takes at most eight threads, so that runs repeat and share the machine.
set thread_count 8
set_thread_count $thread_count

# HOOKS
# The layout tool's own commands come in through hooks that the make include names.
proc source_hook {name} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    uplevel #0 [list source $::env($name)]
  }
}

# KIT
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
# The platform's technology LEF names the TopVia1 rule as the sign-off reads it.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set site CoreSite
set row_height 3.78
set site_width 0.48

# MACROS
set table_way RM_IHPSG13_1P_512x32_c2_bm_bist
set session_store RM_IHPSG13_1P_512x64_c2_bm_bist
set hold_buffer RM_IHPSG13_2P_512x32_c2_bm_bist
set kit_macros [list $table_way $session_store $hold_buffer]

# CORNERS
# Floorplan and placement time the slow corner. From the clock tree on, a stage times the slow and the fast
# corner together, so that hold is repaired where it binds, and the partition's views take one corner a
# session.
set corner slow
if {[info exists ::env(CORNER)]} {
  set corner $::env(CORNER)
}
set cell_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m40C}
set macro_corners {slow slow_1p08V_125C typical typ_1p20V_25C fast fast_1p32V_m55C}

proc corner_libraries {name} {
  global kit kit_macros cell_corners macro_corners level partition_views
  set libs [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $name].lib]
  foreach macro $kit_macros {
    lappend libs $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $name].lib
  }
  if {$level eq "enforcer"} {
    lappend libs $partition_views/inspect_$name.lib
  }
  return $libs
}
set corner_libs [corner_libraries $corner]

# ROUTING LAYERS
# TopMetal1 over the partition carries the top level's grid and the verdict nets.
if {$level eq "inspect"} {
  set top_routing_layer Metal5
} else {
  set top_routing_layer TopMetal1
}
