// Switched inspection partition: parsers, session and pending tables, policy and reply builder.
module inspect
  import inspect_pkg::*;
(
  input  logic        clk,                 // gated in the always-on domain
  input  logic        rst_n,               // partition reset, released synchronously

  // RX WORDS FROM THE ALWAYS-ON INPUT REGISTER
  input  logic        rx_in_valid,
  input  logic [31:0] rx_in_data,
  input  logic [3:0]  rx_in_keep,
  input  logic        rx_in_last,
  input  logic        rx_in_sof,
  input  logic        rx_in_err,
  input  logic [1:0]  rx_in_port,
  input  logic [3:0]  rx_in_frame,
  input  logic [1:0]  rx_in_verdict,       // valid with rx_in_sof
  input  logic [8:0]  rx_in_session,       // valid with rx_in_sof
  output logic        rx_in_ready,

  // TX WORDS FROM THE ALWAYS-ON INPUT REGISTER
  input  logic        tx_in_valid,
  input  logic [31:0] tx_in_data,
  input  logic [3:0]  tx_in_keep,
  input  logic        tx_in_last,
  input  logic        tx_in_sof,
  input  logic        tx_in_err,
  input  logic [1:0]  tx_in_port,
  input  logic [3:0]  tx_in_frame,
  input  logic [1:0]  tx_in_verdict,
  input  logic [8:0]  tx_in_session,
  output logic        tx_in_ready,

  // RX DECISIONS, ONE PER INSPECTED FRAME IN ORDER
  output logic        rx_dec_valid,         // the egress updates the TCP checksum itself
  output logic [1:0]  rx_dec_action,
  output logic [6:0]  rx_dec_tcp_offset,
  output logic [15:0] rx_dec_seq_delta,   // added to seq, signed
  output logic [15:0] rx_dec_ack_delta,   // added to ack, signed

  // TX DECISIONS
  output logic        tx_dec_valid,
  output logic [1:0]  tx_dec_action,
  output logic [6:0]  tx_dec_tcp_offset,
  output logic [15:0] tx_dec_seq_delta,   // added to seq, signed
  output logic [15:0] tx_dec_ack_delta,   // added to ack, signed

  // REPLIES FOR THE RX OUTPUT (ANSWERS TO TX REQUESTS)
  output logic        rx_rep_valid,
  output logic [31:0] rx_rep_data,
  output logic [3:0]  rx_rep_keep,
  output logic        rx_rep_last,
  output logic [1:0]  rx_rep_port,
  output logic [3:0]  rx_rep_frame,
  input  logic        rx_rep_ready,

  // REPLIES FOR THE TX OUTPUT (ANSWERS TO RX REQUESTS)
  output logic        tx_rep_valid,
  output logic [31:0] tx_rep_data,
  output logic [3:0]  tx_rep_keep,
  output logic        tx_rep_last,
  output logic [1:0]  tx_rep_port,
  output logic [3:0]  tx_rep_frame,
  input  logic        tx_rep_ready,

  // CONFIGURATION, QUASI-STATIC
  input  logic        cfg_modbus_en,
  input  logic        cfg_cip_en,
  input  logic        cfg_block_other,
  input  logic        cfg_drop_unsolicited,
  input  logic [7:0]  cfg_mb_exc_code,
  input  logic [7:0]  cfg_cip_status,
  input  logic [15:0] cfg_tcp_window,
  input  logic [23:0] cfg_age_tick,

  // STATUS AND EVENTS
  output logic        clear_done,          // rows cleared after reset
  output logic        idle,                // no frame waiting, no reply in progress
  output logic [15:0] rx_events,           // one-cycle pulses, counter index order
  output logic [15:0] tx_events,

  // MEMORY BIST
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [inspect_pkg::NUM_WAYS+2:0] mbist_fail,  // ways, then u_conn, u_sess_rx, u_sess_tx

  // SCAN
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

endmodule
