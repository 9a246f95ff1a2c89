// Reset synchronizer: asserts asynchronously, releases on the second clock edge.
module rst_sync #(
  parameter bit CLOCKED = 1'b0             // add a copy that also asserts on a clock edge
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_clocked               // with CLOCKED, else equal to rst_n_out
);

  logic meta;
  logic held;
  logic released;
  logic clocked;

  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      meta <= 1'b0;
      held <= 1'b0;
    end else begin
      meta <= 1'b1;
      held <= meta;
    end
  end

  // CLOCKED COPY
  // The copy samples held, not the pin, because held stays low from any fall of the pin until two edges
  // after its rise, so a pulse between two edges still reaches the copy. The two stages absorb the
  // asynchronous fall of held, so the copy changes only at a clock edge. rst_n_out is released with the
  // copy, so that no register on rst_n_out runs while those on the copy are still held.
  if (CLOCKED) begin : g_clocked
    logic sample;
    logic sampled;

    always_ff @(posedge clk) begin
      sample  <= held;
      sampled <= sample;
    end

    assign released = held && sampled;
    assign clocked  = sampled;
  end else begin : g_plain
    assign released = held;
    assign clocked  = held;
  end

  // Scan takes the reset straight from the pin so that the tester controls it. Outside test mode the pin
  // reaches the flops only through the stages, and a change of test_mode can release the reset but never
  // pulse it, because each term stays high on its own while its input holds the reset released.
  assign rst_n_out     = (released || test_mode) && (rst_n_in || !test_mode);
  assign rst_n_clocked = (clocked || test_mode) && (rst_n_in || !test_mode);

endmodule
