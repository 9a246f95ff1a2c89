// Function class of a Modbus function code or a CIP service code.
module code_classifier
  import inspect_pkg::*;
(
  input  logic       cip,
  input  logic [7:0] code,
  output logic [1:0] fclass
);

  always_comb begin
    fclass = CLASS_OTHER;
    if (cip) begin
      case (code)
        8'h01, 8'h03, 8'h0E, 8'h4C, 8'h52, 8'h54, 8'h5B:
          fclass = CLASS_READ;
        8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h10, 8'h4D, 8'h4E, 8'h53:
          fclass = CLASS_WRITE;
        default: ;
      endcase
    end else begin
      case (code)
        8'd1, 8'd2, 8'd3, 8'd4, 8'd7, 8'd11, 8'd12, 8'd17, 8'd20, 8'd24, 8'd43:
          fclass = CLASS_READ;
        8'd5, 8'd6, 8'd15, 8'd16, 8'd21, 8'd22, 8'd23:
          fclass = CLASS_WRITE;
        default: ;
      endcase
    end
  end

endmodule
