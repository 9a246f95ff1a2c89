set stage_input build/$::env(LEVEL)/placed.odb
source flow/settings/cts.tcl
source flow/load.tcl
set_routing_layers -signal Metal2-$top_routing_layer
estimate_parasitics -placement

# CLAMP INPUTS
# Each output of the partition reaches its clamp with no always-on cell between them. While the domain is off
# such a cell would take a floating input and draw crossover current. Timing-driven placement may already
# have put buffers there, so they are taken out, and the nets are kept from later repairs, which then buffer
# after the clamp.
if {$level eq "enforcer"} {
  set partition [[ord::get_db_block] findInst u_inspect]
  set clamp_buffers {}
  set clamp_nets {}
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {![$iterm isOutputSignal] || $net eq "NULL"} {
      continue
    }
    lappend clamp_nets [$net getName]
    while {$net ne "NULL"} {
      set loads {}
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $partition} {
          lappend loads $load
        }
      }
      set inst [[lindex $loads 0] getInst]
      if {[llength $loads] != 1 || ![regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
        break
      }
      lappend clamp_buffers [$inst getName]
      set net [[$inst findITerm X] getNet]
    }
  }
  if {[llength $clamp_buffers]} {
    remove_buffers {*}$clamp_buffers
  }
  set kept 0
  foreach iterm [$partition getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      [$iterm getNet] setDoNotTouch 1
      incr kept
    }
  }
  puts "clamps: [llength $clamp_buffers] buffers taken out, $kept nets from the partition to its clamps kept free of buffers"
}

# PORT BUFFERS
# Every port that switches gets a buffer of its own.
source_hook PRE_BUFFER_PORTS_TCL
buffer_ports

# The scan outputs are constant here behind their test_mode gates, so they are buffered by hand.
foreach port [get_ports -quiet scan_out*] {
  set driver [get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == output"]
  if {[llength $driver] && ![string match sg13g2_buf_* [get_property [get_cells -of_objects $driver] ref_name]]} {
    insert_buffer -buffer_cell $port_buffer_cell -net [get_nets -of_objects $port]
  }
}

# DESIGN RULES
# The reset and scan_en get their buffer trees here, sized from the drivers and loads of the SDC.
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
detailed_placement

# CLOCK TREE
clock_tree_synthesis -sink_clustering_size $clock_cluster_size -sink_clustering_max_diameter $clock_cluster_diameter \
  -max_skew $clock_max_skew
detailed_placement

# CONSTRAINTS BEHIND THE TREE
# The port budgets now count from the tree's mean arrival at the registers.
set ::clock_tree_built 1
read_sdc constraints/$level/on.sdc
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# TIMING REPAIR
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full
report_checks -path_delay min -group_path_count 3 -format full
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/cts.odb
