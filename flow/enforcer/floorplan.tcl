source flow/load.tcl
source flow/outline.tcl

# DIE
# The partition's abstract fixes the core's width and the height of its north part; the always-on band
# below it takes the top level's own cells and macros.
set partition [find_macro inspect {u_inspect}]
set partition_master [$partition getMaster]
set core_width [expr {[$partition_master getWidth] / 1000.0}]
set partition_height [expr {[$partition_master getHeight] / 1000.0}]
lassign $top_core_space bottom_margin top_margin left_margin right_margin
set core_height [expr {$band_height + $partition_height}]
set die_width [expr {$left_margin + $core_width + $right_margin}]
set die_height [expr {$bottom_margin + $core_height + $top_margin}]
initialize_floorplan -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $left_margin $bottom_margin [expr {$left_margin + $core_width}] [expr {$bottom_margin + $core_height}]] \
  -site $site
make_design_tracks

# PARTITION
# inspect spans the core's width and touches its north edge.
set band_top [expr {$bottom_margin + $band_height}]
place_macro -macro_name [$partition getName] -location [list $left_margin $band_top] -orientation R0 -exact

# HOLD BUFFERS
# They take the south-west and south-east corners of the band and face north, towards the egress merges
# and the rows along the partition.
set hold_rx [find_macro $hold_buffer {u_hold_rx}]
set hold_tx [find_macro $hold_buffer {u_hold_tx}]
set hold_width [expr {[[$hold_rx getMaster] getWidth] / 1000.0}]
set hold_height [expr {[[$hold_rx getMaster] getHeight] / 1000.0}]
place_macro -macro_name [$hold_rx getName] -location [list $left_margin $bottom_margin] -orientation MX
place_macro -macro_name [$hold_tx getName] -location [list [expr {$left_margin + $core_width - $hold_width}] $bottom_margin] -orientation MX

# KEEP-OUTS
foreach inst [list $hold_rx $hold_tx] {
  $inst setPlacementStatus FIRM
  add_keep_out $inst $macro_halo
}
$partition setPlacementStatus FIRM
add_keep_out $partition $partition_halo

# The top level's wires cross the partition on TopMetal1 alone. Its abstract leaves gaps between the shapes
# that it keeps, so the layers below are closed over it, but for a strip along its south edge, where the
# pins are reached.
set block [ord::get_db_block]
set box [$partition getBBox]
set reach [expr {round($partition_pin_reach * [$block getDbUnitsPerMicron])}]
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [$box xMin] [expr {[$box yMin] + $reach}] [$box xMax] [$box yMax]
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Streams enter on the band's west and east edges above the hold buffers, the verdict tags on the north
# edge, and the AXI4-Lite slave, clocks, resets, board handshake and test ports on the south edge between
# the hold buffers.
proc ports_matching {patterns} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[[$bterm getNet] isSpecial]} {
      continue
    }
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}
set stream_bottom [expr {$bottom_margin + $hold_height + $macro_halo}]
set south_start [expr {$left_margin + $hold_width + $macro_halo}]
set south_end [expr {$left_margin + $core_width - $hold_width - $macro_halo}]
set_io_pin_constraint -pin_names [ports_matching {mac_*}] -region left:$stream_bottom-$band_top
set_io_pin_constraint -pin_names [ports_matching {core_*}] -region right:$stream_bottom-$band_top
set_io_pin_constraint -pin_names [ports_matching {axil_* clk rst_n pwr_* test_mode scan_* mbist_*}] \
  -region bottom:$south_start-$south_end

# The verdict pins sit on TopMetal1 tracks in the middle of the north edge, in the channel that the north
# supply bus leaves free, so their nets cross the partition on that layer.
set verdict_pins [lsort -dictionary [ports_matching {vd_*}]]
set first_x [expr {$die_width / 2 - ([llength $verdict_pins] - 1) * $verdict_pin_pitch / 2}]
set first_x [expr {$topmetal_track_offset + round(($first_x - $topmetal_track_offset) / $topmetal_track_pitch) * $topmetal_track_pitch}]
set index 0
foreach name $verdict_pins {
  place_pin -pin_name $name -layer $verdict_pin_layer -force_to_die_boundary \
    -location [list [expr {$first_x + $index * $verdict_pin_pitch}] $die_height]
  incr index
}

place_pins -hor_layers {Metal3 Metal5} -ver_layers {Metal2 Metal4} -min_distance $pin_spacing -min_distance_in_tracks

write_db $build/floorplan.odb
