# Usage: LEVEL=inspect|enforcer [PARTITION_LOG=LOG] [CHECK_CASES=SCRIPTS] layout -exit scripts/outline_check.tcl
source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
read_db $build/floorplan.odb
if {[info exists ::env(CHECK_CASES)]} {
  foreach case $::env(CHECK_CASES) {
    source $case
  }
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# CONTENT
# Synthesized cells, each flop at the size of its scan twin, and macros. At the top the partition counts with
# the content that its own check measured, not with its outline.
set db [ord::get_db]
set cell_area 0.0
set macro_area 0.0
set flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getName] eq "inspect"} {
    continue
  }
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
    incr flops
  }
  set area [expr {[$master getWidth] * [$master getHeight] / double($units * $units)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
if {$level eq "enforcer"} {
  set log [open $::env(PARTITION_LOG)]
  if {![regexp -line {^outline_check inspect: cells ([0-9.]+) um2, macros ([0-9.]+) um2} [read $log] -> cells macros]} {
    close $log
    error "no content line of the partition in $::env(PARTITION_LOG)"
  }
  close $log
  set cell_area [expr {$cell_area + $cells}]
  set macro_area [expr {$macro_area + $macros}]
}
puts [format "outline_check %s: cells %.1f um2, macros %.1f um2, %d flops at their scan twins' size" \
  $level $cell_area $macro_area $flops]

# STARTING UTILIZATION
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($units * $units)}]
set used [expr {($cell_area + $macro_area) / $core_area}]
puts [format "outline_check %s: core %.2f x %.2f um, starting utilization %.2f%%" $level \
  [expr {[$core dx] / double($units)}] [expr {[$core dy] / double($units)}] [expr {100 * $used}]]
if {abs($used - $utilization) > 0.01} {
  fail [format "utilization: %.2f%% is more than one point off %.0f%%" [expr {100 * $used}] [expr {100 * $utilization}]]
}

# DIE
# The top's die is the block's outline, and the statement of work asks for 1.5:1.
if {$level eq "enforcer"} {
  set die [$block getDieArea]
  set ratio [expr {[$die dx] / double([$die dy])}]
  puts [format "outline_check %s: die %.2f x %.2f um, %.4f:1, %.4f mm2" $level [expr {[$die dx] / double($units)}] \
    [expr {[$die dy] / double($units)}] $ratio [expr {[$die dx] * double([$die dy]) / ($units * $units) / 1e6}]]
  if {abs($ratio / $aspect_ratio - 1) > 0.005} {
    fail [format "aspect: %.4f:1 is more than 0.5%% off %.1f:1" $ratio $aspect_ratio]
  }
}

if {$failures} {
  puts "outline_check $level: $failures failures"
  exit 1
}
puts "outline_check $level: pass"
