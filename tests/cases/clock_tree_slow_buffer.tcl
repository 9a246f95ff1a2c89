# The first buffer behind the switched clock's gate made 1.5 ns slower, as a tree with a detour would be.
set gate [get_cells -hierarchical * -filter "ref_name =~ sg13g2_*lgcp_*"]
set net [get_nets -of_objects [get_pins -of_objects $gate -filter "direction == output"]]
set buffer [get_cells -of_objects [get_pins -of_objects $net -filter "direction == input"]]
set_assigned_delay -cell -from [get_pins -of_objects $buffer -filter "direction == input"] \
  -to [get_pins -of_objects $buffer -filter "direction == output"] 1.5
