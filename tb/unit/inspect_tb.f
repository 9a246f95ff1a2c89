+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/inspect/inspect_pkg.sv
rtl/common/clk_gate.sv
rtl/common/mbist_march.sv
rtl/common/rst_sync.sv
rtl/common/sram_1p_512x32.sv
rtl/common/sram_1p_512x64.sv
rtl/common/sync_2ff.sv
rtl/inspect/code_classifier.sv
rtl/inspect/conn_store.sv
rtl/inspect/exc_builder.sv
rtl/inspect/hdr_parser.sv
rtl/inspect/inspect.sv
rtl/inspect/mbist_sw.sv
rtl/inspect/pend_table.sv
rtl/inspect/policy.sv
rtl/inspect/sess_store.sv
tb/unit/inspect_tb.sv
