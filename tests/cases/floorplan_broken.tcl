# A way turned to face south, and the partition moved off the north edge.
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {way\D*5\M} [$inst getName]] || [$inst getName] eq "u_inspect"} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    $inst setLocation $x [expr {$y - 20000}]
    $inst setPlacementStatus FIRM
  }
}
