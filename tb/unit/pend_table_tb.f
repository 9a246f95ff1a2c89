+define+FUNCTIONAL
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog/RM_IHPSG13_1P_512x32_c2_bm_bist.v
rtl/inspect/inspect_pkg.sv
rtl/common/sram_1p_512x32.sv
rtl/inspect/pend_table.sv
tb/unit/pend_table_tb.sv
