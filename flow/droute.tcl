set stage_input build/$::env(LEVEL)/groute.odb
set clock_tree_built 1
source flow/settings/route.tcl
source flow/load.tcl
set_routing_layers -signal Metal2-$top_routing_layer
set_extraction_rules_file $platform/rcx_patterns.rules

# DETAILED ROUTING
detailed_route -output_drc $build/route_drc.rpt -top_routing_layer $top_routing_layer -or_seed $route_seed -verbose 1

# REPAIR ON EXTRACTED WIRES
source_hook POST_DETAIL_ROUTE_TCL
check_antennas

# FILL
# Plain fill cells only: decap cells break the kit's rule M1.b.
filler_placement $fill_cells
global_connect
check_placement
detailed_route -check_only -output_drc $build/route_drc.rpt

# The last stage times every mode on this database and writes the outputs.
write_db $build/routed.odb
