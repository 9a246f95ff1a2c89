set stage_input build/$::env(LEVEL)/eco.odb
set clock_tree_built 1
source flow/settings/route.tcl
source flow/load.tcl
set_routing_layers -signal Metal2-$top_routing_layer
set_extraction_rules_file $platform/rcx_patterns.rules

# OUTPUTS
# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# REPORTS
extract_parasitics -for_timing
write_spef $build/final.spef
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 5 -format full
report_checks -path_delay min -group_path_count 3 -format full
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_clock_latency
