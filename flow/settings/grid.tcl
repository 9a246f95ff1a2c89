# CELL RAILS AND STRAPS
set rail_width 0.44
set metal4_width 2.2
set metal4_pitch 60.0
set metal5_width 4.0
set metal5_pitch 30.0              ;# one strap of each net per pitch; over the SRAMs as well

# TOPMETAL1 OF THE TOP LEVEL
# The grid on TopMetal1 is planar: two VSS trunks at W/4 and 3W/4 run the full height and split the north
# VDD_SW bus and the south VDD_AON bus into three segments, each with its own tap.
set trunk_width 24.0
set bus_width 14.0
set bus_inset 4.0                  ;# from the die edge to the bus
set strap_width 10.0
set strap_pitch 80.0
set strap_clearance 6.0            ;# between shapes of different nets
set tap_size 14.0                  ;# square landing of a TopMetal2 tap
# The north VDD_SW bus and its straps leave a channel at W/2, where the verdict nets come down from the
# north pins on TopMetal1: 34 pins at 6.56 um and a clearance at each side.
set verdict_channel 240.0

# The x positions of the trunks and of the straps, on the top level's die of the given width. Straps keep
# clear of the trunks.
proc trunk_centres {die_width} {
  list [expr {$die_width / 4.0}] [expr {3 * $die_width / 4.0}]
}

proc strap_centres {die_width first last {channels {}}} {
  global strap_pitch strap_width trunk_width strap_clearance
  set keep_off [expr {$trunk_width / 2 + $strap_clearance + $strap_width / 2}]
  set windows [lmap trunk [trunk_centres $die_width] { list $trunk $keep_off }]
  foreach channel $channels {
    lassign $channel centre width
    lappend windows [list $centre [expr {$width / 2 + $strap_width / 2}]]
  }
  set centres {}
  for {set x [expr {$first + $strap_width / 2}]} {$x <= $last - $strap_width / 2} {set x [expr {$x + $strap_pitch}]} {
    set clear 1
    foreach window $windows {
      lassign $window centre half
      if {abs($x - $centre) < $half} {
        set clear 0
      }
    }
    if {$clear} {
      lappend centres [expr {round($x * 1000) / 1000.0}]
    }
  }
  return $centres
}

# The channel of the verdict nets, as {centre width}, on the top level's die.
proc verdict_channels {die_width} {
  global verdict_channel
  list [list [expr {$die_width / 2.0}] $verdict_channel]
}

proc tap_centres {die_width net} {
  if {$net eq "VSS"} {
    trunk_centres $die_width
  } else {
    lmap share {0.125 0.375 0.625 0.875} { expr {$share * $die_width} }
  }
}
