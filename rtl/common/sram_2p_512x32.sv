// Two-port 512x32 SRAM, port A writes and port B reads, with the BIST ports of both.
module sram_2p_512x32 (
  input  logic        clk,

  // PORT A, WRITE
  input  logic        a_men,
  input  logic [8:0]  a_addr,
  input  logic [31:0] a_din,

  // PORT B, READ
  input  logic        b_men,
  input  logic [8:0]  b_addr,
  output logic [31:0] b_dout,

  // BIST PORTS
  input  logic        bist_en,
  input  logic        bist_a_men,
  input  logic        bist_a_wen,
  input  logic        bist_a_ren,
  input  logic [8:0]  bist_a_addr,
  input  logic [31:0] bist_a_din,
  output logic [31:0] bist_a_dout,
  input  logic        bist_b_men,
  input  logic        bist_b_wen,
  input  logic        bist_b_ren,
  input  logic [8:0]  bist_b_addr,
  input  logic [31:0] bist_b_din
);

endmodule
