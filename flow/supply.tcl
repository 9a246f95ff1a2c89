# SUPPLY NETS
proc supply_net {name type} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  $net setSpecial
  $net setSigType $type
  return $net
}

# SUPPLY PIN
# A pin of the net on one layer, over the box given in microns.
proc supply_pin {net layer box} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set bterm [$block findBTerm [$net getName]]
  if {$bterm eq "NULL"} {
    set bterm [odb::dbBTerm_create $net [$net getName]]
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
  }
  set pin [odb::dbBPin_create $bterm]
  lassign [lmap value $box { expr {round($value * $units)} }] x1 y1 x2 y2
  odb::dbBox_create $pin [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2
  $pin setPlacementStatus FIRM
  return $pin
}

# SPECIAL WIRE
proc supply_wire {net layer box} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set wires [$net getSWires]
  if {[llength $wires]} {
    set wire [lindex $wires 0]
  } else {
    set wire [odb::dbSWire_create $net ROUTED]
  }
  lassign [lmap value $box { expr {round($value * $units)} }] x1 y1 x2 y2
  odb::dbSBox_create $wire [[ord::get_db_tech] findLayer $layer] $x1 $y1 $x2 $y2 STRIPE
}
