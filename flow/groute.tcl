set stage_input build/$::env(LEVEL)/cts.odb
set clock_tree_built 1
source flow/settings/route.tcl
source flow/load.tcl
set_routing_layers -signal Metal2-$top_routing_layer
set block [ord::get_db_block]

# PARTITION ANTENNAS
# The partition's abstract states no antenna areas, so the router can't see what its pins add. A diode sits
# beside each of its inputs and beside each gate that one of its outputs drives.
proc place_diode {net x y} {
  global antenna_cell
  set block [ord::get_db_block]
  set name "partition_diode_[llength [$block getInsts]]"
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster $antenna_cell] $name]
  # A diode draws no current from a floating net, so it may join the nets kept free of buffers.
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $kept
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
}

set partition [$block findInst u_inspect]
if {$partition ne "NULL"} {
  set diodes 0
  foreach iterm [$partition getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      place_diode $net $x $y
      incr diodes
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load getInst] ne $partition && [$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          place_diode $net $x $y
          incr diodes
        }
      }
    }
  }
  puts "antennas: $diodes diodes at the partition's pins and loads"
  global_connect
  detailed_placement
}

# GLOBAL ROUTING
foreach {layer adjustment} $layer_adjustments {
  if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]} {
    set_global_routing_layer_adjustment $layer $adjustment
  }
}
global_route -congestion_report_file $build/congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# TIMING REPAIR
# The repair's buffers and sizes move thousands of nets. Routed again incrementally, with the other nets kept,
# they left 218 to 405 tracks over the adjusted capacity, and the router's passes ended at 4 to 8 on gcells
# under the Metal5 straps. Every net is therefore routed again from scratch, timed on those routes and
# repaired once more, which changes sizes rather than nets, before an incremental route of what moved.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
# Detailed routing starts from these routes, and only where no gcell is over its adjusted capacity: the make
# rule fails on an overflow that the router reports after this line.
puts "groute: final route"
global_route -congestion_report_file $build/congestion_final.rpt

# ANTENNAS
repair_antennas $antenna_cell -ratio_margin $antenna_margin
check_antennas
detailed_placement
check_placement

# REPORTS
estimate_parasitics -global_routing
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full
report_checks -path_delay min -group_path_count 3 -format full
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_latency

write_db $build/groute.odb
