// Pending-request table: NUM_WAYS single-port ways, insert, match over all ways, age sweep.
module pend_table
  import inspect_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // RX OPERATIONS
  input  logic        rx_op_valid,
  input  logic        rx_op_insert,        // 1 inserts a request, 0 looks up a response
  input  logic [8:0]  rx_op_session,
  input  logic [15:0] rx_op_key,
  input  logic [7:0]  rx_op_code,
  input  logic        rx_op_cip,
  output logic        rx_op_ready,
  output logic        rx_res_valid,        // one per operation, in order
  output logic        rx_res_hit,
  output logic [7:0]  rx_res_code,         // code stored with the hit entry
  output logic        rx_res_evict,        // an insert replaced a valid unanswered entry

  // TX OPERATIONS
  input  logic        tx_op_valid,
  input  logic        tx_op_insert,
  input  logic [8:0]  tx_op_session,
  input  logic [15:0] tx_op_key,
  input  logic [7:0]  tx_op_code,
  input  logic        tx_op_cip,
  output logic        tx_op_ready,
  output logic        tx_res_valid,
  output logic        tx_res_hit,
  output logic [7:0]  tx_res_code,
  output logic        tx_res_evict,

  // AGEING
  input  logic [23:0] age_tick,
  output logic        rx_expired,          // an entry of an rx request expired
  output logic        tx_expired,

  // CLEAR
  input  logic        clear_start,
  output logic        clear_done,

  // BIST ACCESS, BROADCAST TO EVERY WAY
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [NUM_WAYS*32-1:0] bist_rdata  // the ways' read registers
);

endmodule
