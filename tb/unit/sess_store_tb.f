+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
rtl/inspect/inspect_pkg.sv
rtl/common/sram_1p_512x64.sv
rtl/common/mbist_march.sv
rtl/inspect/mbist_sw.sv
rtl/inspect/sess_store.sv
tb/unit/sess_store_tb.sv
