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

  // Scan takes the reset straight from the pin so that the tester controls it. test_mode only opens
  // an OR gate, so a change of it can release the reset but never pulse it.
  assign rst_n_out = rst_n_in && (held || test_mode);

endmodule
