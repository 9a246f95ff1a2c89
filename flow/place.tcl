set stage_input build/$::env(LEVEL)/grid.odb
source flow/load.tcl
source flow/settings/place.tcl
source flow/scan.tcl
set_routing_layers -signal Metal2-$top_routing_layer

# FIRST PLACEMENT
global_placement -density $place_density -random_seed $place_seed -skip_io

# SCAN CHAINS
source flow/scan_stitch.tcl

# PLACEMENT
global_placement -density $place_density -random_seed $place_seed -incremental -timing_driven

# LEGALIZATION
detailed_placement

# REPORTS
estimate_parasitics -placement
report_design_area
report_tns
report_wns
report_worst_slack -max
report_worst_slack -min
report_checks -path_delay max -group_path_count $report_paths -format full
report_check_types -max_slew -max_capacitance -max_fanout -violators

write_db $build/placed.odb
write_def $build/placed.def
write_verilog $build/placed.v
