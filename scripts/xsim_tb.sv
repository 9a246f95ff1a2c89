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
  logic [11:0] axil_awaddr = '0;
  logic        axil_awvalid = 1'b0;
  logic        axil_awready;
  logic [31:0] axil_wdata = '0;
  logic [3:0]  axil_wstrb = '0;
  logic        axil_wvalid = 1'b0;
  logic        axil_wready;
  logic [1:0]  axil_bresp;
  logic        axil_bvalid;
  logic        axil_bready = 1'b1;
  logic [11:0] axil_araddr = '0;
  logic        axil_arvalid = 1'b0;
  logic        axil_arready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        axil_rvalid;
  logic        axil_rready = 1'b1;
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
  // The sequence number's low half is 0, the edge of a cleared record, so that a blocked write on a fresh
  // session is answered at once.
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

  // CHECKS
  function automatic bit same(frame a, frame b);
    return a.data == b.data && a.port == b.port && a.number == b.number && a.error == b.error;
  endfunction

  // Each expected frame must leave unchanged on its output side, in order, and nothing else may leave
  // there but the expected replies.
  function automatic void expect_outputs(string phase, frame forwarded [2][$], frame requests [$]);
    for (int side = 0; side < 2; side++) begin
      frame others [$];
      int next;
      next = 0;
      for (int index = 0; index < received[side].size(); index++) begin
        frame f;
        f = received[side][index];
        if (next < forwarded[side].size() && same(f, forwarded[side][next])) begin
          next++;
        end else begin
          others.push_back(f);
        end
      end
      if (next != forwarded[side].size()) begin
        fail($sformatf("%s: output side %0d passed %0d of %0d frames unchanged", phase, side, next,
                       forwarded[side].size()));
      end
      if (side == 1) begin
        foreach (requests[index]) begin
          bit found;
          layout_t request;
          request = frame_builder::parse(requests[index]);
          found = 0;
          foreach (others[other]) begin
            layout_t reply;
            reply = frame_builder::parse(others[other]);
            if (!found && reply.tcp && others[other].port == requests[index].port &&
                others[other].number == requests[index].number &&
                reply.source_port == request.destination_port &&
                others[other].get16(reply.payload_offset) == requests[index].get16(request.payload_offset) &&
                others[other].at(reply.payload_offset + 7) == 8'h86) begin
              found = 1;
              others.delete(other);
            end
          end
          if (!found) begin
            fail($sformatf("%s: no exception reply to the blocked write on port %0d, frame %0d, among %0d frames",
                           phase, requests[index].port, requests[index].number, others.size()));
          end
        end
      end
      foreach (others[index]) begin
        fail($sformatf("%s: output side %0d sent a frame that was not expected: %s", phase, side,
                       others[index].describe()));
      end
      received[side].delete();
    end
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

  // POWER
  // The domain is off from the release until the rail is good again. With +cut_at_request the board cuts
  // the rail as soon as it asks for pass-through, before the handshake allows it.
  bit cut_at_request;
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
    if (!domain_unknown()) begin
      fail("the partition's outputs are not unknown with the domain off");
    end
    repeat (20) @(negedge clk);
    pwr_rail_good = 1'b0;
  endtask

  task automatic power_up();
    pwr_bypass_req = 1'b0;
    wait_for("pwr_rail_release", 1'b0);
    repeat (30) @(negedge clk);
    pwr_rail_good = 1'b1;
    restore_domain();
    domain_off = 0;
    wait_for("pwr_inspect_active", 1'b1);
  endtask

  // SEQUENCE
  initial begin
    frame forwarded [2][$];
    frame requests [$];
    frame f;

    cut_at_request = $test$plusargs("cut_at_request");
    repeat (10) @(negedge clk);
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    watching = 1;
    wait_for("pwr_inspect_active", 1'b1);

    // ACTIVE AFTER RESET
    f = other_frame(1, 2'd0);
    send(0, f, 9'd10, FORWARD);
    forwarded[0].push_back(f);
    f = modbus_request(1, 8'd6, 16'h0101, 2'd1);
    send(0, f, 9'd1, ENFORCE);
    requests.push_back(f);
    f = other_frame(2, 2'd2);
    send(1, f, 9'd11, FORWARD);
    forwarded[1].push_back(f);
    wait_quiet();
    expect_outputs("active after reset", forwarded, requests);
    forwarded[0].delete();
    forwarded[1].delete();
    requests.delete();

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
    forwarded[0].push_back(f);

    // DOMAIN OFF
    // Pass-through: every frame leaves unchanged, blocked writes and DROP verdicts included.
    f = modbus_request(2, 8'd6, 16'h0202, 2'd1);
    send(0, f, 9'd2, ENFORCE);
    forwarded[0].push_back(f);
    f = other_frame(3, 2'd2);
    send(0, f, 9'd12, DROP);
    forwarded[0].push_back(f);
    f = modbus_request(5, 8'd6, 16'h0505, 2'd0);
    send(1, f, 9'd5, ENFORCE);
    forwarded[1].push_back(f);
    repeat (200) @(negedge clk);
    wait_quiet();
    expect_outputs("domain off", forwarded, requests);
    forwarded[0].delete();
    forwarded[1].delete();

    // POWER-UP
    // Enforcement resumes: the same kind of write is blocked and answered again.
    power_up();
    f = modbus_request(3, 8'd6, 16'h0303, 2'd1);
    send(0, f, 9'd3, ENFORCE);
    requests.push_back(f);
    f = other_frame(4, 2'd0);
    send(0, f, 9'd13, FORWARD);
    forwarded[0].push_back(f);
    f = other_frame(5, 2'd3);
    send(1, f, 9'd14, FORWARD);
    forwarded[1].push_back(f);
    wait_quiet();
    expect_outputs("after power-up", forwarded, requests);

    // RESULT
    if (unknowns != 0) begin
      fail($sformatf("%0d unknown output samples", unknowns));
    end
    if (errors != 0) begin
      $error("xsim: %0d failures", errors);
    end else begin
      $display("xsim: PASS, no unknown output in %0d cycles, frames unchanged while off, enforcement resumed",
               cycle);
    end
    $finish;
  end

endmodule
