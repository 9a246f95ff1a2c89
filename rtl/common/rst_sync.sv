// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module rst_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out
);

  logic meta;
  logic held;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // Scan takes the reset straight from the pin so that the tester controls it. Outside test mode the pin
  // reaches the flops only through the two stages, and a change of test_mode can release the reset but never
  // pulse it, because each term stays high on its own while its input holds the reset released.
  assign rst_n_out = (held || test_mode) && (rst_n_in || !test_mode);

endmodule
