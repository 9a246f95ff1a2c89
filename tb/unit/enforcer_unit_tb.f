+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_2P_512x32_c2_bm_bist.v
rtl/inspect/inspect_pkg.sv
rtl/common/clk_gate.sv
rtl/common/mbist_march.sv
rtl/common/rst_sync.sv
rtl/common/sram_1p_512x32.sv
rtl/common/sram_1p_512x64.sv
rtl/common/sram_2p_512x32.sv
rtl/common/sync_2ff.sv
rtl/enforcer/axil_regs.sv
rtl/enforcer/egress_merge.sv
rtl/enforcer/enforcer.sv
rtl/enforcer/hold_buf.sv
rtl/enforcer/iso_clamp.sv
rtl/enforcer/mbist_aon.sv
rtl/enforcer/pwr_ctrl.sv
rtl/enforcer/stream_in.sv
tb/unit/inspect_stand_in.sv
tb/unit/enforcer_unit_tb.sv
