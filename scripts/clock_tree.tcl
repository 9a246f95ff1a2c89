# Usage: CHECK_CORNER=slow|typical|fast [CHECK_NETLISTS=TOP.v PARTITION.v] [CHECK_SPEF=TOP.spef PARTITION.spef]
#   [CHECK_CASES=SCRIPTS] openroad -exit scripts/clock_tree.tcl
# With CHECK_CASES=tests/cases/clock_tree_slow_buffer.tcl the run must fail (make clock-tree-case).
source scripts/flat_load.tcl
set insertion_limit 3.0
set skew_limit 0.6

# CLOCKS
# Ideal sources at the ports and no derates: insertion is the tree's own delay from the pin to each sink.
create_clock -name clk -period 8.0 [get_ports clk]
create_clock -name axil_clk -period 16.0 [get_ports axil_clk]
set_propagated_clock [all_clocks]
set_case_analysis 0 [get_ports test_mode]
foreach case [setting CHECK_CASES ""] {
  source $case
}

# SWITCHED BRANCH
# Every sink reached from a clock gate's output through buffers and inverters, the partition's included. The
# kit's Liberty doesn't mark its gates as clock gates, so they are found by name.
set switched {}
set frontier {}
foreach gate [get_cells -hierarchical * -filter "ref_name =~ sg13g2_*lgcp_*"] {
  lappend frontier [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
}
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      if {[get_property $load is_hierarchical]} {
        lappend next [get_nets [get_full_name $load]]
        continue
      }
      set cell [get_cells -of_objects $load]
      if {[get_property $load is_register_clock]} {
        dict set switched [get_full_name $load] 1
      } elseif {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
        lappend next [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      }
    }
  }
  set frontier $next
}

# SINKS BY DOMAIN
# Register and macro clock pins; the clock gates themselves are no sinks. Data crosses between the two
# branches of clk, so clk as a whole is held to the limits too.
set latencies {}
foreach pin [all_registers -clock_pins -edge_triggered] {
  set name [get_full_name $pin]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set latency [list [get_property $pin arrival_max_rise] $name]
  dict lappend latencies $clock $latency
  if {[dict exists $switched $name]} {
    dict lappend latencies "$clock switched" $latency
  } else {
    dict lappend latencies "$clock always-on" $latency
  }
}

# RESULT
set failures 0
foreach domain {clk "clk always-on" "clk switched" axil_clk} {
  if {![dict exists $latencies $domain]} {
    puts "FAIL $domain: no sink found"
    incr failures
    continue
  }
  set sorted [lsort -real -index 0 [dict get $latencies $domain]]
  lassign [lindex $sorted 0] earliest earliest_pin
  lassign [lindex $sorted end] latest latest_pin
  set skew [expr {$latest - $earliest}]
  set macros 0
  foreach sink $sorted {
    set cell [get_cells -of_objects [get_pins [lindex $sink 1]]]
    if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
      incr macros
    }
  }
  puts [format "clock_tree: corner %s %-13s %5d sinks (%d macro pins): insertion %.3f ns, skew %.3f ns" \
    $corner $domain [llength $sorted] $macros $latest $skew]
  puts "clock_tree:   earliest $earliest_pin, latest $latest_pin"
  if {$latest > $insertion_limit} {
    puts [format "FAIL %s: insertion %.3f ns over %.1f ns" $domain $latest $insertion_limit]
    incr failures
  }
  if {$skew > $skew_limit} {
    puts [format "FAIL %s: skew %.3f ns over %.1f ns" $domain $skew $skew_limit]
    incr failures
  }
}
if {$failures} {
  exit 1
}
