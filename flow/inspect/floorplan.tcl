source flow/load.tcl
source flow/outline.tcl

# DIE
# The partition's die is its core: it spans the top core's width and touches its north edge.
initialize_floorplan -die_area [list 0 0 $core_width $partition_height] \
  -core_area [list 0 0 $core_width $partition_height] -site $site
make_design_tracks

# TABLE BLOCK
# Ways 0 to 3 and u_conn face south from the north edge, ways 4 to 7 face north, and the channel between
# the rows takes the read registers, the key compare and the hit select.
set ways {}
for {set index 0} {$index < 8} {incr index} {
  dict set ways $index [find_macro $table_way "way\\D*${index}\\M"]
}
set connection [find_macro $table_way {u_conn}]
set north_row [list [dict get $ways 0] [dict get $ways 1] $connection [dict get $ways 2] [dict get $ways 3]]
set south_row [list [dict get $ways 4] [dict get $ways 5] [dict get $ways 6] [dict get $ways 7]]

set north_y [expr {$partition_height - $way_height}]
set x [snap [expr {($core_width - [llength $north_row] * $way_width - ([llength $north_row] - 1) * $table_gap) / 2}] $site_width]
foreach inst $north_row {
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  set x [expr {$x + $way_width + $table_gap}]
}

set south_y [snap [expr {$north_y - $table_channel - $way_height}] $row_height]
set x [snap [expr {($core_width - [llength $south_row] * $way_width - ([llength $south_row] - 1) * $table_gap) / 2}] $site_width]
foreach inst $south_row {
  place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  set x [expr {$x + $way_width + $table_gap}]
}

# SESSION STORES
# They take the south-west and south-east corners and face north, so the channel between them carries
# every signal between the domains.
set session_rx [find_macro $session_store {u_sess_rx}]
set session_tx [find_macro $session_store {u_sess_tx}]
set session_width [expr {[[$session_rx getMaster] getWidth] / 1000.0}]
place_macro -macro_name [$session_rx getName] -location {0 0} -orientation MX
place_macro -macro_name [$session_tx getName] -location [list [expr {$core_width - $session_width}] 0] -orientation MX

# KEEP-OUTS
foreach inst [concat $north_row $south_row [list $session_rx $session_tx]] {
  $inst setPlacementStatus FIRM
  add_keep_out $inst $macro_halo
}
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Every signal crosses the south edge between the session stores.
set channel_start [expr {$session_width + $macro_halo}]
set channel_end [expr {$core_width - $session_width - $macro_halo}]
place_pins -hor_layers Metal3 -ver_layers $partition_pin_layers -min_distance $pin_spacing -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-$channel_start -exclude bottom:$channel_end-$core_width

write_db $build/floorplan.odb
