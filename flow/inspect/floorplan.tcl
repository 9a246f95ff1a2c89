source flow/load.tcl
source flow/outline.tcl

# DIE
# The partition's die is its core: it spans the top core's width and touches its north edge.
initialize_floorplan -die_area [list 0 0 $core_width $partition_height] \
  -core_area [list 0 0 $core_width $partition_height] -site $site
make_design_tracks

# TABLE BLOCK
# The north row of ways and u_conn faces south from the north edge, the south row faces north, and the
# channel between the rows takes the read registers, the key compare and the hit select.
lassign [table_rows] north_row south_row

set north_y [expr {$partition_height - $way_height}]
set x [snap [expr {($core_width - [llength $north_row] * $way_width - ([llength $north_row] - 1) * $table_gap) / 2}] $site_width]
foreach inst $north_row {
  place_macro -macro_name [$inst getName] -location [list $x $north_y] -orientation R0
  set x [expr {$x + $way_width + $table_gap}]
}

set south_y [snap [expr {$north_y - $table_channel - $way_height}] $row_height]
set west_count [expr {[llength $south_row] / 2}]
set south_width [expr {[llength $south_row] * $way_width + ([llength $south_row] - 2) * $table_gap + $table_passage}]
set x [snap [expr {($core_width - $south_width) / 2}] $site_width]
set index 0
foreach inst $south_row {
  place_macro -macro_name [$inst getName] -location [list $x $south_y] -orientation MX
  incr index
  set x [snap [expr {$x + $way_width + ($index == $west_count ? $table_passage : $table_gap)}] $site_width]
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
# Every signal crosses the south edge between the session stores. The die is the core, so the grid's Metal4
# straps and their via stacks reach the south edge, and pins keep clear of them.
set channel_start [expr {$session_width + $macro_halo}]
set channel_end [expr {$core_width - $session_width - $macro_halo}]
set strap_keep_off [expr {$metal4_width / 2 + 1.0}]
set strap_exclusions {}
for {set x [expr {$metal4_pitch / 2}]} {$x < $core_width} {set x [expr {$x + $metal4_pitch}]} {
  lappend strap_exclusions -exclude bottom:[expr {$x - $strap_keep_off}]-[expr {$x + $strap_keep_off}]
}
place_pins -hor_layers Metal3 -ver_layers $partition_pin_layers -min_distance $pin_spacing -min_distance_in_tracks \
  -exclude left:* -exclude right:* -exclude top:* \
  -exclude bottom:0-$channel_start -exclude bottom:$channel_end-$core_width {*}$strap_exclusions

write_db $build/floorplan.odb
