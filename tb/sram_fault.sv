// HOOKS
// The hooks are bound to the macros' modules and find their memory by instance name, so the bench
// reaches the macros of the RTL and of a flattened netlist alike. The bit is set again at every falling
// clock edge, after the model's own write on the rising edge, so each later read returns the stuck value.
bind RM_IHPSG13_1P_512x32_c2_bm_bist sram_fault_1p #(.WIDTH(32)) u_fault (.clk(A_CLK));
bind RM_IHPSG13_1P_512x64_c2_bm_bist sram_fault_1p #(.WIDTH(64)) u_fault (.clk(A_CLK));
bind RM_IHPSG13_2P_512x32_c2_bm_bist sram_fault_2p u_fault (.clk(A_CLK));

package sram_fault_pkg;

  // The memory as named in BIST_RESULT (u_way[3], u_conn, u_hold_rx), found in the instance path
  function automatic bit selected(string path, string memory);
    string name;
    string part;
    name = "";
    for (int index = 0; index < path.len(); index++) begin
      if (path[index] != "\\" && path[index] != " ")
        name = {name, path[index]};
    end
    part = {".", memory, "."};
    if (memory.len() == 0)
      return 0;
    for (int index = 0; index + part.len() <= name.len(); index++) begin
      if (name.substr(index, index + part.len() - 1) == part)
        return 1;
    end
    return 0;
  endfunction

endpackage

module sram_fault_1p #(
  parameter int WIDTH = 32
) (
  input logic clk
);

  string path;
  string seen;
  bit    armed;

  initial begin
    path = $sformatf("%m");
    seen = "";
    armed = 0;
  end

  always @(negedge clk) begin
    if (enforcer_tb.fault_memory != seen) begin
      seen = enforcer_tb.fault_memory;
      armed = sram_fault_pkg::selected(path, seen);
    end
    if (armed)
      i_SRAM_1P_behavioral_bm_bist.memory[enforcer_tb.fault_address][enforcer_tb.fault_bit % WIDTH]
        <= enforcer_tb.fault_value;
  end

endmodule

module sram_fault_2p (
  input logic clk
);

  string path;
  string seen;
  bit    armed;

  initial begin
    path = $sformatf("%m");
    seen = "";
    armed = 0;
  end

  always @(negedge clk) begin
    if (enforcer_tb.fault_memory != seen) begin
      seen = enforcer_tb.fault_memory;
      armed = sram_fault_pkg::selected(path, seen);
    end
    if (armed)
      i_SRAM_2P_behavioral_bm_bist.mem_arr[enforcer_tb.fault_address][enforcer_tb.fault_bit % 32]
        <= enforcer_tb.fault_value;
  end

endmodule
