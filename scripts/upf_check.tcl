set ::env(LEVEL) enforcer
source flow/settings/common.tcl
set_thread_count 3

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set upf [setting CHECK_UPF upf/enforcer.upf]
set netlist [lindex [setting CHECK_NETLISTS build/enforcer/final.v] 0]
set layout [setting CHECK_DEF build/enforcer/final.def]
set faults 0

proc fault {text} {
  global faults
  puts "FAIL $text"
  incr faults
}

proc found {text} {
  puts "upf_check: $text"
}

foreach file [list $upf $netlist $layout $partition_views/inspect.lef $partition_views/inspect_typical.lib] {
  if {![file exists $file]} {
    puts "FAIL file: $file does not exist"
    exit 1
  }
}

# DESIGN
# The corner is of no account here: the libraries only give the cells their pin directions.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro $kit_macros {
  read_liberty $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
read_liberty $partition_views/inspect_typical.lib
read_lef $tech_lef
read_lef $cell_lef
foreach macro $kit_macros {
  read_lef $kit/sg13g2_sram/lef/$macro.lef
}
read_lef $partition_views/inspect.lef
read_verilog $netlist
link_design enforcer
set block [ord::get_db_block]

# SUPPLIES OF THE LAYOUT
# The netlist holds no supplies, so the top's supply pins and special nets are read from its DEF.
set supply_pins {}
set special_nets {}
set section ""
set stream [open $layout]
while {[gets $stream line] >= 0} {
  if {[regexp {^(PINS|SPECIALNETS|NETS)\M} $line -> section]} {
    if {$section eq "NETS"} {
      break
    }
    continue
  }
  if {[regexp {^END } $line]} {
    set section ""
  } elseif {$section eq "PINS" && [regexp {^\s*-\s+(\S+)\s.*\+\s*USE\s+(POWER|GROUND)} $line -> pin use]} {
    dict set supply_pins $pin $use
  } elseif {$section eq "SPECIALNETS" && [regexp {^\s*-\s+(\S+)\s} $line -> net]} {
    lappend special_nets $net
  }
}
close $stream

# UPF COMMANDS
# The file is run in an interpreter of its own, whose UPF commands only record their arguments, so that
# every name is checked whatever the tool's own reader takes.
set flags {-include_scope -reuse -no_isolation -force_isolation -update}
set commands {}
proc record {command args} {
  global commands flags
  set options [dict create name {}]
  while {[llength $args]} {
    set args [lassign $args word]
    if {$word in $flags} {
      dict set options $word 1
    } elseif {[string match -* $word]} {
      set args [lassign $args value]
      dict lappend options $word $value
    } else {
      dict set options name $word
    }
  }
  lappend commands [list $command $options]
}
set reader [interp create -safe]
foreach command {create_power_domain create_supply_port create_supply_net connect_supply_net
    set_domain_supply_net add_port_state create_pst add_pst_state set_isolation} {
  interp alias $reader $command {} record $command
}
set stream [open $upf]
if {[catch {$reader eval [read $stream]} message]} {
  fault "upf: $message"
}
close $stream
interp delete $reader

# NAMES IN THE DESIGN
# Synthesis flattens every module but the partition, and joins the names of a flattened path with dots.
proc flat_names {prefix} {
  global block
  set names {}
  foreach object [concat [$block getInsts] [$block getNets]] {
    set name [string map {\\\[ \[ \\\] \]} [$object getName]]
    if {[string first $prefix $name] == 0} {
      lappend names $name
    }
  }
  return $names
}

proc instance_of {name} {
  global block
  set inst [$block findInst $name]
  if {$inst ne "NULL"} {
    return "instance of [[$inst getMaster] getName]"
  }
  set names [flat_names [string map {/ .} $name].]
  if {[llength $names]} {
    return "flattened, [llength $names] nets and cells"
  }
  return ""
}

proc pin_of {instance port} {
  global block
  set inst [$block findInst $instance]
  if {$inst ne "NULL"} {
    set bits 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      if {$pin eq $port || [string first "$port\[" $pin] == 0} {
        incr bits
      }
    }
    return [expr {$bits ? "pin of $instance, $bits bits" : ""}]
  }
  set flat [string map {/ .} $instance].$port
  if {[$block findNet $flat] ne "NULL"} {
    return "net $flat"
  }
  set bits [llength [flat_names "$flat\["]]
  return [expr {$bits ? "nets $flat\[*\], $bits bits" : ""}]
}

proc signal_of {name} {
  set parts [split $name /]
  if {[llength $parts] > 1} {
    return [pin_of [join [lrange $parts 0 end-1] /] [lindex $parts end]]
  }
  global block
  return [expr {[$block findNet $name] ne "NULL" ? "net $name" : ""}]
}

# DOMAINS
set domains {}
set ports {}
set nets {}
set states {}
set tables {}
foreach entry $commands {
  lassign $entry command options
  set name [dict get $options name]
  switch $command {
    create_power_domain {
      dict set domains $name {}
      if {[dict exists $options -include_scope]} {
        found "domain $name: the top scope"
      }
      if {[dict exists $options -elements]} {
        foreach element [join [dict get $options -elements]] {
          dict lappend domains $name $element
          set where [instance_of $element]
          if {$where eq ""} {
            fault "element $element of $name: no such instance"
          } else {
            found "element $element of $name: $where"
          }
        }
      }
    }
    create_supply_port {
      if {[dict exists $supply_pins $name]} {
        found "supply port $name: pin of the layout, [dict get $supply_pins $name]"
        lappend ports $name
      } else {
        fault "supply port $name: no supply pin of that name in $layout"
      }
    }
    create_supply_net {
      if {[dict exists $options -domain] && ![dict exists $domains [dict get $options -domain]]} {
        fault "supply net $name: domain [dict get $options -domain] is not declared"
      }
      if {$name in $nets} {
        continue
      }
      if {$name in $special_nets} {
        found "supply net $name: special net of the layout"
        lappend nets $name
      } else {
        fault "supply net $name: no special net of that name in $layout"
      }
    }
    connect_supply_net {
      if {$name ni $nets} {
        fault "connect_supply_net: $name is not a supply net"
      }
      foreach port [join [dict get $options -ports]] {
        if {$port ni $ports} {
          fault "connect_supply_net $name: $port is not a supply port"
        }
      }
    }
    set_domain_supply_net {
      if {![dict exists $domains $name]} {
        fault "set_domain_supply_net: domain $name is not declared"
        continue
      }
      foreach option {-primary_power_net -primary_ground_net} {
        set net [dict get $options $option]
        if {$net ni $nets} {
          fault "$name $option: $net is not a supply net"
        }
        # An element that is a hard partition must carry the domain's rails as its own supply pins.
        foreach element [dict get $domains $name] {
          set inst [$block findInst $element]
          if {$inst eq "NULL"} {
            continue
          }
          set master [$inst getMaster]
          set mterm [$master findMTerm $net]
          if {$mterm eq "NULL" || [$mterm getSigType] ni {POWER GROUND}} {
            fault "$name $option: $element ([$master getName]) has no supply pin $net"
          } else {
            found "$name $option $net: supply pin of $element"
          }
        }
      }
    }
    add_port_state {
      if {$name ni $ports && $name ni $nets} {
        fault "add_port_state: $name is not a supply port or net"
      }
      foreach state [dict get $options -state] {
        dict lappend states $name [lindex $state 0]
      }
    }
    create_pst {
      set supplies [join [dict get $options -supplies]]
      dict set tables $name $supplies
      foreach supply $supplies {
        if {$supply ni $ports && $supply ni $nets} {
          fault "power state table $name: $supply is not a supply port or net"
        }
      }
    }
    add_pst_state {
      set table [dict get $options -pst]
      set row [join [dict get $options -state]]
      if {![dict exists $tables $table]} {
        fault "power state $name: table $table is not declared"
        continue
      }
      foreach supply [dict get $tables $table] state $row {
        if {![dict exists $states $supply] || $state ni [dict get $states $supply]} {
          fault "power state $name: $supply has no state '$state'"
        }
      }
    }
    set_isolation {
      set domain [dict get $options -domain]
      if {![dict exists $domains $domain]} {
        fault "isolation $name: domain $domain is not declared"
      }
      foreach option {-isolation_power_net -isolation_ground_net} {
        if {[dict exists $options $option] && [dict get $options $option] ni $nets} {
          fault "isolation $name $option: [dict get $options $option] is not a supply net"
        }
      }
      if {[dict exists $options -isolation_signal]} {
        foreach signal [join [dict get $options -isolation_signal]] {
          set where [signal_of $signal]
          if {$where eq ""} {
            fault "isolation $name signal $signal: no such pin or net"
          } else {
            found "isolation $name signal $signal: $where"
          }
        }
      }
      if {[dict exists $options -instance]} {
        foreach pair [join [dict get $options -instance]] {
          lassign $pair instance port
          set where [instance_of $instance]
          if {$where eq ""} {
            fault "isolation $name instance $instance: no such instance"
            continue
          }
          found "isolation $name instance $instance: $where"
          set where [pin_of $instance $port]
          if {$where eq ""} {
            fault "isolation $name instance $instance port $port: no such port"
          } else {
            found "isolation $name instance $instance port $port: $where"
          }
        }
      }
    }
  }
}

# TOOL'S READER
# The names above stand whatever this reader does with the file; it records names without looking them up.
if {[catch {read_upf -file $upf} message]} {
  fault "read_upf: stopped with $message"
} else {
  foreach domain [$block getPowerDomains] {
    found "read_upf domain [$domain getName]: [$domain getElements]"
  }
  foreach isolation [$block getIsolations] {
    set signal [$isolation getIsolationSignal]
    found "read_upf isolation [$isolation getName]: [expr {$signal eq "" ? "no signal" : "signal $signal"}]"
  }
}

puts "upf_check: [llength $commands] commands, $faults faults"
exit [expr {$faults ? 1 : 0}]
