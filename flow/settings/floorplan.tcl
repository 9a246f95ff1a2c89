# OUTLINE
set utilization 0.52               ;# cells with scan flops and macros over the core
set aspect_ratio 1.5               ;# width over height
set top_core_space {30.24 30.24 9.6 9.6} ;# bottom top left right; the supply buses lie in the north and south margins

# TABLE BLOCK
set table_gap 20.0                 ;# between macros of a row
set table_channel 120.0            ;# between the two rows, for the way read registers and the hit select

# KEEP-OUTS
set macro_halo 10.0                ;# no cells within this distance of a macro
set partition_halo 5.0             ;# no top-level cells within this distance of the partition

# PINS
set pin_spacing 2                  ;# tracks between pins
set partition_pin_layers {Metal2 Metal4}

# TRACKS
# Metal1 to Metal5 follow the cells' grid of 0.48 by 0.42 um.
proc make_design_tracks {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0 -x_pitch 0.48 -y_offset 0 -y_pitch 0.42
  }
  make_tracks TopMetal1 -x_offset 1.64 -x_pitch 3.28 -y_offset 1.64 -y_pitch 3.28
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

# KEEP-OUT AROUND A PLACED MACRO
proc add_keep_out {inst halo} {
  set block [ord::get_db_block]
  set box [$inst getBBox]
  set margin [expr {round($halo * [$block getDbUnitsPerMicron])}]
  set blockage [odb::dbBlockage_create $block [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
    [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  return $blockage
}
