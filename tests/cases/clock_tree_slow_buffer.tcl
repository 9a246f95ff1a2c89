# The switched clock's gate made 1.5 ns slower, as a tree with a detour behind it would be. The gate drives
# the partition's clock pin directly, so the delay goes on its own arc.
set gate [get_cells -hierarchical * -filter "ref_name =~ sg13g2_*lgcp_*"]
set_assigned_delay -cell -from [get_pins -of_objects $gate -filter "direction == input && name == CLK"] \
  -to [get_pins -of_objects $gate -filter "direction == output"] 1.5
