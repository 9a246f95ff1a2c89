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

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (a_men),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (a_addr),
    .A_DIN       (a_din),
    .A_DLY       (1'b1),
    .A_DOUT      (bist_a_dout),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_a_men),
    .A_BIST_WEN  (bist_a_wen),
    .A_BIST_REN  (bist_a_ren),
    .A_BIST_ADDR (bist_a_addr),
    .A_BIST_DIN  (bist_a_din),
    .A_BIST_BM   ({32{1'b1}}),
    .B_CLK       (clk),
    .B_MEN       (b_men),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (b_addr),
    .B_DIN       ({32{1'b0}}),
    .B_DLY       (1'b1),
    .B_DOUT      (b_dout),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_en),
    .B_BIST_MEN  (bist_b_men),
    .B_BIST_WEN  (bist_b_wen),
    .B_BIST_REN  (bist_b_ren),
    .B_BIST_ADDR (bist_b_addr),
    .B_BIST_DIN  (bist_b_din),
    .B_BIST_BM   ({32{1'b1}})
  );

  // BIST_EN GUARD
  // Neither port takes an access in the cycle before or after a change of *_BIST_EN.
  logic access;

  assign access = bist_en ? (bist_a_men || bist_b_men) : (a_men || b_men);

  guard_bist_en: assert property (@(posedge clk)
    (!$isunknown($past(bist_en)) && $changed(bist_en)) |-> (!access && !$past(access)));

endmodule
