# Usage: tclsh scripts/scan_shift.tcl OUT RECORDS NETLISTS [CASES]
#   RECORDS: the stitching record of each level, the top's first; its chains take the lowest scan_in bits.
#   NETLISTS: the top's netlist first, then the partition's.
#   CASES: scripts that change the chain list before the run, such as tests/cases/scan_length_short.tcl,
#   with which the run must fail (make scan-shift-case).
lassign $argv out records netlists cases
file mkdir $out

# CHAIN LENGTHS
# The stitching step prints one line a chain, in the order of the scan_in bits.
set lengths {}
foreach record $records {
  set file [open $record]
  foreach line [split [read $file] \n] {
    if {[regexp {^scan: chain (\d+) on \S+, (\d+) flops} $line -> index length]} {
      lappend lengths $length
    }
  }
  close $file
}
if {![llength $lengths]} {
  puts stderr "scan_shift: no chain in $records"
  exit 1
}
foreach case $cases {
  source $case
}

set file [open $out/chains.svh w]
puts $file "localparam int CHAIN_COUNT = [llength $lengths];"
puts $file "localparam int CHAIN_LENGTH \[CHAIN_COUNT\] = '{[join $lengths {, }]};"
close $file

# DUT
# Shift mode: both clocks from one 40 ns tester clock, resets released, every other input at 0.
set top_netlist [lindex $netlists 0]
set file [open $top_netlist]
set text [read $file]
close $file
regexp {module\s+(\w+)} $text -> top
set connections {}
foreach {-> direction name} [regexp -all -inline -line {^\s*(input|output)\s+(?:\[[^\]]*\]\s*)?(\w+);} $text] {
  switch -glob -- $direction,$name {
    input,clk - input,axil_clk { lappend connections ".$name (clk)" }
    input,rst_n - input,axil_rst_n { lappend connections ".$name (1'b1)" }
    input,test_mode - input,scan_en - input,scan_in - output,scan_out { lappend connections ".$name ($name)" }
    input,* { lappend connections ".$name ('0)" }
    output,* { lappend connections ".$name ()" }
  }
}
set file [open $out/dut.svh w]
puts $file "$top dut (\n  [join $connections ",\n  "]\n);"
close $file

# FILES
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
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
puts $file scripts/scan_shift_tb.sv
close $file
puts "scan_shift: $top, [llength $lengths] chains of [join $lengths {, }] flops"
