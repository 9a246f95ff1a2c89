# SCAN FLOPS
# Each plain flop of the kit and the scan flop that replaces it, pin for pin.
set scan_twins {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# CHAINS
set chain_count 4
set scan_enable_buffer sg13g2_buf_4
set scan_enable_fanout 8           ;# sinks per buffer of the scan_en tree, the kit's fanout limit

# SYNCHRONIZERS
# A flop whose data comes straight from one of these inputs, or whose data is constant and whose clear is one
# of them, is a synchronizer's first stage. It stays out of the chains, since a chain would load its output.
set asynchronous_inputs {pwr_bypass_req pwr_rail_good mbist_en rst_n axil_rst_n}
