# MODE
# sdc_mode comes from the mode file: on, off, shift or mbist.
if {$sdc_mode eq "shift"} {
  set clk_period 40.0
  set axil_period 40.0
} else {
  set clk_period 8.0
  set axil_period 16.0
}

# CLOCKS
# axil_clk is clk divided by two outside the block, rising edges aligned, so both are timed as one
# synchronous system. In shift both come from the tester at 40 ns in phase.
create_clock -name clk -period $clk_period [get_ports clk]
create_clock -name axil_clk -period $axil_period -waveform [list 0 [expr {$axil_period / 2}]] [get_ports axil_clk]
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

# SWITCHED DOMAIN OFF
# The switched clock is stopped at its always-on clock gate. The clamps are closed as well, but with that
# clock stopped no path launches behind them, so their enable takes no case analysis of its own.
# The gate is found by its instance, so that any other clock gate stays timed, and a netlist without it stops
# the constraints.
if {$sdc_mode eq "off"} {
  set switched_gate [get_cells -quiet u_pwr_ctrl.u_clk_gate.u_cell]
  if {[llength $switched_gate] != 1 || [get_property $switched_gate ref_name] ne "sg13g2_slgcp_1"} {
    error "off mode: the switched domain's clock gate u_pwr_ctrl.u_clk_gate.u_cell is not in the design"
  }
  set_case_analysis 0 [get_pins -of_objects $switched_gate -filter "name == GATE"]
}

# MEMORY BIST
if {$sdc_mode eq "mbist"} {
  set sram_cells [get_cells -hierarchical -filter "ref_name =~ RM_IHPSG13_*"]
  # The macros take their BIST ports throughout this mode.
  set_case_analysis 1 [get_pins -of_objects $sram_cells -filter "name =~ *_BIST_EN"]
}

# DRIVERS AND LOADS
# The timing views of the level are written without drivers, which the model would count into every arc.
if {![info exists ::views_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# PORT BUDGETS
# Each budget counts from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set clk_reference [at_mean_arrival clk]
set axil_reference [at_mean_arrival axil_clk]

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

# MAC STREAMS, WEST
port_budget {mac_rx_t* mac_tx_t*} $clk_reference 3.0

# SWITCH-CORE STREAMS, EAST
port_budget {core_rx_t* core_tx_t*} $clk_reference 3.6

# VERDICT TAGS, NORTH
port_budget {vd_rx_* vd_tx_*} $clk_reference 4.4

# AXI4-LITE, SOUTH
port_budget {axil_aw* axil_w* axil_b* axil_ar* axil_rdata axil_rresp axil_rvalid axil_rready} $axil_reference 7.0

# BIST RESULT
# mbist_done and mbist_fail are levels of the clk domain; the board reads them with half a cycle.
port_budget {mbist_done mbist_fail} $clk_reference 4.0

# SCAN
# Chains shift at 40 ns, so half a cycle at the tester is generous.
port_budget {scan_in scan_out} $clk_reference [expr {$clk_period / 2}]

# ASYNCHRONOUS INPUTS
# The board handshake and mbist_en enter two-stage synchronizers; a bound keeps their wires short.
set_max_delay 4.0 -ignore_clock_latency -from [get_ports {pwr_bypass_req pwr_rail_good mbist_en}]
# A synchronizer resolves any arrival time, so there is no hold relation to check.
set_false_path -hold -from [get_ports {pwr_bypass_req pwr_rail_good mbist_en}]
# rst_n and axil_rst_n assert asynchronously and are released through reset synchronizers. In shift the
# synchronizers pass the pins straight to every flop, and the tester changes them only with the clocks held,
# so the bound there is half the 40 ns cycle, as for the scan ports.
set reset_bound [expr {$sdc_mode eq "shift" ? $clk_period / 2 : 4.0}]
set_max_delay $reset_bound -ignore_clock_latency -from [get_ports {rst_n axil_rst_n}]
# Reset assertion needs no hold check; release is timed at the synchronizers' outputs.
set_false_path -hold -from [get_ports {rst_n axil_rst_n}]

# ASYNCHRONOUS OUTPUTS
# pwr_rail_release and pwr_inspect_active come from registers and are synchronized on the board.
set_max_delay 4.0 -ignore_clock_latency -to [get_ports {pwr_rail_release pwr_inspect_active}]
# The board synchronizes these outputs, so they have no hold relation.
set_false_path -hold -to [get_ports {pwr_rail_release pwr_inspect_active}]
