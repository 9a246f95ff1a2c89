// Connection store: the latest target-to-originator CIP connection ID of each session, in u_conn.
module conn_store (
  input  logic        clk,
  input  logic        rst_n,

  // LEARN, ONE PORT PER DIRECTION
  input  logic        rx_learn_valid,
  input  logic [8:0]  rx_learn_session,
  input  logic [31:0] rx_learn_conn_id,
  input  logic        tx_learn_valid,
  input  logic [8:0]  tx_learn_session,
  input  logic [31:0] tx_learn_conn_id,

  // READ, ONE PORT PER DIRECTION, FOR REPLIES
  input  logic        rx_read_valid,
  input  logic [8:0]  rx_read_session,
  output logic        rx_read_ready,
  output logic        rx_read_done,
  output logic [31:0] rx_read_conn_id,
  input  logic        tx_read_valid,
  input  logic [8:0]  tx_read_session,
  output logic        tx_read_ready,
  output logic        tx_read_done,
  output logic [31:0] tx_read_conn_id,

  // CLEAR
  input  logic        clear_start,
  output logic        clear_done,

  // BIST ACCESS
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_rdata
);

endmodule
