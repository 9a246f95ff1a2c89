// Top level of the enforcement engine: always-on buffers, egress, registers and the switched partition.
module enforcer (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  // MAC SIDE, WEST
  input  logic [31:0] mac_rx_tdata,
  input  logic [3:0]  mac_rx_tkeep,
  input  logic        mac_rx_tlast,
  input  logic [7:0]  mac_rx_tuser,
  input  logic        mac_rx_tvalid,
  output logic        mac_rx_tready,

  output logic [31:0] mac_tx_tdata,
  output logic [3:0]  mac_tx_tkeep,
  output logic        mac_tx_tlast,
  output logic [7:0]  mac_tx_tuser,
  output logic        mac_tx_tvalid,
  input  logic        mac_tx_tready,

  // SWITCH-CORE SIDE, EAST
  output logic [31:0] core_rx_tdata,
  output logic [3:0]  core_rx_tkeep,
  output logic        core_rx_tlast,
  output logic [7:0]  core_rx_tuser,
  output logic        core_rx_tvalid,
  input  logic        core_rx_tready,

  input  logic [31:0] core_tx_tdata,
  input  logic [3:0]  core_tx_tkeep,
  input  logic        core_tx_tlast,
  input  logic [7:0]  core_tx_tuser,
  input  logic        core_tx_tvalid,
  output logic        core_tx_tready,

  // VERDICT TAGS, NORTH
  input  logic        vd_rx_valid,
  output logic        vd_rx_ready,
  input  logic [8:0]  vd_rx_session,
  input  logic [1:0]  vd_rx_verdict,
  input  logic [3:0]  vd_rx_frame,

  input  logic        vd_tx_valid,
  output logic        vd_tx_ready,
  input  logic [8:0]  vd_tx_session,
  input  logic [1:0]  vd_tx_verdict,
  input  logic [3:0]  vd_tx_frame,

  // AXI4-LITE SLAVE, SOUTH
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // BOARD POWER HANDSHAKE, ASYNCHRONOUS
  input  logic        pwr_bypass_req,
  input  logic        pwr_rail_good,
  output logic        pwr_rail_release,
  output logic        pwr_inspect_active,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

endmodule
