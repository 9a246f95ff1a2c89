# Usage: LEVEL=inspect|enforcer [CHECK_CASES=SCRIPTS] openroad -exit scripts/check_floorplan.tcl
source flow/settings/common.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
source flow/settings/place.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach macro $kit_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
if {$level eq "enforcer"} {
  read_lef $partition_views/inspect.lef
}
read_def $build/placed.def
# A case script may change the design before the checks, to show that they fail.
if {[info exists ::env(CHECK_CASES)]} {
  foreach case $::env(CHECK_CASES) {
    source $case
  }
}

# A DEF holds no core area, and its rows are cut around the macros: the core follows from the die and the
# flow's margins.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
if {$level eq "inspect"} {
  set core $die
} else {
  lassign [lmap margin $top_core_space { expr {round($margin * $units)} }] bottom top left right
  set core [odb::new_Rect [expr {[$die xMin] + $left}] [expr {[$die yMin] + $bottom}] \
    [expr {[$die xMax] - $right}] [expr {[$die yMax] - $top}]]
}
set failures 0

proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

proc um {value} {
  global units
  expr {$value / double($units)}
}

proc instance {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp $pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc near {a b} {
  expr {abs($a - $b) <= 1.0}
}

# ROUTING LAYERS
# The flow's top layer is the one that the specification locks for the level, and no supply or pin shape
# lies above it.
set limits [open signoff/$level.limits.toml]
regexp {top_layer\s*=\s*"(\w+)"} [read $limits] -> locked_layer
close $limits
if {$top_routing_layer ne $locked_layer} {
  fail "routing: the flow routes up to $top_routing_layer, the specification to $locked_layer"
}
set top_level [[[ord::get_db_tech] findLayer $top_routing_layer] getRoutingLevel]
foreach net [$block getNets] {
  foreach wire [$net getSWires] {
    foreach box [$wire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "routing: [$net getName] has a shape on [[$box getTechLayer] getName]"
        break
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fail "routing: pin [$bterm getName] on [[$box getTechLayer] getName]"
      }
    }
  }
}

# MACROS
# Placement, orientation and the edges that each macro touches, as the floorplan sets them.
proc expect_macro {pattern orient {where {}}} {
  global core
  set found [instance $pattern]
  if {[llength $found] != 1} {
    fail "macro: [llength $found] instances match $pattern"
    return
  }
  set inst [lindex $found 0]
  set box [$inst getBBox]
  if {[$inst getOrient] ne $orient} {
    fail "macro: [$inst getName] is [$inst getOrient], not $orient"
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro: [$inst getName] is not fixed"
  }
  foreach edge $where {
    switch $edge {
      north { set ok [near [um [$box yMax]] [um [$core yMax]]] }
      south { set ok [near [um [$box yMin]] [um [$core yMin]]] }
      west { set ok [near [um [$box xMin]] [um [$core xMin]]] }
      east { set ok [near [um [$box xMax]] [um [$core xMax]]] }
    }
    if {!$ok} {
      fail "macro: [$inst getName] does not touch the core's $edge edge"
    }
  }
  return $inst
}

if {$level eq "inspect"} {
  lassign [table_rows] north_row south_row
  foreach inst $north_row {
    expect_macro "^[regsub -all {\W} [$inst getName] {\\&}]\$" R0 north
  }
  foreach inst $south_row {
    expect_macro "^[regsub -all {\W} [$inst getName] {\\&}]\$" MX
  }
  expect_macro {u_sess_rx} MX {south west}
  expect_macro {u_sess_tx} MX {south east}

  # The channel between the rows of the table block.
  set north_bottom [tcl::mathfunc::min {*}[lmap inst $north_row { [$inst getBBox] yMin }]]
  set south_top [tcl::mathfunc::max {*}[lmap inst $south_row { [$inst getBBox] yMax }]]
  if {abs([um [expr {$north_bottom - $south_top}]] - $table_channel) > $row_height} {
    fail "macro: the table channel is [um [expr {$north_bottom - $south_top}]] um, not $table_channel"
  }
} else {
  set partition [expect_macro {u_inspect} R0 {north west east}]
  expect_macro {u_hold_rx} MX {south west}
  expect_macro {u_hold_tx} MX {south east}
}

# KEEP-OUTS
# No cell stands within the halo of a macro, nor on one.
set macros [lmap inst [$block getInsts] { expr {[[$inst getMaster] isBlock] ? $inst : [continue]} }]
set close 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set halo [expr {[[$macro getMaster] getName] eq "inspect" ? $partition_halo : $macro_halo}]
    set margin [expr {round($halo * $units) - 1}]
    set outer [$macro getBBox]
    if {[$box xMax] > [$outer xMin] - $margin && [$box xMin] < [$outer xMax] + $margin &&
        [$box yMax] > [$outer yMin] - $margin && [$box yMin] < [$outer yMax] + $margin} {
      incr close
      if {$close <= 5} {
        fail "keep-out: [$inst getName] within the halo of [$macro getName]"
      }
    }
  }
}
if {$close > 5} {
  fail "keep-out: [expr {$close - 5}] more cells within a halo"
}

# UTILIZATION
# Cells and macros over the core, leaving out the partition at the top level, whose own check covers it.
set used 0.0
set area [expr {[um [$core dx]] * [um [$core dy]]}]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set size [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master getName] eq "inspect"} {
    set area [expr {$area - $size}]
  } else {
    set used [expr {$used + $size}]
  }
}
set utilization [expr {$used / $area}]
puts [format "utilization: %.1f%% of %.3f mm2" [expr {100 * $utilization}] [expr {$area / 1e6}]]
if {$utilization > $place_density} {
  fail [format "utilization: %.1f%% is above the placement density of %.0f%%" [expr {100 * $utilization}] [expr {100 * $place_density}]]
}

# PIN SIDES
proc pin_side {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box yMin] <= [$die yMin]} { return south }
  if {[$box yMax] >= [$die yMax]} { return north }
  if {[$box xMin] <= [$die xMin]} { return west }
  if {[$box xMax] >= [$die xMax]} { return east }
  return inside
}

if {$level eq "inspect"} {
  set sides {* south}
} else {
  set sides {mac_* west core_* east vd_* north * south}
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      break
    }
  }
  if {[pin_side $bterm] ne $side} {
    fail "pins: $name is on the [pin_side $bterm] side, not $side"
  }
}

# SCAN CHAINS
# Each chain runs from scan_in to scan_out through flops of one clock, covers every scan flop once, and
# starts or ends on no synchronizer's first stage.
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc root {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set iterm [driver $net]
    if {$iterm eq "NULL"} {
      return ""
    }
    set inst [$iterm getInst]
    switch -glob [[$inst getMaster] getName] {
      sg13g2_buf_* { set net [[$inst findITerm A] getNet] }
      sg13g2_slgcp_* { set net [[$inst findITerm CLK] getNet] }
      sg13g2_tie* { return constant }
      default { return [$inst getName] }
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    dict set flops [$inst getName] 0
  }
}
# The loads of a net, through the buffers and inverters that repair puts in: scan inputs and ports. A
# functional fan-out tree that the chain shares can be many levels deep.
proc reach {net {depth 0}} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set pin [[$iterm getMTerm] getName]
    set master [[$inst getMaster] getName]
    if {$pin eq "SCD"} {
      lappend found [list flop $inst]
    } elseif {$depth < 64 && [regexp {^sg13g2_(buf|inv|and2)_} $master]} {
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend found {*}[reach [$out getNet] [expr {$depth + 1}]]
        }
      }
    }
  }
  return $found
}

set chains 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL" && $chains < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set clocks {}
  set length 0
  set last NULL
  set reaches 0
  while {$net ne "NULL"} {
    set next NULL
    foreach item [reach $net] {
      lassign $item kind object
      if {$kind eq "flop"} {
        set next $object
      } elseif {[string match "scan_out*" $object]} {
        set reaches 1
      }
    }
    if {$next eq "NULL" || $length > [dict size $flops]} {
      break
    }
    dict incr flops [$next getName]
    dict set clocks [root [[$next findITerm CLK] getNet]] 1
    set last $next
    incr length
    set net [[$next findITerm Q] getNet]
  }
  if {$length == 0} {
    continue
  }
  incr chains
  if {[dict size $clocks] != 1} {
    fail "chains: chain $index runs on the clocks [dict keys $clocks]"
  }
  if {[root [[$last findITerm D] getNet]] in $asynchronous_inputs} {
    fail "chains: chain $index ends on the first stage [$last getName]"
  }
  if {!$reaches} {
    fail "chains: chain $index does not reach a scan_out pin"
  }
  puts "chains: chain $index, $length flops on [dict keys $clocks]"
}
if {$chains != $chain_count} {
  fail "chains: $chains chains, not $chain_count"
}
set missed [llength [lmap {name count} $flops { expr {$count == 0 ? $name : [continue]} }]]
set twice [llength [lmap {name count} $flops { expr {$count > 1 ? $name : [continue]} }]]
if {$missed || $twice} {
  fail "chains: $missed scan flops on no chain, $twice on more than one"
}

# VERDICT
if {$failures} {
  puts "check_floorplan $level: $failures failures"
  exit 1
}
puts "check_floorplan $level: pass"
