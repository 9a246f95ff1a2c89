module power_driver (
  input  logic clk,
  output logic pwr_bypass_req,
  output logic pwr_rail_good,
  input  logic pwr_rail_release,
  input  logic pwr_inspect_active
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT = 20000;

  int errors = 0;

  initial begin
    pwr_bypass_req = 1'b0;
    pwr_rail_good = 1'b1;
  end

  function automatic void timeout(string text);
    errors++;
    $display("BENCH FAIL power handshake: %s", text);
  endfunction

  task automatic wait_release(input logic level, input string text);
    int cycles;
    cycles = 0;
    while (pwr_rail_release !== level) begin
      @(posedge clk);
      if (++cycles > TIMEOUT) begin
        timeout(text);
        return;
      end
    end
  endtask

  task automatic wait_active(input logic level, input string text);
    int cycles;
    cycles = 0;
    while (pwr_inspect_active !== level) begin
      @(posedge clk);
      if (++cycles > TIMEOUT) begin
        timeout(text);
        return;
      end
    end
  endtask

  // Board asks for pass-through, then cuts the rail once released
  task automatic power_down();
    #3.1;
    pwr_bypass_req = 1'b1;
    wait_release(1'b1, "pwr_rail_release never rose");
    if (pwr_inspect_active !== 1'b0)
      timeout("pwr_inspect_active still 1 with the rail released");
    repeat (20) @(posedge clk);
    #2.7;
    pwr_rail_good = 1'b0;
  endtask

  // Board asks for inspection, restores the rail, and waits for the clear
  task automatic power_up();
    #1.3;
    pwr_bypass_req = 1'b0;
    wait_release(1'b0, "pwr_rail_release never fell");
    repeat (30) @(posedge clk);
    #4.9;
    pwr_rail_good = 1'b1;
    wait_active(1'b1, "pwr_inspect_active never rose after power-up");
  endtask

  // Pass-through request alone, after a rail fault
  task automatic request_bypass(input logic level);
    #1.7;
    pwr_bypass_req = level;
  endtask

  // Rail collapses without the handshake
  task automatic rail_failure();
    #2.3;
    pwr_rail_good = 1'b0;
  endtask
endmodule
