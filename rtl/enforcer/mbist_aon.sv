// Memory BIST of the two always-on hold buffers.
module mbist_aon (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  output logic        busy,
  output logic        done,
  output logic [1:0]  fail,                // rx, tx

  // BIST PORT, TO BOTH BUFFERS
  output logic        bist_en,
  output logic        bist_men,
  output logic        bist_wen,
  output logic        bist_ren,
  output logic [8:0]  bist_addr,
  output logic [31:0] bist_din,
  input  logic [31:0] rdata_rx,
  input  logic [31:0] rdata_tx
);

  mbist_march #(
    .WIDTH        (32),
    .COUNT        (2),
    .READ_LATENCY (2)
  ) u_march (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start),
    .busy      (busy),
    .done      (done),
    .fail      (fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata     ({rdata_tx, rdata_rx})
  );

endmodule
