source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/grid.tcl

# CELL AREA OF A NETLIST
# Counted from the text, so that either level can be measured in the other's session. Flops count at the
# size of their scan twins, since the swap follows the floorplan.
proc netlist_area {netlist} {
  global scan_twins
  set block [ord::get_db_block]
  set db [ord::get_db]
  set channel [open $netlist]
  set cell_area 0.0
  set macro_area 0.0
  while {[gets $channel line] >= 0} {
    if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S} $line -> name]} {
      continue
    }
    if {[dict exists $scan_twins $name]} {
      set name [dict get $scan_twins $name]
    }
    set master [$db findMaster $name]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
    }
  }
  close $channel
  list $cell_area $macro_area
}

# INSTANCES OF A MASTER IN A NETLIST
proc netlist_count {netlist master} {
  set channel [open $netlist]
  set count [regexp -all -line "^\\s*$master\\s" [read $channel]]
  close $channel
  return $count
}

proc snap {value step} {
  expr {round(floor($value / $step + 1e-6) * $step * 1000) / 1000.0}
}

# TOP CORE AND PARTITION
# The top core holds both levels at the starting utilization. The partition takes its full width along the
# north edge, and the height that its own content needs at the same utilization.
lassign [netlist_area build/inspect/synth.v] switched_cells switched_macros
lassign [netlist_area build/enforcer/synth.v] aon_cells aon_macros
set switched_area [expr {($switched_cells + $switched_macros) / 1e6}]
set aon_area [expr {($aon_cells + $aon_macros) / 1e6}]
set core_width [expr {sqrt(($switched_area + $aon_area) / $utilization * $aspect_ratio) * 1000.0}]

# The north row of the table block sets the least width: its Metal5 straps reach the rest of the grid over a
# Metal4 strap beyond each end.
set way_master [[ord::get_db] findMaster $table_way]
set way_width [expr {[$way_master getWidth] / 1000.0}]
set way_height [expr {[$way_master getHeight] / 1000.0}]
# The ways and u_conn share the master; the north row takes half of the ways and u_conn.
set table_row_count [expr {[netlist_count build/inspect/synth.v $table_way] / 2 + 1}]
set table_row_width [expr {$table_row_count * $way_width + ($table_row_count - 1) * $table_gap}]
set least_width [expr {$table_row_width + 2 * ($macro_halo + $metal4_pitch)}]
if {$core_width < $least_width} {
  puts "outline: core width raised from [format %.1f $core_width] to [format %.1f $least_width] um by the table row"
  set core_width $least_width
}
set core_width [snap [expr {$core_width + $site_width}] $site_width]
set partition_height [snap [expr {$switched_area / $utilization / $core_width * 1e6 + $row_height}] $row_height]
set band_height [snap [expr {$aon_area / $utilization / $core_width * 1e6 + $row_height}] $row_height]
puts [format "outline: switched %.3f mm2, always-on %.3f mm2, core %.1f x %.1f um, partition %.1f um tall, band %.1f um" \
  $switched_area $aon_area $core_width [expr {$partition_height + $band_height}] $partition_height $band_height]
