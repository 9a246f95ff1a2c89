module xsim_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import frame_pkg::*;
  import frame_builder_pkg::*;

  localparam bit [1:0] FORWARD = 2'd0;
  localparam bit [1:0] DROP = 2'd1;
  localparam bit [1:0] ENFORCE = 2'd2;
  localparam int HANDSHAKE_CYCLES = 20000;  // longest wait for a ready, the 512-row clear included
  localparam int QUIET_CYCLES = 100;        // outputs idle this long end a phase
  localparam int REPORTED_UNKNOWNS = 20;
  localparam int STOP_UNKNOWNS = 200;       // the run ends here, because unknown state makes it slow
  localparam int LISTED_FLOPS = 8;

  // CLOCKS AND RESETS
  // axil_clk toggles at each rising clk edge, so its rising edges fall on every other one of clk's.
  logic clk = 1'b0;
  logic axil_clk = 1'b0;
  logic rst_n = 1'b0;
  logic axil_rst_n = 1'b0;

  initial begin
    forever begin
      #4;
      clk = 1'b1;
      axil_clk = ~axil_clk;
      #4;
      clk = 1'b0;
    end
  end

  // PORTS
  logic [31:0] mac_rx_tdata;
  logic [3:0]  mac_rx_tkeep;
  logic        mac_rx_tlast;
  logic [7:0]  mac_rx_tuser;
  logic        mac_rx_tvalid;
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
  logic [31:0] core_tx_tdata;
  logic [3:0]  core_tx_tkeep;
  logic        core_tx_tlast;
  logic [7:0]  core_tx_tuser;
  logic        core_tx_tvalid;
  logic        core_tx_tready;
  logic        vd_rx_valid;
  logic        vd_rx_ready;
  logic [8:0]  vd_rx_session;
  logic [1:0]  vd_rx_verdict;
  logic [3:0]  vd_rx_frame;
  logic        vd_tx_valid;
  logic        vd_tx_ready;
  logic [8:0]  vd_tx_session;
  logic [1:0]  vd_tx_verdict;
  logic [3:0]  vd_tx_frame;
  logic [11:0] axil_awaddr;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [11:0] axil_araddr;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready;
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

  axil_master axil (
    .axil_clk (axil_clk),
    .awaddr   (axil_awaddr),
    .awvalid  (axil_awvalid),
    .awready  (axil_awready),
    .wdata    (axil_wdata),
    .wstrb    (axil_wstrb),
    .wvalid   (axil_wvalid),
    .wready   (axil_wready),
    .bresp    (axil_bresp),
    .bvalid   (axil_bvalid),
    .bready   (axil_bready),
    .araddr   (axil_araddr),
    .arvalid  (axil_arvalid),
    .arready  (axil_arready),
    .rdata    (axil_rdata),
    .rresp    (axil_rresp),
    .rvalid   (axil_rvalid),
    .rready   (axil_rready)
  );

  `include "domain.svh"

  // STREAM SIDES
  // Input side 0 is mac_rx with the rx tags, side 1 core_tx with the tx tags. Output side 0 is core_rx,
  // which carries side 0's frames, and side 1 is mac_tx.
  logic [31:0] in_data [2];
  logic [3:0]  in_keep [2];
  logic        in_last [2];
  logic [7:0]  in_user [2];
  logic        in_valid [2] = '{1'b0, 1'b0};
  logic        tag_valid [2] = '{1'b0, 1'b0};
  logic [8:0]  tag_session [2];
  logic [1:0]  tag_verdict [2];
  logic [3:0]  tag_frame [2];

  assign mac_rx_tdata = in_data[0];
  assign mac_rx_tkeep = in_keep[0];
  assign mac_rx_tlast = in_last[0];
  assign mac_rx_tuser = in_user[0];
  assign mac_rx_tvalid = in_valid[0];
  assign core_tx_tdata = in_data[1];
  assign core_tx_tkeep = in_keep[1];
  assign core_tx_tlast = in_last[1];
  assign core_tx_tuser = in_user[1];
  assign core_tx_tvalid = in_valid[1];
  assign vd_rx_valid = tag_valid[0];
  assign vd_rx_session = tag_session[0];
  assign vd_rx_verdict = tag_verdict[0];
  assign vd_rx_frame = tag_frame[0];
  assign vd_tx_valid = tag_valid[1];
  assign vd_tx_session = tag_session[1];
  assign vd_tx_verdict = tag_verdict[1];
  assign vd_tx_frame = tag_frame[1];

  function automatic logic in_ready(int side);
    return side == 0 ? mac_rx_tready : core_tx_tready;
  endfunction

  function automatic logic tag_ready(int side);
    return side == 0 ? vd_rx_ready : vd_tx_ready;
  endfunction

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle++;
  end

  function automatic void fail(string text);
    errors++;
    $display("xsim: FAIL in cycle %0d: %s", cycle, text);
  endfunction

  // UNKNOWN OUTPUTS
  // Sampled at the falling clk edge, from the end of reset on. A data field counts while its valid is 1.
  bit watching = 0;
  int unknowns = 0;

  function automatic void known(string name, logic [31:0] value);
    if ($isunknown(value)) begin
      if (unknowns < REPORTED_UNKNOWNS) begin
        $display("xsim: FAIL in cycle %0d: %s is %h", cycle, name, value);
      end
      unknowns++;
      if (unknowns == STOP_UNKNOWNS) begin
        $fatal(1, "xsim: FAIL in cycle %0d: stopped after %0d unknown output samples", cycle, unknowns);
      end
    end
  endfunction

  always @(negedge clk) begin
    if (watching) begin
      known("mac_rx_tready", mac_rx_tready);
      known("core_tx_tready", core_tx_tready);
      known("vd_rx_ready", vd_rx_ready);
      known("vd_tx_ready", vd_tx_ready);
      known("core_rx_tvalid", core_rx_tvalid);
      known("core_rx_tlast", core_rx_tlast);
      known("mac_tx_tvalid", mac_tx_tvalid);
      known("mac_tx_tlast", mac_tx_tlast);
      if (core_rx_tvalid === 1'b1) begin
        known("core_rx_tdata", core_rx_tdata);
        known("core_rx_tkeep", core_rx_tkeep);
        known("core_rx_tuser", core_rx_tuser);
      end
      if (mac_tx_tvalid === 1'b1) begin
        known("mac_tx_tdata", mac_tx_tdata);
        known("mac_tx_tkeep", mac_tx_tkeep);
        known("mac_tx_tuser", mac_tx_tuser);
      end
      known("axil_awready", axil_awready);
      known("axil_wready", axil_wready);
      known("axil_bresp", axil_bresp);
      known("axil_bvalid", axil_bvalid);
      known("axil_arready", axil_arready);
      known("axil_rdata", axil_rdata);
      known("axil_rresp", axil_rresp);
      known("axil_rvalid", axil_rvalid);
      known("pwr_rail_release", pwr_rail_release);
      known("pwr_inspect_active", pwr_inspect_active);
      known("scan_out", scan_out);
      known("mbist_done", mbist_done);
      known("mbist_fail", mbist_fail);
    end
  end

  // OUTPUT SIDES
  // Both outputs are always ready, so each falling edge with valid high shows one beat.
  frame received [2][$];
  frame assembling [2];
  int last_output_cycle = 0;

  task automatic take_beat(int side, logic [31:0] data, logic [3:0] keep, logic last, logic [7:0] user);
    if (assembling[side] == null) begin
      assembling[side] = new();
      assembling[side].port = user[1:0];
      assembling[side].number = user[7:4];
      if (user[3] !== 1'b1) begin
        fail($sformatf("output side %0d: first word without the start flag", side));
      end
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (keep[lane]) begin
        assembling[side].data.push_back(data[8 * lane +: 8]);
      end
    end
    if (last) begin
      assembling[side].error = user[2];
      received[side].push_back(assembling[side]);
      assembling[side] = null;
    end
  endtask

  always @(negedge clk) begin
    if (core_rx_tvalid === 1'b1) begin
      take_beat(0, core_rx_tdata, core_rx_tkeep, core_rx_tlast, core_rx_tuser);
      last_output_cycle = cycle;
    end
    if (mac_tx_tvalid === 1'b1) begin
      take_beat(1, mac_tx_tdata, mac_tx_tkeep, mac_tx_tlast, mac_tx_tuser);
      last_output_cycle = cycle;
    end
  end

  // INPUT SIDES
  // Inputs change at the falling edge, and a ready is read 1 ns later, so a transfer is the rising edge
  // that follows a falling edge with valid and ready both high.
  bit [3:0] next_number [2] = '{4'd0, 4'd0};

  task automatic wait_handshake(int side, bit tag);
    logic taken;
    int waited;
    waited = 0;
    do begin
      #1;
      taken = tag ? tag_ready(side) === 1'b1 : in_ready(side) === 1'b1;
      @(negedge clk);
      if (++waited > HANDSHAKE_CYCLES) begin
        $fatal(1, "xsim: input side %0d: no %s ready for %0d cycles", side, tag ? "tag" : "stream", waited);
      end
    end while (!taken);
  endtask

  task automatic send(int side, frame f, bit [8:0] session, bit [1:0] verdict);
    f.number = next_number[side];
    next_number[side]++;
    tag_session[side] = session;
    tag_verdict[side] = verdict;
    tag_frame[side] = f.number;
    tag_valid[side] = 1'b1;
    wait_handshake(side, 1);
    tag_valid[side] = 1'b0;
    for (int index = 0; index < f.words(); index++) begin
      in_data[side] = f.word(index);
      in_keep[side] = f.keep(index);
      in_last[side] = index == f.words() - 1;
      in_user[side] = f.user(index);
      in_valid[side] = 1'b1;
      wait_handshake(side, 0);
    end
    in_valid[side] = 1'b0;
  endtask

  // FRAMES
  // The blocked writes outside the session use a sequence number whose low half is 0, the edge of a
  // cleared record, so that a blocked write on a fresh session is answered at once.
  function automatic frame modbus_request(int index, bit [7:0] code, bit [15:0] transaction, bit [1:0] port);
    flow_t flow;
    frame f;
    flow = frame_builder::make_flow(index, MODBUS_PORT);
    if (code == 8'd6) begin
      f = frame_builder::build_tcp(flow, 1, 32'h1000_0000 + (index << 16), 32'h2000_0000 + index,
                                   frame_builder::modbus_write_single(transaction, 16'h0010, 16'h1234));
    end else begin
      f = frame_builder::build_tcp(flow, 1, 32'h1000_0000 + (index << 16), 32'h2000_0000 + index,
                                   frame_builder::modbus_read_holding(transaction, 16'h0010, 16'd2));
    end
    f.port = port;
    return f;
  endfunction

  function automatic frame other_frame(int index, bit [1:0] port);
    frame f;
    f = frame_builder::build_other(index, 16'h88b5, 64 + 4 * index);
    f.port = port;
    return f;
  endfunction

  // Copy of a sent segment with new sequence and acknowledgment numbers
  function automatic frame renumbered(frame f, bit [31:0] seq, bit [31:0] ack);
    frame copy;
    layout_t layout;
    copy = f.copy();
    layout = frame_builder::parse(copy);
    copy.put32(layout.tcp_offset + 4, seq);
    copy.put32(layout.tcp_offset + 8, ack);
    copy.put16(layout.tcp_offset + 16, frame_builder::tcp_checksum(copy, layout.ip_offset, layout.tcp_offset,
                                                                   layout.total_length - 4 * layout.ihl));
    return copy;
  endfunction

  // CHECKS
  // A rewritten segment may carry either form of a zero checksum, so its checksum is only required to
  // be valid. A reply with numbers must carry exactly those.
  typedef struct {
    frame f;
    bit rewritten;
  } expected_t;

  typedef struct {
    frame request;
    bit numbered;
    bit [31:0] seq;
    bit [31:0] ack;
  } blocked_t;

  function automatic bit same(expected_t expected, frame got);
    layout_t layout;
    int checksum;
    checksum = -10;
    if (expected.rewritten) begin
      layout = frame_builder::parse(expected.f);
      checksum = layout.tcp_offset + 16;
      if (!frame_builder::tcp_checksum_valid(got, frame_builder::parse(got))) begin
        return 0;
      end
    end
    if (got.data.size() != expected.f.data.size() || got.port != expected.f.port
        || got.number != expected.f.number || got.error != expected.f.error) begin
      return 0;
    end
    foreach (got.data[index]) begin
      if (index != checksum && index != checksum + 1 && got.data[index] != expected.f.data[index]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic bit answers(frame reply, blocked_t blocked);
    layout_t request;
    layout_t layout;
    request = frame_builder::parse(blocked.request);
    layout = frame_builder::parse(reply);
    if (!layout.tcp || reply.port != blocked.request.port || reply.number != blocked.request.number
        || layout.source_port != request.destination_port
        || reply.get16(layout.payload_offset) != blocked.request.get16(request.payload_offset)
        || reply.at(layout.payload_offset + 7) != 8'h86) begin
      return 0;
    end
    return !blocked.numbered || (layout.seq == blocked.seq && layout.ack == blocked.ack
                                 && frame_builder::tcp_checksum_valid(reply, layout));
  endfunction

  // Each expected frame must leave on its output side, in order, and nothing else may leave there but
  // the expected replies.
  function automatic void expect_outputs(string phase, ref expected_t forwarded [2][$], ref blocked_t blocked [$]);
    for (int side = 0; side < 2; side++) begin
      frame others [$];
      int next;
      next = 0;
      for (int index = 0; index < received[side].size(); index++) begin
        if (next < forwarded[side].size() && same(forwarded[side][next], received[side][index])) begin
          next++;
        end else begin
          others.push_back(received[side][index]);
        end
      end
      if (next != forwarded[side].size()) begin
        fail($sformatf("%s: output side %0d passed %0d of %0d frames as expected, next missing: %s", phase, side,
                       next, forwarded[side].size(), forwarded[side][next].f.describe()));
      end
      if (side == 1) begin
        foreach (blocked[index]) begin
          bit found;
          found = 0;
          foreach (others[other]) begin
            if (!found && answers(others[other], blocked[index])) begin
              found = 1;
              others.delete(other);
            end
          end
          if (!found) begin
            fail($sformatf("%s: no exception reply to the blocked write on port %0d, frame %0d, among %0d frames",
                           phase, blocked[index].request.port, blocked[index].request.number, others.size()));
          end
        end
      end
      foreach (others[index]) begin
        fail($sformatf("%s: output side %0d sent a frame that was not expected: %s", phase, side,
                       others[index].describe()));
      end
      received[side].delete();
      forwarded[side].delete();
    end
    blocked.delete();
  endfunction

  task automatic wait_quiet();
    last_output_cycle = cycle;
    while (cycle - last_output_cycle < QUIET_CYCLES) begin
      @(negedge clk);
    end
  endtask

  function automatic logic handshake_output(string name);
    return name == "pwr_rail_release" ? pwr_rail_release : pwr_inspect_active;
  endfunction

  task automatic wait_for(string name, logic level);
    int waited;
    waited = 0;
    while (handshake_output(name) !== level) begin
      @(negedge clk);
      if (++waited > HANDSHAKE_CYCLES) begin
        $fatal(1, "xsim: %s stayed at %b", name, handshake_output(name));
      end
    end
  endtask

  // REGISTERS
  // An access ends after an axil_clk edge, so the bench steps on to the falling clk edge that the stream
  // inputs change at.
  localparam bit [11:0] CTRL = 12'h004;
  localparam bit [11:0] RX_UNSOLICITED = 12'h120;
  localparam bit [11:0] TX_UNSOLICITED = 12'h1a0;
  localparam bit [11:0] RX_DEFERRED = 12'h12c;
  localparam bit [11:0] TX_DEFERRED = 12'h1ac;

  task automatic write_register(bit [11:0] address, bit [31:0] data);
    bit [1:0] response;
    axil.write(address, data, response);
    @(negedge clk);
    if (response != 2'b00) begin
      fail($sformatf("write of %03x answered with %b", address, response));
    end
  endtask

  task automatic read_register(bit [11:0] address, output bit [31:0] data);
    bit [1:0] response;
    axil.read(address, data, response);
    @(negedge clk);
    if (response != 2'b00) begin
      fail($sformatf("read of %03x answered with %b", address, response));
    end
  endtask

  // DOMAIN STATE
  // With the domain off every flop, SRAM word and output of the partition must read unknown.
  function automatic void expect_domain_unknown(string when);
    int flops;
    int words;
    int outputs;
    flops = unknown_flops();
    words = unknown_words();
    outputs = unknown_outputs();
    $display("xsim: %s: %0d of %0d flops, %0d of %0d SRAM words and %0d of %0d outputs of the partition unknown",
             when, flops, PARTITION_FLOPS, words, PARTITION_WORDS, outputs, PARTITION_OUTPUTS);
    if (flops == 0 || flops < PARTITION_FLOPS || words == 0 || words < PARTITION_WORDS
        || outputs < PARTITION_OUTPUTS) begin
      fail($sformatf("%s: the switched domain is not wholly unknown", when));
    end
  endfunction

  // POWER
  // The domain is off from the release until the rail is good again. With +cut_at_request the board cuts
  // the rail as soon as it asks for pass-through, before the handshake allows it. With +skip_clear the
  // SRAMs are made unknown again once the clear is done, as if it had never run. With +reset_lost every
  // flop is made unknown again as the partition leaves reset, as if the rail had come up after it.
  bit cut_at_request;
  bit skip_clear;
  bit reset_lost;
  bit domain_off = 0;

  task automatic power_down();
    pwr_bypass_req = 1'b1;
    if (cut_at_request) begin
      cut_domain();
      domain_off = 1;
    end
    wait_for("pwr_rail_release", 1'b1);
    if (!domain_off) begin
      cut_domain();
      domain_off = 1;
    end
    @(negedge clk);
    expect_domain_unknown("domain off");
    repeat (20) @(negedge clk);
    pwr_rail_good = 1'b0;
  endtask

  task automatic power_up();
    pwr_bypass_req = 1'b0;
    wait_for("pwr_rail_release", 1'b0);
    repeat (30) @(negedge clk);
    expect_domain_unknown("end of the off period");
    pwr_rail_good = 1'b1;
    restore_domain();
    domain_off = 0;
    if (reset_lost) begin
      fork
        begin
          @(posedge dut.u_inspect.rst_n);
          toggle_notifiers();
        end
      join_none
    end
    #1;
    $display("xsim: rail good: %0d flops without a reset left unknown, %0d SRAM words unknown", unknown_flops(),
             unknown_words());
    wait_for("pwr_inspect_active", 1'b1);
    $display("xsim: clear done in cycle %0d: %0d flops and %0d SRAM words still unknown", cycle, unknown_flops(),
             unknown_words());
    if (skip_clear) begin
      clear_memories();
    end
  endtask

  // SEQUENCE
  initial begin
    expected_t forwarded [2][$];
    blocked_t blocked [$];
    frame f;
    flow_t flow;
    bit [31:0] client;
    bit [31:0] server;
    bit [31:0] unsolicited_before [2];
    bit [31:0] unsolicited_after [2];
    bit [31:0] deferred [2];

    cut_at_request = $test$plusargs("cut_at_request");
    skip_clear = $test$plusargs("skip_clear");
    reset_lost = $test$plusargs("reset_lost");
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    watching = 1;
    wait_for("pwr_inspect_active", 1'b1);

    // ACTIVE AFTER RESET
    f = other_frame(1, 2'd0);
    send(0, f, 9'd10, FORWARD);
    forwarded[0].push_back('{f, 0});
    f = modbus_request(1, 8'd6, 16'h0101, 2'd1);
    send(0, f, 9'd1, ENFORCE);
    blocked.push_back('{f, 0, 0, 0});
    f = other_frame(2, 2'd2);
    send(1, f, 9'd11, FORWARD);
    forwarded[1].push_back('{f, 0});
    wait_quiet();
    expect_outputs("active after reset", forwarded, blocked);

    // POWER-DOWN WITH A FRAME IN FLIGHT
    // An inspected read is on its way in when pass-through is requested: it still gets its decision.
    f = modbus_request(4, 8'd3, 16'h0404, 2'd3);
    fork
      send(0, f, 9'd4, ENFORCE);
      begin
        repeat (4) @(negedge clk);
        power_down();
      end
    join
    forwarded[0].push_back('{f, 0});

    // DOMAIN OFF
    // Pass-through: every frame leaves unchanged, blocked writes and DROP verdicts included.
    f = modbus_request(2, 8'd6, 16'h0202, 2'd1);
    send(0, f, 9'd2, ENFORCE);
    forwarded[0].push_back('{f, 0});
    f = other_frame(3, 2'd2);
    send(0, f, 9'd12, DROP);
    forwarded[0].push_back('{f, 0});
    f = modbus_request(5, 8'd6, 16'h0505, 2'd0);
    send(1, f, 9'd5, ENFORCE);
    forwarded[1].push_back('{f, 0});
    repeat (200) @(negedge clk);
    wait_quiet();
    expect_outputs("domain off", forwarded, blocked);

    // POWER-UP
    // Enforcement resumes: the same kind of write is blocked and answered again.
    power_up();
    f = modbus_request(3, 8'd6, 16'h0303, 2'd1);
    send(0, f, 9'd3, ENFORCE);
    blocked.push_back('{f, 0, 0, 0});
    f = other_frame(4, 2'd0);
    send(0, f, 9'd13, FORWARD);
    forwarded[0].push_back('{f, 0});
    f = other_frame(5, 2'd3);
    send(1, f, 9'd14, FORWARD);
    forwarded[1].push_back('{f, 0});
    wait_quiet();
    expect_outputs("after power-up", forwarded, blocked);

    // SESSION OPENED AFTER POWER-UP
    // Both records of session 7 start fresh from the clear. The blocked write takes its 12 bytes out of
    // the client's stream and the reply puts 9 into the server's, so the read that follows leaves with
    // its numbers moved back by those amounts, and the server's answer forward by them.
    flow = frame_builder::make_flow(7, MODBUS_PORT);
    client = 32'h3000_1234;
    server = 32'h4000_5678;
    f = frame_builder::build_tcp(flow, 1, client - 1, 0, {}, TCP_SYN);
    f.port = 2'd2;
    send(0, f, 9'd7, ENFORCE);
    forwarded[0].push_back('{f, 1});
    wait_quiet();
    f = frame_builder::build_tcp(flow, 0, server - 1, client, {}, TCP_SYN | TCP_ACK);
    f.port = 2'd2;
    send(1, f, 9'd7, ENFORCE);
    forwarded[1].push_back('{f, 1});
    wait_quiet();
    f = frame_builder::build_tcp(flow, 1, client, server, {}, TCP_ACK);
    f.port = 2'd2;
    send(0, f, 9'd7, ENFORCE);
    forwarded[0].push_back('{f, 1});
    wait_quiet();
    f = frame_builder::build_tcp(flow, 1, client, server, frame_builder::modbus_write_single(16'h0706, 16'h0020, 16'h5555));
    f.port = 2'd2;
    send(0, f, 9'd7, ENFORCE);
    blocked.push_back('{f, 1, server, client + 12});
    wait_quiet();
    expect_outputs("session opened after power-up", forwarded, blocked);

    f = frame_builder::build_tcp(flow, 1, client + 12, server + 9, frame_builder::modbus_read_holding(16'h0707, 16'h0020, 16'd2));
    f.port = 2'd2;
    send(0, f, 9'd7, ENFORCE);
    forwarded[0].push_back('{renumbered(f, client, server), 1});
    wait_quiet();

    // RESPONSE MATCHED IN THE PENDING TABLE
    // Unsolicited responses are dropped from here on, so the answer leaves only if it hits the read's entry.
    write_register(CTRL, 32'h0000_000b);
    read_register(RX_UNSOLICITED, unsolicited_before[0]);
    read_register(TX_UNSOLICITED, unsolicited_before[1]);
    f = frame_builder::build_tcp(flow, 0, server, client + 12, frame_builder::modbus_read_response(16'h0707, 2, 7));
    f.port = 2'd2;
    send(1, f, 9'd7, ENFORCE);
    forwarded[1].push_back('{renumbered(f, server + 9, client + 24), 1});
    wait_quiet();
    expect_outputs("session traffic after power-up", forwarded, blocked);
    read_register(RX_UNSOLICITED, unsolicited_after[0]);
    read_register(TX_UNSOLICITED, unsolicited_after[1]);
    read_register(RX_DEFERRED, deferred[0]);
    read_register(TX_DEFERRED, deferred[1]);
    $display("xsim: UNSOLICITED rx %0d to %0d, tx %0d to %0d across the response, DEFERRED rx %0d, tx %0d",
             unsolicited_before[0], unsolicited_after[0], unsolicited_before[1], unsolicited_after[1], deferred[0],
             deferred[1]);
    if (unsolicited_after[0] != unsolicited_before[0] || unsolicited_after[1] != unsolicited_before[1]) begin
      fail("the response missed the pending table");
    end
    if (deferred[0] != 0 || deferred[1] != 0) begin
      fail("a request was deferred");
    end

    // RESULT
    $display("xsim: end in cycle %0d: %0d flops and %0d SRAM words of the partition unknown", cycle,
             unknown_flops(), unknown_words());
    report_unknown_flops(LISTED_FLOPS);
    if (unknowns != 0) begin
      fail($sformatf("%0d unknown output samples", unknowns));
    end
    if (axil.errors != 0) begin
      fail($sformatf("%0d register accesses timed out", axil.errors));
    end
    if (errors != 0) begin
      $error("xsim: %0d failures", errors);
    end else begin
      $display("xsim: PASS, no unknown output in %0d cycles, frames unchanged while off, enforcement, rewrite and pending table correct after power-up",
               cycle);
    end
    $finish;
  end

endmodule
