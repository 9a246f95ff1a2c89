# Usage: tclsh scripts/xsim.tcl OUT NETLISTS [CASES]
#   NETLISTS: the top's netlist first, then the partition's, which stands at dut.u_inspect.
#   CASES: files of plusargs, such as tests/cases/xsim_early_cut.f, with which the run must fail
#   (make xsim-case).
lassign $argv out netlists cases
file mkdir $out
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set partition dut.u_inspect

# SEQUENTIAL CELLS OF THE KIT
# A flop or latch model holds its state in the output of one table primitive, and toggling the model's
# notifier sets that state unknown, or to the reset value while the reset input is asserted.
set file [open $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v]
set text [read $file]
close $file
set state_nets [dict create]
foreach line [split $text \n] {
  regexp {^\s*module\s+(\w+)} $line -> cell
  if {[regexp {^\s*ihp_(?:dff|latch)\w*\s*\(\s*(\w+)\s*,\s*notifier\s*,} $line -> net]} {
    dict set state_nets $cell $net
  }
}
if {[dict size $state_nets] == 0} {
  puts "xsim: FAIL no sequential cell found in $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  exit 1
}

# Core model, arrays and output registers of each SRAM family
set memory_models {
  RM_IHPSG13_1P_ {i_SRAM_1P_behavioral_bm_bist {memory} {dr_r}}
  RM_IHPSG13_2P_ {i_SRAM_2P_behavioral_bm_bist {mem_arr} {dr_a_r dr_b_r}}
}

# PARTITION NETLIST
set file [open [lindex $netlists 1]]
set text [read $file]
close $file
set outputs [lmap {-> name} [regexp -all -inline -line {^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+);} $text] { set name }]

set flops {}
set memories {}
foreach line [split $text \n] {
  if {![regexp {^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+(\\\S+|\w+)\s*\(} $line -> cell name]} {
    continue
  }
  if {[string index $name 0] eq "\\"} {
    set name "$name "
  }
  if {[dict exists $state_nets $cell]} {
    lappend flops "$partition.$name.[dict get $state_nets $cell]" [string range $cell 7 end]
  } elseif {[string match RM_* $cell]} {
    set family [string range $cell 0 13]
    if {![dict exists $memory_models $family] || ![regexp {_(\d+)x(\d+)_} $cell -> rows width]} {
      puts "xsim: FAIL no model of the SRAM $cell ($name)"
      exit 1
    }
    lassign [dict get $memory_models $family] core arrays registers
    lappend memories "$partition.$name.$core" $rows $arrays $registers
  }
}
set flop_count [expr {[llength $flops] / 2}]

# Flops and latches counted by cell name alone must agree with those found through the kit.
set named [regexp -all -line {^\s*sg13g2_(?:s?df|dl[hl]|s?lgcp)\w*\s} $text]
if {$flop_count == 0 || $flop_count != $named} {
  puts "xsim: FAIL $flop_count flops found through the kit's models, $named by cell name"
  exit 1
}
set word_count 0
foreach {path rows arrays registers} $memories {
  incr word_count [expr {$rows * [llength $arrays]}]
}

# SWITCHED DOMAIN OFF
# While the rail is off every flop of the partition, every SRAM word and output register, and every
# output is unknown. At power-up the notifiers are toggled before the forces are released, so a flop
# whose reset is asserted comes up at its reset value and every other flop comes up unknown.
set file [open $out/domain.svh w]
puts $file "localparam int PARTITION_FLOPS = $flop_count;"
puts $file "localparam int PARTITION_WORDS = $word_count;"
puts $file "localparam int PARTITION_OUTPUTS = [llength $outputs];\n"

puts $file "task automatic clear_memories();"
foreach {path rows arrays registers} $memories {
  foreach array $arrays {
    puts $file "  for (int row = 0; row < $rows; row++) $path.$array\[row\] = 'x;"
  }
  foreach register $registers {
    puts $file "  $path.$register = 'x;"
  }
}
puts $file "endtask\n"

puts $file "task automatic toggle_notifiers();"
foreach {net cell} $flops {
  set notifier [string range $net 0 [string last . $net]]notifier
  puts $file "  $notifier = $notifier !== 1'b1;"
}
puts $file "endtask\n"

puts $file "task automatic cut_domain();"
foreach {net cell} $flops {
  puts $file "  force $net = 1'bx;"
}
foreach name $outputs {
  puts $file "  force $partition.$name = 'x;"
}
puts $file "  toggle_notifiers();"
puts $file "  clear_memories();"
puts $file "endtask\n"

puts $file "task automatic restore_domain();"
puts $file "  clear_memories();"
puts $file "  toggle_notifiers();"
foreach {net cell} $flops {
  puts $file "  release $net;"
}
foreach name $outputs {
  puts $file "  release $partition.$name;"
}
puts $file "endtask\n"

puts $file "function automatic int unknown_flops();"
puts $file "  int count = 0;"
foreach {net cell} $flops {
  puts $file "  count += \$isunknown($net);"
}
puts $file "  return count;"
puts $file "endfunction\n"

puts $file "function automatic void report_unknown_flops(int limit);"
puts $file "  int count = 0;"
foreach {net cell} $flops {
  set name [string trimleft [string range $net [string length $partition.] [string last . $net]-1] \\]
  puts $file "  if (\$isunknown($net) && count++ < limit) \$display(\"xsim:   %s (%s)\", \"[string trim $name]\", \"$cell\");"
}
puts $file "endfunction\n"

puts $file "function automatic int unknown_words();"
puts $file "  int count = 0;"
foreach {path rows arrays registers} $memories {
  foreach array $arrays {
    puts $file "  for (int row = 0; row < $rows; row++) count += \$isunknown($path.$array\[row\]);"
  }
}
puts $file "  return count;"
puts $file "endfunction\n"

puts $file "function automatic int unknown_outputs();"
puts $file "  int count = 0;"
foreach name $outputs {
  puts $file "  count += \$isunknown($partition.$name);"
}
puts $file "  return count;"
puts $file "endfunction"
close $file

# FILES
set file [open $out/files.f w]
puts $file "+define+FUNCTIONAL"
puts $file "+incdir+$out"
puts $file $kit/sg13g2_stdcell/verilog/sg13g2_udp.v
puts $file $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
foreach model {RM_IHPSG13_1P_core_behavioral_bm_bist RM_IHPSG13_2P_core_behavioral_bm_bist_ideal
  RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  puts $file $kit/sg13g2_sram/verilog/$model.v
}
foreach netlist $netlists {
  puts $file $netlist
}
puts $file tb/frame_pkg.sv
puts $file tb/frame_builder.sv
puts $file tb/axil_master.sv
puts $file scripts/xsim_tb.sv
foreach case $cases {
  puts $file "-f $case"
}
close $file
puts "xsim: partition of $flop_count flops, [expr {[llength $memories] / 4}] SRAMs of $word_count words\
  and [llength $outputs] outputs, all made unknown while the domain is off"
