// AXI4-Lite slave with the configuration registers on axil_clk and the event counters on clk.
module axil_regs (
  input  logic        axil_clk,
  input  logic        axil_rst_n,          // synchronized, asserted at once
  input  logic        axil_cfg_rst_n,      // synchronized on both edges
  input  logic        clk,
  input  logic        rst_n,               // synchronized

  // AXI4-LITE SLAVE
  input  logic [11:0] axil_awaddr,
  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  output logic [1:0]  axil_bresp,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  input  logic [11:0] axil_araddr,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        axil_rvalid,
  input  logic        axil_rready,

  // CONFIGURATION, AXIL_CLK
  output logic        cfg_modbus_en,
  output logic        cfg_cip_en,
  output logic        cfg_block_other,
  output logic        cfg_drop_unsolicited,
  output logic        cfg_inspect_reset,
  output logic [7:0]  cfg_mb_exc_code,
  output logic [7:0]  cfg_cip_status,
  output logic [15:0] cfg_tcp_window,
  output logic [23:0] cfg_age_tick,
  output logic        fault_clear,         // two clk cycles long

  // STATUS AND EVENTS, CLK
  input  logic [6:0]  status,
  input  logic [13:0] bist_result,
  input  logic [15:0] rx_events,
  input  logic [15:0] tx_events
);

  localparam logic [31:0] ID_VALUE = 32'h454E_0100;
  localparam logic [1:0]  OKAY     = 2'd0;
  localparam logic [1:0]  SLVERR   = 2'd2;

  // REGISTER ADDRESSES, BITS [11:2]
  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_FAULT_CLEAR = 10'h003;
  localparam logic [9:0] ADDR_MB_EXC_CODE = 10'h004;
  localparam logic [9:0] ADDR_CIP_STATUS  = 10'h005;
  localparam logic [9:0] ADDR_TCP_WINDOW  = 10'h006;
  localparam logic [9:0] ADDR_AGE_TICK    = 10'h007;
  localparam logic [9:0] ADDR_BIST_RESULT = 10'h008;

  // Either reset drops the readies at once, so no transfer is taken while it lasts. A held transfer or
  // response waits for its handshake unless axil_rst_n comes.
  logic ready_rst_n;

  assign ready_rst_n = axil_rst_n && rst_n;

  // Counters sit at 0x100 to 0x13C and 0x180 to 0x1BC.
  function automatic logic is_counter(input logic [3:0] block, input logic gap);
    return (block == 4'h1) && !gap;
  endfunction

  function automatic logic is_mapped(input logic [9:0] address);
    return (address <= ADDR_BIST_RESULT) || is_counter(address[9:6], address[4]);
  endfunction

  function automatic logic [31:0] merge(input logic [31:0] old_value, input logic [31:0] data, input logic [3:0] strobe);
    logic [31:0] merged;
    for (int i = 0; i < 4; i++) begin
      merged[8*i +: 8] = strobe[i] ? data[8*i +: 8] : old_value[8*i +: 8];
    end
    return merged;
  endfunction

  // WRITE CHANNELS
  logic        aw_held;
  logic [9:0]  aw_address;
  logic        w_held;
  logic [31:0] w_data;
  logic [3:0]  w_strobe;
  logic        b_pending;                  // axil_bvalid outside reset
  logic        write_now;
  logic        aw_held_next;
  logic        w_held_next;
  logic        b_pending_next;

  assign write_now      = aw_held && w_held && !b_pending;
  assign aw_held_next   = (aw_held || (axil_awvalid && axil_awready)) && !write_now;
  assign w_held_next    = (w_held || (axil_wvalid && axil_wready)) && !write_now;
  assign b_pending_next = (b_pending && !axil_bready) || write_now;

  // The held write decides each write of the configuration registers, so it takes their reset and changes
  // only at a clock edge. Address and data load while nothing is held, not on the ready, which a reset
  // can drop at any time.
  always_ff @(posedge axil_clk or negedge axil_cfg_rst_n) begin
    if (!axil_cfg_rst_n) begin
      aw_held    <= 1'b0;
      aw_address <= '0;
      w_held     <= 1'b0;
      w_data     <= '0;
      w_strobe   <= '0;
      b_pending  <= 1'b0;
    end else begin
      aw_held   <= aw_held_next;
      w_held    <= w_held_next;
      b_pending <= b_pending_next;

      if (!aw_held) begin
        aw_address <= axil_awaddr[11:2];
      end

      if (!w_held) begin
        w_data   <= axil_wdata;
        w_strobe <= axil_wstrb;
      end
    end
  end

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      axil_bvalid <= 1'b0;
      axil_bresp  <= OKAY;
    end else begin
      axil_bvalid <= b_pending_next;

      if (write_now) begin
        axil_bresp <= is_mapped(aw_address) ? OKAY : SLVERR;
      end
    end
  end

  always_ff @(posedge axil_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      axil_awready <= 1'b0;
      axil_wready  <= 1'b0;
    end else begin
      axil_awready <= !aw_held_next && !b_pending_next;
      axil_wready  <= !w_held_next && !b_pending_next;
    end
  end

  // CONFIGURATION REGISTERS
  logic [4:0]  ctrl;
  logic        clear_request;              // one axil_clk cycle per counter write
  logic [4:0]  clear_index;
  logic        fault_request;
  logic [31:0] write_old;
  logic [31:0] write_value;

  always_comb begin
    case (aw_address)
      ADDR_CTRL:        write_old = {27'd0, ctrl};
      ADDR_MB_EXC_CODE: write_old = {24'd0, cfg_mb_exc_code};
      ADDR_CIP_STATUS:  write_old = {24'd0, cfg_cip_status};
      ADDR_TCP_WINDOW:  write_old = {16'd0, cfg_tcp_window};
      ADDR_AGE_TICK:    write_old = {8'd0, cfg_age_tick};
      default:          write_old = '0;
    endcase
  end

  assign write_value = merge(write_old, w_data, w_strobe);

  always_ff @(posedge axil_clk or negedge axil_cfg_rst_n) begin
    if (!axil_cfg_rst_n) begin
      ctrl            <= 5'b0_0011;
      cfg_mb_exc_code <= 8'h01;
      cfg_cip_status  <= 8'h0F;
      cfg_tcp_window  <= 16'h2000;
      cfg_age_tick    <= 24'h0F_4240;
      clear_request   <= 1'b0;
      clear_index     <= '0;
      fault_request   <= 1'b0;
    end else begin
      clear_request <= 1'b0;
      fault_request <= 1'b0;

      if (write_now) begin
        case (aw_address)
          ADDR_CTRL: begin
            ctrl <= write_value[4:0];
          end
          ADDR_FAULT_CLEAR: begin
            fault_request <= w_strobe[0] && w_data[0];
          end
          ADDR_MB_EXC_CODE: begin
            cfg_mb_exc_code <= write_value[7:0];
          end
          ADDR_CIP_STATUS: begin
            cfg_cip_status <= write_value[7:0];
          end
          ADDR_TCP_WINDOW: begin
            cfg_tcp_window <= write_value[15:0];
          end
          ADDR_AGE_TICK: begin
            cfg_age_tick <= write_value[23:0];
          end
          default: begin
            if (is_counter(aw_address[9:6], aw_address[4])) begin
              clear_request <= 1'b1;
              clear_index   <= {aw_address[5], aw_address[3:0]};
            end
          end
        endcase
      end
    end
  end

  assign cfg_modbus_en        = ctrl[0];
  assign cfg_cip_en           = ctrl[1];
  assign cfg_block_other      = ctrl[2];
  assign cfg_drop_unsolicited = ctrl[3];
  assign cfg_inspect_reset    = ctrl[4];
  assign fault_clear          = fault_request;

  // EVENT COUNTERS
  // A counter write lasts two clk cycles; only its first clears, so an event in that cycle
  // counts after the clear and no event is lost or counted twice.
  logic [31:0] counter[32];
  logic [31:0] events;
  logic        clear_seen;
  logic        clear_pulse;

  assign clear_pulse = clear_request && !clear_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events     <= '0;
      clear_seen <= 1'b0;
      for (int i = 0; i < 32; i++) begin
        counter[i] <= '0;
      end
    end else begin
      events     <= {tx_events, rx_events};
      clear_seen <= clear_request;
      for (int i = 0; i < 32; i++) begin
        if (clear_pulse && (clear_index == 5'(i))) begin
          counter[i] <= {31'd0, events[i]};
        end else begin
          counter[i] <= counter[i] + {31'd0, events[i]};
        end
      end
    end
  end

  // READ CHANNEL
  logic       ar_held;
  logic [9:0] ar_address;
  logic       read_now;
  logic       ar_held_next;
  logic       rvalid_next;

  assign read_now     = ar_held && !axil_rvalid;
  assign ar_held_next = (ar_held || (axil_arvalid && axil_arready)) && !read_now;
  assign rvalid_next  = (axil_rvalid && !axil_rready) || read_now;

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (ar_address)
      ADDR_ID:          read_value = ID_VALUE;
      ADDR_CTRL:        read_value = {27'd0, ctrl};
      ADDR_STATUS:      read_value = {25'd0, status};
      ADDR_MB_EXC_CODE: read_value = {24'd0, cfg_mb_exc_code};
      ADDR_CIP_STATUS:  read_value = {24'd0, cfg_cip_status};
      ADDR_TCP_WINDOW:  read_value = {16'd0, cfg_tcp_window};
      ADDR_AGE_TICK:    read_value = {8'd0, cfg_age_tick};
      ADDR_BIST_RESULT: read_value = {18'd0, bist_result};
      default: begin
        if (is_counter(ar_address[9:6], ar_address[4])) begin
          read_value = counter[{ar_address[5], ar_address[3:0]}];
        end
      end
    endcase
  end

  always_ff @(posedge axil_clk or negedge axil_rst_n) begin
    if (!axil_rst_n) begin
      ar_held     <= 1'b0;
      ar_address  <= '0;
      axil_rvalid <= 1'b0;
      axil_rdata  <= '0;
      axil_rresp  <= OKAY;
    end else begin
      ar_held     <= ar_held_next;
      axil_rvalid <= rvalid_next;

      if (!ar_held) begin
        ar_address <= axil_araddr[11:2];
      end

      if (read_now) begin
        axil_rdata <= read_value;
        axil_rresp <= is_mapped(ar_address) ? OKAY : SLVERR;
      end
    end
  end

  always_ff @(posedge axil_clk or negedge ready_rst_n) begin
    if (!ready_rst_n) begin
      axil_arready <= 1'b0;
    end else begin
      axil_arready <= !ar_held_next && !rvalid_next;
    end
  end

  logic unused_address_bits;

  assign unused_address_bits = ^{axil_awaddr[1:0], axil_araddr[1:0], write_value[31:24]};

endmodule
