// Clamps of the switched partition's outputs: one AND gate per bit, so a closed clamp gives 0.
module iso_clamp #(
  parameter int WIDTH = 1
) (
  input  logic             open,           // 1 passes the partition's outputs
  input  logic [WIDTH-1:0] partition_out,
  output logic [WIDTH-1:0] clamped
);

  assign clamped = partition_out & {WIDTH{open}};

endmodule
