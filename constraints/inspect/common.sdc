# MODE
# sdc_mode comes from the mode file: on, shift or mbist.
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
} else {
  set clk_period 8.0
}

# CLOCKS
# clk arrives through the always-on clock gate of the top level.
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# TEST CONTROLS
# test_mode and scan_en are static within a mode.
set test_mode_value [expr {$sdc_mode eq "shift"}]
set scan_en_value [expr {$sdc_mode eq "shift"}]
set_case_analysis $test_mode_value [get_ports test_mode]
set_case_analysis $scan_en_value [get_ports scan_en]

# MEMORY BIST
if {$sdc_mode eq "mbist"} {
  set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  # The macros take their BIST ports throughout this mode.
  set_case_analysis 1 [get_pins -of_objects $sram_cells -filter "name =~ *_BIST_EN"]
}

# DRIVERS AND LOADS
# The partition's timing views are written without drivers, which the model would count into every arc.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Every port is registered here and at the top level, so each level takes half of the clk cycle. The budget
# counts from the mean clock arrival at the registers, as the top level's do.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set partition_budget 4.0

proc port_budget {patterns reference budget} {
  set inputs {}
  set outputs {}
  foreach port [get_ports $patterns] {
    if {[get_property $port direction] eq "input"} {
      lappend inputs $port
    } else {
      lappend outputs $port
    }
  }
  if {[llength $inputs]} {
    set_input_delay {*}$reference -max $budget $inputs
    set_input_delay {*}$reference -min 0.0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$reference -max $budget $outputs
    set_output_delay {*}$reference -min 0.0 $outputs
  }
}

# RESET
# The partition reset comes from a register of the top level and is released synchronously.
port_budget rst_n $clk_reference $partition_budget

# RX AND TX WORDS
port_budget {rx_in_* tx_in_*} $clk_reference $partition_budget

# DECISIONS
port_budget {rx_dec_* tx_dec_*} $clk_reference $partition_budget

# REPLIES
port_budget {rx_rep_* tx_rep_*} $clk_reference $partition_budget

# CONFIGURATION
port_budget cfg_* $clk_reference $partition_budget

# STATUS AND EVENTS
port_budget {clear_done idle rx_events tx_events} $clk_reference $partition_budget

# MEMORY BIST
port_budget {mbist_start mbist_done mbist_fail} $clk_reference $partition_budget

# SCAN
port_budget {scan_in scan_out} $clk_reference $partition_budget
