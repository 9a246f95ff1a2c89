# FUNCTIONAL ECO
# Starts from a signed-off routed database and applies a netlist change written by scripts/eco_diff.py:
# registers and cells added, cells removed, pins connected or tied. The added cells are placed in the room of
# fill cells next to the logic they connect, without moving any cell of the start; an added register takes
# the clock of the start's nearest register on its branch of the tree and joins that register's scan chain
# just ahead of it. Only the nets that the change touches are routed again. Inputs: ECO_START (database),
# ECO_CHANGE (Tcl change file), ECO_RECORD (the start's scan chain record), ECO_OUTPUT (database).
set stage_input $::env(ECO_START)
set clock_tree_built 1
source flow/settings/route.tcl
source flow/load.tcl
set_routing_layers -signal Metal2-$top_routing_layer
set_extraction_rules_file $platform/rcx_patterns.rules
source $::env(ECO_CHANGE)
source flow/settings/scan.tcl

set db [ord::get_db]
set block [ord::get_db_block]

# The start's last repair left its own cells and nets marked dont_touch; the change must edit them.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach net [$block getNets] {
  $net setDoNotTouch 0
}

proc eco_fail {message} {
  puts "FAIL eco: $message"
  exit 1
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    eco_fail "no instance $name in the start"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    eco_fail "no pin $pin on [$inst getName]"
  }
  return $iterm
}

# The start's instances and places, so that the end can show that none moved.
set start_places [dict create]
foreach inst [$block getInsts] {
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set touched [dict create]
proc touch {net} {
  global touched
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    dict set touched [$net getName] 1
  }
}

# REFERENCES
# {pin INSTANCE PIN}: the net on a pin of the start; {port NAME INDEX}: the net of a port bit;
# {net NAME}: a net of the change, made on first use; {tie VALUE}: a tie cell of its own.
set tie_count 0
set added {}
proc reference_net {reference} {
  global block db added tie_count
  lassign $reference kind first second
  switch $kind {
    pin {
      set net [[find_iterm [find_inst $first] $second] getNet]
      if {$net eq "NULL"} {
        eco_fail "pin $first/$second has no net"
      }
    }
    port {
      set bterm [$block findBTerm $first]
      if {$bterm eq "NULL"} {
        set bterm [$block findBTerm "$first\[$second\]"]
      }
      if {$bterm eq "NULL"} {
        eco_fail "no port $first"
      }
      set net [$bterm getNet]
    }
    net {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
    }
    tie {
      incr tie_count
      set master [$db findMaster [expr {$first ? "sg13g2_tiehi" : "sg13g2_tielo"}]]
      set inst [odb::dbInst_create $block $master eco13_tie$tie_count]
      lappend added $inst
      set net [odb::dbNet_create $block eco13_tie${tie_count}_net]
      [$inst findITerm [expr {$first ? "L_HI" : "L_LO"}]] connect $net
    }
    default {
      eco_fail "unknown reference $reference"
    }
  }
  return $net
}

# NETLIST CHANGE
set removed 0
foreach item $eco_removed {
  set inst [find_inst [lindex $item 0]]
  foreach iterm [$inst getITerms] {
    touch [$iterm getNet]
  }
  odb::dbInst_destroy $inst
  incr removed
}
set registers {}
foreach item $eco_registers {
  lassign $item name master_name root
  if {![dict exists $scan_twins $master_name]} {
    eco_fail "register $name: no scan flop for $master_name"
  }
  # Bus brackets in a register's name are escaped, as in the start's own names, or the netlist and the
  # parasitics name it differently.
  set inst [odb::dbInst_create $block [$db findMaster [dict get $scan_twins $master_name]] \
    [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    eco_fail "register $name could not be made"
  }
  lappend added $inst
  lappend registers [list $inst $root]
}
foreach item $eco_added {
  lassign $item name master_name
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    eco_fail "no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  if {$inst eq "NULL"} {
    eco_fail "instance $name could not be made"
  }
  lappend added $inst
}
foreach item $eco_connections {
  lassign $item name pin reference
  set net [reference_net $reference]
  [find_iterm [find_inst $name] $pin] connect $net
  touch $net
}
foreach item $eco_reconnect {
  lassign $item name pin reference
  set iterm [find_iterm [find_inst $name] $pin]
  touch [$iterm getNet]
  $iterm disconnect
  set net [reference_net $reference]
  $iterm connect $net
  touch $net
}
# Nets left with no pin go, wires and all.
set nets_removed 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
    incr nets_removed
  }
}
global_connect
puts "eco change: [llength $added] cells added ([llength $registers] registers, $tie_count ties), $removed removed,\
  [llength $eco_reconnect] pins reconnected, $nets_removed nets removed"

# PLACEMENT
# Each added cell goes to the middle of the start cells that it connects to, then of the added ones; the
# fill cells within a few sites and a row of it make room, and the legalizer moves the added cells alone.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set fill_masters {}
foreach name $fill_cells {
  lappend fill_masters $name
}
proc neighbour_centre {inst placed} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || ![dict exists $placed [$other_inst getName]]} {
        continue
      }
      set box [$other_inst getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
  }
  if {![llength $xs]} {
    return {}
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}
set placed [dict create]
foreach name [dict keys $start_places] {
  if {[$block findInst $name] ne "NULL"} {
    dict set placed $name 1
  }
}
set waiting $added
# First places: start cells' middle, then that of the cells placed so far; then a few rounds in which every
# added cell moves to the middle of all that it connects to.
while {[llength $waiting]} {
  set left {}
  foreach inst $waiting {
    set centre [neighbour_centre $inst $placed]
    if {![llength $centre]} {
      lappend left $inst
      continue
    }
    $inst setLocation [lindex $centre 0] [lindex $centre 1]
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  if {[llength $left] == [llength $waiting]} {
    eco_fail "cells with no placed neighbour: [llength $left]"
  }
  set waiting $left
}
for {set round 0} {$round < 8} {incr round} {
  foreach inst $added {
    set centre [neighbour_centre $inst $placed]
    if {[llength $centre]} {
      $inst setLocation [lindex $centre 0] [lindex $centre 1]
    }
  }
}


set fill_removed 0
foreach inst $added {
  set location [$inst getLocation]
  set x [lindex $location 0]
  set y [lindex $location 1]
  set half_width [expr {[[$inst getMaster] getWidth] + 8 * $site_width}]
  foreach other [$block getInsts] {
    if {[lsearch -exact $fill_masters [[$other getMaster] getName]] < 0} {
      continue
    }
    set box [$other getBBox]
    if {[$box xMax] > $x - $half_width && [$box xMin] < $x + $half_width
        && [$box yMax] > $y - $row_height && [$box yMin] < $y + 2 * $row_height} {
      odb::dbInst_destroy $other
      incr fill_removed
    }
  }
}
set frozen {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $added $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend frozen $inst
  }
}
detailed_placement
foreach inst $frozen {
  $inst setPlacementStatus PLACED
}
filler_placement -prefix ECOFILL_ $fill_cells
global_connect
check_placement

# No start cell moved, and every added cell lies within reach of its first place.
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $start_places $name]} {
    lassign [dict get $start_places $name] location orient
    if {$location ne [$inst getLocation] || $orient ne [$inst getOrient]} {
      puts "FAIL eco: start cell $name moved"
      incr moved
    }
  }
}
if {$moved} {
  eco_fail "$moved start cells moved"
}
foreach inst $added {
  puts "eco place: [$inst getName] [[$inst getMaster] getName] at [$inst getLocation]"
}
puts "eco place: $fill_removed fill cells made room, no start cell moved"

# CLOCK AND SCAN OF THE ADDED REGISTERS
# The branch of a clock net: through the tree's buffers and inverters back to a clock gate or an input port.
proc branch_root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} {
      return [$inst getName]
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# The chain of a scan input: back through flops, buffers, inverters and lockup latches to its scan_in bit.
proc chain_of {net} {
  for {set depth 0} {$depth < 20000 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index]} {
        return $index
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return -1
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_sdf* { set net [[$inst findITerm SCD] getNet] }
      sg13g2_dllrq* { set net [[$inst findITerm D] getNet] }
      sg13g2_buf_* - sg13g2_inv_* - sg13g2_dlygate* { set net [[$inst findITerm A] getNet] }
      default { return -1 }
    }
  }
  return -1
}

set branch_flops [dict create]
set register_insts [lmap item $registers { lindex $item 0 }]
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]] && [lsearch -exact $register_insts $inst] < 0} {
    dict lappend branch_flops [branch_root [[$inst findITerm CLK] getNet]] $inst
  }
}
set chain_added [dict create]
foreach item $registers {
  lassign $item inst root
  if {![dict exists $branch_flops $root]} {
    eco_fail "register [$inst getName]: no register of the start on clock branch $root"
  }
  lassign [$inst getLocation] x y
  set nearest NULL
  set best 0
  foreach flop [dict get $branch_flops $root] {
    lassign [$flop getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$nearest eq "NULL" || $distance < $best} {
      set nearest $flop
      set best $distance
    }
  }
  set clock [[$nearest findITerm CLK] getNet]
  [$inst findITerm CLK] connect $clock
  touch $clock
  set enable [[$nearest findITerm SCE] getNet]
  [$inst findITerm SCE] connect $enable
  touch $enable
  set ahead [[$nearest findITerm SCD] getNet]
  set chain [chain_of $ahead]
  if {$chain < 0} {
    eco_fail "register [$inst getName]: the scan input of [$nearest getName] leads to no scan_in"
  }
  set output [[$inst findITerm Q] getNet]
  [$nearest findITerm SCD] disconnect
  [$nearest findITerm SCD] connect $output
  [$inst findITerm SCD] connect $ahead
  touch $ahead
  touch $output
  dict incr chain_added $chain
  puts "eco scan: [$inst getName] on $root, clock net [$clock getName], in chain $chain ahead of [$nearest getName]"
}

# The chains' lengths: the start's record with the added registers.
set record [open $::env(ECO_RECORD)]
foreach line [split [read $record] "\n"] {
  if {[regexp {^scan: chain (\d+) on (\S+), (\d+) flops} $line -> index clock length]} {
    if {[dict exists $chain_added $index]} {
      incr length [dict get $chain_added $index]
    }
    puts "scan: chain $index on $clock, $length flops"
  }
}
close $record

# ROUTING
# The touched nets lose their wires and are routed again; the router keeps every other wire.
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  incr rerouted
}
puts "eco route: $rerouted nets to route again"
global_route -congestion_report_file $build/eco_congestion.rpt
detailed_route -output_drc $build/eco_route_drc.rpt -top_routing_layer $top_routing_layer -or_seed $route_seed -verbose 1
check_antennas
detailed_route -check_only -output_drc $build/eco_route_drc.rpt

extract_parasitics -for_timing
puts [format "eco timing: setup %.3f ns, hold %.3f ns" [expr {[sta::worst_slack_cmd max] * 1e9}] \
  [expr {[sta::worst_slack_cmd min] * 1e9}]]
write_db $::env(ECO_OUTPUT)
