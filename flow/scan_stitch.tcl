# CLOCK GROUPS
# Each level is one power domain, so a chain needs only one clock: flops are grouped by the port at the root
# of their clock.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set groups {}
foreach flop [scan_flops] {
  dict lappend groups [net_root [pin_net $flop CLK]] $flop
}

# CHAINS PER GROUP
# Chains are shared out by the number of flops, at least one a group.
set total [llength [scan_flops]]
set shares {}
set groups [lsort -stride 2 -index 0 $groups]
dict for {clock flops} $groups {
  set share [expr {max(1, round(double([llength $flops]) / $total * $chain_count))}]
  dict set shares $clock $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $shares] 0]
dict set shares $largest [expr {[dict get $shares $largest] + $chain_count - [tcl::mathop::+ {*}[dict values $shares]]}]

proc location {inst} {
  lassign [$inst getLocation] x y
  list $x $y
}

proc port_location {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# ORDER BY LOCATION
# A chain takes a vertical strip of its group's flops and visits them nearest first, from its scan input.
proc nearest_order {flops start} {
  set order {}
  set places [lmap flop $flops { location $flop }]
  lassign $start x y
  while {[llength $flops]} {
    set best -1
    set best_distance 0
    set index 0
    foreach place $places {
      set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
      if {$best < 0 || $distance < $best_distance} {
        set best $index
        set best_distance $distance
      }
      incr index
    }
    lappend order [lindex $flops $best]
    lassign [lindex $places $best] x y
    set flops [lreplace $flops $best $best]
    set places [lreplace $places $best $best]
  }
  return $order
}

set chains {}
dict for {clock flops} $groups {
  set count [dict get $shares $clock]
  set sorted [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $flops]
  set size [expr {int(ceil(double([llength $sorted]) / $count))}]
  for {set part 0} {$part < $count} {incr part} {
    lappend chains [list $clock [lrange $sorted [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]]
  }
}

# STITCH
# The first chains take the lowest scan_in bits. A chain's last flop reaches scan_out through the gate that
# ANDs it with test_mode where one exists, else through a buffer in place of the constant or feedthrough
# that the RTL leaves there.
set test_mode_net [[$block findBTerm test_mode] getNet]
set index 0
foreach chain $chains {
  lassign $chain clock flops
  set flops [nearest_order $flops [port_location "scan_in\[$index\]"]]
  set previous [port_net "scan_in\[$index\]"]
  foreach flop $flops {
    [$flop findITerm SCD] connect $previous
    set previous [pin_net $flop Q]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain_${index}_[llength $flops]_[$flop getId]"]
      [$flop findITerm Q] connect $previous
    }
  }

  set out_net [port_net "scan_out\[$index\]"]
  set gate NULL
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set gate [$iterm getInst]
    }
  }
  set gate_input NULL
  if {$gate ne "NULL" && [string match sg13g2_and2_* [[$gate getMaster] getName]]} {
    foreach pin {A B} {
      if {[pin_net $gate $pin] ne $test_mode_net} {
        set gate_input [$gate findITerm $pin]
      }
    }
  }
  if {$gate_input ne "NULL"} {
    $gate_input disconnect
    $gate_input connect $previous
  } else {
    if {$gate ne "NULL"} {
      foreach iterm [$gate getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm disconnect
        }
      }
      if {[regexp {^sg13g2_(tie|buf_)} [[$gate getMaster] getName]]} {
        odb::dbInst_destroy $gate
      }
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] "scan_out_buffer_$index"]
    [$buffer findITerm A] connect $previous
    [$buffer findITerm X] connect $out_net
  }
  puts "scan: chain $index on $clock, [llength $flops] flops"
  incr index
}

# SCAN ENABLE TREE
# The enable reaches the flops through a tree of buffers, each placed at the middle of its sinks.
proc build_tree {root sinks fanout master level} {
  set block [ord::get_db_block]
  while {[llength $sinks] > $fanout} {
    set sorted [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $sinks]
    set columns [expr {max(1, int(ceil(sqrt(double([llength $sinks]) / $fanout))))}]
    set column_size [expr {int(ceil(double([llength $sorted]) / $columns))}]
    set next {}
    for {set column 0} {$column < $columns} {incr column} {
      set members [lrange $sorted [expr {$column * $column_size}] [expr {($column + 1) * $column_size - 1}]]
      set members [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 1] - [lindex [$b getLocation] 1]} }}} $members]
      for {set first 0} {$first < [llength $members]} {incr first $fanout} {
        set group [lrange $members $first [expr {$first + $fanout - 1}]]
        set name "scan_enable_${level}_[llength $next]_$column"
        set buffer [odb::dbInst_create $block $master $name]
        set net [odb::dbNet_create $block "${name}_net"]
        [$buffer findITerm X] connect $net
        set sum_x 0
        set sum_y 0
        foreach sink $group {
          lassign [$sink getLocation] x y
          incr sum_x $x
          incr sum_y $y
          set iterm [sink_iterm $sink]
          $iterm disconnect
          $iterm connect $net
        }
        $buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
        $buffer setPlacementStatus PLACED
        lappend next $buffer
      }
    }
    set sinks $next
    incr level
  }
  foreach sink $sinks {
    set iterm [sink_iterm $sink]
    $iterm disconnect
    $iterm connect $root
  }
}

proc sink_iterm {inst} {
  set iterm [$inst findITerm SCE]
  if {$iterm eq "NULL"} {
    set iterm [$inst findITerm A]
  }
  return $iterm
}

build_tree [port_net scan_en] [scan_flops] $scan_enable_fanout [[ord::get_db] findMaster $scan_enable_buffer] 0
