module axil_master (
  input  logic        axil_clk,
  output logic [11:0] awaddr,
  output logic        awvalid,
  input  logic        awready,
  output logic [31:0] wdata,
  output logic [3:0]  wstrb,
  output logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  output logic        bready,
  output logic [11:0] araddr,
  output logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  output logic        rready
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int TIMEOUT = 400;

  int errors = 0;
  int accesses = 0;
  bit change_after_handshake = 0;   // write(): address and data buses change once their handshakes are done

  initial begin
    awaddr = '0;
    awvalid = 1'b0;
    wdata = '0;
    wstrb = '0;
    wvalid = 1'b0;
    bready = 1'b0;
    araddr = '0;
    arvalid = 1'b0;
    rready = 1'b0;
  end

  function automatic void timeout(string text);
    errors++;
    $display("BENCH FAIL AXI4-Lite %s timed out", text);
  endfunction

  // Address and data together (order 0), address first (1) or data first (2)
  task automatic write(input bit [11:0] address, input bit [31:0] data, output bit [1:0] response,
                       input bit [3:0] strobe = 4'hf, input int order = 0);
    bit address_done;
    bit data_done;
    int cycles;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    @(posedge axil_clk);
    #1;
    if (order != 2) begin
      awaddr = address;
      awvalid = 1'b1;
    end
    if (order != 1) begin
      wdata = data;
      wstrb = strobe;
      wvalid = 1'b1;
    end
    while (!(address_done && data_done)) begin
      @(posedge axil_clk);
      if (awvalid && awready)
        address_done = 1;
      if (wvalid && wready)
        data_done = 1;
      #1;
      if (address_done)
        awvalid = 1'b0;
      if (data_done)
        wvalid = 1'b0;
      if (change_after_handshake && address_done)
        awaddr = ~address;
      if (change_after_handshake && data_done) begin
        wdata = ~data;
        wstrb = ~strobe;
      end
      if (order == 1 && address_done && !data_done && !wvalid) begin
        wdata = data;
        wstrb = strobe;
        wvalid = 1'b1;
      end
      if (order == 2 && data_done && !address_done && !awvalid) begin
        awaddr = address;
        awvalid = 1'b1;
      end
      if (++cycles > TIMEOUT) begin
        timeout($sformatf("write of %03x", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        response = 2'b11;
        return;
      end
    end
    bready = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (bvalid) begin
        response = bresp;
        break;
      end
      if (++cycles > TIMEOUT) begin
        timeout($sformatf("write response of %03x", address));
        response = 2'b11;
        break;
      end
    end
    #1;
    bready = 1'b0;
    accesses++;
  endtask

  task automatic read(input bit [11:0] address, output bit [31:0] data, output bit [1:0] response);
    int cycles;
    cycles = 0;
    @(posedge axil_clk);
    #1;
    araddr = address;
    arvalid = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (arready)
        break;
      if (++cycles > TIMEOUT) begin
        timeout($sformatf("read of %03x", address));
        #1;
        arvalid = 1'b0;
        data = 0;
        response = 2'b11;
        return;
      end
    end
    #1;
    arvalid = 1'b0;
    rready = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (rvalid) begin
        data = rdata;
        response = rresp;
        break;
      end
      if (++cycles > TIMEOUT) begin
        timeout($sformatf("read data of %03x", address));
        data = 0;
        response = 2'b11;
        break;
      end
    end
    #1;
    rready = 1'b0;
    accesses++;
  endtask

  // SPLIT ACCESSES
  // A request alone, and its response taken once the master has held its ready low for a number of cycles,
  // so that a reset can meet either part
  task automatic write_request(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe = 4'hf);
    bit address_done;
    bit data_done;
    int cycles;
    address_done = 0;
    data_done = 0;
    cycles = 0;
    @(posedge axil_clk);
    #1;
    awaddr = address;
    awvalid = 1'b1;
    wdata = data;
    wstrb = strobe;
    wvalid = 1'b1;
    while (!(address_done && data_done)) begin
      @(posedge axil_clk);
      if (awvalid && awready)
        address_done = 1;
      if (wvalid && wready)
        data_done = 1;
      #1;
      if (address_done)
        awvalid = 1'b0;
      if (data_done)
        wvalid = 1'b0;
      if (++cycles > TIMEOUT) begin
        timeout($sformatf("write of %03x", address));
        awvalid = 1'b0;
        wvalid = 1'b0;
        return;
      end
    end
  endtask

  task automatic write_response(input int hold, output bit [1:0] response);
    int cycles;
    cycles = 0;
    repeat (hold) @(posedge axil_clk);
    #1;
    bready = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (bvalid) begin
        response = bresp;
        break;
      end
      if (++cycles > TIMEOUT) begin
        timeout("held write response");
        response = 2'b11;
        break;
      end
    end
    #1;
    bready = 1'b0;
    accesses++;
  endtask

  task automatic read_request(input bit [11:0] address);
    int cycles;
    cycles = 0;
    @(posedge axil_clk);
    #1;
    araddr = address;
    arvalid = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (arready)
        break;
      if (++cycles > TIMEOUT) begin
        timeout($sformatf("read of %03x", address));
        break;
      end
    end
    #1;
    arvalid = 1'b0;
  endtask

  task automatic read_response(input int hold, output bit [31:0] data, output bit [1:0] response);
    int cycles;
    cycles = 0;
    repeat (hold) @(posedge axil_clk);
    #1;
    rready = 1'b1;
    forever begin
      @(posedge axil_clk);
      if (rvalid) begin
        data = rdata;
        response = rresp;
        break;
      end
      if (++cycles > TIMEOUT) begin
        timeout("held read data");
        data = 0;
        response = 2'b11;
        break;
      end
    end
    #1;
    rready = 1'b0;
    accesses++;
  endtask
endmodule
