# Long nets that the global routes underrated break the capacitance and slew limits once extracted. Each
# round repairs them and timing, routes the change and extracts again.
repair_routed_timing -setup_margin $routed_setup_margin -hold_margin $hold_margin \
  -design_args [list -slew_margin $routed_slew_margin -cap_margin $routed_cap_margin] \
  -route_args [list -top_routing_layer $top_routing_layer -output_drc $build/route_drc.rpt]
