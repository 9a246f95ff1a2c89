source flow/settings/common.tcl
read_db $::env(START_TOP)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# THE TOP'S WIRES INSIDE THE PARTITION
# The top keeps its routed layout, whose wires reach into the partition's outline where they land on its pins.
# Each shape of those wires inside the outline, grown by its layer's spacing, is written in the partition's
# coordinates, so that the partition's routing keeps clear of it. A net's own shapes on the layer of its pin
# are kept only beside the pin, since the partition's wire to that pin joins them over it: the top's jogs
# along the edge reach up to 1.5 um beside a pin, 0.1 um inside the outline.
set partition [$block findInst u_inspect]
set outline [$partition getBBox]
set origin_x [$outline xMin]
set origin_y [$outline yMin]
if {[$partition getOrient] ne "R0"} {
  error "top_landing: u_inspect is [$partition getOrient], the script maps R0 alone"
}

set pins {}
foreach iterm [$partition getITerms] {
  if {[$iterm getNet] eq "NULL"} {
    continue
  }
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      dict lappend pins [[$iterm getNet] getName] [list [[$box getTechLayer] getName] \
        [expr {$origin_x + [$box xMin]}] [expr {$origin_x + [$box xMax]}]]
    }
  }
}

proc write_box {output layer x1 y1 x2 y2} {
  global origin_x origin_y shapes
  if {$x2 <= $x1 || $y2 <= $y1} {
    return
  }
  puts $output [list $layer [expr {$x1 - $origin_x}] [expr {$y1 - $origin_y}] [expr {$x2 - $origin_x}] [expr {$y2 - $origin_y}]]
  incr shapes
}

# The pads of the single-cut vias: how far each routing layer's pad reaches beyond its cut.
set enclosure {}
foreach via [$tech getVias] {
  if {[regexp {_s$|_DC} [$via getName]]} {
    continue
  }
  set cut_y1 {}
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getType] eq "CUT"} {
      set cut_y1 [$box yMin]
    }
  }
  foreach box [$via getBoxes] {
    set name [[$box getTechLayer] getName]
    if {[[$box getTechLayer] getType] eq "ROUTING" && $cut_y1 ne ""} {
      set reach [expr {$cut_y1 - [$box yMin]}]
      if {![dict exists $enclosure $name] || [dict get $enclosure $name] < $reach} {
        dict set enclosure $name $reach
      }
    }
  }
}

set output [open $::env(TOP_LANDING) w]
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} {
    continue
  }
  set own_pins [expr {[dict exists $pins [$net getName]] ? [dict get $pins [$net getName]] : {}}]
  set decoder [odb::dbWireShapeItr]
  $decoder begin [$net getWire]
  set shape [odb::dbShape]
  while {[$decoder next $shape]} {
    if {[$shape isVia]} {
      set via [expr {[$shape getTechVia] ne "NULL" ? [$shape getTechVia] : [$shape getVia]}]
      lassign [$shape getViaXY] via_x via_y
      set boxes {}
      foreach via_box [$via getBoxes] {
        lappend boxes [list [$via_box getTechLayer] [expr {$via_x + [$via_box xMin]}] [expr {$via_y + [$via_box yMin]}] \
          [expr {$via_x + [$via_box xMax]}] [expr {$via_y + [$via_box yMax]}]]
      }
    } else {
      set boxes [list [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]]
    }
    foreach box $boxes {
      lassign $box layer x1 y1 x2 y2
      if {[$layer getType] ne "ROUTING"} {
        continue
      }
      if {$x2 <= [$outline xMin] || $x1 >= [$outline xMax] || $y2 <= [$outline yMin] || $y1 >= [$outline yMax]} {
        continue
      }
      set space [$layer getSpacing]
      set grown [list [expr {$x1 - $space}] [expr {$y1 - $space}] [expr {$x2 + $space}] [expr {$y2 + $space}]]
      lassign $grown grown_x1 grown_y1 grown_x2 grown_y2
      set pin ""
      set pitch [$layer getPitch]
      foreach own $own_pins {
        lassign $own pin_layer pin_x1 pin_x2
        if {$pin_layer eq [$layer getName] && $grown_x1 < $pin_x2 + $pitch && $grown_x2 > $pin_x1 - $pitch} {
          set pin $own
        }
      }
      if {$pin eq ""} {
        write_box $output [$layer getName] $grown_x1 $grown_y1 $grown_x2 $grown_y2
      } else {
        # A track's pitch is left free beside the pin, where the partition's own wire lands on it: no other
        # net fits there, and the pieces stay clear of that landing, which is the same net as the top's jog.
        lassign $pin pin_layer pin_x1 pin_x2
        write_box $output [$layer getName] $grown_x1 $grown_y1 [expr {min($grown_x2, $pin_x1 - $pitch)}] $grown_y2
        write_box $output [$layer getName] [expr {max($grown_x1, $pin_x2 + $pitch)}] $grown_y1 $grown_x2 $grown_y2
        # A via on the pin just above a jog of the top's that runs beside the pin is the same net, but the
        # abstract gives its pad, which is wider than the pin, as an obstruction of no net, and the level above
        # then finds the pad within spacing of the jog (run 102). The cut layers beside the pin's layer are
        # kept clear over the pin below the height from which a pad stands a spacing above the jog.
        if {$x1 < $pin_x2 && $x2 > $pin_x1 && ($x1 < $pin_x1 || $x2 > $pin_x2)} {
          foreach cut [list [$layer getLowerLayer] [$layer getUpperLayer]] {
            if {$cut eq "NULL" || [$cut getType] ne "CUT"} {
              continue
            }
            set cut_top [expr {$y2 + $space + [dict get $enclosure [$layer getName]] - [$cut getSpacing]}]
            write_box $output [$cut getName] $pin_x1 $y1 $pin_x2 $cut_top
          }
        }
      }
    }
  }
}
close $output
puts "top landing: $shapes shapes of the top's wires inside the partition's outline"
