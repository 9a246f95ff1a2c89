set stage_input $::env(ECO_INPUT)
# A round named free times the on mode with scan_en free, as the last stage and the level's timing views do
# (flow/load.tcl): the views' minimum period at the clock pin comes from that timing, and the level above
# holds its clock against it.
set eco_mode $::env(ECO_MODE)
if {$eco_mode ne "free"} {
  set timing_mode $eco_mode
}
set clock_tree_built 1
source flow/settings/route.tcl
source flow/load.tcl
set_routing_layers -signal Metal2-$top_routing_layer
set_extraction_rules_file $platform/rcx_patterns.rules

# TIMING ON EXTRACTED WIRES
# Slack and the design rules at both corners in the mode's own constraints.
proc eco_report {when} {
  global eco_mode
  extract_parasitics -for_timing
  set setup [expr {[sta::worst_slack_cmd max] * 1e9}]
  set hold [expr {[sta::worst_slack_cmd min] * 1e9}]
  set slews [sta::max_slew_violation_count]
  set capacitances [sta::max_capacitance_violation_count]
  set fanouts [sta::max_fanout_violation_count]
  set antennas [check_antennas]
  if {![string is integer -strict $antennas]} {
    error "eco: no count of antenna violations"
  }
  puts [format "eco %s %s: setup %.3f ns, hold %.3f ns, %d slew, %d capacitance, %d fanout, %d antenna violations" \
    $eco_mode $when $setup $hold $slews $capacitances $fanouts $antennas]
  expr {$setup < 0 || $hold < 0 || $slews || $capacitances || $fanouts || $antennas}
}

if {![eco_report before]} {
  puts "eco $eco_mode: nothing to repair, the database is left as it is"
  exit 0
}

# REPAIR
# Fill comes out so that repairs can place, and the changed nets are routed again from their global routes.
# After a functional ECO (ECO_KEEP_PLACEMENT=1) the cells of the start keep their masters and places: the
# repair may resize the ECO's own cells (names eco13_*) and add buffers, and the legalizer moves those alone.
# Hold repair only adds buffers, and only on the ECO's own nets, so that it mends the paths that the ECO
# made and leaves the start's paths as they were signed off.
set keep_placement [expr {[info exists ::env(ECO_KEEP_PLACEMENT)] && $::env(ECO_KEEP_PLACEMENT)}]
remove_fillers
set kept {}
if {$keep_placement} {
  set start_cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match eco13_* [$inst getName]]} {
      lappend start_cells [$inst getName]
      if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus FIRM
        lappend kept $inst
      }
    }
  }
  set_dont_touch [get_cells $start_cells]
}
# The free round after a functional ECO first buffers the ECO's drivers that have no larger size and drive a
# long net: eco13_5 (sg13g2_o21ai_1, 0.07 pF, 1.0 ns slew) took 2.0 ns on the worst path, and repair_timing
# left it as it was (runs/release_1.3.rst, run 72). The buffer goes after the driver, where the tool places it.
set hand_buffers {eco13_5/Y}
if {$keep_placement && $eco_mode eq "free"} {
  foreach pin_name $hand_buffers {
    set pin [get_pins -quiet $pin_name]
    if {$pin eq ""} {
      error "eco: no pin $pin_name to buffer"
    }
    set net [get_name [get_nets -of_objects $pin]]
    insert_buffer -buffer_cell sg13g2_buf_4 -net $net -buffer_name eco13_free_buf -net_name eco13_free_net
    puts "eco free: buffered $pin_name ($net)"
  }
}
global_route -start_incremental
repair_design -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin
repair_timing -setup -setup_margin $routed_setup_margin
if {$keep_placement} {
  set start_nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {![string match eco13_* [$net getName]] && [$net getSigType] eq "SIGNAL"} {
      lappend start_nets [$net getName]
    }
  }
  set_dont_touch [get_nets $start_nets]
}
repair_timing -hold -hold_margin $hold_margin
if {$keep_placement} {
  unset_dont_touch [get_nets $start_nets]
}
detailed_placement
foreach inst $kept {
  $inst setPlacementStatus PLACED
}
global_route -end_incremental
repair_antennas $antenna_cell -ratio_margin $antenna_margin
detailed_route -output_drc $build/eco_drc.rpt -top_routing_layer $top_routing_layer -or_seed $route_seed -verbose 1
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $build/eco_drc.rpt

if {[eco_report after]} {
  puts "eco $eco_mode: violations remain after the repair"
}
write_db $::env(ECO_OUTPUT)
