# Usage: CHECK_MODE=on|off|shift|mbist CHECK_CORNER=slow|fast [CHECK_NETLISTS=TOP.v PARTITION.v]
#   [CHECK_SPEF=TOP.spef PARTITION.spef] [CHECK_CASES=SCRIPTS] openroad -exit scripts/flat_timing.tcl
# With CHECK_CASES=tests/cases/flat_timing_broken.tcl the run must fail (make flat-timing-case).
source scripts/flat_load.tcl
set mode [setting CHECK_MODE on]

# CONSTRAINTS
# Both levels carry their clock trees, so the port budgets count from the propagated arrivals.
set ::clock_tree_built 1
read_sdc constraints/enforcer/$mode.sdc
set_propagated_clock [all_clocks]
foreach case [setting CHECK_CASES ""] {
  source $case
}

# SLACK
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set total [sta::total_negative_slack_cmd max]
set hold_total [sta::total_negative_slack_cmd min]
set failures 0
report_checks -path_delay max -group_path_count 1 -format full_clock
report_checks -path_delay min -group_path_count 1 -format full_clock

# UNCONSTRAINED ENDPOINTS
# An input port that drives nothing is no endpoint. A pin whose hold alone is untimed stands where the
# constraints exclude hold on purpose (the synchronizers' first stages), and is only counted. So are the
# partition's endpoints in a mode that stops its clock, since the domain is then off.
set stopped [expr {[llength [get_property [get_pins $partition/clk] clocks]] == 0}]
with_output_to_variable listing { check_setup -verbose -unconstrained_endpoints }
set unconstrained {}
set unloaded 0
set setup_only 0
set switched_off 0
foreach line [split $listing \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Warning* $name]} {
    continue
  }
  if {$stopped && [string match $partition/* $name]} {
    incr switched_off
    continue
  }
  set port [get_ports -quiet $name]
  if {[llength $port] && [get_property $port direction] eq "input"} {
    incr unloaded
    continue
  }
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin $port
  }
  if {[llength $pin] && [get_property $pin slack_max] < 1e30} {
    incr setup_only
    continue
  }
  lappend unconstrained $name
}

# RESULT
set line [format "flat_timing: mode %s corner %s: WNS %.3f TNS %.3f worst hold %.3f hold TNS %.3f ns" \
  $mode $corner [expr {min(0.0, $setup * 1e9)}] [expr {$total * 1e9}] [expr {$hold * 1e9}] [expr {$hold_total * 1e9}]]
puts "$line, worst setup slack [format %.3f [expr {$setup * 1e9}]] ns"
puts "flat_timing: mode $mode corner $corner: [llength $unconstrained] unconstrained endpoints,\
  $setup_only timed for setup alone, $unloaded input ports without a load, $switched_off in the stopped partition"
if {$setup < 0} {
  puts "FAIL setup: worst slack [format %.3f [expr {$setup * 1e9}]] ns"
  incr failures
}
if {$hold < 0} {
  puts "FAIL hold: worst slack [format %.3f [expr {$hold * 1e9}]] ns"
  incr failures
}
foreach name [lrange $unconstrained 0 19] {
  puts "FAIL unconstrained: $name"
}
if {[llength $unconstrained]} {
  puts "FAIL unconstrained: [llength $unconstrained] endpoints in all"
  incr failures
}
if {$failures} {
  exit 1
}
