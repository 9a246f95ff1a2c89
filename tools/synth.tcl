# Usage: gatesyn tools/synth.tcl TOP NETLIST SDC STAGES FILELIST RESETS [BLACKBOX]
lassign $argv top netlist sdc stages file_list resets blackbox

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set_thread_count 6

# LIBRARIES
# The standard cells come first, since the first library sets the units.
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro {RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist} {
  read_liberty $kit/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# BARRED CELLS
# Scan flops come in after the floorplan, and clock gates, latches, delay cells and three-state drivers
# only where the source instantiates them.
set_dont_use {
  sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2
  sg13g2_sdfrbp_* sg13g2_sdfrbpq_*
  sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1 sg13g2_dllr_1 sg13g2_dllrq_1
  sg13g2_dlygate4sd*
  sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_antennanp sg13g2_fill_* sg13g2_decap_*
}

# REGISTERS
# Registers keep their names, polarity and number, so that the sign-off check against the source follows them.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs $resets

# SOURCES
set files {}
foreach line [split [string trim [read [set channel [open $file_list]]]] "\n"] {
  if {[string trim $line] ne ""} {
    lappend files [string trim $line]
  }
}
close $channel
if {$blackbox ne ""} {
  read_rtl -top $top -blackbox $blackbox $files
} else {
  read_rtl -top $top $files
}
link_design $top

# CONSTRAINTS
read_sdc -read_dir /opt/signoff $sdc

# KEPT CELLS
# The clock gate of the switched domain stays as instantiated, and the clamps stay one AND gate a bit.
set kept [get_cells -quiet -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
if {[llength $kept]} {
  set_dont_touch $kept
}
set clamps [get_cells -quiet u_iso_clamp]
if {[llength $clamps]} {
  set_dont_touch $clamps
}

# SYNTHESIS
synthesize -stages $stages
write_netlist $netlist
report_cell_usage -flat
report_results
