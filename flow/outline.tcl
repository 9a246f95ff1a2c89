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
# The die, not the core, is 1.5:1. The core holds both levels at the starting utilization, and the die adds
# the supply margins at the north and south and the pin margins at the west and east. The partition takes
# the core's full width along the north edge, and the height that its own content needs at the same
# utilization, so the always-on band takes the rest.
lassign [netlist_area build/inspect/synth.v] switched_cells switched_macros
lassign [netlist_area build/enforcer/synth.v] aon_cells aon_macros
set switched_area [expr {($switched_cells + $switched_macros) / 1e6}]
set aon_area [expr {($aon_cells + $aon_macros) / 1e6}]
lassign $top_core_space bottom_margin top_margin left_margin right_margin
set margin_width [expr {$left_margin + $right_margin}]
set margin_height [expr {$bottom_margin + $top_margin}]

# (aspect * H - margin_width) * (H - margin_height) = content / utilization, for the die's height H
set core_area [expr {($switched_area + $aon_area) / $utilization * 1e6}]
set b [expr {-($aspect_ratio * $margin_height + $margin_width)}]
set c [expr {$margin_width * $margin_height - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4 * $aspect_ratio * $c)) / (2 * $aspect_ratio)}]
set core_width [expr {$aspect_ratio * $die_height - $margin_width}]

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

# The heights round up to whole rows and the width to whole sites, so the width follows the rounded height
# until the die stays within a site of 1.5:1.
for {set round 0} {$round < 10} {incr round} {
  set core_width [snap [expr {$core_width + $site_width / 2}] $site_width]
  set partition_height [snap [expr {$switched_area / $utilization / $core_width * 1e6 + $row_height}] $row_height]
  set band_height [snap [expr {$aon_area / $utilization / $core_width * 1e6 + $row_height}] $row_height]
  set die_height [expr {$partition_height + $band_height + $margin_height}]
  set width [expr {max($least_width, $aspect_ratio * $die_height - $margin_width)}]
  if {abs($width - $core_width) < $site_width} {
    break
  }
  set core_width $width
}
set die_width [expr {$core_width + $margin_width}]
puts [format "outline: switched %.3f mm2, always-on %.3f mm2, core %.2f x %.2f um, partition %.2f um tall, band %.2f um" \
  $switched_area $aon_area $core_width [expr {$partition_height + $band_height}] $partition_height $band_height]
puts [format "outline: die %.2f x %.2f um, %.4f:1, %.3f mm2, starting utilization %.2f%%" $die_width $die_height \
  [expr {$die_width / $die_height}] [expr {$die_width * $die_height / 1e6}] \
  [expr {100 * ($switched_area + $aon_area) * 1e6 / ($core_width * ($partition_height + $band_height))}]]
