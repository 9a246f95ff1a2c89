// Unit testbench of the always-on level: streams, tags, egress, power sequence, BIST and registers.
`timescale 1ns/1ps
module enforcer_unit_tb;

  // CLOCKS
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  longint cycle = 0;

  // One process makes both clocks, so each rising edge of axil_clk falls in the time step of a rising
  // edge of clk.
  initial begin
    forever begin
      #4;
      clk      = 1'b1;
      axil_clk = !axil_clk;
      #4;
      clk = 1'b0;
    end
  end
  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DUT PORTS
  logic        rst_n = 1'b0;
  logic        axil_rst_n = 1'b0;
  logic [31:0] mac_rx_tdata = '0;
  logic [3:0]  mac_rx_tkeep = '0;
  logic        mac_rx_tlast = 1'b0;
  logic [7:0]  mac_rx_tuser = '0;
  logic        mac_rx_tvalid = 1'b0;
  logic        mac_rx_tready;
  logic [31:0] mac_tx_tdata;
  logic [3:0]  mac_tx_tkeep;
  logic        mac_tx_tlast;
  logic [7:0]  mac_tx_tuser;
  logic        mac_tx_tvalid;
  logic        mac_tx_tready = 1'b1;
  logic [31:0] core_rx_tdata;
  logic [3:0]  core_rx_tkeep;
  logic        core_rx_tlast;
  logic [7:0]  core_rx_tuser;
  logic        core_rx_tvalid;
  logic        core_rx_tready = 1'b1;
  logic [31:0] core_tx_tdata = '0;
  logic [3:0]  core_tx_tkeep = '0;
  logic        core_tx_tlast = 1'b0;
  logic [7:0]  core_tx_tuser = '0;
  logic        core_tx_tvalid = 1'b0;
  logic        core_tx_tready;
  logic        vd_rx_valid = 1'b0;
  logic        vd_rx_ready;
  logic [8:0]  vd_rx_session = '0;
  logic [1:0]  vd_rx_verdict = '0;
  logic [3:0]  vd_rx_frame = '0;
  logic        vd_tx_valid = 1'b0;
  logic        vd_tx_ready;
  logic [8:0]  vd_tx_session = '0;
  logic [1:0]  vd_tx_verdict = '0;
  logic [3:0]  vd_tx_frame = '0;
  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b0;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b0;
  logic        pwr_bypass_req = 1'b0;
  logic        pwr_rail_good = 1'b1;
  logic        pwr_rail_release;
  logic        pwr_inspect_active;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        mbist_en = 1'b0;
  logic        mbist_done;
  logic        mbist_fail;

  enforcer dut (.*);

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%0d: %s", cycle, message);
  endtask

  // FRAMES
  typedef byte unsigned bytes_t[$];

  typedef enum int {
    FATE_FORWARD,
    FATE_DROP,
    FATE_REWRITE,
    FATE_BLOCK
  } fate_t;

  typedef struct {
    bytes_t     data;
    logic [1:0] port;
    logic [3:0] frame;
    logic       err;
    logic [1:0] verdict;
    logic [8:0] session;
    fate_t      fate;
    bit         forced;                    // fate set by the test, not predicted at the first word
    bit         inspected;                 // its first word was taken while inspection was active
    longint     header_cycle;              // input handshake of word 15
  } frame_t;

  function automatic logic [15:0] tcp_checksum(input bytes_t data);
    logic [31:0] sum = 0;
    int tcp_length = data.size() - 34;
    for (int i = 26; i < 34; i += 2) sum += {data[i], data[i + 1]};
    sum += 16'd6;
    sum += tcp_length;
    for (int i = 34; i < data.size(); i += 2) begin
      if (i == 50) continue;
      sum += (i + 1 < data.size()) ? {data[i], data[i + 1]} : {data[i], 8'h00};
    end
    while (sum[31:16] != 0) sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  function automatic bytes_t modbus_frame(input logic [7:0] code, input logic [31:0] seq, input logic [31:0] ack,
                                          input logic [15:0] transaction);
    bytes_t f;
    logic [15:0] checksum;
    logic [31:0] ip_sum;
    f = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h08, 8'h00};
    f = {f, 8'h45, 8'h00, 8'h00, 8'd52, 8'h12, 8'h34, 8'h40, 8'h00, 8'd64, 8'd6, 8'h00, 8'h00,
         8'd10, 8'd0, 8'd0, 8'd1, 8'd10, 8'd0, 8'd0, 8'd2};
    ip_sum = 0;
    for (int i = 14; i < 34; i += 2) ip_sum += {f[i], f[i + 1]};
    while (ip_sum[31:16] != 0) ip_sum = ip_sum[15:0] + ip_sum[31:16];
    f[24] = ~ip_sum[15:8];
    f[25] = ~ip_sum[7:0];
    f = {f, 8'hC0, 8'h01, 8'h01, 8'hF6, seq[31:24], seq[23:16], seq[15:8], seq[7:0],
         ack[31:24], ack[23:16], ack[15:8], ack[7:0], 8'h50, 8'h18, 8'h20, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
    f = {f, transaction[15:8], transaction[7:0], 8'h00, 8'h00, 8'h00, 8'h06, 8'h01, code, 8'h00, 8'h10, 8'h00, 8'h02};
    checksum = tcp_checksum(f);
    f[50] = checksum[15:8];
    f[51] = checksum[7:0];
    return f;
  endfunction

  function automatic bytes_t other_frame(input int length, input byte unsigned seed);
    bytes_t f;
    f = '{8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h01, 8'h02, 8'h00, 8'h00, 8'h00, 8'h00, 8'h02, 8'h08, 8'h06};
    for (int i = 14; i < length; i++) f.push_back(byte'(seed + i));
    return f;
  endfunction

  function automatic logic is_write_code(input logic [7:0] code);
    return (code == 8'd5) || (code == 8'd6) || (code == 8'd15) || (code == 8'd16);
  endfunction

  // Expected fate under the stand-in's rule.
  function automatic fate_t predict(input bytes_t data, input logic [1:0] verdict, input logic inspecting,
                                    input logic pass);
    logic tcp;
    if (pass || (verdict == 2'd0)) return FATE_FORWARD;
    if (verdict == 2'd1) return FATE_DROP;
    if (!inspecting) return FATE_FORWARD;
    tcp = (data.size() >= 64) && (data[12] == 8'h08) && (data[13] == 8'h00) && (data[23] == 8'd6);
    if (tcp && (verdict == 2'd2) && is_write_code(data[61])) return FATE_BLOCK;
    if (tcp) return FATE_REWRITE;
    return FATE_FORWARD;
  endfunction

  // SOURCES
  frame_t     rx_in_queue[$];
  frame_t     tx_in_queue[$];
  frame_t     rx_expect[$];
  frame_t     tx_expect[$];
  logic [3:0] rx_number = 0;
  logic [3:0] tx_number = 0;
  frame_t     rx_tag_queue[$];
  frame_t     tx_tag_queue[$];
  logic       pass_model = 1'b0;
  int         rx_replies_expected = 0;
  int         tx_replies_expected = 0;

  task automatic send(input bit rx, input bytes_t data, input logic [1:0] verdict, input logic [8:0] session,
                      input logic [1:0] port, input logic err = 1'b0);
    frame_t f;
    f.data    = data;
    f.port    = port;
    f.err     = err;
    f.verdict = verdict;
    f.session = session;
    f.fate    = FATE_FORWARD;
    f.forced  = 0;
    f.inspected = 0;
    f.header_cycle = 0;
    if (rx) begin
      f.frame = rx_number;
      rx_number++;
      rx_in_queue.push_back(f);
      rx_tag_queue.push_back(f);
    end else begin
      f.frame = tx_number;
      tx_number++;
      tx_in_queue.push_back(f);
      tx_tag_queue.push_back(f);
    end
  endtask

  // Word index within the current frame, and the frame being sent.
  int     rx_word = 0;
  int     tx_word = 0;

  function automatic logic [31:0] word_of(input bytes_t data, input int index);
    logic [31:0] w = '0;
    for (int b = 0; b < 4; b++) begin
      if (4 * index + b < data.size()) w[8 * b +: 8] = data[4 * index + b];
    end
    return w;
  endfunction

  function automatic logic [3:0] keep_of(input bytes_t data, input int index);
    logic [3:0] k = '0;
    for (int b = 0; b < 4; b++) k[b] = (4 * index + b) < data.size();
    return k;
  endfunction

  task automatic drive_word(input bit rx);
    frame_t f;
    int     words;
    int     index;
    if (rx) begin
      if (rx_in_queue.size() == 0) begin
        mac_rx_tvalid <= 1'b0;
        return;
      end
      f = rx_in_queue[0];
      index = rx_word;
    end else begin
      if (tx_in_queue.size() == 0) begin
        core_tx_tvalid <= 1'b0;
        return;
      end
      f = tx_in_queue[0];
      index = tx_word;
    end
    words = (f.data.size() + 3) / 4;
    if (rx) begin
      mac_rx_tvalid <= 1'b1;
      mac_rx_tdata  <= word_of(f.data, index);
      mac_rx_tkeep  <= keep_of(f.data, index);
      mac_rx_tlast  <= index == words - 1;
      mac_rx_tuser  <= {f.frame, index == 0, (index == words - 1) && f.err, f.port};
    end else begin
      core_tx_tvalid <= 1'b1;
      core_tx_tdata  <= word_of(f.data, index);
      core_tx_tkeep  <= keep_of(f.data, index);
      core_tx_tlast  <= index == words - 1;
      core_tx_tuser  <= {f.frame, index == 0, (index == words - 1) && f.err, f.port};
    end
  endtask

  // A frame's fate follows pwr_inspect_active as its first word is taken.
  always @(posedge clk) begin
    if (mac_rx_tvalid && mac_rx_tready) begin
      if (rx_word == 0 && !rx_in_queue[0].forced) begin
        rx_in_queue[0].fate = predict(rx_in_queue[0].data, rx_in_queue[0].verdict, pwr_inspect_active, pass_model);
        rx_in_queue[0].inspected = pwr_inspect_active && rx_in_queue[0].verdict[1] && !pass_model;
        if (rx_in_queue[0].fate == FATE_BLOCK) tx_replies_expected++;
      end
      if (rx_word == 15) rx_in_queue[0].header_cycle = cycle;
      if (mac_rx_tlast) begin
        rx_expect.push_back(rx_in_queue[0]);
        void'(rx_in_queue.pop_front());
        rx_word = 0;
      end else begin
        rx_word++;
      end
    end
    if (core_tx_tvalid && core_tx_tready) begin
      if (tx_word == 0 && !tx_in_queue[0].forced) begin
        tx_in_queue[0].fate = predict(tx_in_queue[0].data, tx_in_queue[0].verdict, pwr_inspect_active, pass_model);
        tx_in_queue[0].inspected = pwr_inspect_active && tx_in_queue[0].verdict[1] && !pass_model;
        if (tx_in_queue[0].fate == FATE_BLOCK) rx_replies_expected++;
      end
      if (tx_word == 15) tx_in_queue[0].header_cycle = cycle;
      if (core_tx_tlast) begin
        tx_expect.push_back(tx_in_queue[0]);
        void'(tx_in_queue.pop_front());
        tx_word = 0;
      end else begin
        tx_word++;
      end
    end
    if (!mac_rx_tvalid || mac_rx_tready) drive_word(1);
    if (!core_tx_tvalid || core_tx_tready) drive_word(0);
  end

  // The rule engine offers each tag as soon as its frame is queued.
  always @(posedge clk) begin
    if (vd_rx_valid && vd_rx_ready) void'(rx_tag_queue.pop_front());
    if (vd_tx_valid && vd_tx_ready) void'(tx_tag_queue.pop_front());
    vd_rx_valid <= rx_tag_queue.size() > 0;
    if (rx_tag_queue.size() > 0) begin
      vd_rx_session <= rx_tag_queue[0].session;
      vd_rx_verdict <= rx_tag_queue[0].verdict;
      vd_rx_frame   <= rx_tag_queue[0].frame;
    end
    vd_tx_valid <= tx_tag_queue.size() > 0;
    if (tx_tag_queue.size() > 0) begin
      vd_tx_session <= tx_tag_queue[0].session;
      vd_tx_verdict <= tx_tag_queue[0].verdict;
      vd_tx_frame   <= tx_tag_queue[0].frame;
    end
  end

  // SINKS AND SCOREBOARD
  typedef struct {
    bytes_t     data;
    logic [7:0] user_first;
    logic       err;
    longint     first_cycle;
  } out_frame_t;

  out_frame_t rx_out[$];
  out_frame_t tx_out[$];
  out_frame_t rx_current;
  out_frame_t tx_current;
  bit         rx_in_frame = 0;
  bit         tx_in_frame = 0;
  int         ready_pattern = 0;           // 0 always ready, 1 random
  bit         measure_latency = 0;
  longint     latency_max = 0;
  int         latency_count = 0;
  int         rx_replies_seen = 0;
  int         tx_replies_seen = 0;

  task automatic collect(input bit rx, input logic [31:0] data, input logic [3:0] keep, input logic last,
                         input logic [7:0] user);
    out_frame_t o;
    bit in_frame = rx ? rx_in_frame : tx_in_frame;
    o = rx ? rx_current : tx_current;
    if (!in_frame) begin
      o.data.delete();
      o.user_first  = user;
      o.first_cycle = cycle;
      if (!user[3]) fail($sformatf("%s first word without start flag", rx ? "core_rx" : "mac_tx"));
    end else if (user[3]) begin
      fail($sformatf("%s start flag inside a frame", rx ? "core_rx" : "mac_tx"));
    end
    if (user[1:0] != o.user_first[1:0] || user[7:4] != o.user_first[7:4]) fail("port or frame number changes in a frame");
    for (int b = 0; b < 4; b++) if (keep[b]) o.data.push_back(data[8 * b +: 8]);
    if (!last && keep != 4'hF) fail("partial keep before the last word");
    o.err = last && user[2];
    if (rx) begin
      rx_current  = o;
      rx_in_frame = !last;
      if (last) rx_out.push_back(o);
    end else begin
      tx_current  = o;
      tx_in_frame = !last;
      if (last) tx_out.push_back(o);
    end
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      rx_in_frame = 0;
      tx_in_frame = 0;
    end
    if (core_rx_tvalid && core_rx_tready) collect(1, core_rx_tdata, core_rx_tkeep, core_rx_tlast, core_rx_tuser);
    if (mac_tx_tvalid && mac_tx_tready) collect(0, mac_tx_tdata, mac_tx_tkeep, mac_tx_tlast, mac_tx_tuser);
    if (ready_pattern == 1) begin
      core_rx_tready <= ($urandom % 4) != 0;
      mac_tx_tready  <= ($urandom % 5) != 0;
    end else begin
      core_rx_tready <= 1'b1;
      mac_tx_tready  <= 1'b1;
    end
  end

  // No output may be unknown once reset is over.
  always @(posedge clk) begin
    if (rst_n && cycle > 4) begin
      if ($isunknown({core_rx_tvalid, mac_tx_tvalid, mac_rx_tready, core_tx_tready, vd_rx_ready, vd_tx_ready,
                      pwr_rail_release, pwr_inspect_active, mbist_done, mbist_fail, scan_out}))
        fail("control output unknown");
      if (core_rx_tvalid && $isunknown({core_rx_tdata, core_rx_tkeep, core_rx_tlast, core_rx_tuser}))
        fail("core_rx data unknown");
      if (mac_tx_tvalid && $isunknown({mac_tx_tdata, mac_tx_tkeep, mac_tx_tlast, mac_tx_tuser}))
        fail("mac_tx data unknown");
    end
  end

  function automatic bit is_reply(input bytes_t data);
    return (data.size() >= 4) && (data[0] == 8'hA5) && (data[3] == 8'hE5);
  endfunction

  function automatic bytes_t rewritten(input bytes_t data, input logic [8:0] session);
    bytes_t f = data;
    logic [31:0] seq = {f[38], f[39], f[40], f[41]};
    logic [31:0] ack = {f[42], f[43], f[44], f[45]};
    seq = seq + {23'd0, session};
    ack = ack - {23'd0, session};
    {f[38], f[39], f[40], f[41]} = seq;
    {f[42], f[43], f[44], f[45]} = ack;
    return f;
  endfunction

  // Compare every output frame with the next expected one; replies are checked apart.
  task automatic check_outputs(input bit rx);
    out_frame_t o;
    frame_t     e;
    bytes_t     want;
    string      name = rx ? "core_rx" : "mac_tx";
    forever begin
      if (rx ? (rx_out.size() == 0) : (tx_out.size() == 0)) break;
      o = rx ? rx_out.pop_front() : tx_out.pop_front();
      if (is_reply(o.data)) begin
        if (rx) rx_replies_seen++;
        else tx_replies_seen++;
        if (o.data.size() != 63) fail($sformatf("%s reply of %0d bytes", name, o.data.size()));
        if (o.data[2] != {2'b0, o.user_first[1:0], o.user_first[7:4]}) fail($sformatf("%s reply tuser mismatch", name));
        if (o.err) fail("reply with the error flag");
        continue;
      end
      forever begin
        if (rx ? (rx_expect.size() == 0) : (tx_expect.size() == 0)) begin
          fail($sformatf("%s unexpected frame", name));
          return;
        end
        e = rx ? rx_expect.pop_front() : tx_expect.pop_front();
        if (e.fate == FATE_FORWARD || e.fate == FATE_REWRITE) break;
      end
      want = (e.fate == FATE_REWRITE) ? rewritten(e.data, e.session) : e.data;
      if (o.data.size() != want.size()) begin
        fail($sformatf("%s frame %0d length %0d, expected %0d", name, e.frame, o.data.size(), want.size()));
        continue;
      end
      for (int i = 0; i < want.size(); i++) begin
        if ((e.fate == FATE_REWRITE) && (i == 50 || i == 51)) continue;
        if (o.data[i] != want[i]) begin
          fail($sformatf("%s frame %0d byte %0d is %02x, expected %02x", name, e.frame, i, o.data[i], want[i]));
          break;
        end
      end
      if (e.fate == FATE_REWRITE) begin
        if (tcp_checksum(o.data) != {o.data[50], o.data[51]} &&
            !((tcp_checksum(o.data) == 16'hFFFF) && ({o.data[50], o.data[51]} == 16'h0000)))
          fail($sformatf("%s frame %0d TCP checksum %04x, expected %04x", name, e.frame, {o.data[50], o.data[51]},
                         tcp_checksum(o.data)));
        if (e.header_cycle > 0 && measure_latency) begin
          if (o.first_cycle - e.header_cycle > latency_max) latency_max = o.first_cycle - e.header_cycle;
          latency_count++;
        end
      end
      if (o.user_first[1:0] != e.port || o.user_first[7:4] != e.frame) fail($sformatf("%s tuser mismatch", name));
      if (o.err != e.err) fail($sformatf("%s error flag mismatch", name));
    end
  endtask

  task automatic settle(input int cycles = 400);
    int quiet = 0;
    while (quiet < cycles) begin
      @(negedge clk);
      if (rx_in_queue.size() == 0 && tx_in_queue.size() == 0 && !core_rx_tvalid && !mac_tx_tvalid) quiet++;
      else quiet = 0;
    end
    check_outputs(1);
    check_outputs(0);
    while (rx_expect.size() > 0 && rx_expect[0].fate != FATE_FORWARD && rx_expect[0].fate != FATE_REWRITE)
      void'(rx_expect.pop_front());
    while (tx_expect.size() > 0 && tx_expect[0].fate != FATE_FORWARD && tx_expect[0].fate != FATE_REWRITE)
      void'(tx_expect.pop_front());
    if (rx_expect.size() != 0 || tx_expect.size() != 0)
      fail($sformatf("frames missing at the outputs: rx %0d, tx %0d", rx_expect.size(), tx_expect.size()));
    if (rx_replies_seen != rx_replies_expected || tx_replies_seen != tx_replies_expected)
      fail($sformatf("replies rx %0d of %0d, tx %0d of %0d", rx_replies_seen, rx_replies_expected,
                     tx_replies_seen, tx_replies_expected));
    rx_expect.delete();
    tx_expect.delete();
  endtask

  // A reset drops what is buffered and any reply in progress.
  task automatic forget_outputs();
    rx_expect.delete();
    tx_expect.delete();
    rx_out.delete();
    tx_out.delete();
    rx_replies_seen     = 0;
    tx_replies_seen     = 0;
    rx_replies_expected = 0;
    tx_replies_expected = 0;
  endtask

  function automatic void force_drop(input bit rx, input int index);
    if (rx) begin
      rx_in_queue[index].fate   = FATE_DROP;
      rx_in_queue[index].forced = 1;
    end else begin
      tx_in_queue[index].fate   = FATE_DROP;
      tx_in_queue[index].forced = 1;
    end
  endfunction

  // AXI4-LITE
  // The master drives and samples half a clk cycle after a rising edge of axil_clk, where no clock
  // changes, so a handshake seen there is taken at the next rising edge in every simulator.
  task automatic axil_step();
    @(posedge axil_clk);
    @(negedge clk);
  endtask

  task automatic axil_write(input logic [11:0] address, input logic [31:0] data, output logic [1:0] response,
                            input logic [3:0] strobe = 4'hF, input int data_first = 0);
    bit address_taken = 0;
    bit data_taken    = 0;
    bit address_now;
    bit data_now;
    axil_step();
    axil_wvalid = 1'b1;
    axil_wdata  = data;
    axil_wstrb  = strobe;
    if (!data_first) begin
      axil_awvalid = 1'b1;
      axil_awaddr  = address;
    end
    axil_bready = 1'b1;
    while (!(address_taken && data_taken)) begin
      address_now = axil_awvalid && axil_awready;
      data_now    = axil_wvalid && axil_wready;
      axil_step();
      if (address_now) begin
        axil_awvalid  = 1'b0;
        address_taken = 1;
      end
      if (data_now) begin
        axil_wvalid = 1'b0;
        data_taken  = 1;
        if (data_first) begin
          axil_awvalid = 1'b1;
          axil_awaddr  = address;
        end
      end
    end
    while (!axil_bvalid) axil_step();
    response = axil_bresp;
    axil_step();
    axil_bready = 1'b0;
  endtask

  task automatic axil_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    bit address_now;
    axil_step();
    axil_arvalid = 1'b1;
    axil_araddr  = address;
    axil_rready  = 1'b1;
    do begin
      address_now = axil_arready;
      axil_step();
    end while (!address_now);
    axil_arvalid = 1'b0;
    while (!axil_rvalid) axil_step();
    data     = axil_rdata;
    response = axil_rresp;
    axil_step();
    axil_rready = 1'b0;
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value, input string what);
    logic [31:0] data;
    logic [1:0]  response;
    axil_read(address, data, response);
    if (data !== value || response != 2'd0) fail($sformatf("%s: read %08x (%0d), expected %08x", what, data, response, value));
  endtask

  function automatic logic [11:0] counter_address(input bit rx, input int index);
    return (rx ? 12'h100 : 12'h180) + 12'(4 * index);
  endfunction

  task automatic clear_counters();
    logic [1:0] response;
    for (int i = 0; i < 16; i++) begin
      axil_write(counter_address(1, i), 0, response);
      axil_write(counter_address(0, i), 0, response);
    end
  endtask

  // TRAFFIC
  task automatic mixed_traffic(input int count, input int seed);
    logic [7:0] codes[4] = '{8'd3, 8'd6, 8'd4, 8'd16};
    for (int i = 0; i < count; i++) begin
      int pick = (i * 7 + seed) % 11;
      logic [31:0] seq = 32'h1234_FFF0 + 32'(i * 97);
      logic [31:0] ack = 32'h0001_0003 + 32'(i * 13);
      logic [8:0]  session = 9'(seed * 5 + i * 3 + 1);
      if (pick < 5) send(1, modbus_frame(codes[i % 4], seq, ack, 16'(i)), 2'd2, session, 2'(i));
      else if (pick < 7) send(1, modbus_frame(8'd6, seq, ack, 16'(i)), 2'd3, session, 2'(i + 1));
      else if (pick < 8) send(1, other_frame(60 + i % 9, 8'(i)), 2'd0, session, 2'(i + 2));
      else if (pick < 9) send(1, modbus_frame(8'd3, seq, ack, 16'(i)), 2'd1, session, 2'(i + 3));
      else send(1, other_frame(64 + 4 * (i % 5), 8'(i + 9)), 2'd2, session, 2'(i), i % 3 == 0);
      if (pick % 2 == 0) send(0, modbus_frame(codes[(i + 1) % 4], ack, seq, 16'(i)), 2'(2 + i % 2), session, 2'(i));
      else send(0, other_frame(60 + 4 * (i % 3), 8'(i + 3)), 2'(i % 2), session, 2'(i + 1));
    end
  endtask

  task automatic wait_active();
    int limit = 0;
    while (!pwr_inspect_active && limit < 5000) begin
      @(negedge clk);
      limit++;
    end
    if (!pwr_inspect_active) fail("inspection never became active");
  endtask

  // TESTS
  initial begin
    logic [31:0] data;
    logic [1:0]  response;
    int          ready_low;

    // RESET AND CLEAR: no transfer before the partition's clear is done
    repeat (5) @(negedge clk);
    rst_n      = 1'b1;
    axil_rst_n = 1'b1;
    ready_low = 0;
    send(1, modbus_frame(8'd6, 32'h100, 32'h200, 16'd1), 2'd2, 9'd7, 2'd1);
    while (!pwr_inspect_active) begin
      @(negedge clk);
      if (mac_rx_tready || vd_rx_ready || core_tx_tready || vd_tx_ready) fail("input ready before the clear is done");
      ready_low++;
      if (ready_low > 3000) break;
    end
    settle();
    $display("TEST reset_clear: blocked write waited %0d cycles, errors %0d", ready_low, errors);

    // REGISTERS
    expect_register(12'h000, 32'h454E_0100, "ID");
    expect_register(12'h004, 32'h0000_0003, "CTRL reset value");
    expect_register(12'h01C, 32'h000F_4240, "AGE_TICK reset value");
    axil_write(12'h018, 32'hAAAA_1234, response, 4'b0001);
    expect_register(12'h018, 32'h0000_2034, "TCP_WINDOW byte write");
    axil_write(12'h010, 32'h0000_0055, response, 4'hF, 1);
    expect_register(12'h010, 32'h0000_0055, "MB_EXC_CODE, data before address");
    axil_write(12'h400, 32'h1, response);
    if (response != 2'd2) fail("write outside the map not SLVERR");
    axil_read(12'h024, data, response);
    if (response != 2'd2 || data != 0) fail("read outside the map not SLVERR and 0");
    expect_register(12'h008, 32'h0000_0003, "STATUS active and clear done");
    expect_register(counter_address(1, 0), 32'd1, "rx FRAMES");
    expect_register(counter_address(1, 3), 32'd1, "rx BLOCKED");
    expect_register(counter_address(0, 4), 32'd1, "tx REPLIES");
    clear_counters();
    expect_register(counter_address(1, 0), 32'd0, "rx FRAMES after clear");
    $display("TEST registers: errors %0d", errors);

    // FORWARD, DROP, REWRITE AND REPLIES, OUTPUT READY
    mixed_traffic(60, 1);
    settle();
    $display("TEST mixed_ready: errors %0d", errors);

    // SAME WITH STALLED OUTPUTS
    ready_pattern = 1;
    mixed_traffic(80, 2);
    settle();
    ready_pattern = 0;
    $display("TEST mixed_stalls: errors %0d", errors);

    // DECISION LATENCY, FRAMES ONE AT A TIME WITH THE OUTPUT IDLE
    measure_latency = 1;
    for (int i = 0; i < 8; i++) begin
      send(1, modbus_frame(8'd3, 32'hFFFF_FFF0 + i, 32'h0000_0002 + i, 16'(i)), 2'd2, 9'(i * 60 + 1), 2'(i % 3));
      send(0, modbus_frame(8'd4, 32'h8000_0000 + i, 32'h0001_0000 + i, 16'(i)), 2'd3, 9'(i * 33 + 2), 2'(i % 3));
      settle(60);
    end
    measure_latency = 0;
    $display("FIGURE decision_latency_max %0d over %0d frames", latency_max, latency_count);
    if (latency_max > 10) fail("decision latency above 10 cycles");

    // COUNTERS
    clear_counters();
    send(1, modbus_frame(8'd3, 32'h10, 32'h20, 16'd1), 2'd1, 9'd3, 2'd0);
    send(1, other_frame(60, 8'h11), 2'd0, 9'd3, 2'd1, 1'b1);
    send(1, modbus_frame(8'd16, 32'h10, 32'h20, 16'd2), 2'd2, 9'd3, 2'd2);
    settle();
    expect_register(counter_address(1, 0), 32'd3, "rx FRAMES");
    expect_register(counter_address(1, 1), 32'd1, "rx INSPECTED");
    expect_register(counter_address(1, 2), 32'd1, "rx VERDICT_DROPS");
    expect_register(counter_address(1, 3), 32'd1, "rx BLOCKED");
    expect_register(counter_address(1, 12), 32'd1, "rx ERROR_FRAMES");
    expect_register(counter_address(0, 4), 32'd1, "tx REPLIES");
    $display("TEST counters: errors %0d", errors);

    // TAG PAIRING: A LOST TAG, THEN A STALE TAG
    send(1, other_frame(60, 8'h21), 2'd0, 9'd1, 2'd0);
    send(1, other_frame(64, 8'h22), 2'd0, 9'd1, 2'd1);
    rx_tag_queue.delete(rx_tag_queue.size() - 2);
    rx_in_queue[rx_in_queue.size() - 2].fate   = FATE_DROP;
    rx_in_queue[rx_in_queue.size() - 2].forced = 1;
    settle();
    expect_register(counter_address(1, 14), 32'd1, "rx ORPHAN_FRAMES");
    begin
      frame_t stale;
      stale.port         = 2'd0;
      stale.frame        = rx_number - 4'd3;
      stale.err          = 1'b0;
      stale.verdict      = 2'd0;
      stale.session      = 9'd0;
      stale.fate         = FATE_FORWARD;
      stale.forced       = 0;
      stale.inspected    = 0;
      stale.header_cycle = 0;
      rx_tag_queue.push_back(stale);
    end
    send(1, other_frame(68, 8'h23), 2'd0, 9'd1, 2'd2);
    settle();
    expect_register(counter_address(1, 15), 32'd1, "rx STALE_TAGS");
    $display("TEST pairing: errors %0d", errors);

    // RST_N ALONE IN MID-FRAME
    mixed_traffic(6, 3);
    wait (rx_word == 7);
    @(negedge clk);
    rst_n = 1'b0;
    @(negedge clk);
    rst_n = 1'b1;
    // Frames in flight and their replies are lost. A frame whose tag was taken before the reset is
    // discarded as an orphan, and so is the rest of the cut frame.
    forget_outputs();
    begin
      int rx_orphans;
      int tx_orphans;
      rx_orphans = rx_in_queue.size() - rx_tag_queue.size();
      tx_orphans = tx_in_queue.size() - tx_tag_queue.size();
      foreach (rx_in_queue[i]) if (i < rx_orphans || (i == 0 && rx_word != 0)) force_drop(1, i);
      foreach (tx_in_queue[i]) if (i < tx_orphans || (i == 0 && tx_word != 0)) force_drop(0, i);
    end
    expect_register(12'h000, 32'h454E_0100, "ID in the first cycle after rst_n");
    wait_active();
    settle();
    expect_register(12'h000, 32'h454E_0100, "ID after rst_n");
    $display("TEST rst_n: errors %0d", errors);

    // AXIL_RST_N ALONE IN MID-TRAFFIC, ACCESS IN THE FIRST CYCLE AFTER
    mixed_traffic(10, 4);
    repeat (40) @(negedge clk);
    axil_step();
    axil_rst_n = 1'b0;
    axil_step();
    axil_rst_n = 1'b1;
    expect_register(12'h010, 32'h0000_0001, "MB_EXC_CODE after axil_rst_n");
    settle();
    $display("TEST axil_rst_n: errors %0d", errors);

    // AXIL_RST_N PULSE BETWEEN TWO EDGES
    axil_write(12'h010, 32'h0000_0004, response);
    axil_step();
    axil_rst_n = 1'b0;
    #4;
    axil_rst_n = 1'b1;
    expect_register(12'h010, 32'h0000_0001, "MB_EXC_CODE after a 4 ns axil_rst_n pulse");
    $display("TEST axil_rst_n pulse: errors %0d", errors);

    // INSPECT_RESET WITH FRAMES WAITING
    mixed_traffic(4, 5);
    wait (rx_word == 16);
    axil_write(12'h004, 32'h0000_0013, response);
    repeat (20) @(negedge clk);
    axil_write(12'h004, 32'h0000_0003, response);
    wait_active();
    // The partition reset loses every frame taken before it, with its reply.
    forget_outputs();
    if (rx_word != 0) force_drop(1, 0);
    if (tx_word != 0) force_drop(0, 0);
    settle();
    $display("TEST inspect_reset: errors %0d", errors);

    // POWER DOWN, PASS-THROUGH, POWER UP
    clear_counters();
    @(negedge clk);
    pwr_bypass_req = 1'b1;
    repeat (6) @(negedge clk);
    pass_model = 1'b1;
    mixed_traffic(6, 6);
    wait (pwr_rail_release);
    settle();
    @(negedge clk);
    pwr_rail_good = 1'b0;
    mixed_traffic(10, 7);
    settle();
    expect_register(12'h008, 32'h0000_0004, "STATUS pass-through");
    @(negedge clk);
    pwr_bypass_req = 1'b0;
    pass_model = 1'b0;
    repeat (30) @(negedge clk);
    if (pwr_rail_release) fail("rail release still set after bypass fell");
    @(negedge clk);
    pwr_rail_good = 1'b1;
    mixed_traffic(6, 8);
    settle();
    wait_active();
    mixed_traffic(10, 9);
    settle();
    $display("TEST power_sequence: errors %0d", errors);

    // RAIL FAILURE WHILE ACTIVE
    clear_counters();
    for (int i = 0; i < 4; i++) send(1, modbus_frame(8'd3, 32'h5000 + i, 32'h6000, 16'(i)), 2'd2, 9'd9, 2'd0);
    wait (rx_word == 16);
    @(negedge clk);
    @(negedge clk);
    pwr_rail_good = 1'b0;
    repeat (12) @(negedge clk);
    foreach (rx_expect[i]) if (rx_expect[i].inspected) rx_expect[i].fate = FATE_DROP;
    if (rx_word != 0 && rx_in_queue[0].inspected) force_drop(1, 0);
    settle();
    axil_read(counter_address(1, 13), data, response);
    if (data == 0) fail("no LOST_DECISIONS after the rail failure");
    $display("TEST rail_failure: %0d decisions lost", data);
    axil_read(12'h008, data, response);
    if (!data[6]) fail("rail fault not in STATUS");
    axil_write(12'h00C, 32'h1, response);
    @(negedge clk);
    pwr_bypass_req = 1'b1;
    wait (pwr_rail_release);
    @(negedge clk);
    pwr_bypass_req = 1'b0;
    pwr_rail_good  = 1'b1;
    wait_active();
    expect_register(12'h008, 32'h0000_0003, "STATUS after recovery");
    $display("TEST rail_failure: errors %0d", errors);

    // MEMORY BIST, DOMAIN ON, IN MID-TRAFFIC
    mixed_traffic(8, 10);
    repeat (30) @(negedge clk);
    @(negedge clk);
    mbist_en = 1'b1;
    wait (mbist_done);
    if (mbist_fail) fail("BIST failed with the domain on");
    expect_register(12'h020, 32'h0000_0000, "BIST_RESULT domain on");
    @(negedge clk);
    mbist_en = 1'b0;
    settle();
    mixed_traffic(8, 11);
    settle();
    $display("TEST bist_on: errors %0d", errors);

    // MEMORY BIST, DOMAIN OFF
    @(negedge clk);
    pwr_bypass_req = 1'b1;
    wait (pwr_rail_release);
    pass_model = 1'b1;
    @(negedge clk);
    mbist_en = 1'b1;
    wait (mbist_done);
    if (!mbist_fail) fail("BIST passed with the switched memories untested");
    expect_register(12'h020, 32'h0000_2000, "BIST_RESULT domain off");
    @(negedge clk);
    mbist_en = 1'b0;
    mixed_traffic(6, 12);
    settle();
    @(negedge clk);
    pwr_bypass_req = 1'b0;
    pass_model = 1'b0;
    wait_active();
    $display("TEST bist_off: errors %0d", errors);

    // RAIL FAILURE DURING MEMORY BIST: THE TEST ENDS WITH THE SWITCHED MEMORIES UNTESTED
    @(negedge clk);
    mbist_en = 1'b1;
    repeat (1500) @(negedge clk);
    pwr_rail_good = 1'b0;
    ready_low = 0;
    while (!mbist_done && ready_low < 20000) begin
      @(negedge clk);
      ready_low++;
    end
    if (!mbist_done) fail("mbist_done never rose after a rail failure during BIST");
    if (!mbist_fail) fail("mbist_fail not set after a rail failure during BIST");
    expect_register(12'h020, 32'h0000_2000, "BIST_RESULT after a rail failure during BIST");
    @(negedge clk);
    mbist_en = 1'b0;
    axil_write(12'h00C, 32'h1, response);
    @(negedge clk);
    pwr_bypass_req = 1'b1;
    pass_model = 1'b1;
    mixed_traffic(6, 13);
    wait (pwr_rail_release);
    settle();
    @(negedge clk);
    pwr_bypass_req = 1'b0;
    pass_model = 1'b0;
    pwr_rail_good  = 1'b1;
    wait_active();
    expect_register(12'h008, 32'h0000_0003, "STATUS after BIST with a rail failure");
    $display("TEST bist_rail_failure: errors %0d", errors);

    // BYPASS REQUESTED AGAIN DURING THE CLEAR: INSPECTION STAYS OFF
    @(negedge clk);
    pwr_bypass_req = 1'b1;
    wait (pwr_rail_release);
    @(negedge clk);
    pwr_bypass_req = 1'b0;
    wait (!pwr_rail_release);
    repeat (100) @(negedge clk);
    pwr_bypass_req = 1'b1;
    ready_low = 0;
    while (!pwr_rail_release && ready_low < 5000) begin
      @(negedge clk);
      if (pwr_inspect_active) fail("pwr_inspect_active is 1 with bypass requested during the clear");
      ready_low++;
    end
    if (!pwr_rail_release) fail("rail release never rose for bypass requested during the clear");
    @(negedge clk);
    pwr_bypass_req = 1'b0;
    wait_active();
    $display("TEST bypass_in_clear: errors %0d", errors);

    // SCAN OUTPUTS FOLLOW THE CHAINS ONLY IN TEST MODE
    @(negedge clk);
    scan_in = 8'hA5;
    @(negedge clk);
    if (scan_out != 8'h00) fail("scan_out not 0 outside test mode");

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  initial begin
    #40ms;
    $display("BENCH FAIL timeout");
    $finish;
  end

endmodule
