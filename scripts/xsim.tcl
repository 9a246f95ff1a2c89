# Usage: tclsh scripts/xsim.tcl OUT NETLISTS [CASES]
#   NETLISTS: the top's netlist first, then the partition's, which stands at dut.u_inspect.
#   CASES: files of plusargs, such as tests/cases/xsim_early_cut.f, with which the run must fail
#   (make xsim-case).
lassign $argv out netlists cases
file mkdir $out

# SWITCHED DOMAIN OFF
# Every output of the partition is forced unknown while its rail is off.
set file [open [lindex $netlists 1]]
set text [read $file]
close $file
set outputs [lmap {-> name} [regexp -all -inline -line {^\s*output\s+(?:\[[^\]]*\]\s*)?(\w+);} $text] { set name }]
set file [open $out/domain.svh w]
puts $file "task automatic cut_domain();"
foreach name $outputs {
  puts $file "  force dut.u_inspect.$name = 'x;"
}
puts $file "endtask\n\ntask automatic restore_domain();"
foreach name $outputs {
  puts $file "  release dut.u_inspect.$name;"
}
puts $file "endtask\n\nfunction automatic bit domain_unknown();"
puts $file "  return [join [lmap name $outputs { string cat "\$isunknown(dut.u_inspect.$name)" }] " &&\n    "];"
puts $file "endfunction"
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
puts $file tb/frame_pkg.sv
puts $file tb/frame_builder.sv
puts $file scripts/xsim_tb.sv
foreach case $cases {
  puts $file "-f $case"
}
close $file
puts "xsim: [llength $outputs] partition outputs forced unknown while the domain is off"
