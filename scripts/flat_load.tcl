if {![info exists ::env(LEVEL)]} {
  set ::env(LEVEL) enforcer
}
source flow/settings/common.tcl
# Three threads, not the flow's eight: the checks run beside layout stages.
set_thread_count 3

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set corner [setting CHECK_CORNER slow]
set netlists [setting CHECK_NETLISTS "build/enforcer/final.v build/inspect/final.v"]
set parasitics [setting CHECK_SPEF "build/enforcer/final.spef build/inspect/final.spef"]
set partition [setting CHECK_PARTITION u_inspect]

# LIBRARIES
# The kit's cells and SRAMs alone: the partition comes from its netlist, not from its timing view.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_[dict get $cell_corners $corner].lib
foreach macro $kit_macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_[dict get $macro_corners $corner].lib
}

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach macro $kit_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach netlist [lreverse $netlists] {
  read_verilog $netlist
}
link_design -hier enforcer

# PARASITICS
# The top's file first, then the partition's under its instance. A name may hold CORNER for a file a corner.
lassign $parasitics top_spef partition_spef
foreach {file path} [list $top_spef {} $partition_spef $partition] {
  set file [string map [list CORNER $corner] $file]
  if {![file exists $file]} {
    puts "FAIL parasitics: $file does not exist"
    exit 1
  }
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}
