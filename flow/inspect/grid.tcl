set stage_input build/$::env(LEVEL)/scan.odb
source flow/load.tcl
source flow/settings/floorplan.tcl
source flow/settings/grid.tcl
source flow/supply.tcl

# SUPPLY NETS
set vdd [supply_net VDD_SW POWER]
set vss [supply_net VSS GROUND]
add_global_connection -net VDD_SW -pin_pattern {^VDD$} -power
add_global_connection -net VDD_SW -pin_pattern {^VDD!$}
add_global_connection -net VDD_SW -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!?$} -ground
global_connect
set_voltage_domain -power VDD_SW -ground VSS

# CELL GRID
define_pdn_grid -name core -voltage_domains Core
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer Metal4 -width $metal4_width -pitch $metal4_pitch -offset [expr {$metal4_pitch / 2}]
add_pdn_stripe -grid core -layer Metal5 -width $metal5_width -pitch $metal5_pitch -offset [expr {$metal5_pitch / 4}]
add_pdn_connect -grid core -layers {Metal1 Metal4}
add_pdn_connect -grid core -layers {Metal4 Metal5}

# SRAM GRID
# The macros' supply pins run upright on Metal4; the cell grid's Metal5 straps cross them.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -halo $macro_halo -voltage_domains Core
add_pdn_connect -grid sram -layers {Metal4 Metal5}

pdngen -dont_add_pins

# SUPPLY PINS
# The partition's supply pins are the pieces of its Metal5 straps under the top level's TopMetal1: the VDD_SW
# straps, which leave the verdict channel free, and the two VSS trunks.
set units [[ord::get_db_block] getDbUnitsPerMicron]
set die_width [expr {[[[ord::get_db_block] getDieArea] dx] / double($units)}]
set left_margin [lindex $top_core_space 2]
set top_die_width [expr {$die_width + $left_margin + [lindex $top_core_space 3]}]
set columns [dict create \
  VDD_SW [lmap x [strap_centres $top_die_width $left_margin [expr {$left_margin + $die_width}] [verdict_channels $top_die_width]] \
    { list [expr {$x - $left_margin}] $strap_width }] \
  VSS [lmap x [trunk_centres $top_die_width] { list [expr {$x - $left_margin}] $trunk_width }]]
set metal5 [[ord::get_db_tech] findLayer Metal5]
dict for {name list} $columns {
  set net [[ord::get_db_block] findNet $name]
  set count 0
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $metal5} {
        continue
      }
      foreach column $list {
        lassign $column centre width
        set x1 [expr {max([$box xMin] / double($units), $centre - $width / 2)}]
        set x2 [expr {min([$box xMax] / double($units), $centre + $width / 2)}]
        if {$x2 - $x1 >= $width / 2} {
          supply_pin $net Metal5 [list $x1 [expr {[$box yMin] / double($units)}] $x2 [expr {[$box yMax] / double($units)}]]
          incr count
        }
      }
    }
  }
  puts "grid: $count pins of $name under [llength $list] columns"
}

write_db $build/grid.odb
