# OUTLINE
set utilization 0.52               ;# cells with scan flops and macros over the core
set aspect_ratio 1.5               ;# width over height
set top_core_space {30.24 30.24 9.6 9.6} ;# bottom top left right; the supply buses lie in the north and south margins

# TABLE BLOCK
set table_gap 20.0                 ;# between macros of the north row
# Every wire between the channel and the logic below crosses the south row upright on Metal2 and Metal4,
# which the macros block, so the row is split into two halves with a passage below the channel's middle.
# The pending table's read registers, last-data and write-buffer registers and the hit select fill the
# channel and the passage's mouth. At 120 and 300 um they overflowed Metal3 there by half again.
set table_passage 420.0
set table_channel 220.0            ;# between the two rows, for the way read registers and the hit select

# KEEP-OUTS
set macro_halo 10.0                ;# no cells within this distance of a macro
set partition_halo 5.0             ;# no top-level cells within this distance of the partition

# PINS
set pin_spacing 2                  ;# tracks between pins
# The partition's abstract closes every layer over its die, and the top level's router reaches a pin under it
# only on Metal2, so every partition pin is on that layer.
set partition_pin_layers {Metal2}
set partition_pin_reach 2.0        ;# um above the partition's south edge left open below TopMetal1
set verdict_pin_layer TopMetal1    ;# the verdict nets cross the partition on the only layer above it
set verdict_pin_pitch 6.56         ;# two TopMetal1 tracks

# TRACKS
set topmetal_track_offset 1.64
set topmetal_track_pitch 3.28      ;# TopMetal1 at its width and spacing of 1.64 um
# Metal1 to Metal5 follow the cells' grid of 0.48 by 0.42 um.
proc make_design_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset $::topmetal_track_offset -x_pitch $::topmetal_track_pitch \
    -y_offset $::topmetal_track_offset -y_pitch $::topmetal_track_pitch
}

# MACROS BY QUERY
# The one instance of a master whose name matches a pattern; an error if there is not exactly one.
proc find_macro {master pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master && [regexp $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "find_macro: [llength $found] instances of $master match $pattern"
  }
  lindex $found 0
}

# TABLE ROWS BY QUERY
# The ways are found and counted by name, so the rows follow the number of ways. The north row takes the
# first half of them with u_conn in its middle, the south row the rest. Returns {north south}.
proc table_rows {} {
  global table_way
  set ways {}
  set connection {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $table_way} {
      continue
    }
    if {[regexp {u_way\D*(\d+)} [$inst getName] -> index]} {
      lappend ways [list $index $inst]
    } elseif {[string match *u_conn* [$inst getName]]} {
      lappend connection $inst
    }
  }
  if {[llength $connection] != 1 || [llength $ways] < 2} {
    error "table_rows: [llength $ways] ways and [llength $connection] connection stores"
  }
  set ways [lmap pair [lsort -integer -index 0 $ways] { lindex $pair 1 }]
  set north_count [expr {([llength $ways] + 1) / 2}]
  set middle [expr {$north_count / 2}]
  set north [concat [lrange $ways 0 [expr {$middle - 1}]] $connection [lrange $ways $middle [expr {$north_count - 1}]]]
  set south [lrange $ways $north_count end]
  list $north $south
}

# KEEP-OUT AROUND A PLACED MACRO
proc add_keep_out {inst halo} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  return $blockage
}
