set stage_input build/$::env(LEVEL)/grid.odb
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/floorplan.tcl
source flow/scan.tcl
set_routing_layers -signal Metal2-$top_routing_layer

# TABLE PASSAGE
# The widest opening of the south row of the table block is a passage for the wires between the table channel
# and the logic below. Its lower half takes no cells in global placement, and its upper half, the mouth, is
# left to the table's logic. With cells all the way through, the placer walked the tx reply builder up the
# passage into the channel, towards the connection store whose learned IDs reach its held slots; the table's
# own logic then went below the south row, and the nets between the two halves overflowed the row's two
# gaps and the passage's mouth. Closing the whole passage packed the table's logic into the channel instead,
# whose horizontal wires then overflowed. The blockage is soft, so that repair buffers may still stand there.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
if {$level eq "inspect"} {
  set halo [expr {round($macro_halo * $units)}]
  set south_boxes [lsort -integer -index 0 [lmap inst [lindex [table_rows] 1] {
    set box [$inst getBBox]
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }]]
  set passage_width 0
  for {set index 1} {$index < [llength $south_boxes]} {incr index} {
    lassign [lindex $south_boxes [expr {$index - 1}]] west_x1 west_y1 west_x2 west_y2
    lassign [lindex $south_boxes $index] east_x1 east_y1 east_x2 east_y2
    if {$east_x1 - $west_x2 > $passage_width} {
      set passage_width [expr {$east_x1 - $west_x2}]
      set passage_bottom [expr {min($west_y1, $east_y1) - $halo}]
      set passage_top [expr {max($west_y2, $east_y2) + $halo}]
      set passage [list [expr {$west_x2 + $halo}] $passage_bottom [expr {$east_x1 - $halo}] \
        [expr {($passage_bottom + $passage_top) / 2}]]
    }
  }
  [odb::dbBlockage_create $block {*}$passage] setSoft
  puts "passage: [lmap value $passage { expr {$value / double($units)} }] um, the lower half of the passage, kept free of cells in global placement"

  # At full density the mouth's cells left too little room for the wires that turn from the channel into the
  # passage, which overflowed at the corners of the two ways beside it. The mouth is held below full density.
  lassign $passage passage_west passage_bottom passage_east passage_middle
  set mouth [list $passage_west $passage_middle $passage_east [expr {2 * $passage_middle - $passage_bottom}]]
  [odb::dbBlockage_create $block {*}$mouth] setMaxDensity $mouth_density
  puts "mouth: [lmap value $mouth { expr {$value / double($units)} }] um at $mouth_density% density"

  # The wires that turn from the channel into the passage pass the two ways' top corners, where a gcell keeps
  # only the tracks beside the macro. At full density the channel's cells above each corner left those
  # gcells a track short, so a square above each corner is held at the mouth's density as well.
  set corner [expr {round($passage_corner * $units)}]
  lassign $passage passage_west passage_bottom passage_east passage_middle
  set passage_top [expr {2 * $passage_middle - $passage_bottom}]
  foreach corner_x [list $passage_west $passage_east] {
    set region [list [expr {$corner_x - $corner}] $passage_top [expr {$corner_x + $corner}] [expr {$passage_top + $corner}]]
    [odb::dbBlockage_create $block {*}$region] setMaxDensity $mouth_density
    puts "passage corner: [lmap value $region { expr {$value / double($units)} }] um at $mouth_density% density"
  }

  # The session stores' read registers run along their north edges, and their wires turn at the inner end of
  # each row, towards the store's logic between the two macros. At full density that corner overflowed by a
  # track, so it is held at the mouth's density as well.
  set corner [expr {round($store_corner * $units)}]
  set core_middle [expr {([[$block getCoreArea] xMin] + [[$block getCoreArea] xMax]) / 2}]
  foreach store [$block getInsts] {
    if {![string match u_sess.* [$store getName]] || ![[$store getMaster] isBlock]} {
      continue
    }
    set box [$store getBBox]
    set inner_x [expr {abs([$box xMax] - $core_middle) < abs([$box xMin] - $core_middle) ? [$box xMax] : [$box xMin]}]
    set region [list [expr {$inner_x - $corner}] [$box yMax] [expr {$inner_x + $corner}] [expr {[$box yMax] + $corner}]]
    [odb::dbBlockage_create $block {*}$region] setMaxDensity $mouth_density
    puts "store corner: [lmap value $region { expr {$value / double($units)} }] um at $mouth_density% density"
  }
}

# FIRST PLACEMENT
# Routability-driven: the placer routes globally as it spreads, and swells the cells where the routes crowd.
# Placed for wire length alone, the logic below the south row drew the configuration inputs' buffers under
# way 5, and their wires to the table's registers in the channel overflowed the 20 um gap between ways 4 and 5
# by up to three tracks (19 gcell edges at the global route). Every port is fixed, so the ports' option of
# the wire-length-only placement, which also turns these aims off, is not given.
global_placement -density $place_density -random_seed $place_seed -routability_driven

# READ REGISTERS AT THEIR MACROS
# An SRAM's access takes about 7 ns of the 8 ns cycle at the slow corner, so the register that takes a data
# output must stand at that output. Left to the placer, the table's and session stores' read registers went
# up to 1.8 mm towards their loads, and the sign-off read the longest of those wires 0.2 ns slower than the
# flow's extraction did. Each register whose D a data output drives, through buffers at most, goes beside its
# pin, outside the keep-out, and stays there while the rest is placed again; its loads get the cycle.
proc output_registers {net depth} {
  set registers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "D" && [$master isSequential]} {
      lappend registers $inst
    } elseif {$depth < 2 && [llength [$inst getITerms]] <= 4 && [regexp {_(buf|inv)_} [$master getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend registers {*}[output_registers [$output getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $registers
}

set read_registers {}
foreach macro [$block getInsts] {
  if {![[$macro getMaster] isBlock] || ![string match RM_IHPSG13_* [[$macro getMaster] getName]]} {
    continue
  }
  set listed 0
  foreach pattern $read_register_macros {
    if {[string match $pattern [$macro getName]]} {
      set listed 1
    }
  }
  if {!$listed} {
    continue
  }
  set box [$macro getBBox]
  set offset [expr {round(($macro_halo + $read_register_gap) * $units)}]
  foreach iterm [$macro getITerms] {
    if {![string match {*_DOUT*} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    # Outputs on the macro's lower edge take registers below it, on the upper edge above it.
    set below [expr {$y < ([$box yMin] + [$box yMax]) / 2}]
    foreach register [output_registers [$iterm getNet] 0] {
      set width [[$register getMaster] getWidth]
      set height [[$register getMaster] getHeight]
      set register_y [expr {$below ? [$box yMin] - $offset - $height : [$box yMax] + $offset}]
      $register setLocation [expr {$x - $width / 2}] $register_y
      $register setPlacementStatus PLACED
      lappend read_registers $register
    }
  }
}
detailed_placement
foreach register $read_registers {
  $register setPlacementStatus FIRM
}
puts "read registers: [llength $read_registers] beside their macros' outputs"

# SCAN CHAINS
source flow/scan_stitch.tcl

# PLACEMENT
global_placement -density $place_density -random_seed $place_seed -incremental -timing_driven

# LEGALIZATION
detailed_placement
foreach register $read_registers {
  $register setPlacementStatus PLACED
}

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count $report_paths -format full
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
