# CORNERS
set analysis_corners {slow fast}

# PORT BUFFERS
set port_buffer_cell sg13g2_buf_2

# DESIGN RULES
set slew_margin 20                 ;# percent of the Liberty limits kept in hand for the routed wires
set cap_margin 20

# CLOCK TREE
# The kit's fanout limit of 8 binds the clock nets too, so no cell of the tree drives more than eight sinks.
set clock_cluster_size 8
set clock_cluster_diameter 60.0    ;# um
set clock_max_skew 0.30            ;# ns, half of the specification's 0.6 ns, the rest for routing and corners

# TIMING REPAIR
set setup_margin 0.05              ;# ns
# Hold into the SRAMs' inputs at the fast corner missed at sign-off with less than 0.1 ns in hand.
set hold_margin 0.10
