# CORNERS
set analysis_corners {slow fast}

# GLOBAL ROUTING
# Metal2 carries most pin access beside the rails and the SRAM pins, so it keeps the most room in hand.
# Metal3 carries the table channel's wires along the channel, and under the partition's Metal5 straps (4 um
# every 15 um, which its supply drop needs) it is most of the room left. The adjustments buy the detailed
# router time, and it routes either level in about a minute, so the global router keeps most of the real
# tracks for the partition's crowded places: the south row's 20 um gaps between ways, the passage's corners
# and the channel, where single gcell edges stood a track over at the adjustments of 0.55 and 0.15.
set layer_adjustments {Metal2 0.50 Metal3 0.10 Metal4 0.10 Metal5 0.10 TopMetal1 0.10}
set antenna_cell sg13g2_antennanp
set antenna_margin 10              ;# percent kept below the antenna ratios

# TIMING REPAIR ON GLOBAL ROUTES
# Extracted wires read up to 0.4 ns slower than global routes on the table channel's long nets.
set setup_margin 0.30              ;# ns
set hold_margin 0.10

# REPAIR ON EXTRACTED WIRES
set routed_setup_margin 0.10       ;# ns
set routed_slew_margin 10          ;# percent
set routed_cap_margin 10

# DETAILED ROUTING
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1} ;# no decap cells, which break M1.b
set route_seed 0
