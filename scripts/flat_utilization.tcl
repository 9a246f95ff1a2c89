# Usage: [CHECK_NETLISTS=TOP.v PARTITION.v] [CHECK_DEF=TOP.def] [CHECK_CASES=SCRIPTS]
#   openroad -exit scripts/flat_utilization.tcl
# With CHECK_CASES=tests/cases/utilization_small_core.tcl the run must fail (make flat-utilization-case).
set ::env(LEVEL) enforcer
source flow/settings/common.tcl
source flow/settings/floorplan.tcl
# Three threads, not the flow's eight: the checks run beside layout stages.
set_thread_count 3

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set netlists [setting CHECK_NETLISTS "build/enforcer/final.v build/inspect/final.v"]
set top_def [setting CHECK_DEF build/enforcer/final.def]

# The plan starts both levels at 52%. The tree, the repairs and the port buffers add some 7 to 16 points
# by the end, so only a figure more than 15 points off the start fails.
set tolerance 0.15

# DESIGN
# Both netlists linked flat, the partition from its own netlist rather than its abstract.
read_lef $tech_lef
read_lef $cell_lef
foreach macro $kit_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
foreach netlist [lreverse $netlists] {
  read_verilog $netlist
}
link_design enforcer

# CORE
# The top's die from its DEF, less the flow's margins.
set file [open $top_def]
while {[gets $file line] >= 0} {
  regexp {UNITS DISTANCE MICRONS (\d+)} $line -> units
  if {[regexp {DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $line -> x0 y0 x1 y1]} {
    break
  }
}
close $file
lassign $top_core_space bottom top left right
set core_width [expr {($x1 - $x0) / double($units) - $left - $right}]
set core_height [expr {($y1 - $y0) / double($units) - $bottom - $top}]
foreach case [setting CHECK_CASES ""] {
  source $case
}
set core_area [expr {$core_width * $core_height}]

# CELLS AND MACROS
# Fill cells take what is left and are no content.
set cell_area 0.0
set macro_area 0.0
set fill_count 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set size [expr {[$master getWidth] * [$master getHeight] / double($units) / $units}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $size}]
  } elseif {[$master isFiller] || [string match sg13g2_fill_* [$master getName]]} {
    incr fill_count
  } else {
    set cell_area [expr {$cell_area + $size}]
  }
}

# RESULT
set used [expr {($cell_area + $macro_area) / $core_area}]
puts [format "flat_utilization: cells %.3f mm2, macros %.3f mm2, core %.1f x %.1f um (%.3f mm2), %d fill cells left out" \
  [expr {$cell_area / 1e6}] [expr {$macro_area / 1e6}] $core_width $core_height [expr {$core_area / 1e6}] $fill_count]
puts [format "flat_utilization: %.1f%% against the plan's %.0f%%, bounds %.0f%% to %.0f%%" [expr {100 * $used}] \
  [expr {100 * $utilization}] [expr {100 * ($utilization - $tolerance)}] [expr {100 * ($utilization + $tolerance)}]]
if {abs($used - $utilization) > $tolerance} {
  puts [format "FAIL utilization: %.1f%% is more than %.0f points off %.0f%%" [expr {100 * $used}] \
    [expr {100 * $tolerance}] [expr {100 * $utilization}]]
  exit 1
}
