source flow/settings/scan.tcl

# NETLIST QUERIES
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    return NULL
  }
  $iterm getNet
}

# The port, or the constant cell, at the root of a net, through buffers and clock gates.
proc net_root {net} {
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
    set master [[$inst getMaster] getName]
    switch -glob $master {
      sg13g2_buf_* { set net [pin_net $inst A] }
      sg13g2_slgcp_* { set net [pin_net $inst CLK] }
      sg13g2_tie* { return constant }
      default { return [$inst getName] }
    }
  }
  return ""
}

proc is_first_stage {inst} {
  global asynchronous_inputs
  set data [net_root [pin_net $inst D]]
  if {$data in $asynchronous_inputs} {
    return 1
  }
  set clear [net_root [pin_net $inst RESET_B]]
  expr {$data eq "constant" && $clear in $asynchronous_inputs}
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}
