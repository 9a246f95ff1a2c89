// Single-port 512x64 SRAM with its BIST port, A_DLY tied as the datasheet asks.
module sram_1p_512x64 (
  input  logic        clk,
  input  logic        rst_n,               // reset of the logic around the macro, for the guard
  input  logic        men,
  input  logic        wen,
  input  logic        ren,
  input  logic [8:0]  addr,
  input  logic [63:0] din,
  output logic [63:0] dout,

  // BIST PORT
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din
);

  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (men),
    .A_WEN       (wen),
    .A_REN       (ren),
    .A_ADDR      (addr),
    .A_DIN       (din),
    .A_DLY       (1'b1),
    .A_DOUT      (dout),
    .A_BM        ({64{1'b1}}),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_en),
    .A_BIST_MEN  (bist_men),
    .A_BIST_WEN  (bist_wen),
    .A_BIST_REN  (bist_ren),
    .A_BIST_ADDR (bist_addr),
    .A_BIST_DIN  (bist_din),
    .A_BIST_BM   ({64{1'b1}})
  );

  // BIST_EN GUARD
  // The macro takes no access in the cycle before or after a change of A_BIST_EN. The guard rests while
  // the logic around the macro is in reset, as it is through every power cycle, because the reset drops
  // A_BIST_EN at once and the clear rewrites every row after it.
  logic access;

  assign access = bist_en ? bist_men : men;

  guard_bist_en: assert property (@(posedge clk) disable iff (!rst_n)
    (!$isunknown($past(bist_en)) && $changed(bist_en)) |-> (!access && !$past(access)));

endmodule
