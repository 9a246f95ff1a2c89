// Session store: per session and direction the sender's next sequence number and shift, in u_sess_rx and u_sess_tx.
module sess_store
  import inspect_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // RX PASS 1: TRANSLATION AND NXT ADVANCE
  input  logic        rx_p1_valid,
  input  tcp_info_t   rx_p1_info,
  output logic        rx_p1_ready,
  output logic        rx_p1_done,          // one per pass, in order
  output logic [15:0] rx_p1_seq_delta,     // signed, added to seq
  output logic [15:0] rx_p1_ack_delta,     // signed, added to ack
  output logic [31:0] rx_p1_ack,           // ack in the other sender's numbering
  output logic        rx_p1_changed,       // seq or ack differs from the frame's
  output logic [15:0] rx_p1_old_nxt,
  output logic [15:0] rx_p1_new_nxt,

  // RX PASS 2: COMMIT AT TLAST
  input  logic        rx_p2_valid,
  input  logic [1:0]  rx_p2_kind,          // 0 settle, 1 block, 2 undo
  input  logic [8:0]  rx_p2_session,
  input  logic [31:0] rx_p2_seq,           // block: request seq
  input  logic [31:0] rx_p2_ack,           // settle: translated ack; block: request ack as received
  input  logic        rx_p2_ack_flag,
  input  logic [15:0] rx_p2_len,           // block: TCP length of the request
  input  logic [7:0]  rx_p2_reply_len,     // block: reply payload bytes
  input  logic [15:0] rx_p2_old_nxt,       // undo
  input  logic [15:0] rx_p2_new_nxt,       // undo
  output logic        rx_p2_ready,
  output logic        rx_p2_done,          // one per pass, in order
  output logic [1:0]  rx_p2_result,        // block: 0 new reply, 1 reply again, 2 deferred, 3 shift limit
  output logic [31:0] rx_p2_reply_seq,
  output logic [31:0] rx_p2_reply_ack,

  // TX PASS 1
  input  logic        tx_p1_valid,
  input  tcp_info_t   tx_p1_info,
  output logic        tx_p1_ready,
  output logic        tx_p1_done,
  output logic [15:0] tx_p1_seq_delta,     // signed, added to seq
  output logic [15:0] tx_p1_ack_delta,     // signed, added to ack
  output logic [31:0] tx_p1_ack,           // ack in the other sender's numbering
  output logic        tx_p1_changed,
  output logic [15:0] tx_p1_old_nxt,
  output logic [15:0] tx_p1_new_nxt,

  // TX PASS 2
  input  logic        tx_p2_valid,
  input  logic [1:0]  tx_p2_kind,
  input  logic [8:0]  tx_p2_session,
  input  logic [31:0] tx_p2_seq,
  input  logic [31:0] tx_p2_ack,
  input  logic        tx_p2_ack_flag,
  input  logic [15:0] tx_p2_len,
  input  logic [7:0]  tx_p2_reply_len,
  input  logic [15:0] tx_p2_old_nxt,
  input  logic [15:0] tx_p2_new_nxt,
  output logic        tx_p2_ready,
  output logic        tx_p2_done,
  output logic [1:0]  tx_p2_result,
  output logic [31:0] tx_p2_reply_seq,
  output logic [31:0] tx_p2_reply_ack,

  // CLEAR
  input  logic        clear_start,
  output logic        clear_done,

  // BIST ACCESS, BROADCAST TO BOTH MACROS
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [127:0] bist_rdata          // {u_sess_tx, u_sess_rx} read registers
);

endmodule
