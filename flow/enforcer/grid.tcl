set stage_input build/$::env(LEVEL)/scan.odb
source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/grid.tcl
source flow/supply.tcl

# SUPPLY NETS
set vdd_aon [supply_net VDD_AON POWER]
set vdd_sw [supply_net VDD_SW POWER]
set vss [supply_net VSS GROUND]
add_global_connection -net VDD_AON -pin_pattern {^VDD$} -power
add_global_connection -net VDD_AON -pin_pattern {^VDD!$}
add_global_connection -net VDD_AON -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
add_global_connection -net VDD_SW -inst_pattern {u_inspect} -pin_pattern {^VDD_SW$}
global_connect

# OUTLINE
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [expr {[$die dx] / double($units)}]
set die_height [expr {[$die dy] / double($units)}]
set core_left [expr {[$core xMin] / double($units)}]
set core_right [expr {[$core xMax] / double($units)}]
set partition_box [[$block findInst u_inspect] getBBox]
set partition_bottom [expr {[$partition_box yMin] / double($units)}]

# TOPMETAL1
# Trunks of VSS run the full height. The south VDD_AON bus stops short of the trunks, so it is three
# segments. The north VDD_SW bus is cut by the trunks and again at W/2, where the verdict nets come down, so
# it is four. VDD_SW straps hang from the north bus to the partition's south edge, and VDD_AON straps rise
# from the south bus to the partition's halo.
lassign [trunk_centres $die_width] trunk_west trunk_east
foreach centre [list $trunk_west $trunk_east] {
  supply_wire $vss TopMetal1 [list [expr {$centre - $trunk_width / 2}] 0 [expr {$centre + $trunk_width / 2}] $die_height]
}
set gap [expr {$trunk_width / 2 + $strap_clearance}]
set south_segments [list \
  [list $core_left [expr {$trunk_west - $gap}]] \
  [list [expr {$trunk_west + $gap}] [expr {$trunk_east - $gap}]] \
  [list [expr {$trunk_east + $gap}] $core_right]]
lassign [lindex [verdict_channels $die_width] 0] channel_centre channel_width
set north_segments [list \
  [list $core_left [expr {$trunk_west - $gap}]] \
  [list [expr {$trunk_west + $gap}] [expr {$channel_centre - $channel_width / 2}]] \
  [list [expr {$channel_centre + $channel_width / 2}] [expr {$trunk_east - $gap}]] \
  [list [expr {$trunk_east + $gap}] $core_right]]
set north_bus [list [expr {$die_height - $bus_inset - $bus_width}] [expr {$die_height - $bus_inset}]]
set south_bus [list $bus_inset [expr {$bus_inset + $bus_width}]]
foreach segment $north_segments {
  lassign $segment x1 x2
  supply_wire $vdd_sw TopMetal1 [list $x1 [lindex $north_bus 0] $x2 [lindex $north_bus 1]]
}
foreach segment $south_segments {
  lassign $segment x1 x2
  supply_wire $vdd_aon TopMetal1 [list $x1 [lindex $south_bus 0] $x2 [lindex $south_bus 1]]
}
foreach centre [strap_centres $die_width $core_left $core_right [verdict_channels $die_width]] {
  supply_wire $vdd_sw TopMetal1 [list [expr {$centre - $strap_width / 2}] $partition_bottom \
    [expr {$centre + $strap_width / 2}] [lindex $north_bus 1]]
}
foreach centre [strap_centres $die_width $core_left $core_right] {
  supply_wire $vdd_aon TopMetal1 [list [expr {$centre - $strap_width / 2}] [lindex $south_bus 0] \
    [expr {$centre + $strap_width / 2}] [expr {$partition_bottom - $partition_halo}]]
}

# TAPS
# Each rail enters at four TopMetal2 taps of the chip, which land on these TopMetal1 pins. The sign-off's
# feed points follow from the same outline, so this stage writes them into the file that its configuration
# includes.
set half [expr {$tap_size / 2}]
set north_y [expr {([lindex $north_bus 0] + [lindex $north_bus 1]) / 2}]
set south_y [expr {([lindex $south_bus 0] + [lindex $south_bus 1]) / 2}]
set taps [dict create \
  VDD_SW [lmap x [tap_centres $die_width VDD_SW] { list $x $north_y }] \
  VDD_AON [lmap x [tap_centres $die_width VDD_AON] { list $x $south_y }] \
  VSS [concat [lmap x [tap_centres $die_width VSS] { list $x $north_y }] [lmap x [tap_centres $die_width VSS] { list $x $south_y }]]]
dict for {name points} $taps {
  set net [[ord::get_db_block] findNet $name]
  foreach point $points {
    lassign $point x y
    supply_pin $net TopMetal1 [list [expr {$x - $half}] [expr {$y - $bus_width / 2}] [expr {$x + $half}] [expr {$y + $bus_width / 2}]]
  }
}

set channel [open signoff/enforcer_taps.toml w]
puts $channel "# Written by flow/enforcer/grid.tcl from the outline: the TopMetal2 taps of the chip on the TopMetal1 grid."
puts $channel "\[power\]"
dict for {name points} $taps {
  set entries [lmap point $points { format {["TopMetal1", %.2f, %.2f]} {*}$point }]
  puts $channel "sources.$name = \[[join $entries {, }]\]"
}
close $channel

# BAND GRID
# Rails and straps of the always-on band; Metal5 spreads VSS and VDD_AON sideways to the TopMetal1 straps
# and trunks, and crosses the hold buffers' supply pins.
set_voltage_domain -power VDD_AON -ground VSS -secondary_power VDD_SW
define_pdn_grid -name band -voltage_domains Core
add_pdn_stripe -grid band -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid band -layer Metal4 -width $metal4_width -pitch $metal4_pitch -offset [expr {$metal4_pitch / 2}] -nets {VDD_AON VSS}
add_pdn_stripe -grid band -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}] -nets {VDD_AON VSS}
add_pdn_connect -grid band -layers {Metal1 Metal4}
add_pdn_connect -grid band -layers {Metal4 Metal5}
add_pdn_connect -grid band -layers {Metal5 TopMetal1}

define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo $macro_halo -voltage_domains Core
add_pdn_connect -grid sram -layers {Metal4 Metal5}

# PARTITION
# TopVia1 joins the TopMetal1 straps and trunks to the partition's Metal5 pins where they cross.
define_pdn_grid -name partition -macro -instances {u_inspect} -halo $partition_halo -voltage_domains Core -grid_over_pg_pins
add_pdn_connect -grid partition -layers {Metal5 TopMetal1}

define_pdn_grid -name topmetal -existing
add_pdn_connect -grid topmetal -layers {Metal5 TopMetal1}

pdngen -dont_add_pins

# VIA COUNT
set counts {}
foreach net [list $vdd_aon $vdd_sw $vss] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        dict incr counts "[$net getName] [$via getName]"
      }
    }
  }
}
dict for {key count} $counts {
  puts "grid: $key $count"
}

write_db $build/grid.odb
