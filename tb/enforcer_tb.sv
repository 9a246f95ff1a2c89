module enforcer_tb;
  timeunit 1ns;
  timeprecision 1ps;
  import frame_pkg::*;
  import frame_builder_pkg::*;
  import enforcer_model_pkg::*;
  import tcp_endpoint_pkg::*;

  // REGISTER MAP
  localparam bit [11:0] REG_ID = 12'h000;
  localparam bit [11:0] REG_CTRL = 12'h004;
  localparam bit [11:0] REG_STATUS = 12'h008;
  localparam bit [11:0] REG_FAULT_CLEAR = 12'h00c;
  localparam bit [11:0] REG_MB_EXC_CODE = 12'h010;
  localparam bit [11:0] REG_CIP_STATUS = 12'h014;
  localparam bit [11:0] REG_TCP_WINDOW = 12'h018;
  localparam bit [11:0] REG_AGE_TICK = 12'h01c;
  localparam bit [11:0] REG_BIST_RESULT = 12'h020;
  localparam bit [11:0] REG_COUNTERS_RX = 12'h100;
  localparam bit [11:0] REG_COUNTERS_TX = 12'h180;
  localparam bit [31:0] ID_VALUE = 32'h454e_0100;
  localparam bit [31:0] CTRL_DEFAULT = 32'h0000_0003;
  localparam bit [31:0] CTRL_BLOCK_OTHER = 32'h0000_0004;
  localparam bit [31:0] CTRL_DROP_UNSOLICITED = 32'h0000_0008;
  localparam bit [31:0] CTRL_INSPECT_RESET = 32'h0000_0010;

  localparam int LATENCY_LIMIT = 10;
  localparam int RX = 0;
  localparam int TX = 1;

  string counter_names[16] = '{"FRAMES", "INSPECTED", "VERDICT_DROPS", "BLOCKED", "REPLIES", "MALFORMED",
                               "SHORT", "FRAGMENTS", "UNSOLICITED", "EVICTIONS", "EXPIRED", "DEFERRED",
                               "ERROR_FRAMES", "LOST_DECISIONS", "ORPHAN_FRAMES", "STALE_TAGS"};

  // CLOCKS AND RESETS
  real period_ns;
  logic clk;
  logic axil_clk;
  logic rst_n;
  logic axil_rst_n;
  longint cycle;

  // DUT PORTS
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
  logic        mac_tx_tready;
  logic [31:0] core_rx_tdata;
  logic [3:0]  core_rx_tkeep;
  logic        core_rx_tlast;
  logic [7:0]  core_rx_tuser;
  logic        core_rx_tvalid;
  logic        core_rx_tready;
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
  logic        pwr_bypass_req;
  logic        pwr_rail_good;
  logic        pwr_rail_release;
  logic        pwr_inspect_active;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;
  logic        mbist_en;
  logic        mbist_done;
  logic        mbist_fail;

  enforcer dut (
    .clk                (clk),
    .axil_clk           (axil_clk),
    .rst_n              (rst_n),
    .axil_rst_n         (axil_rst_n),
    .mac_rx_tdata       (mac_rx_tdata),
    .mac_rx_tkeep       (mac_rx_tkeep),
    .mac_rx_tlast       (mac_rx_tlast),
    .mac_rx_tuser       (mac_rx_tuser),
    .mac_rx_tvalid      (mac_rx_tvalid),
    .mac_rx_tready      (mac_rx_tready),
    .mac_tx_tdata       (mac_tx_tdata),
    .mac_tx_tkeep       (mac_tx_tkeep),
    .mac_tx_tlast       (mac_tx_tlast),
    .mac_tx_tuser       (mac_tx_tuser),
    .mac_tx_tvalid      (mac_tx_tvalid),
    .mac_tx_tready      (mac_tx_tready),
    .core_rx_tdata      (core_rx_tdata),
    .core_rx_tkeep      (core_rx_tkeep),
    .core_rx_tlast      (core_rx_tlast),
    .core_rx_tuser      (core_rx_tuser),
    .core_rx_tvalid     (core_rx_tvalid),
    .core_rx_tready     (core_rx_tready),
    .core_tx_tdata      (core_tx_tdata),
    .core_tx_tkeep      (core_tx_tkeep),
    .core_tx_tlast      (core_tx_tlast),
    .core_tx_tuser      (core_tx_tuser),
    .core_tx_tvalid     (core_tx_tvalid),
    .core_tx_tready     (core_tx_tready),
    .vd_rx_valid        (vd_rx_valid),
    .vd_rx_ready        (vd_rx_ready),
    .vd_rx_session      (vd_rx_session),
    .vd_rx_verdict      (vd_rx_verdict),
    .vd_rx_frame        (vd_rx_frame),
    .vd_tx_valid        (vd_tx_valid),
    .vd_tx_ready        (vd_tx_ready),
    .vd_tx_session      (vd_tx_session),
    .vd_tx_verdict      (vd_tx_verdict),
    .vd_tx_frame        (vd_tx_frame),
    .axil_awaddr        (axil_awaddr),
    .axil_awvalid       (axil_awvalid),
    .axil_awready       (axil_awready),
    .axil_wdata         (axil_wdata),
    .axil_wstrb         (axil_wstrb),
    .axil_wvalid        (axil_wvalid),
    .axil_wready        (axil_wready),
    .axil_bresp         (axil_bresp),
    .axil_bvalid        (axil_bvalid),
    .axil_bready        (axil_bready),
    .axil_araddr        (axil_araddr),
    .axil_arvalid       (axil_arvalid),
    .axil_arready       (axil_arready),
    .axil_rdata         (axil_rdata),
    .axil_rresp         (axil_rresp),
    .axil_rvalid        (axil_rvalid),
    .axil_rready        (axil_rready),
    .pwr_bypass_req     (pwr_bypass_req),
    .pwr_rail_good      (pwr_rail_good),
    .pwr_rail_release   (pwr_rail_release),
    .pwr_inspect_active (pwr_inspect_active),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mbist_en           (mbist_en),
    .mbist_done         (mbist_done),
    .mbist_fail         (mbist_fail)
  );

  // Pass-through as the bench requests it: bypass, or a rail fault until the board requests bypass
  logic        rail_fault_view;
  logic        pass_through_view;

  assign pass_through_view = pwr_bypass_req === 1'b1 || rail_fault_view === 1'b1;

  // DRIVERS AND MONITORS
  stream_source u_mac_rx_source (
    .clk    (clk),
    .tdata  (mac_rx_tdata),
    .tkeep  (mac_rx_tkeep),
    .tlast  (mac_rx_tlast),
    .tuser  (mac_rx_tuser),
    .tvalid (mac_rx_tvalid),
    .tready (mac_rx_tready)
  );

  stream_source u_core_tx_source (
    .clk    (clk),
    .tdata  (core_tx_tdata),
    .tkeep  (core_tx_tkeep),
    .tlast  (core_tx_tlast),
    .tuser  (core_tx_tuser),
    .tvalid (core_tx_tvalid),
    .tready (core_tx_tready)
  );

  tag_source u_vd_rx_source (
    .clk     (clk),
    .valid   (vd_rx_valid),
    .ready   (vd_rx_ready),
    .session (vd_rx_session),
    .verdict (vd_rx_verdict),
    .number  (vd_rx_frame)
  );

  tag_source u_vd_tx_source (
    .clk     (clk),
    .valid   (vd_tx_valid),
    .ready   (vd_tx_ready),
    .session (vd_tx_session),
    .verdict (vd_tx_verdict),
    .number  (vd_tx_frame)
  );

  ingress_monitor u_rx_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .active      (pwr_inspect_active),
    .pass_through (pass_through_view),
    .tdata       (mac_rx_tdata),
    .tkeep       (mac_rx_tkeep),
    .tlast       (mac_rx_tlast),
    .tuser       (mac_rx_tuser),
    .tvalid      (mac_rx_tvalid),
    .tready      (mac_rx_tready),
    .tag_valid   (vd_rx_valid),
    .tag_ready   (vd_rx_ready),
    .tag_session (vd_rx_session),
    .tag_verdict (vd_rx_verdict),
    .tag_number  (vd_rx_frame)
  );

  ingress_monitor u_tx_monitor (
    .clk         (clk),
    .rst_n       (rst_n),
    .cycle       (cycle),
    .active      (pwr_inspect_active),
    .pass_through (pass_through_view),
    .tdata       (core_tx_tdata),
    .tkeep       (core_tx_tkeep),
    .tlast       (core_tx_tlast),
    .tuser       (core_tx_tuser),
    .tvalid      (core_tx_tvalid),
    .tready      (core_tx_tready),
    .tag_valid   (vd_tx_valid),
    .tag_ready   (vd_tx_ready),
    .tag_session (vd_tx_session),
    .tag_verdict (vd_tx_verdict),
    .tag_number  (vd_tx_frame)
  );

  stream_sink u_core_rx_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (core_rx_tdata),
    .tkeep  (core_rx_tkeep),
    .tlast  (core_rx_tlast),
    .tuser  (core_rx_tuser),
    .tvalid (core_rx_tvalid),
    .tready (core_rx_tready)
  );

  stream_sink u_mac_tx_sink (
    .clk    (clk),
    .rst_n  (rst_n),
    .cycle  (cycle),
    .tdata  (mac_tx_tdata),
    .tkeep  (mac_tx_tkeep),
    .tlast  (mac_tx_tlast),
    .tuser  (mac_tx_tuser),
    .tvalid (mac_tx_tvalid),
    .tready (mac_tx_tready)
  );

  axil_master u_axil (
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

  power_driver u_power (
    .clk                (clk),
    .pwr_bypass_req     (pwr_bypass_req),
    .pwr_rail_good      (pwr_rail_good),
    .pwr_rail_release   (pwr_rail_release),
    .pwr_inspect_active (pwr_inspect_active)
  );

  // BENCH STATE
  enforcer_model model;
  string test_name;
  int seed;
  int errors;
  bit [3:0] next_number[2] = '{default: 0};
  longint latency_max;
  int latency_samples = 0;
  int latency_count[2] = '{default: 0};      // measured frames by output
  bit [3:0] latency_number[2];              // frame number of the last one measured
  longint active_edges[$];
  logic last_active;
  logic last_pass_through;
  bit track_uncertain = 0;
  longint lost_start;
  longint lost_end;
  bit clearing = 0;
  bit clearing_seen_low = 0;
  bit mbist_window = 0;
  bit deliver = 0;
  frame delivered[2][$];
  longint output_first[2][$];
  longint watchdog_cycles;
  int running = 0;   // forked traffic processes still going

  // Endpoints by session
  tcp_endpoint client[int];
  tcp_endpoint server[int];
  int client_direction[int];
  bit [1:0] session_verdict[int];
  bit lose_next[int];

  // Streams of the inspected connections, by source and destination address and port
  tcp_stream streams[bit [95:0]];
  frame_context recorded[2];

  // CLOCK GENERATION
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 8.0;
    clk = 1'b0;
    axil_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axil_clk = !axil_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  initial cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // FAILURE REPORTING
  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL %s (cycle %0d)", text, cycle);
  endfunction

  function automatic int total_errors();
    return errors + model.errors + u_core_rx_sink.errors + u_mac_tx_sink.errors + u_axil.errors + u_power.errors;
  endfunction

  task automatic finish_run();
    quiesce(20000);
    stream_flush();
    service();
    model.final_check();
    report_endpoints();
    report_streams();
    $display("FIGURE decision_latency_max %0d", latency_max);
    $display("FIGURE conn_read_delay_max %0d", model.conn_delay_max);
    if (model.conn_delay_max > 32)
      fail($sformatf("a connected reply took a learn %0d cycles after its commit point", model.conn_delay_max));
    if (latency_samples == 0)
      fail("no forwarded inspected frame was measured for decision latency");
    if (total_errors() == 0) begin
      $display("test %s: %0d cycles, %0d frames on core_rx, %0d on mac_tx", test_name, cycle,
               model.matched_frames[RX] + model.matched_replies[RX], model.matched_frames[TX] + model.matched_replies[TX]);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d errors", test_name, total_errors());
    end
    $finish;
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    if (!$value$plusargs("watchdog=%d", limit))
      limit = 400000;
    watchdog_cycles = limit;
    while (cycle < watchdog_cycles)
      @(posedge clk);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_cycles));
    $display("FIGURE decision_latency_max %0d", latency_max);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  // Stop early once the failures pile up
  always @(posedge clk) begin
    if (total_errors() >= 20) begin
      $display("FIGURE decision_latency_max %0d", latency_max);
      $display("BENCH FAIL test %s: stopped after %0d errors", test_name, total_errors());
      $finish;
    end
  end

  // PORT RULES
  always @(posedge clk) begin
    if (pass_through_view !== last_pass_through) begin
      active_edges.push_back(cycle);
      last_pass_through = pass_through_view;
    end
    if (pwr_bypass_req === 1'b1)
      rail_fault_view = 1'b0;
    if (pwr_inspect_active !== last_active) begin
      active_edges.push_back(cycle);
      last_active = pwr_inspect_active;
      if (pwr_inspect_active === 1'b0)
        clearing_seen_low = 1;
      if (pwr_inspect_active === 1'b1 && clearing && clearing_seen_low) begin
        clearing = 0;
        if (lost_end < 0)
          lost_end = cycle;
      end
    end
    if (rst_n === 1'b0) begin
      if (mac_rx_tready !== 1'b0 || core_tx_tready !== 1'b0 || vd_rx_ready !== 1'b0 || vd_tx_ready !== 1'b0)
        fail("an input is ready while rst_n is asserted");
    end else if (clearing && clearing_seen_low && pwr_bypass_req === 1'b0) begin
      if (mac_rx_tready === 1'b1 || core_tx_tready === 1'b1)
        fail("a stream input is ready before the clear is done");
    end
    if (mbist_window && (mac_rx_tready === 1'b1 || core_tx_tready === 1'b1))
      fail("a stream input is ready during memory BIST");
    if (rst_n === 1'b1 && test_mode === 1'b0 && scan_out !== 8'h00)
      fail($sformatf("scan_out is %b outside test mode", scan_out));
    if (rst_n === 1'b1 && $isunknown({mac_rx_tready, core_tx_tready, vd_rx_ready, vd_tx_ready, core_rx_tvalid,
                                      mac_tx_tvalid, pwr_rail_release, pwr_inspect_active, mbist_done, mbist_fail}))
      fail("a control output is unknown");
  end

  always @(posedge axil_clk) begin
    if ((rst_n === 1'b0 || axil_rst_n === 1'b0)
        && (axil_awready === 1'b1 || axil_wready === 1'b1 || axil_arready === 1'b1))
      fail("the AXI4-Lite slave is ready while a reset is asserted");
  end

  // SCOREBOARD SERVICE
  function automatic bit near_edge(longint at);
    foreach (active_edges[index]) begin
      if (active_edges[index] >= at - 4 && active_edges[index] <= at + 4)
        return 1;
    end
    return 0;
  endfunction

  // A frame whose decision a rail fault or partition reset may have lost
  function automatic bit lost_window(longint first);
    return lost_start >= 0 && first >= lost_start - 64 && (lost_end < 0 || first < lost_end);
  endfunction

  // Inputs in cycle order, rx before tx within a cycle: tags, first words, then the events of each frame
  function automatic void take_inputs();
    while (u_rx_monitor.tags.size() > 0)
      model.add_tag(RX, u_rx_monitor.tags.pop_front());
    while (u_tx_monitor.tags.size() > 0)
      model.add_tag(TX, u_tx_monitor.tags.pop_front());
    for (int direction = RX; direction <= TX; direction++) begin
      frame taken;
      bit lost;
      forever begin
        if (track_uncertain && model.contexts[direction] != null && !model.contexts[direction].ended
            && near_edge(model.contexts[direction].taken.cycles[0]))
          model.make_uncertain(direction);
        if (model.contexts[direction] != null && !model.contexts[direction].ended && !model.contexts[direction].lost
            && lost_window(model.contexts[direction].taken.cycles[0])) begin
          model.contexts[direction].lost = 1;
          model.counter_high[direction][LOST_DECISIONS]++;
        end
        model.advance(direction);
        stream_input(model.contexts[direction]);
        if (direction == RX ? u_rx_monitor.started.size() == 0 : u_tx_monitor.started.size() == 0)
          break;
        taken = direction == RX ? u_rx_monitor.started.pop_front() : u_tx_monitor.started.pop_front();
        taken.uncertain = track_uncertain && near_edge(taken.cycles[0]);
        lost = lost_window(taken.cycles[0]);
        if (lost)
          model.counter_high[direction][LOST_DECISIONS]++;
        model.start_frame(direction, taken, lost);
      end
    end
  endfunction

  function automatic void take_outputs(int direction);
    frame got;
    longint first;
    longint header_cycle;
    forever begin
      if (direction == RX) begin
        if (u_core_rx_sink.done.size() == 0)
          break;
        got = u_core_rx_sink.done.pop_front();
        first = u_core_rx_sink.first_cycle.pop_front();
      end else begin
        if (u_mac_tx_sink.done.size() == 0)
          break;
        got = u_mac_tx_sink.done.pop_front();
        first = u_mac_tx_sink.first_cycle.pop_front();
      end
      header_cycle = model.check_output(direction, got);
      if (header_cycle >= 0 && first > header_cycle) begin
        bit clean;
        clean = direction == RX ? u_core_rx_sink.clean_between(header_cycle + 1, first)
                                : u_mac_tx_sink.clean_between(header_cycle + 1, first);
        if (clean) begin
          latency_samples++;
          latency_count[direction]++;
          latency_number[direction] = got.number;
          if (first - header_cycle > latency_max)
            latency_max = first - header_cycle;
          if (first - header_cycle > LATENCY_LIMIT)
            fail($sformatf("decision latency %0d cycles on %s (last header word at %0d, first word out at %0d)",
                           first - header_cycle, direction == RX ? "core_rx" : "mac_tx", header_cycle, first));
        end
      end
      output_first[direction].push_back(first);
      if (!lost_on_the_way(got)) begin
        stream_output(got);
        if (deliver)
          deliver_frame(direction, got);
      end
    end
  endfunction

  function automatic void service();
    model.now = cycle;
    take_inputs();
    take_outputs(RX);
    take_outputs(TX);
  endfunction

  always @(negedge clk)
    service();

  // ENDPOINT DELIVERY
  function automatic int session_of(frame f);
    layout_t layout;
    bit [31:0] source;
    bit [31:0] destination;
    layout = frame_builder::parse(f);
    source = f.get32(layout.ip_offset + 12);
    destination = f.get32(layout.ip_offset + 16);
    if (source[31:16] == 16'h0a01)
      return source[8:0];
    if (destination[31:16] == 16'h0a01)
      return destination[8:0];
    return -1;
  endfunction

  function automatic void deliver_frame(int direction, frame f);
    int session;
    layout_t layout;
    bit to_client;
    session = session_of(f);
    if (session < 0 || !client.exists(session) || f.error)
      return;
    layout = frame_builder::parse(f);
    to_client = f.get32(layout.ip_offset + 16) == client[session].flow.client_ip;
    if (to_client)
      void'(client[session].receive(f));
    else
      void'(server[session].receive(f));
  endfunction

  // A frame that the link loses between the block and the endpoint, as a directed case asks
  function automatic bit lost_on_the_way(frame f);
    int session;
    session = session_of(f);
    if (session < 0 || !client.exists(session) || f.error || !lose_next.exists(session) || !lose_next[session])
      return 0;
    lose_next[session] = 0;
    return 1;
  endfunction

  // TCP STREAM CHECK
  function automatic bit [95:0] stream_key(frame f, layout_t layout, bit reverse);
    bit [31:0] source;
    bit [31:0] destination;
    source = f.get32(layout.ip_offset + 12);
    destination = f.get32(layout.ip_offset + 16);
    if (reverse)
      return {destination, layout.destination_port, source, layout.source_port};
    return {source, layout.source_port, destination, layout.destination_port};
  endfunction

  function automatic string stream_name(int session, int direction, layout_t layout);
    string side;
    bit to_service;
    bit from_service;
    to_service = layout.destination_port == MODBUS_PORT || layout.destination_port == CIP_PORT;
    from_service = layout.source_port == MODBUS_PORT || layout.source_port == CIP_PORT;
    if (to_service && !from_service)
      side = "server";
    else if (from_service && !to_service)
      side = "client";
    else
      side = $sformatf("port %0d", layout.destination_port);
    if (direction == RX)
      return $sformatf("session %0d %s side (core_rx)", session, side);
    return $sformatf("session %0d %s side (mac_tx)", session, side);
  endfunction

  function automatic bytes_t payload_of(frame f, layout_t layout);
    bytes_t payload;
    for (int index = 0; index < layout.payload_length; index++)
      payload.push_back(f.at(layout.payload_offset + index));
    return payload;
  endfunction

  // A frame's end at the input: a connection is followed from its first inspected frame on. A frame with
  // the error flag never reaches a stack intact, and a malformed one is dropped without a reply, so neither
  // belongs to a stream.
  function automatic void stream_input(frame_context progress);
    frame taken;
    layout_t layout;
    bit [95:0] key;
    bit [95:0] reverse;
    // The null test stands alone: in the sign-off's coverage build, one condition with all four terms stopped
    // test=workload here on a null dereference.
    if (progress == null)
      return;
    if (!progress.ended || progress == recorded[progress.direction] || progress.orphan)
      return;
    recorded[progress.direction] = progress;
    taken = progress.taken;
    layout = frame_builder::parse(taken);
    if (!layout.tcp || layout.fragment || layout.data_offset < 5)
      return;
    key = stream_key(taken, layout, 0);
    reverse = stream_key(taken, layout, 1);
    if (!streams.exists(key)) begin
      layout_t turned;
      string name;
      string reverse_name;
      if (!progress.inspected)
        return;
      turned = layout;
      turned.source_port = layout.destination_port;
      turned.destination_port = layout.source_port;
      name = stream_name(progress.tag.session, progress.direction, layout);
      reverse_name = stream_name(progress.tag.session, 1 - progress.direction, turned);
      streams[key] = new(name, progress.tag.session, progress.direction);
      streams[reverse] = new(reverse_name, progress.tag.session, 1 - progress.direction);
      streams[key].key = key;
      streams[reverse].key = reverse;
    end
    streams[key].verdict = progress.tag.verdict;
    streams[reverse].verdict = progress.tag.verdict;
    if (taken.error || (progress.inspected && progress.info.malformed != 0))
      return;
    if (progress.dropped_unsolicited) begin
      streams[key].cut_before(layout.seq);
      return;
    end
    streams[key].send(taken.copy(), layout.seq, payload_of(taken, layout), progress.blocked, progress.uncertain);
    if ((layout.flags & TCP_ACK) != 0)
      streams[reverse].reference(layout.ack);
    if (progress.blocked)
      streams[reverse].expect_reply(layout.seq, payload_of(taken, layout), progress.info.cip, progress.uncertain);
  endfunction

  // Records lost to a reset or a power cycle. A session that a block has shifted breaks then, as the
  // interface states, so both its streams are checked up to here and then left.
  // With quiet set the bench has flushed every stream just before, so each must then be complete.
  function automatic void clear_records(bit quiet = 0);
    model.clear_state();
    foreach (streams[key]) begin
      bit [95:0] reverse;
      reverse = {key[47:0], key[95:48]};
      if (streams[key].shifted() || (streams.exists(reverse) && streams[reverse].shifted()))
        streams[key].close(cycle, quiet);
    end
  endfunction

  // A frame that reaches the receiver's stack
  function automatic void stream_output(frame f);
    layout_t layout;
    bit [95:0] key;
    if (f.error)
      return;
    layout = frame_builder::parse(f);
    if (!layout.tcp)
      return;
    key = stream_key(f, layout, 0);
    if (streams.exists(key))
      streams[key].receive(layout.seq, payload_of(f, layout));
  endfunction

  // A segment sent again: by the session's endpoint with its latest ACK, else as first sent
  function automatic void stream_resend(tcp_stream stream, bit [31:0] seq);
    int session;
    bit [95:0] forward;
    session = stream.session;
    if (client.exists(session)) begin
      flow_t flow;
      flow = client[session].flow;
      forward = {flow.client_ip, flow.client_port, flow.server_ip, flow.server_port};
    end
    if (client.exists(session) && (stream.key == forward || stream.key == {forward[47:0], forward[95:48]})) begin
      tcp_endpoint sender;
      sender = stream.key == forward ? client[session] : server[session];
      send(stream.direction, sender.resend(seq, stream.segments[seq], sender.receive_next), 9'(session), stream.verdict,
           session[1:0]);
    end else begin
      send(stream.direction, stream.originals[seq].copy(), 9'(session), stream.verdict, stream.originals[seq].port);
    end
  endfunction

  // The endpoints send again what the receiving side has not taken, and acknowledge what they hold, as a
  // TCP stack does on its timer, until every stream is complete or nothing is left to send
  task automatic stream_flush();
    for (int round = 0; round < 4; round++) begin
      int resent;
      int touched[int];
      resent = 0;
      foreach (streams[key]) begin
        tcp_stream stream;
        stream = streams[key];
        if (stream.closed || stream.errors > 0 || stream.compare() != "" || stream.complete)
          continue;
        if (stream.missing_data) begin
          foreach (stream.segments[seq]) begin
            if ($signed(seq - stream.missing_from) >= 0) begin
              if (model.trace)
                $display("%0d stream: %s, segment at %08x sent again", cycle, stream.name, seq);
              stream_resend(stream, seq);
              resent++;
            end
          end
        end
        foreach (stream.unanswered[index]) begin
          bit [95:0] reverse;
          reverse = {key[47:0], key[95:48]};
          if (streams.exists(reverse) && streams[reverse].segments.exists(stream.unanswered[index])) begin
            if (model.trace)
              $display("%0d stream: %s, blocked request at %08x sent again", cycle, stream.name, stream.unanswered[index]);
            stream_resend(streams[reverse], stream.unanswered[index]);
            resent++;
          end
        end
        touched[stream.session] = 1;
      end
      if (resent == 0)
        break;
      quiesce(20000);
      foreach (touched[session]) begin
        if (client.exists(session)) begin
          client_send(session, client[session].acknowledge(client[session].receive_next));
          server_send(session, server[session].acknowledge(server[session].receive_next));
        end
      end
      quiesce(20000);
    end
  endtask

  function automatic void report_streams();
    int checked;
    longint bytes;
    checked = 0;
    bytes = 0;
    foreach (streams[key]) begin
      tcp_stream stream;
      string text;
      stream = streams[key];
      if (!stream.started)
        continue;
      if (stream.cut && model.trace)
        $display("stream: %s ends at %08x, where an unsolicited response was dropped", stream.name, stream.cut_at);
      if (stream.closed && stream.errors == 0) begin
        $display("stream: %s followed until its records were lost with a shift at cycle %0d", stream.name,
                 stream.closed_at);
        continue;
      end
      checked++;
      bytes += stream.delivered.size();
      if (stream.errors > 0) begin
        fail(stream.first_error);
        continue;
      end
      text = stream.compare();
      if (text != "")
        fail($sformatf("stream: %s, %s", stream.name, text));
      else if (stream.holds_gap())
        fail($sformatf("stream: %s, bytes held beyond a gap at %08x (byte %0d)", stream.name, stream.receive_next,
                       stream.offset(stream.receive_next)));
      else if (stream.missing_data)
        fail($sformatf("stream: %s, delivered stream ends at %08x (byte %0d) short of the sender's byte at %08x",
                       stream.name, stream.receive_next, stream.offset(stream.receive_next), stream.missing_from));
      else if (stream.unanswered.size() > 0)
        fail($sformatf("stream: %s, no reply to the blocked request at %08x reached it", stream.name,
                       stream.unanswered[0]));
    end
    $display("stream: %0d streams checked, %0d bytes delivered", checked, bytes);
    if (checked == 0)
      fail("stream: no inspected connection was checked");
  endfunction

  function automatic void report_endpoints();
    foreach (client[session]) begin
      if (client[session].errors > 0)
        fail(client[session].last_error);
      if (server[session].errors > 0)
        fail(server[session].last_error);
      if (client[session].has_hole())
        fail($sformatf("client of session %0d holds data beyond a hole at %08x", session, client[session].receive_next));
      if (server[session].has_hole())
        fail($sformatf("server of session %0d holds data beyond a hole at %08x", session, server[session].receive_next));
    end
  endfunction

  // BENCH COMMANDS
  // Long tasks run in one worker process, so that each call site stays small.
  typedef enum int {COMMAND_QUIESCE, COMMAND_COUNTERS, COMMAND_WRITE, COMMAND_READ} command_kind_t;

  typedef struct {
    command_kind_t kind;
    bit [11:0] address;
    bit [31:0] data;
    bit [3:0] strobe;
    int order;
    int limit;
  } command_t;

  command_t commands[$];
  int commands_issued = 0;
  int commands_done = 0;
  bit [31:0] command_data = 0;

  task automatic run_command(command_kind_t kind, bit [11:0] address = 0, bit [31:0] data = 0,
                             bit [3:0] strobe = 4'hf, int order = 0, int limit = 0);
    command_t command;
    int ticket;
    command.kind = kind;
    command.address = address;
    command.data = data;
    command.strobe = strobe;
    command.order = order;
    command.limit = limit;
    commands.push_back(command);
    ticket = ++commands_issued;
    while (commands_done < ticket)
      @(posedge clk);
  endtask

  initial begin
    forever begin
      command_t command;
      bit [1:0] response;
      while (commands.size() == 0)
        @(posedge clk);
      command = commands[0];
      case (command.kind)
        COMMAND_QUIESCE: do_quiesce(command.limit);
        COMMAND_COUNTERS: do_check_counters();
        COMMAND_WRITE: begin
          u_axil.write(command.address, command.data, response, command.strobe, command.order);
          if (response != 2'b00)
            fail($sformatf("write of %03x answered %0d", command.address, response));
        end
        default: begin
          u_axil.read(command.address, command_data, response);
          if (response != 2'b00)
            fail($sformatf("read of %03x answered %0d", command.address, response));
        end
      endcase
      void'(commands.pop_front());
      commands_done++;
    end
  end

  task automatic quiesce(int limit);
    run_command(COMMAND_QUIESCE, 0, 0, 4'hf, 0, limit);
  endtask

  task automatic check_counters();
    run_command(COMMAND_COUNTERS);
  endtask

  // REGISTER ACCESS
  task automatic reg_write(bit [11:0] address, bit [31:0] data, bit [3:0] strobe = 4'hf, int order = 0);
    run_command(COMMAND_WRITE, address, data, strobe, order);
  endtask

  task automatic reg_read(bit [11:0] address, output bit [31:0] data);
    run_command(COMMAND_READ, address);
    data = command_data;
  endtask

  task automatic reg_expect(bit [11:0] address, bit [31:0] expected, bit [31:0] mask = 32'hffff_ffff);
    bit [31:0] data;
    reg_read(address, data);
    if ((data & mask) != (expected & mask))
      fail($sformatf("register %03x reads %08x, expected %08x under mask %08x", address, data, expected, mask));
  endtask

  task automatic set_ctrl(bit [31:0] value);
    reg_write(REG_CTRL, value);
    model.modbus_enable = value[0];
    model.cip_enable = value[1];
    model.block_other = value[2];
    model.drop_unsolicited = value[3];
  endtask

  // Reply fields, known to the model
  task automatic set_reply_field(bit [11:0] address, bit [31:0] value);
    reg_write(address, value);
    case (address)
      REG_MB_EXC_CODE: model.exception_code = value[7:0];
      REG_CIP_STATUS: model.cip_status = value[7:0];
      default: model.tcp_window = value[15:0];
    endcase
  endtask

  task automatic set_age_tick(int value);
    reg_write(REG_AGE_TICK, value);
    model.age_tick = value;
  endtask

  // Counters of both directions against the model, then cleared
  task automatic do_check_counters();
    bit [31:0] value;
    bit [1:0] response;
    do_quiesce(20000);
    service();
    model.age_all(cycle);
    for (int direction = 0; direction < 2; direction++) begin
      for (int index = 0; index < 16; index++) begin
        u_axil.read((direction == RX ? REG_COUNTERS_RX : REG_COUNTERS_TX) + 12'(4 * index), value, response);
        if ($test$plusargs("show_counters"))
          $display("%s counter %0d (%s) reads %0d, model %0d to %0d", direction == RX ? "rx" : "tx", index,
                   counter_names[index], value, model.counter_low[direction][index], model.counter_high[direction][index]);
        model.compare_counter(direction, index, value, counter_names[index]);
      end
    end
    u_axil.read(REG_COUNTERS_RX + 12'(4 * FRAMES), value, response);
    if (value != model.counter_high[RX][FRAMES] && model.counter_low[RX][FRAMES] == model.counter_high[RX][FRAMES])
      fail($sformatf("rx FRAMES changed from %0d to %0d on a second read", model.counter_high[RX][FRAMES], value));
    for (int direction = 0; direction < 2; direction++) begin
      for (int index = 0; index < 16; index++) begin
        u_axil.write((direction == RX ? REG_COUNTERS_RX : REG_COUNTERS_TX) + 12'(4 * index),
                     $urandom() | 32'h1, response);
        if (response != 2'b00)
          fail($sformatf("counter write answered %0d", response));
      end
      model.clear_counters(direction);
    end
    for (int direction = 0; direction < 2; direction++) begin
      u_axil.read((direction == RX ? REG_COUNTERS_RX : REG_COUNTERS_TX) + 12'(4 * FRAMES), value, response);
      if (value != 0 && inputs_idle())
        fail($sformatf("%s FRAMES reads %0d after a write of a nonzero value", direction == RX ? "rx" : "tx", value));
    end
  endtask

  // TRAFFIC
  function automatic void send(int direction, frame f, bit [8:0] session, bit [1:0] verdict, bit [1:0] port,
                               int gap = 0);
    f.port = port;
    f.number = next_number[direction];
    next_number[direction]++;
    if (direction == RX) begin
      u_vd_rx_source.push(session, verdict, f.number);
      u_mac_rx_source.push(f, gap);
    end else begin
      u_vd_tx_source.push(session, verdict, f.number);
      u_core_tx_source.push(f, gap);
    end
  endfunction

  function automatic bit inputs_idle();
    return u_mac_rx_source.idle() && u_core_tx_source.idle();
  endfunction

  // Wait until sources are empty and every required frame has left
  task automatic do_quiesce(int limit);
    int cycles;
    int calm;
    cycles = 0;
    calm = 0;
    while (calm < 64) begin
      @(posedge clk);
      #1;
      service();
      if (inputs_idle() && model.outstanding(RX) == 0 && model.outstanding(TX) == 0
          && !u_core_rx_sink.in_frame && !u_mac_tx_sink.in_frame)
        calm++;
      else
        calm = 0;
      if (++cycles > limit) begin
        fail($sformatf("traffic did not drain within %0d cycles (%0d and %0d frames outstanding, %0d and %0d words unsent)",
                       limit, model.outstanding(RX), model.outstanding(TX), u_mac_rx_source.pending_words(),
                       u_core_tx_source.pending_words()));
        return;
      end
    end
  endtask

  task automatic wait_inputs_idle(int limit);
    int cycles;
    cycles = 0;
    while (!inputs_idle()) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail("inputs never took the queued frames");
        return;
      end
    end
  endtask

  task automatic wait_active(logic level, int limit);
    int cycles;
    cycles = 0;
    while (pwr_inspect_active !== level) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail($sformatf("pwr_inspect_active never became %0d", level));
        return;
      end
    end
  endtask

  // Endpoints of one session
  function automatic void open_session(int session, bit [15:0] server_port, bit [1:0] verdict,
                                       int direction = RX, bit vlan = 0);
    flow_t flow;
    flow = frame_builder::make_flow(session, server_port, vlan);
    client[session] = new($sformatf("client %0d", session), flow, 1, 32'h1000_0100 + 32'(session) * 32'h0001_0000,
                          32'h2000_0200 + 32'(session) * 32'h0001_0000);
    server[session] = new($sformatf("server %0d", session), flow, 0, 32'h2000_0200 + 32'(session) * 32'h0001_0000,
                          32'h1000_0100 + 32'(session) * 32'h0001_0000);
    client_direction[session] = direction;
    session_verdict[session] = verdict;
    lose_next[session] = 0;
  endfunction

  function automatic void client_send(int session, frame f, int gap = 0);
    send(client_direction[session], f, session, session_verdict[session], session[1:0], gap);
  endfunction

  function automatic void server_send(int session, frame f, int gap = 0);
    send(1 - client_direction[session], f, session, session_verdict[session], session[1:0], gap);
  endfunction

  task automatic wait_segments(tcp_endpoint endpoint, int count, int limit = 4000);
    int cycles;
    cycles = 0;
    while (endpoint.segments < count) begin
      @(posedge clk);
      if (++cycles > limit) begin
        fail($sformatf("%s waited in vain for segment %0d", endpoint.name, count));
        return;
      end
    end
  endtask

  // Read request, forwarded, and its response
  task automatic exchange_read(int session, bit [15:0] transaction);
    int client_count;
    int server_count;
    client_count = client[session].segments;
    server_count = server[session].segments;
    client_send(session, client[session].send(frame_builder::modbus_read_holding(transaction, 16'h0010, 16'd2)));
    wait_segments(server[session], server_count + 1);
    server_send(session, server[session].send(frame_builder::modbus_read_response(transaction, 2, transaction)));
    wait_segments(client[session], client_count + 1);
  endtask

  // Blocked write answered by an exception reply
  task automatic blocked_write(int session, bit [15:0] transaction);
    int client_count;
    client_count = client[session].segments;
    client_send(session, client[session].send(frame_builder::modbus_write_single(transaction, 16'h0020, transaction)));
    wait_segments(client[session], client_count + 1);
  endtask

  // COMMON START
  task automatic start_up();
    // Power-on reset. The board holds both pins low from power-up and silicon resets on that level, but a
    // simulated flop resets only on a falling edge, and the synchronized resets and the partition's reset
    // come from registers that may start low. The pins therefore start released with test_mode high, which
    // passes rst_n straight to every reset, and fall 100 ps later; test_mode falls while they are held.
    test_mode = 1'b1;
    scan_en = 1'b0;
    scan_in = '0;
    mbist_en = 1'b0;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    #0.1;
    rst_n = 1'b0;
    axil_rst_n = 1'b0;
    #0.1;
    test_mode = 1'b0;
    u_core_rx_sink.name = "core_rx";
    u_mac_tx_sink.name = "mac_tx";
    repeat (8) @(posedge clk);
    #2;
    rst_n = 1'b1;
    axil_rst_n = 1'b1;
    clearing = 1;
    clearing_seen_low = 1;
    wait_active(1'b1, 4000);
    reg_expect(REG_ID, ID_VALUE);
    reg_expect(REG_CTRL, CTRL_DEFAULT);
    reg_expect(REG_STATUS, 32'h3, 32'h7f);
    reg_expect(REG_MB_EXC_CODE, 32'h01);
    reg_expect(REG_CIP_STATUS, 32'h0f);
    reg_expect(REG_TCP_WINDOW, 32'h2000);
    reg_expect(REG_AGE_TICK, 32'h000f_4240);
  endtask

  // TESTS
  // PEAK WORKLOAD
  task automatic test_workload();
    int frames;
    int allowed;
    int answered;
    longint window_start;
    longint window_length;
    int accepted;
    frames = 176;
    allowed = 0;
    answered = 0;
    deliver = 1;
    for (int session = 256; session < 320; session++)
      open_session(session, MODBUS_PORT, VERDICT_MONITOR);
    running += 2;
    fork
      begin
        for (int index = 0; index < frames; index++) begin
          if (index % 2 == 0) begin
            flow_t flow;
            flow = frame_builder::make_flow(index / 2, MODBUS_PORT);
            send(RX, frame_builder::build_tcp(flow, 1, 32'hc0de_0100 + 32'(index), 32'h5a5a_0000,
                               frame_builder::modbus_write_single(16'(index), 16'h0040, 16'(index))),
                 9'(index / 2), VERDICT_ENFORCE, 2'(index % 4));
          end else begin
            int session;
            session = 256 + (allowed % 64);
            allowed++;
            client_send(session, client[session].send(frame_builder::modbus_write_single(16'(index), 16'h0041, 16'(index))));
          end
          while (u_mac_rx_source.pending_words() > 40)
            @(posedge clk);
        end
        running--;
      end
      begin
        while (answered < frames / 2) begin
          @(posedge clk);
          for (int session = 256; session < 320; session++) begin
            while (server[session].payloads.size() > 0) begin
              server_send(session, server[session].send(server[session].payloads.pop_front()));
              answered++;
            end
          end
        end
        running--;
      end
    join_none
    while (u_rx_monitor.frames_taken < 20 && cycle < 4000)
      @(posedge clk);
    window_start = cycle;
    window_length = 17 * 120;
    accepted = u_rx_monitor.frames_taken;
    while (cycle < window_start + window_length)
      @(posedge clk);
    accepted = u_rx_monitor.frames_taken - accepted;
    $display("FIGURE rx_frames_per_kcycle %0.2f", 1000.0 * accepted / window_length);
    if (1000.0 * accepted / window_length < 47.6)
      fail($sformatf("%0d frames taken in %0d cycles, below 47.6 per 1000", accepted, window_length));
    wait_inputs_idle(20000);
    while (answered < frames / 2 && cycle < window_start + 20000)
      @(posedge clk);
    check_counters();
    model.final_check();
    if (model.missing_deferrable[TX] > 0)
      $display("workload: %0d replies deferred", model.missing_deferrable[TX]);
  endtask

  // TABLE OPERATION RATE
  task automatic test_table_rate();
    int requests;
    int answered;
    longint taken_at[$];
    longint window_start;
    longint window_length;
    int inserts;
    int match_count;
    requests = 240;
    answered = 0;
    set_ctrl(CTRL_DEFAULT | CTRL_DROP_UNSOLICITED);
    // The shortest sweep period keeps a sweep step in every 16 cycles during the burst
    set_age_tick(100);
    deliver = 1;
    for (int session = 0; session < 64; session++)
      open_session(session, MODBUS_PORT, VERDICT_MONITOR);
    running += 2;
    fork
      begin
        for (int index = 0; index < requests; index++) begin
          int session;
          bytes_t empty;
          session = index % 64;
          client_send(session, frame_builder::build_tcp(client[session].flow, 1, client[session].send_next, client[session].receive_next,
                                         frame_builder::modbus_adu(16'(index), 8'h01, 8'd7, empty), TCP_ACK | TCP_PSH, 0, 0,
                                         16'h4000, -1, -1, 0, 16'hfaf0, 64));
          client[session].send_next += 8;
          while (u_mac_rx_source.pending_words() > 48)
            @(posedge clk);
        end
        running--;
      end
      begin
        while (answered < requests) begin
          @(posedge clk);
          for (int session = 0; session < 64; session++) begin
            while (server[session].payloads.size() > 0) begin
              bytes_t request;
              bytes_t status;
              request = server[session].payloads.pop_front();
              status.push_back(8'h5a);
              server_send(session, frame_builder::build_tcp(server[session].flow, 0, server[session].send_next,
                                             server[session].receive_next,
                                             frame_builder::modbus_adu({request[0], request[1]}, 8'h01, 8'd7, status),
                                             TCP_ACK | TCP_PSH, 0, 0, 16'h4000, -1, -1, 0, 16'hfaf0, 64));
              server[session].send_next += 9;
              answered++;
            end
          end
        end
        running--;
      end
    join_none
    while (u_mac_tx_sink.first_cycle.size() + output_first[TX].size() < 40 && cycle < 20000)
      @(posedge clk);
    repeat (64) @(posedge clk);
    window_start = cycle;
    window_length = 16 * 40;
    repeat (window_length) @(posedge clk);
    wait_inputs_idle(20000);
    while (answered < requests && cycle < window_start + 20000)
      @(posedge clk);
    quiesce(20000);
    inserts = 0;
    match_count = 0;
    foreach (output_first[RX][index])
      inserts += output_first[RX][index] >= window_start && output_first[RX][index] < window_start + window_length;
    foreach (output_first[TX][index])
      match_count += output_first[TX][index] >= window_start && output_first[TX][index] < window_start + window_length;
    $display("FIGURE table_inserts_per_kcycle %0.2f", 1000.0 * inserts / window_length);
    $display("FIGURE table_matches_per_kcycle %0.2f", 1000.0 * match_count / window_length);
    if (1000.0 * inserts / window_length < 62.5 || 1000.0 * match_count / window_length < 62.5)
      fail($sformatf("table took %0d inserts and %0d matches in %0d cycles, below one each 16 cycles",
                     inserts, match_count, window_length));
    check_counters();
  endtask

  // Background traffic: allowed reads, blocked writes on fresh sessions, verdict-only frames. Every inspected
  // session keeps one verdict and a contiguous stream, since a segment that starts after nxt is dropped.
  int fresh_session = 0;
  bit [31:0] background_seq[int];

  function automatic bit [31:0] background_next(int session, bit [31:0] base, int length);
    bit [31:0] seq;
    if (!background_seq.exists(session))
      background_seq[session] = base;
    seq = background_seq[session];
    background_seq[session] += length;
    return seq;
  endfunction

  function automatic void background_frame(int index, bit allow_blocked = 1);
    int kind;
    int session;
    flow_t flow;
    bytes_t payload;
    kind = $urandom_range(3);
    if (!allow_blocked && kind == 1)
      kind = 0;
    case (kind)
      0: begin
        session = 400 + index % 32;
        flow = frame_builder::make_flow(session, MODBUS_PORT);
        payload = frame_builder::modbus_read_holding(16'(index), 16'h0001, 16'd1);
        send(RX, frame_builder::build_tcp(flow, 1, background_next(session, 32'h3000_0100, payload.size()), 32'h4000_0100,
                                          payload),
             9'(session), VERDICT_MONITOR, 2'(index % 4));
      end
      1: begin
        fresh_session = (fresh_session + 1) % 200;
        flow = frame_builder::make_flow(fresh_session, MODBUS_PORT);
        send(RX, frame_builder::build_tcp(flow, 1, 32'hc0de_0100 + 32'(index), 32'h5a5a_0000,
                           frame_builder::modbus_write_single(16'(index), 16'h0040, 16'(index))),
             9'(fresh_session), VERDICT_ENFORCE, 2'(index % 4));
      end
      2: begin
        flow = frame_builder::make_flow(440 + index % 8, 16'd80);
        send(RX, frame_builder::build_tcp(flow, 1, 32'h5000_0000 + 32'(index * 100), 32'h6000_0000,
                           frame_builder::modbus_read_holding(16'(index), 16'h0001, 16'(index))),
             9'(440 + index % 8), $urandom_range(1) ? VERDICT_FORWARD : VERDICT_DROP, 2'(index % 4));
      end
      default: begin
        send(RX, frame_builder::build_other(index, 16'h0806, 60 + 4 * $urandom_range(8)), 9'(450), VERDICT_FORWARD, 2'(index % 4));
      end
    endcase
    session = index % 3 == 0 ? 476 + index % 4 : 460 + index % 16;
    flow = frame_builder::make_flow(session, 16'd443);
    payload = frame_builder::modbus_read_response(16'(index), 8, index);
    send(TX, frame_builder::build_tcp(flow, 0, background_next(session, 32'h7000_0100, payload.size()), 32'h7100_0100,
                                      payload),
         9'(session), index % 3 == 0 ? VERDICT_FORWARD : VERDICT_MONITOR, 2'(index % 4));
  endfunction

  task automatic start_background(int count, int pace);
    running++;
    fork
      begin
        run_background(count, pace);
        running--;
      end
    join_none
  endtask

  task automatic wait_running();
    while (running > 0 && cycle < watchdog_cycles)
      @(posedge clk);
  endtask

  task automatic run_background(int count, int pace);
    for (int index = 0; index < count; index++) begin
      background_frame(index + 1000 * seed);
      repeat ($urandom_range(pace)) @(posedge clk);
      while (u_mac_rx_source.pending_words() > 60)
        @(posedge clk);
    end
  endtask

  // RESETS, EACH ALONE
  task automatic test_resets();
    bit [31:0] value;
    bit [1:0] response;
    flow_t flow;
    int strays;
    int matched;

    // rst_n alone in the middle of a quiet frame: its rest is discarded, and the next frame is paired with
    // its own tag, a DROP, so that a frame paired with a stale tag or the cut frame's rest would show
    flow = frame_builder::make_flow(304, MODBUS_PORT);
    send(RX, frame_builder::build_tcp(flow, 1, 32'h1111_0100, 32'h2222_0000, frame_builder::modbus_read_holding(16'h0c01, 16'h1, 16'd1)),
         9'd304, VERDICT_FORWARD, 2'd1);
    // The frame is looked at only once the monitor holds one, as a compiler may evaluate both operands
    forever begin
      if (u_rx_monitor.in_frame && u_rx_monitor.current != null)
        if (u_rx_monitor.current.data.size() >= 24)
          break;
      @(posedge clk);
    end
    #2;
    service();
    strays = u_rx_monitor.stray_words;
    rst_n = 1'b0;
    model.drop_all_expectations();
    clear_records();
    model.clear_counters(RX);
    model.clear_counters(TX);
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    clearing = 1;
    clearing_seen_low = 1;
    repeat (2) @(posedge clk);
    send(RX, frame_builder::build_tcp(flow, 1, 32'h1111_010c, 32'h2222_0000, frame_builder::modbus_read_holding(16'h0c02, 16'h1, 16'd1)),
         9'd304, VERDICT_DROP, 2'd2);
    send(RX, frame_builder::build_tcp(flow, 1, 32'h1111_0118, 32'h2222_0000, frame_builder::modbus_read_holding(16'h0c03, 16'h1, 16'd1)),
         9'd304, VERDICT_FORWARD, 2'd3);
    quiesce(20000);
    if (u_rx_monitor.stray_words == strays)
      fail("the rest of the frame cut by rst_n was never offered");
    expect_value("frames on core_rx after the cut frame", model.matched_frames[RX], 1);
    check_counters();
    // rst_n in mid-frame, with tags taken ahead
    start_background(60, 6);
    repeat (300) @(posedge clk);
    while (!(mac_rx_tvalid && mac_rx_tready && !mac_rx_tuser[3]))
      @(posedge clk);
    #2;
    service();
    rst_n = 1'b0;
    model.drop_all_expectations();
    clear_records();
    model.clear_counters(RX);
    model.clear_counters(TX);
    repeat (5) @(posedge clk);
    #2;
    rst_n = 1'b1;
    clearing = 1;
    clearing_seen_low = 1;
    wait_running();
    quiesce(20000);
    check_counters();

    // Blocked write offered in the first cycle after rst_n
    #2;
    rst_n = 1'b0;
    clear_records();
    model.clear_counters(RX);
    model.clear_counters(TX);
    repeat (4) @(posedge clk);
    #2;
    rst_n = 1'b1;
    clearing = 1;
    clearing_seen_low = 1;
    flow = frame_builder::make_flow(300, MODBUS_PORT);
    send(RX, frame_builder::build_tcp(flow, 1, 32'h1111_0100, 32'h2222_0000, frame_builder::modbus_write_single(16'h0bad, 16'h0001, 16'h0002)),
         9'd300, VERDICT_ENFORCE, 2'd1);
    quiesce(20000);
    if (model.matched_frames[RX] > 0 && core_rx_tvalid)
      fail("frame on core_rx after the blocked write");
    check_counters();

    // axil_rst_n alone in mid-traffic, with a read in its first cycle. A reply built near the reset
    // may carry the written fields or the reset values.
    set_reply_field(REG_MB_EXC_CODE, 32'h04);
    set_reply_field(REG_TCP_WINDOW, 32'h1234);
    set_ctrl(CTRL_DEFAULT | CTRL_BLOCK_OTHER);
    flow = frame_builder::make_flow(303, MODBUS_PORT);
    send(RX, frame_builder::build_tcp(flow, 1, 32'h1111_0100, 32'h2222_0000, frame_builder::modbus_write_single(16'h0bb0, 16'h0001, 16'h0002)),
         9'd303, VERDICT_ENFORCE, 2'd0);
    quiesce(4000);
    model.alternate_exception_code = 8'h01;
    model.alternate_cip_status = 8'h0f;
    model.alternate_tcp_window = 16'h2000;
    model.config_uncertain = 1;
    start_background(30, 4);
    repeat (200) @(posedge axil_clk);
    #2;
    axil_rst_n = 1'b0;
    repeat (3) @(posedge axil_clk);
    #2;
    axil_rst_n = 1'b1;
    u_axil.read(REG_ID, value, response);
    if (value != ID_VALUE || response != 0)
      fail($sformatf("first read after axil_rst_n returned %08x, response %0d", value, response));
    repeat (64) @(posedge clk);
    service();
    model.set_defaults();
    model.config_uncertain = 0;
    wait_running();
    quiesce(20000);
    reg_expect(REG_CTRL, CTRL_DEFAULT);
    reg_expect(REG_MB_EXC_CODE, 32'h01);
    reg_expect(REG_TCP_WINDOW, 32'h2000);
    flow = frame_builder::make_flow(301, MODBUS_PORT);
    send(RX, frame_builder::build_tcp(flow, 1, 32'h1111_0100, 32'h2222_0000, frame_builder::modbus_write_single(16'h0bae, 16'h0001, 16'h0002)),
         9'd301, VERDICT_ENFORCE, 2'd2);
    check_counters();

    // Register slave rules
    u_axil.read(12'h400, value, response);
    if (response != 2'b10 || value != 0)
      fail($sformatf("read outside the map returned %08x, response %0d", value, response));
    u_axil.write(12'h404, 32'h1, response);
    if (response != 2'b10)
      fail($sformatf("write outside the map answered %0d", response));
    reg_write(REG_TCP_WINDOW, 32'h0000_abcd, 4'b0001, 1);
    reg_expect(REG_TCP_WINDOW, 32'h0000_20cd);
    reg_write(REG_TCP_WINDOW, 32'h0000_2000, 4'hf, 2);
    reg_expect(REG_TCP_WINDOW + 12'h2, 32'h0000_2000);
    reg_write(REG_AGE_TICK, 32'h005a_a5a5, 4'hf, 2);
    reg_expect(REG_AGE_TICK, 32'h005a_a5a5);
    reg_write(REG_AGE_TICK, 32'h00a5_5a5a, 4'hf, 1);
    reg_expect(REG_AGE_TICK, 32'h00a5_5a5a);
    // an address or data bus that changes once its handshake is done changes nothing
    u_axil.change_after_handshake = 1;
    reg_write(REG_AGE_TICK, 32'h0012_3456, 4'hf, 1);
    reg_expect(REG_AGE_TICK, 32'h0012_3456);
    reg_write(REG_AGE_TICK, 32'h0065_4321, 4'hf, 2);
    reg_expect(REG_AGE_TICK, 32'h0065_4321);
    u_axil.change_after_handshake = 0;
    reg_write(REG_AGE_TICK, 32'h000f_4240);

    // Partition reset in mid-traffic
    start_background(60, 6);
    repeat (250) @(posedge clk);
    service();
    lost_start = cycle;
    lost_end = -1;
    model.make_pending_optional(RX, 1, 1, RX);
    model.make_pending_optional(TX, 1, 1, TX);
    clearing = 1;
    clearing_seen_low = 0;
    reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_INSPECT_RESET);
    repeat (4) @(posedge axil_clk);
    reg_write(REG_CTRL, CTRL_DEFAULT);
    wait_active(1'b0, 100);
    wait_active(1'b1, 4000);
    clear_records();
    wait_running();
    quiesce(20000);
    check_counters();
    lost_start = -1;
    flow = frame_builder::make_flow(302, MODBUS_PORT);
    send(RX, frame_builder::build_tcp(flow, 1, 32'h1111_0100, 32'h2222_0000, frame_builder::modbus_write_single(16'h0baf, 16'h0001, 16'h0002)),
         9'd302, VERDICT_ENFORCE, 2'd3);
    check_counters();

    // rst_n with only the last word of a frame left: that word alone is discarded, and the next frame, its
    // tag in hand and the buffers empty, is taken from the next cycle on
    flow = frame_builder::make_flow(305, MODBUS_PORT);
    send(RX, frame_builder::build_tcp(flow, 1, 32'h1111_0100, 32'h2222_0000, frame_builder::modbus_read_holding(16'h0c11, 16'h1, 16'd1)),
         9'd305, VERDICT_FORWARD, 2'd1);
    do begin
      @(posedge clk);
      #2;
    end while (!(u_rx_monitor.in_frame && u_mac_rx_source.pending_words() == 1));
    service();
    strays = u_rx_monitor.stray_words;
    rst_n = 1'b0;
    model.drop_all_expectations();
    clear_records();
    model.clear_counters(RX);
    model.clear_counters(TX);
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    clearing = 1;
    clearing_seen_low = 1;
    matched = model.matched_frames[RX];
    send(RX, frame_builder::build_tcp(flow, 1, 32'h1111_010c, 32'h2222_0000, frame_builder::modbus_read_holding(16'h0c12, 16'h1, 16'd1)),
         9'd305, VERDICT_FORWARD, 2'd2);
    quiesce(20000);
    if (u_rx_monitor.stray_words != strays + 1)
      fail($sformatf("%0d words taken without a frame start after rst_n, expected 1", u_rx_monitor.stray_words - strays));
    else if (u_rx_monitor.last_first_cycle != u_rx_monitor.last_stray_cycle + 1)
      fail($sformatf("the first word after the discarded word was taken %0d cycles after it, with its tag in hand",
                     u_rx_monitor.last_first_cycle - u_rx_monitor.last_stray_cycle));
    expect_value("frames on core_rx after the cut frame's last word", model.matched_frames[RX] - matched, 1);
    check_counters();
  endtask

  // PARTITION RESET WHILE A REPLY IS HELD
  // Every output of the block, watched around a partition reset
  bit watch_outputs = 0;

  always @(posedge clk) begin
    if (watch_outputs && $isunknown({mac_tx_tvalid, mac_tx_tdata, mac_tx_tkeep, mac_tx_tlast, mac_tx_tuser,
                                     core_rx_tvalid, core_rx_tdata, core_rx_tkeep, core_rx_tlast, core_rx_tuser,
                                     mac_rx_tready, core_tx_tready, vd_rx_ready, vd_tx_ready, axil_awready,
                                     axil_wready, axil_bvalid, axil_bresp, axil_arready, axil_rvalid, axil_rdata,
                                     axil_rresp, pwr_rail_release, pwr_inspect_active, scan_out, mbist_done,
                                     mbist_fail})) begin
      fail("an output is unknown around the partition's reset");
      watch_outputs = 0;
    end
  end

  // Replies still due when a reset comes, by number. The model counts REPLIES when it allocates a reply,
  // and the interface counts a reply when it is sent.
  bit due_replies[int];

  function automatic void note_due_replies();
    due_replies.delete();
    for (int direction = RX; direction <= TX; direction++) begin
      foreach (model.reply_queue[direction][index]) begin
        if (!model.reply_queue[direction][index].optional)
          due_replies[model.reply_queue[direction][index].reply_id] = 1;
      end
    end
  endfunction

  // Replies that the reset lost, once the outputs are quiet: they hold no slot in the model and are not
  // counted as sent
  function automatic void forget_lost_replies();
    for (int direction = RX; direction <= TX; direction++) begin
      for (int index = model.reply_queue[direction].size() - 1; index >= 0; index--) begin
        expectation_t lost;
        lost = model.reply_queue[direction][index];
        if (!lost.optional)
          continue;
        if (due_replies.exists(lost.reply_id)) begin
          model.counter_low[direction][REPLIES]--;
          model.counter_high[direction][REPLIES]--;
        end
        model.note_missing(direction, lost);
        model.reply_queue[direction].delete(index);
      end
    end
    due_replies.delete();
  endfunction

  // The client's blocked write W takes pass 1 while the server's long response F is in flight, so W's reply
  // is held until F's pass 2, and the client's read R right behind W reaches the server with W's bytes
  // removed. The partition's reset comes before F ends. The session's records are lost with a shift, so
  // its streams are checked up to the reset and then left. The held reply's slot frees with the reset:
  // two blocked writes of new sessions, sent back to back from the same side, are both answered. Every
  // output of the block stays known throughout. Clients on both sides.
  task automatic test_held_reply_reset();
    int session;
    int count;
    int server_count;
    int held;
    int unsent;
    int replies;
    longint reset_cycle;
    frame long_response;
    deliver = 1;
    for (int side = RX; side <= TX; side++) begin
      session = 320 + side;
      open_session(session, MODBUS_PORT, VERDICT_ENFORCE, side);
      server[session].drop_beyond = 1;
      exchange_read(session, 16'h0d00);
      server_count = server[session].segments;
      client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0d01, 16'h0010, 16'd125)));
      wait_segments(server[session], server_count + 1);
      server_send(session, server[session].acknowledge(server[session].receive_next));
      quiesce(4000);

      // F of 79 words, W 5 cycles later and R right behind W
      long_response = server[session].send(frame_builder::modbus_read_response(16'h0d01, 125, 16));
      count = client[session].segments;
      server_count = server[session].segments;
      held = model.waits;
      server_send(session, long_response);
      client_send(session, client[session].send(frame_builder::modbus_write_single(16'h0d02, 16'h0040, 16'h0d0d)),
                  5);
      client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0d03, 16'h0030, 16'd2)));
      wait_segments(server[session], server_count + 1, 200);

      // partition reset with F's last words still at the input
      service();
      replies = model.matched_replies[1 - side];
      watch_outputs = 1;
      lost_start = cycle;
      lost_end = -1;
      note_due_replies();
      model.make_pending_optional(RX, 1, 1, RX);
      model.make_pending_optional(TX, 1, 1, TX);
      clearing = 1;
      clearing_seen_low = 0;
      reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_INSPECT_RESET);
      wait_active(1'b0, 100);
      reset_cycle = cycle;
      unsent = side == RX ? u_core_tx_source.pending_words() : u_mac_rx_source.pending_words();
      if (model.waits == held || unsent == 0 || client[session].segments != count)
        fail($sformatf("held reply reset: session %0d, the case was not built (reply held %0d, words of F unsent %0d, segments at the client %0d)",
                       session, model.waits != held, unsent, client[session].segments - count));
      repeat (4) @(posedge axil_clk);
      reg_write(REG_CTRL, CTRL_DEFAULT);
      wait_active(1'b1, 4000);
      clear_records();
      quiesce(20000);
      watch_outputs = 0;
      lost_start = -1;
      forget_lost_replies();
      $display("held reply reset: session %0d, reset at cycle %0d with %0d words of F unsent, %0d replies left after it",
               session, reset_cycle, unsent, model.matched_replies[1 - side] - replies);
      check_counters();

      // both reply slots free: blocked writes of two new sessions, back to back
      for (int index = 0; index < 2; index++)
        open_session(324 + 2 * side + index, MODBUS_PORT, VERDICT_ENFORCE, side);
      for (int index = 0; index < 2; index++)
        client_send(324 + 2 * side + index,
                    client[324 + 2 * side + index].send(frame_builder::modbus_write_single(16'h0d10, 16'h0040, 16'(index))));
      for (int index = 0; index < 2; index++)
        wait_segments(client[324 + 2 * side + index], 1);
      quiesce(4000);
      check_counters();
    end
  endtask

  // CONFIGURATION RESET AT AXIL_CLK EDGES
  // rst_n alone for a number of clk cycles, with the bench's view of the lost traffic
  task automatic pulse_rst_n(int cycles);
    service();
    rst_n = 1'b0;
    model.drop_all_expectations();
    clear_records();
    model.clear_counters(RX);
    model.clear_counters(TX);
    repeat (cycles) @(posedge clk);
    #2;
    rst_n = 1'b1;
    clearing = 1;
    clearing_seen_low = 1;
  endtask

  // pwr_rail_release must stay low while the domain is on and no bypass is requested
  bit watch_release = 0;

  always @(posedge clk) begin
    if (watch_release && pwr_rail_release !== 1'b0) begin
      fail("pwr_rail_release rose with no bypass request");
      watch_release = 0;
    end
  end

  // axil_rst_n falls at three points of one axil_clk cycle while CTRL.INSPECT_RESET holds the partition in
  // reset. CTRL changes only at an axil_clk edge, so the power sequence leaves PRESET in the same cycle for
  // every point, and inspection resumes at the same time after that edge.
  task automatic test_axil_reset_edges();
    real offsets[3] = '{0.1, 7.9, 15.9};
    longint resumed[3];
    realtime start;
    bit [31:0] value;
    bit [1:0] response;
    int session;

    deliver = 1;
    quiesce(4000);
    watch_release = 1;
    for (int index = 0; index < 3; index++) begin
      reg_write(REG_MB_EXC_CODE, 32'h04);
      reg_write(REG_CIP_STATUS, 32'h08);
      reg_write(REG_TCP_WINDOW, 32'h1234);
      reg_write(REG_AGE_TICK, 32'h0001_0000);
      clearing = 1;
      clearing_seen_low = 0;
      reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_BLOCK_OTHER | CTRL_INSPECT_RESET);
      wait_active(1'b0, 100);
      repeat (8) @(posedge axil_clk);
      start = $realtime;
      #(offsets[index]);
      axil_rst_n = 1'b0;
      repeat (3) @(posedge axil_clk);
      #2;
      axil_rst_n = 1'b1;
      model.set_defaults();
      wait_active(1'b1, 4000);
      resumed[index] = longint'(($realtime - start) / period_ns);
      clear_records();
      $display("axil_rst_n %0.1f ns after an axil_clk edge: inspection resumed %0d clk cycles after that edge",
               offsets[index], resumed[index]);
      if (resumed[index] != resumed[0])
        fail($sformatf("axil_rst_n %0.1f ns after an axil_clk edge: inspection resumed %0d clk cycles after that edge, %0d for %0.1f ns",
                       offsets[index], resumed[index], resumed[0], offsets[0]));
      reg_expect(REG_STATUS, 32'h3, 32'h7f);
      reg_expect(REG_CTRL, CTRL_DEFAULT);
      reg_expect(REG_MB_EXC_CODE, 32'h01);
      reg_expect(REG_CIP_STATUS, 32'h0f);
      reg_expect(REG_TCP_WINDOW, 32'h2000);
      reg_expect(REG_AGE_TICK, 32'h000f_4240);
    end
    watch_release = 0;

    // A counter clear whose write completes 4 ns before axil_rst_n falls is carried out whole
    session = 330;
    open_session(session, MODBUS_PORT, VERDICT_ENFORCE);
    exchange_read(session, 16'h0e00);
    quiesce(4000);
    u_axil.read(REG_COUNTERS_RX + 12'(4 * FRAMES), value, response);
    if (value == 0)
      fail("the counter clear under axil_rst_n: rx FRAMES is 0 before the clear");
    u_axil.write_request(REG_COUNTERS_RX + 12'(4 * FRAMES), 32'h1);
    if (axil_bvalid !== 1'b1)
      @(posedge axil_bvalid);
    #4;
    axil_rst_n = 1'b0;
    repeat (3) @(posedge axil_clk);
    #2;
    axil_rst_n = 1'b1;
    model.counter_low[RX][FRAMES] = 0;
    model.counter_high[RX][FRAMES] = 0;
    u_axil.read(REG_COUNTERS_RX + 12'(4 * FRAMES), value, response);
    if (value != 0)
      fail($sformatf("rx FRAMES reads %0d after a clear that completed before axil_rst_n fell", value));
    check_counters();
  endtask

  // SHORT AXIL_RST_N PULSES
  // A 4 ns pulse between two axil_clk edges or across one returns the slave and the configuration
  // registers to their reset values and drops a held write response. A write offered at the first edge
  // after the pulse is carried out.
  task automatic test_axil_short_reset();
    real offsets[2] = '{4.0, 14.0};
    bit [1:0] response;
    int high;

    deliver = 1;
    quiesce(4000);
    foreach (offsets[index]) begin
      set_reply_field(REG_MB_EXC_CODE, 32'h04);
      set_reply_field(REG_CIP_STATUS, 32'h08);
      set_reply_field(REG_TCP_WINDOW, 32'h1234);
      set_age_tick(32'h0001_0000);
      set_ctrl(CTRL_DEFAULT | CTRL_BLOCK_OTHER);
      @(posedge axil_clk);
      #(offsets[index]);
      axil_rst_n = 1'b0;
      #4;
      axil_rst_n = 1'b1;
      model.set_defaults();
      u_axil.write(REG_MB_EXC_CODE, 32'h06, response);
      if (response != 2'b00)
        fail($sformatf("write at the first axil_clk edge after a 4 ns axil_rst_n pulse %0.1f ns after an edge: response %0d",
                       offsets[index], response));
      model.exception_code = 8'h06;
      reg_expect(REG_MB_EXC_CODE, 32'h06);
      reg_expect(REG_CTRL, CTRL_DEFAULT);
      reg_expect(REG_CIP_STATUS, 32'h0f);
      reg_expect(REG_TCP_WINDOW, 32'h2000);
      reg_expect(REG_AGE_TICK, 32'h000f_4240);

      // write response held across the pulse
      u_axil.write_request(REG_CIP_STATUS, 32'h08);
      if (axil_bvalid !== 1'b1)
        @(posedge axil_bvalid);
      @(posedge axil_clk);
      #(offsets[index]);
      axil_rst_n = 1'b0;
      #4;
      axil_rst_n = 1'b1;
      model.set_defaults();
      high = 0;
      repeat (8) begin
        @(posedge axil_clk);
        if (axil_bvalid !== 1'b0)
          high++;
      end
      if (high != 0)
        fail($sformatf("bvalid high in %0d of 8 axil_clk cycles after a 4 ns axil_rst_n pulse %0.1f ns after an edge",
                       high, offsets[index]));
      reg_expect(REG_CIP_STATUS, 32'h0f);
      reg_expect(REG_MB_EXC_CODE, 32'h01);
    end

    // frames handled with the reset values
    open_session(392, MODBUS_PORT, VERDICT_ENFORCE);
    exchange_read(392, 16'h0f00);
    blocked_write(392, 16'h0f01);
    quiesce(4000);
    check_counters();
  endtask

  // HELD AXI4-LITE RESPONSES ACROSS RST_N
  // rst_n alone drops the readies only: a response waits for its handshake, a write whose last cycle meets
  // the fall is carried out whole, and a request offered during the reset is taken after it.
  bit watch_rvalid = 0;
  bit watch_bvalid = 0;

  always @(posedge axil_clk) begin
    if (watch_rvalid && axil_rvalid !== 1'b1) begin
      fail("rvalid fell before its handshake");
      watch_rvalid = 0;
    end
    if (watch_bvalid && axil_bvalid !== 1'b1) begin
      fail("bvalid fell before its handshake");
      watch_bvalid = 0;
    end
  end

  task automatic test_axil_held_response();
    real offsets[2] = '{7.9, 15.9};
    bit [11:0] addresses[2] = '{REG_CIP_STATUS, REG_TCP_WINDOW};
    bit [31:0] written[2] = '{32'h0000_00a5, 32'h0000_5a5a};
    bit [31:0] value;
    bit [1:0] response;

    // read of ID held across rst_n, rready 80 clk cycles after rvalid
    deliver = 1;
    quiesce(4000);
    u_axil.read_request(REG_ID);
    if (axil_rvalid !== 1'b1)
      @(posedge axil_rvalid);
    @(posedge clk);
    #1;
    watch_rvalid = 1;
    fork
      u_axil.read_response(40, value, response);
      begin
        repeat (4) @(posedge clk);
        #2;
        pulse_rst_n(8);
      end
    join
    watch_rvalid = 0;
    if (value != ID_VALUE || response != 2'b00)
      fail($sformatf("read of ID held across rst_n returned %08x, response %0d", value, response));
    wait_active(1'b1, 4000);

    // write of MB_EXC_CODE held across rst_n, bready 80 clk cycles after bvalid, with a read offered in reset
    u_axil.write_request(REG_MB_EXC_CODE, 32'h05);
    if (axil_bvalid !== 1'b1)
      @(posedge axil_bvalid);
    @(posedge clk);
    #1;
    watch_bvalid = 1;
    fork
      u_axil.write_response(40, response);
      begin
        repeat (4) @(posedge clk);
        #2;
        fork
          pulse_rst_n(8);
          begin
            repeat (2) @(posedge clk);
            u_axil.read(REG_CTRL, value, response);
            if (value != CTRL_DEFAULT || response != 2'b00)
              fail($sformatf("read of CTRL offered during rst_n returned %08x, response %0d", value, response));
          end
        join
      end
    join
    watch_bvalid = 0;
    if (response != 2'b00)
      fail($sformatf("write of MB_EXC_CODE held across rst_n answered %0d", response));
    model.exception_code = 8'h05;
    reg_expect(REG_MB_EXC_CODE, 32'h05);
    wait_active(1'b1, 4000);

    // rst_n falls in the cycle in which a write reaches its register
    for (int index = 0; index < 2; index++) begin
      u_axil.write_request(addresses[index], written[index]);
      #(offsets[index] - 1.0);
      pulse_rst_n(8);
      u_axil.write_response(0, response);
      if (response != 2'b00)
        fail($sformatf("write of %03x whose last cycle met rst_n answered %0d", addresses[index], response));
      reg_expect(addresses[index], written[index]);
      wait_active(1'b1, 4000);
    end
    set_reply_field(REG_MB_EXC_CODE, 32'h01);
    set_reply_field(REG_CIP_STATUS, 32'h0f);
    set_reply_field(REG_TCP_WINDOW, 32'h2000);
    open_session(331, MODBUS_PORT, VERDICT_ENFORCE);
    exchange_read(331, 16'h0e10);
    quiesce(20000);
    check_counters();
  endtask

  // POWER SEQUENCES WITH TAGS ON EVERY FRAME
  task automatic test_power();
    bit [31:0] value;
    track_uncertain = 1;
    start_background(240, 8);
    repeat (400) @(posedge clk);
    u_power.power_down();
    reg_expect(REG_STATUS, 32'h4, 32'h7);
    repeat (600) @(posedge clk);
    u_power.power_up();
    clear_records();
    repeat (600) @(posedge clk);

    // Rail failure without the handshake
    service();
    lost_start = cycle;
    lost_end = cycle + 40;
    model.make_pending_optional(RX, 1, 1, RX);
    model.make_pending_optional(TX, 1, 1, TX);
    rail_fault_view = 1'b1;
    u_power.rail_failure();
    wait_active(1'b0, 100);
    lost_end = cycle + 8;
    repeat (300) @(posedge clk);
    reg_expect(REG_STATUS, 32'h40, 32'h41);
    u_power.request_bypass(1'b1);
    u_power.wait_release(1'b1, "pwr_rail_release never rose after the rail fault");
    repeat (50) @(posedge clk);
    u_power.power_up();
    clear_records();
    reg_write(REG_FAULT_CLEAR, 32'h1);
    reg_expect(REG_STATUS, 32'h01, 32'h41);
    wait_running();
    quiesce(20000);
    lost_start = -1;
    check_counters();
    track_uncertain = 0;
    for (int index = 0; index < 8; index++)
      background_frame(5000 + index);
    quiesce(20000);
  endtask

  // MALFORMED, FRAGMENTED AND SHORT FRAMES, EACH FOLLOWED AT ONCE BY A NORMAL ONE
  task automatic test_malformed();
    flow_t flow;
    bytes_t adu;
    bytes_t empty;
    frame f;
    flow = frame_builder::make_flow(10, MODBUS_PORT);
    for (int kind = 0; kind < 12; kind++) begin
      case (kind)
        0: begin
          f = frame_builder::build_tcp(flow, 1, 32'h1000_0100, 32'h2000_0100, frame_builder::modbus_write_single(16'h10, 16'h1, 16'h2));
          f.data = f.data[0:59];
        end
        1: f = frame_builder::build_tcp(flow, 1, 32'h1000_0100, 32'h2000_0100, frame_builder::modbus_write_single(16'h11, 16'h1, 16'h2),
                         TCP_ACK | TCP_PSH, 0, 0, 16'h2000);
        2: f = frame_builder::build_tcp(flow, 1, 32'h1000_0100, 32'h2000_0100, frame_builder::modbus_read_holding(16'h12, 16'h1, 16'h2),
                         TCP_ACK | TCP_PSH, 0, 0, 16'h0010);
        3: f = frame_builder::build_tcp(flow, 1, 32'h1000_0100, 32'h2000_0100, frame_builder::modbus_read_holding(16'h13, 16'h1, 16'h2),
                         TCP_ACK | TCP_PSH, 0, 0, 16'h4000, 4);
        4: f = frame_builder::build_tcp(flow, 1, 32'h1000_0100, 32'h2000_0100, frame_builder::modbus_read_holding(16'h14, 16'h1, 16'h2),
                         TCP_ACK | TCP_PSH, 0, 0, 16'h4000, -1, 4);
        5: begin
          adu = frame_builder::modbus_read_holding(16'h15, 16'h1, 16'h2);
          adu[5] = adu[5] + 1;
          f = frame_builder::build_tcp(flow, 1, 32'h1000_0100, 32'h2000_0100, adu);
        end
        6: begin
          adu = frame_builder::modbus_read_holding(16'h16, 16'h1, 16'h2);
          adu[3] = 8'h01;
          f = frame_builder::build_tcp(flow, 1, 32'h1000_0100, 32'h2000_0100, adu);
        end
        7: begin
          adu = frame_builder::modbus_read_holding(16'h17, 16'h1, 16'h2);
          adu = {adu, frame_builder::modbus_write_single(16'h18, 16'h1, 16'h2)};
          f = frame_builder::build_tcp(flow, 1, 32'h1000_0100, 32'h2000_0100, adu);
        end
        8: f = frame_builder::build_tcp(frame_builder::make_flow(11, CIP_PORT), 1, 32'h1000_0100, 32'h2000_0100,
                         frame_builder::cip_unconnected(32'h1234, 64'h1, frame_builder::cip_request_body(8'h4c, 2, 1), 2));
        9: begin
          f = frame_builder::build_tcp(frame_builder::make_flow(12, 16'd80), 1, 32'h1000_0100, 32'h2000_0100, empty, TCP_ACK, 10);
          f.data = f.data[0:59];
        end
        10: f = frame_builder::build_tcp(flow, 1, 32'h1000_0100, 32'h2000_0100, frame_builder::modbus_read_holding(16'h1a, 16'h1, 16'h2),
                          TCP_ACK | TCP_PSH, 0, 0, 16'h2000, -1, -1, 0, 16'hfaf0, 60);
        default: begin
          adu = frame_builder::modbus_read_holding(16'h1b, 16'h1, 16'h2);
          f = frame_builder::build_tcp(flow, 1, 32'h1000_0100, 32'h2000_0100, adu[0:6]);
        end
      endcase
      send(RX, f, 9'(10 + kind), VERDICT_ENFORCE, 2'(kind % 4));
      send(RX, frame_builder::build_tcp(frame_builder::make_flow(40 + kind, MODBUS_PORT), 1, 32'h1000_0100, 32'h2000_0100,
                         frame_builder::modbus_read_holding(16'h20, 16'h1, 16'h2)), 9'(40 + kind), VERDICT_ENFORCE, 2'(kind % 4));
      quiesce(4000);
    end

    // Other frames pass inspected and unchanged
    send(RX, frame_builder::build_other(1, 16'h0806, 64), 9'd60, VERDICT_ENFORCE, 2'd0);
    send(RX, frame_builder::build_other(2, 16'h0800, 72), 9'd61, VERDICT_MONITOR, 2'd1);
    send(RX, frame_builder::build_tcp(frame_builder::make_flow(62, 16'd80, 1), 1, 32'h1000_0100, 32'h2000_0100, empty, TCP_ACK, 2, 3), 9'd62,
         VERDICT_ENFORCE, 2'd2);
    send(RX, frame_builder::build_tcp(frame_builder::make_flow(63, MODBUS_PORT, 1), 1, 32'h1000_0100, 32'h2000_0100,
                       frame_builder::modbus_write_single(16'h30, 16'h1, 16'h2), TCP_ACK | TCP_PSH, 1, 2), 9'd63, VERDICT_ENFORCE, 2'd3);
    quiesce(4000);

    // Error flag on a write that would have been blocked, then the same write without it
    open_session(70, MODBUS_PORT, VERDICT_ENFORCE);
    deliver = 1;
    exchange_read(70, 16'h0701);
    f = client[70].send(frame_builder::modbus_write_single(16'h0702, 16'h1, 16'h2));
    f.error = 1;
    client_send(70, f);
    quiesce(4000);
    if (client[70].segments != 1)
      fail("a write with the error flag was answered");
    client[70].send_next -= 12;
    blocked_write(70, 16'h0702);
    if (server[70].segments != 1)
      fail("the write with the error flag reached the server");

    // A read with the error flag is forwarded with it and inserts nothing, so its response is unsolicited
    open_session(71, MODBUS_PORT, VERDICT_MONITOR);
    exchange_read(71, 16'h0711);
    f = client[71].send(frame_builder::modbus_read_holding(16'h0712, 16'h1, 16'h1));
    f.error = 1;
    client_send(71, f);
    quiesce(4000);
    client[71].send_next -= 12;
    server_send(71, server[71].send(frame_builder::modbus_read_response(16'h0712, 1, 2)));
    quiesce(4000);
    f = client[70].send(frame_builder::modbus_read_holding(16'h0703, 16'h1, 16'h1));
    f.error = 1;
    client_send(70, f);
    quiesce(4000);
    check_counters();
  endtask

  // CIP ID LEARNED FROM A TARGET FRAME WITH THE ERROR FLAG
  // A reply held for its connection ID waits for the target's frame, which ends with the error flag: that frame
  // learns nothing (Connection ID of a connected reply), so the held reply leaves with the ID learned before
  // it; the target's bytes sent again then learn as usual. Both sides, the request up to four cycles before or
  // after the target.
  task automatic test_cip_learn_err();
    int session;
    int count;
    bytes_t reply_data;
    bytes_t target_payload;
    frame target;
    deliver = 1;
    reply_data = '{8'hc3, 8'h00, 8'h2a, 8'h00};
    for (int i = 4; i < 44; i++)
      reply_data.push_back(8'(i));
    for (int side = RX; side <= TX; side++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        session = 340 + 20 * side + offset + 4;
        open_session(session, CIP_PORT, VERDICT_ENFORCE, side);
        count = server[session].segments;
        client_send(session, client[session].send(frame_builder::cip_connected(32'h0007_0000 + session, 32'h4444_0001,
                                                                16'd1, frame_builder::cip_request_body(8'h4c, 2, 1))));
        wait_segments(server[session], count + 1);
        count = client[session].segments;
        server_send(session, server[session].send(frame_builder::cip_connected(32'h0007_0000 + session,
                                                                32'h00aa_0000 + session, 16'd1,
                                                                frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
        wait_segments(client[session], count + 1);
        quiesce(4000);
        model.racing[session] = 1;
        count = client[session].segments;
        target_payload = frame_builder::cip_connected(32'h0007_0000 + session, 32'h00bb_0000 + session, 16'd7,
                                                      frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data));
        fork
          begin
            if (offset < 0)
              repeat (-offset) @(posedge clk);
            client_send(session, client[session].send(frame_builder::cip_connected(32'h0007_0000 + session, 32'h4444_0001,
                                                                    16'd2, frame_builder::cip_request_body(8'h4d, 4, 2))));
          end
          begin
            if (offset > 0)
              repeat (offset) @(posedge clk);
            target = server[session].send(target_payload);
            target.error = 1;
            server_send(session, target);
          end
        join
        wait_segments(client[session], count + 1);
        quiesce(4000);
        server[session].send_next -= target_payload.size();
        server_send(session, server[session].send(target_payload));
        quiesce(4000);
      end
    end
    check_counters();
  endtask

  // MEMORY BIST
  task automatic test_mbist();
    bit [31:0] value;
    start_background(40, 6);
    repeat (300) @(posedge clk);
    #3.3;
    mbist_en = 1'b1;
    repeat (40) @(posedge clk);
    mbist_window = 1;
    while (mbist_done !== 1'b1 && cycle < 300000)
      @(posedge clk);
    if (mbist_fail !== 1'b0)
      fail("memory BIST failed with the domain on");
    // The clear is rerun before mbist_done rises, so it reads done at once.
    reg_expect(REG_STATUS, 32'h12, 32'h3a);
    reg_expect(REG_BIST_RESULT, 32'h0, 32'h3fff);
    clear_records();
    mbist_window = 0;
    #2.1;
    mbist_en = 1'b0;
    repeat (10) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail still set after mbist_en fell");
    wait_running();
    quiesce(20000);
    check_counters();

    // Domain off: the switched memories are untested
    track_uncertain = 1;
    u_power.power_down();
    start_background(20, 6);
    repeat (100) @(posedge clk);
    #1.1;
    mbist_en = 1'b1;
    repeat (40) @(posedge clk);
    mbist_window = 1;
    while (mbist_done !== 1'b1 && cycle < 600000)
      @(posedge clk);
    if (mbist_fail !== 1'b1)
      fail("mbist_fail is not 1 after BIST with the domain off");
    reg_expect(REG_BIST_RESULT, 32'h2000, 32'h3800);
    mbist_window = 0;
    #2.1;
    mbist_en = 1'b0;
    wait_running();
    quiesce(20000);
    u_power.power_up();
    clear_records();
    track_uncertain = 0;
    for (int index = 0; index < 12; index++)
      background_frame(7000 + index);
    quiesce(20000);
    check_counters();
  endtask

  // PARTITION RESET BEFORE THE ENGINES START
  // CTRL.INSPECT_RESET written 0 to 8 clk cycles before mbist_en rises meets BIST before its engines start,
  // so no memory is under test when the reset comes. BIST ends with every memory tested and mbist_fail 0.
  task automatic test_bist_reset_in_stop();
    bit [1:0] response;
    for (int offset = 0; offset <= 8; offset++) begin
      int cycles;
      deliver = 1;
      quiesce(20000);
      fork
        u_axil.write_request(REG_CTRL, CTRL_DEFAULT | CTRL_INSPECT_RESET);
        begin
          repeat (offset) @(posedge clk);
          #1.3;
          mbist_en = 1'b1;
        end
      join
      u_axil.write_response(0, response);
      repeat (400) @(posedge clk);
      reg_write(REG_CTRL, CTRL_DEFAULT);
      cycles = 0;
      while (mbist_done !== 1'b1 && cycles < 20000) begin
        @(posedge clk);
        cycles++;
      end
      if (mbist_done !== 1'b1)
        fail($sformatf("mbist_done did not rise within 20000 cycles of a partition reset written %0d cycles before mbist_en rose",
                       offset));
      else if (mbist_fail !== 1'b0)
        fail($sformatf("mbist_fail is 1 after a partition reset written %0d cycles before mbist_en rose, before any memory was tested",
                       offset));
      reg_expect(REG_BIST_RESULT, 32'h0, 32'h3fff);
      clear_records();
      #2.1;
      mbist_en = 1'b0;
      wait_active(1'b1, 4000);
    end

    // traffic resumes
    open_session(394, MODBUS_PORT, VERDICT_ENFORCE);
    exchange_read(394, 16'h0f10);
    blocked_write(394, 16'h0f11);
    quiesce(20000);
    check_counters();
  endtask

  // INSPECTION WHILE MBIST_EN HOLDS
  // Frames that start after mbist_en rises, before the inputs stop, are inspected. Once mbist_done is up,
  // inspection stays off and the inputs stopped until mbist_en falls.
  task automatic test_bist_hold();
    start_background(40, 4);
    repeat (200) @(posedge clk);
    #2.7;
    mbist_en = 1'b1;
    while (mbist_done !== 1'b1 && cycle < watchdog_cycles) begin
      @(posedge clk);
      if (((mac_rx_tvalid && mac_rx_tready && mac_rx_tuser[3]) || (core_tx_tvalid && core_tx_tready && core_tx_tuser[3]))
          && pwr_inspect_active !== 1'b1)
        fail("a frame started after mbist_en rose with pwr_inspect_active low");
    end
    mbist_window = 1;
    reg_expect(REG_STATUS, 32'h12, 32'h1b);
    repeat (1000) begin
      @(posedge clk);
      if (pwr_inspect_active !== 1'b0) begin
        fail("pwr_inspect_active is 1 after BIST, with mbist_en still high");
        break;
      end
    end
    clear_records();
    mbist_window = 0;
    #2.1;
    mbist_en = 1'b0;
    wait_active(1'b1, 4000);
    wait_running();
    quiesce(20000);
    for (int index = 0; index < 12; index++)
      background_frame(7100 + index);
    quiesce(20000);
    check_counters();
  endtask

  // MEMORY FAULTS
  // A stuck bit is planted in one memory at a time by the hooks of tb/sram_fault.sv, which match
  // fault_memory against their instance names. Bits of BIST_RESULT follow memory_names.
  string fault_memory = "";
  int fault_address;
  int fault_bit;
  bit fault_value;
  string memory_names[13] = '{"u_way[0]", "u_way[1]", "u_way[2]", "u_way[3]", "u_way[4]", "u_way[5]", "u_way[6]",
                              "u_way[7]", "u_conn", "u_sess_rx", "u_sess_tx", "u_hold_rx", "u_hold_tx"};

  task automatic bist_with_fault(int memory, bit domain_on);
    bit [31:0] expected;
    bit [31:0] result;
    string domain;
    int width;
    domain = domain_on ? "on" : "off";
    width = (memory == 9 || memory == 10) ? 64 : 32;
    fault_address = (memory * 67 + 13) % 512;
    fault_bit = (memory * 11 + 5) % width;
    fault_value = memory % 2;
    fault_memory = memory_names[memory];

    // Switched memories are untested while the domain is off
    if (domain_on)
      expected = 32'(1 << memory);
    else
      expected = memory >= 11 ? 32'h2000 | 32'(1 << memory) : 32'h2000;

    #1.3;
    mbist_en = 1'b1;
    repeat (40) @(posedge clk);
    mbist_window = 1;
    while (mbist_done !== 1'b1 && cycle < watchdog_cycles)
      @(posedge clk);
    if (mbist_fail !== 1'b1)
      fail($sformatf("mbist_fail is not 1 with bit %0d of word %0d of %s stuck at %0d, domain %s", fault_bit,
                     fault_address, fault_memory, fault_value, domain));
    reg_expect(REG_STATUS, 32'h30, 32'h39);
    reg_read(REG_BIST_RESULT, result);
    $display("bist: %s word %0d bit %0d stuck at %0d, domain %s: mbist_fail %b, BIST_RESULT %04x", fault_memory,
             fault_address, fault_bit, fault_value, domain, mbist_fail, result[13:0]);
    if (result[13:0] != expected[13:0])
      fail($sformatf("BIST_RESULT reads %04x, expected %04x", result[13:0], expected[13:0]));
    fault_memory = "";

    // Inspection stays off while mbist_en holds the inputs, the clear after the test included
    repeat (1200) begin
      @(posedge clk);
      if (pwr_inspect_active !== 1'b0) begin
        fail("pwr_inspect_active is 1 after BIST, with mbist_en still high");
        break;
      end
    end
    clear_records();
    mbist_window = 0;
    #2.1;
    mbist_en = 1'b0;
    repeat (10) @(posedge clk);
    if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
      fail("mbist_done or mbist_fail still set after mbist_en fell");
    if (domain_on)
      wait_active(1'b1, 4000);
  endtask

  task automatic test_mbist_faults(bit domain_on);
    if (!domain_on) begin
      track_uncertain = 1;
      u_power.power_down();
    end

    // Frames in flight when the first run starts
    start_background(12, 6);
    repeat (200) @(posedge clk);
    for (int memory = 0; memory < 13; memory++) begin
      bist_with_fault(memory, domain_on);
      wait_running();
      quiesce(20000);
    end

    // Traffic after the last run
    if (!domain_on) begin
      u_power.power_up();
      clear_records();
      track_uncertain = 0;
    end
    for (int index = 0; index < 12; index++)
      background_frame(8000 + index);
    quiesce(20000);
    check_counters();
  endtask

  // RAIL FAULT DURING MEMORY BIST
  // With the inputs idle, the faults meet the stop, the engines' launch, the test and the rerun of the
  // clear. The test still ends, with the switched memories untested. Once mbist_en falls, traffic passes as
  // after any rail fault, and a bypass cycle brings inspection back.
  task automatic test_bist_rail_fault();
    int delays[5] = '{3, 5, 1500, 5400, 5700};
    foreach (delays[index]) begin
      int cycles;
      start_background(20, 6);
      wait_running();
      quiesce(20000);
      #1.3;
      mbist_en = 1'b1;
      repeat (delays[index]) @(posedge clk);
      service();
      track_uncertain = 1;
      lost_start = cycle;
      lost_end = cycle + 40;
      model.make_pending_optional(RX, 1, 1, RX);
      model.make_pending_optional(TX, 1, 1, TX);
      rail_fault_view = 1'b1;
      u_power.rail_failure();
      cycles = 0;
      while (mbist_done !== 1'b1 && cycles < 20000) begin
        @(posedge clk);
        cycles++;
        if (cycles == 200)
          mbist_window = 1;
      end
      mbist_window = 0;
      if (mbist_done !== 1'b1)
        fail($sformatf("mbist_done did not rise within 20000 cycles of a rail fault %0d cycles into BIST",
                       delays[index]));
      if (mbist_fail !== 1'b1)
        fail($sformatf("mbist_fail is not 1 after a rail fault %0d cycles into BIST", delays[index]));
      reg_expect(REG_BIST_RESULT, 32'h2000, 32'h3fff);
      reg_expect(REG_STATUS, 32'h74, 32'h7f);
      #2.1;
      mbist_en = 1'b0;
      repeat (10) @(posedge clk);
      if (mbist_done !== 1'b0 || mbist_fail !== 1'b0)
        fail("mbist_done or mbist_fail still set after mbist_en fell");

      // Pass-through until the board cycles bypass
      wait_running();
      start_background(20, 6);
      wait_running();
      quiesce(20000);
      u_power.request_bypass(1'b1);
      u_power.wait_release(1'b1, "pwr_rail_release never rose after a rail fault during BIST");
      repeat (50) @(posedge clk);
      u_power.power_up();
      clear_records();
      reg_write(REG_FAULT_CLEAR, 32'h1);
      reg_expect(REG_STATUS, 32'h03, 32'h7f);
      lost_start = -1;
      track_uncertain = 0;
      for (int frame_index = 0; frame_index < 8; frame_index++)
        background_frame(7200 + 10 * index + frame_index);
      quiesce(20000);
      check_counters();
    end

    // A partition reset while the engines run leaves the switched memories untested as well
    start_background(20, 6);
    wait_running();
    quiesce(20000);
    #1.3;
    mbist_en = 1'b1;
    repeat (1500) @(posedge clk);
    reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_INSPECT_RESET);
    repeat (4) @(posedge axil_clk);
    reg_write(REG_CTRL, CTRL_DEFAULT);
    repeat (20000) begin
      if (mbist_done === 1'b1)
        break;
      @(posedge clk);
    end
    if (mbist_done !== 1'b1)
      fail("mbist_done did not rise within 20000 cycles of a partition reset 1500 cycles into BIST");
    if (mbist_fail !== 1'b1)
      fail("mbist_fail is not 1 after a partition reset 1500 cycles into BIST");
    reg_expect(REG_BIST_RESULT, 32'h2000, 32'h3fff);
    clear_records();
    #2.1;
    mbist_en = 1'b0;
    wait_active(1'b1, 4000);
    for (int frame_index = 0; frame_index < 8; frame_index++)
      background_frame(7260 + frame_index);
    quiesce(20000);
    check_counters();
  endtask

  // FRAMES OFFERED AS MBIST_EN RISES
  // Each input holds its tag, and a 200-byte frame arrives at both inputs 0 to 5 cycles after mbist_en rises.
  // Each frame must leave whole, either before BIST or after it.
  task automatic test_bist_frame_start();
    for (int domain_on = 1; domain_on >= 0; domain_on--) begin
      if (domain_on == 0) begin
        track_uncertain = 1;
        u_power.power_down();
      end
      for (int offset = 0; offset <= 5; offset++) begin
        frame frames[2];
        int matched_before[2];
        int cycles;
        for (int direction = RX; direction <= TX; direction++) begin
          bytes_t payload;
          flow_t flow;
          int session;
          session = 340 + 10 * direction + offset;
          flow = frame_builder::make_flow(session, 16'd443);
          for (int index = 0; index < 146; index++)
            payload.push_back(8'(index * 3 + offset));
          frames[direction] = frame_builder::build_tcp(flow, direction == RX,
                                                       background_next(session, 32'h6600_0100, payload.size()),
                                                       32'h6700_0100, payload);
          frames[direction].port = 2'(offset);
          frames[direction].number = next_number[direction];
          next_number[direction]++;
          matched_before[direction] = model.matched_frames[direction];
          if (direction == RX)
            u_vd_rx_source.push(9'(session), VERDICT_MONITOR, frames[direction].number);
          else
            u_vd_tx_source.push(9'(session), VERDICT_MONITOR, frames[direction].number);
        end
        repeat (20) @(posedge clk);
        #1.3;
        mbist_en = 1'b1;
        repeat (offset) @(posedge clk);
        u_mac_rx_source.push(frames[RX]);
        u_core_tx_source.push(frames[TX]);
        while (mbist_done !== 1'b1 && cycle < watchdog_cycles)
          @(posedge clk);
        #2.1;
        mbist_en = 1'b0;
        cycles = 0;
        while ((model.matched_frames[RX] == matched_before[RX] || model.matched_frames[TX] == matched_before[TX]) && cycles < 3000) begin
          @(posedge clk);
          cycles++;
        end
        if (model.matched_frames[RX] == matched_before[RX] || model.matched_frames[TX] == matched_before[TX])
          fail($sformatf("a 200-byte frame offered %0d cycles after mbist_en rose, domain %s, never left whole",
                         offset, domain_on ? "on" : "off"));
        quiesce(20000);
      end
      if (domain_on == 0) begin
        u_power.power_up();
        clear_records();
        track_uncertain = 0;
      end
    end
    check_counters();
  endtask

  // BYPASS REQUESTED DURING THE CLEAR
  // The board withdraws bypass with the rail good and requests it again 60, 200 or 400 cycles later, while
  // the partition clears its rows. The domain then powers down again without pwr_inspect_active rising.
  task automatic test_bypass_in_clear();
    int delays[3] = '{60, 200, 400};
    foreach (delays[index]) begin
      int cycles;
      track_uncertain = 1;
      start_background(30, 6);
      repeat (100) @(posedge clk);
      u_power.request_bypass(1'b1);
      u_power.wait_release(1'b1, "pwr_rail_release never rose");
      repeat (50) @(posedge clk);
      u_power.request_bypass(1'b0);
      u_power.wait_release(1'b0, "pwr_rail_release never fell");
      repeat (delays[index]) @(posedge clk);
      if (pwr_inspect_active !== 1'b0)
        fail($sformatf("pwr_inspect_active is 1 %0d cycles after pwr_rail_release fell, before the clear is done",
                       delays[index]));
      u_power.request_bypass(1'b1);
      cycles = 0;
      while (pwr_rail_release !== 1'b1 && cycles < 2000) begin
        @(posedge clk);
        cycles++;
        if (pwr_inspect_active !== 1'b0) begin
          fail($sformatf("pwr_inspect_active rose with bypass requested %0d cycles into the clear", delays[index]));
          break;
        end
      end
      u_power.wait_release(1'b1, "pwr_rail_release never rose for bypass requested during the clear");
      repeat (50) @(posedge clk);
      u_power.request_bypass(1'b0);
      u_power.wait_active(1'b1, "pwr_inspect_active never rose after bypass was withdrawn");
      clear_records();
      wait_running();
      quiesce(20000);
      track_uncertain = 0;
      for (int frame_index = 0; frame_index < 8; frame_index++)
        background_frame(7300 + 10 * index + frame_index);
      quiesce(20000);
      check_counters();
    end
  endtask

  // TCP SESSIONS THROUGH BLOCKED WRITES
  // Words taken per direction and frame number, for the timing of directed races
  longint first_word_cycle[2][16] = '{default: '{default: 0}};
  longint last_word_cycle[2][16] = '{default: '{default: 0}};

  always @(posedge clk) begin
    if (mac_rx_tvalid && mac_rx_tready && mac_rx_tuser[3])
      first_word_cycle[RX][mac_rx_tuser[7:4]] <= cycle;
    if (mac_rx_tvalid && mac_rx_tready && mac_rx_tlast)
      last_word_cycle[RX][mac_rx_tuser[7:4]] <= cycle;
    if (core_tx_tvalid && core_tx_tready && core_tx_tuser[3])
      first_word_cycle[TX][core_tx_tuser[7:4]] <= cycle;
    if (core_tx_tvalid && core_tx_tready && core_tx_tlast)
      last_word_cycle[TX][core_tx_tuser[7:4]] <= cycle;
  end

  function automatic void expect_value(string what, longint got, longint expected);
    if (got != expected)
      fail($sformatf("%s is %0h, expected %0h", what, got, expected));
  endfunction

  // Session of the directed cases: endpoints, verdict ENFORCE, a server that takes segments in order only
  function automatic void open_directed(int session);
    open_session(session, MODBUS_PORT, VERDICT_ENFORCE);
    server[session].drop_beyond = 1;
  endfunction

  task automatic test_tcp();
    int session;
    int count;
    int server_count;
    int waits;
    bit [31:0] first_seq;
    bit [31:0] later_seq;
    bit [31:0] old_ack;
    bit [31:0] position;
    bytes_t first_payload;
    bytes_t later_payload;
    bytes_t response_payload;
    frame response;
    frame write;
    deliver = 1;

    // Blocked writes to an idle server: the second, whose ACK covers the first reply, gets its own reply
    session = 20;
    open_directed(session);
    blocked_write(session, 16'h0101);
    blocked_write(session, 16'h0102);
    if (server[session].segments != 0)
      fail("a blocked write reached the server");
    exchange_read(session, 16'h0103);

    // Pipelined blocked writes: B is deferred, no reply acknowledges past B's start until B is answered
    session = 21;
    open_directed(session);
    exchange_read(session, 16'h0200);
    first_seq = client[session].send_next;
    first_payload = frame_builder::modbus_write_single(16'h0201, 16'h0021, 16'h1111);
    later_payload = frame_builder::modbus_write_single(16'h0202, 16'h0022, 16'h2222);
    count = client[session].segments;
    client_send(session, client[session].send(first_payload));
    client_send(session, client[session].send(later_payload));
    wait_segments(client[session], count + 1);
    quiesce(4000);
    expect_value("replies after two pipelined writes", client[session].segments, count + 1);
    expect_value("acknowledged client data after the first reply", client[session].send_acked, first_seq + 12);
    // the read behind the deferred write starts after nxt, so it is dropped until the write is sent again
    later_seq = client[session].send_next;
    response_payload = frame_builder::modbus_read_holding(16'h0203, 16'h0010, 16'd2);
    server_count = server[session].segments;
    client_send(session, client[session].send(response_payload));
    quiesce(4000);
    expect_value("segments behind the deferred write that reached the server", server[session].segments,
                 server_count);
    expect_value("acknowledged client data before the deferred write is answered", client[session].send_acked,
                 first_seq + 12);
    count = client[session].segments;
    client_send(session, client[session].resend(first_seq + 12, later_payload, client[session].receive_next));
    wait_segments(client[session], count + 1);
    expect_value("acknowledged client data after the second reply", client[session].send_acked, first_seq + 24);
    server_count = server[session].segments;
    client_send(session, client[session].resend(later_seq, response_payload, client[session].receive_next));
    wait_segments(server[session], server_count + 1);
    count = client[session].segments;
    server_send(session, server[session].send(frame_builder::modbus_read_response(16'h0203, 2, 3)));
    wait_segments(client[session], count + 1);
    expect_value("requests that reached the server", server[session].payloads.size(), 2);

    // Request lost beyond the block: the blocked write behind it is deferred until the server has it
    session = 22;
    open_directed(session);
    exchange_read(session, 16'h0300);
    first_seq = client[session].send_next;
    first_payload = frame_builder::modbus_read_holding(16'h0301, 16'h0030, 16'd1);
    lose_next[session] = 1;
    client_send(session, client[session].send(first_payload));
    quiesce(4000);
    later_seq = client[session].send_next;
    later_payload = frame_builder::modbus_write_single(16'h0302, 16'h0031, 16'h3333);
    count = client[session].segments;
    client_send(session, client[session].send(later_payload));
    quiesce(4000);
    expect_value("replies to a write behind a lost request", client[session].segments, count);
    server_count = server[session].segments;
    client_send(session, client[session].resend(first_seq, first_payload, client[session].receive_next));
    wait_segments(server[session], server_count + 1);
    count = client[session].segments;
    server_send(session, server[session].send(frame_builder::modbus_read_response(16'h0301, 1, 4)));
    wait_segments(client[session], count + 1);
    count = client[session].segments;
    client_send(session, client[session].resend(later_seq, later_payload, client[session].receive_next));
    wait_segments(client[session], count + 1);
    exchange_read(session, 16'h0303);

    // Reply acknowledged only up to its start: the server's record stays unsettled and the reply is sent again
    session = 23;
    open_directed(session);
    exchange_read(session, 16'h0400);
    later_seq = client[session].send_next;
    later_payload = frame_builder::modbus_write_single(16'h0401, 16'h0041, 16'h4444);
    lose_next[session] = 1;
    client_send(session, client[session].send(later_payload));
    quiesce(4000);
    position = client[session].receive_next;
    client_send(session, client[session].acknowledge(position));
    quiesce(4000);
    count = client[session].segments;
    client_send(session, client[session].resend(later_seq, later_payload, position));
    wait_segments(client[session], count + 1);
    expect_value("client stream after the reply sent again", client[session].receive_next, position + 9);
    exchange_read(session, 16'h0402);

    // Response with the error flag, then a pure ACK beyond it: the reply takes the response's place
    session = 24;
    open_directed(session);
    server_count = server[session].segments;
    client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0501, 16'h0050, 16'd2)));
    wait_segments(server[session], server_count + 1);
    position = server[session].send_next;
    response_payload = frame_builder::modbus_read_response(16'h0501, 2, 5);
    response = server[session].send(response_payload);
    response.error = 1;
    server_send(session, response);
    quiesce(4000);
    server_send(session, server[session].acknowledge(server[session].receive_next));
    quiesce(4000);
    blocked_write(session, 16'h0502);
    expect_value("client stream after the reply", client[session].receive_next, position + 9);
    count = client[session].segments;
    server_send(session, server[session].resend(position, response_payload, server[session].receive_next));
    wait_segments(client[session], count + 1);
    expect_value("client stream after the response sent again", client[session].receive_next,
                 position + 9 + response_payload.size());

    // Blocked write whose tlast comes while a response of its session is in flight, with and without the
    // error flag on the response: the write is decided at its own close, its reply is placed after the
    // response's bytes and waits for the response's end. With the error flag the client holds the reply
    // beyond the gap until the server sends the response again.
    for (int variant = 0; variant < 2; variant++) begin
      session = 25 + variant;
      open_directed(session);
      exchange_read(session, 16'h0600);
      server_count = server[session].segments;
      client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0601, 16'h0060, 16'd10)));
      wait_segments(server[session], server_count + 1);
      server_send(session, server[session].acknowledge(server[session].receive_next));
      quiesce(4000);
      position = server[session].send_next;
      response_payload = frame_builder::modbus_read_response(16'h0601, 10, 6);
      response = server[session].send(response_payload);
      response.error = variant == 0;
      write = client[session].send(frame_builder::modbus_write_single(16'h0602, 16'h0061, 16'h6666));
      waits = model.waits;
      count = client[session].segments;
      server_send(session, response, 2);
      client_send(session, write, 3);
      wait_segments(client[session], count + (variant == 0 ? 1 : 2));
      quiesce(4000);
      if (model.waits == waits)
        fail($sformatf("session %0d: the blocked write did not meet the response in flight", session));
      if (variant == 0) begin
        expect_value("client stream after the reply placed beyond an errored response", client[session].receive_next,
                     position);
        count = client[session].segments;
        server_send(session, server[session].resend(position, response_payload, server[session].receive_next));
        wait_segments(client[session], count + 1);
      end
      expect_value("client stream after the response and the reply", client[session].receive_next,
                   position + 9 + response_payload.size());
      exchange_read(session, 16'h0603);
    end

    // After a blocked write: an earlier server response sent again and an older server ACK pass before the
    // client acknowledges the reply, then the client sends an earlier forwarded request again
    session = 27;
    open_directed(session);
    exchange_read(session, 16'h0700);
    first_seq = client[session].send_next;
    first_payload = frame_builder::modbus_read_holding(16'h0701, 16'h0070, 16'd2);
    old_ack = server[session].receive_next;
    server_count = server[session].segments;
    client_send(session, client[session].send(first_payload));
    wait_segments(server[session], server_count + 1);
    position = server[session].send_next;
    response_payload = frame_builder::modbus_read_response(16'h0701, 2, 7);
    count = client[session].segments;
    server_send(session, server[session].send(response_payload));
    wait_segments(client[session], count + 1);
    blocked_write(session, 16'h0702);
    count = client[session].segments;
    server_send(session, server[session].resend(position, response_payload, server[session].receive_next));
    server_send(session, server[session].acknowledge(old_ack));
    wait_segments(client[session], count + 2);
    // the client's old read lies before the block, where the shift has changed since, so it is dropped
    server_count = server[session].segments;
    client_send(session, client[session].resend(first_seq, first_payload, client[session].receive_next));
    quiesce(4000);
    expect_value("old client data from before a block that reached the server", server[session].segments,
                 server_count);
    if (client[session].duplicates == 0)
      fail("the old server segments after a blocked write did not reach the client as duplicates");
    exchange_read(session, 16'h0703);

    // Server response whose first word comes before a blocked write's tlast and whose pass 1 comes after:
    // it leaves with the new shift
    session = 28;
    open_directed(session);
    exchange_read(session, 16'h0800);
    server_count = server[session].segments;
    client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0801, 16'h0080, 16'd2)));
    wait_segments(server[session], server_count + 1);
    server_send(session, server[session].acknowledge(server[session].receive_next));
    quiesce(4000);
    position = server[session].send_next;
    response_payload = frame_builder::modbus_read_response(16'h0801, 2, 8);
    response = server[session].send(response_payload);
    write = client[session].send(frame_builder::modbus_write_single(16'h0802, 16'h0081, 16'h8888));
    count = client[session].segments;
    client_send(session, write, 2);
    server_send(session, response, 14);
    wait_segments(client[session], count + 2);
    quiesce(4000);
    if (!(first_word_cycle[TX][response.number] < last_word_cycle[RX][write.number]
          && last_word_cycle[RX][write.number] < first_word_cycle[TX][response.number] + 11))
      fail($sformatf("response first word at %0d and write tlast at %0d do not overlap as intended",
                     first_word_cycle[TX][response.number], last_word_cycle[RX][write.number]));
    expect_value("client stream after the reply and the shifted response", client[session].receive_next,
                 position + 9 + response_payload.size());
    exchange_read(session, 16'h0803);
    check_counters();

    // Short server segments with the error flag, on a session of other TCP. A minimum-size frame has its
    // pass 2 three cycles after its pass 1, and the pass 2 restores nxt, so the next segment starts after
    // nxt and is deferred until the errored data is sent again. The padding moves pass 2 a cycle later.
    for (int variant = 0; variant < 3; variant++) begin
      session = 36 + variant;
      open_session(session, 16'd8080, VERDICT_ENFORCE);
      server_count = server[session].segments;
      client_send(session, client[session].send('{8'h01, 8'h02, 8'h03, 8'h04}));
      wait_segments(server[session], server_count + 1);
      position = server[session].send_next;
      first_payload = '{8'h11, 8'h22, 8'h33, 8'h44};
      later_payload = '{8'h55, 8'h66, 8'h77, 8'h88};
      response = frame_builder::build_tcp(server[session].flow, 0, position, server[session].receive_next,
                                          first_payload, .pad_to(60 + 4 * variant));
      response.error = 1;
      server[session].send_next += 4;
      server_send(session, response);
      quiesce(4000);
      server_send(session, server[session].send(later_payload));
      quiesce(4000);
      expect_value("client stream after a segment beyond the errored one", client[session].receive_next, position);
      count = client[session].segments;
      server_send(session, server[session].resend(position, first_payload, server[session].receive_next));
      server_send(session, server[session].resend(position + 4, later_payload, server[session].receive_next));
      wait_segments(client[session], count + 2);
      expect_value("client stream after the errored data sent again", client[session].receive_next, position + 8);
    end

    // Client ACK on rx and server data on tx of one session, the data started 0 to 14 cycles after the ACK.
    // Somewhere in the sweep the data's pass 1 reads the server's record while the ACK's update of it is
    // still on its way to the macro.
    for (int offset = 0; offset < 15; offset++) begin
      session = 120 + offset;
      open_session(session, 16'd8080, VERDICT_ENFORCE);
      server_count = server[session].segments;
      client_send(session, client[session].send('{8'h01, 8'h02, 8'h03, 8'h04}));
      wait_segments(server[session], server_count + 1);
      count = client[session].segments;
      server_send(session, server[session].send('{8'h11, 8'h22, 8'h33, 8'h44}));
      wait_segments(client[session], count + 1);
      quiesce(4000);
      model.racing[session] = 1;
      position = server[session].send_next;
      fork
        client_send(session, client[session].acknowledge(client[session].receive_next));
        begin
          repeat (offset) @(posedge clk);
          server_send(session, server[session].send('{8'h55, 8'h66, 8'h77, 8'h88}));
        end
      join
      quiesce(4000);
      expect_value("client stream after data racing an ACK", client[session].receive_next, position + 4);
    end

    // Back-to-back writes of one monitored session, forwarded
    open_session(29, MODBUS_PORT, VERDICT_MONITOR);
    exchange_read(29, 16'h0900);
    client_send(29, client[29].send(frame_builder::modbus_write_single(16'h0901, 16'h1, 16'h1)));
    client_send(29, client[29].send(frame_builder::modbus_write_single(16'h0902, 16'h1, 16'h2)));
    quiesce(4000);

    // Server response swept 40 cycles either side of a blocked write's reply, once the server has acknowledged
    // the read before it. Arrival order at the record is only known to within a few cycles, so the numbers
    // of these sessions are checked by their endpoints.
    for (int offset = -40; offset <= 40; offset += 8) begin
      session = 100 + (offset + 40) / 8;
      open_session(session, MODBUS_PORT, VERDICT_ENFORCE);
      exchange_read(session, 16'h0300);
      count = server[session].segments;
      client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0301, 16'h0001, 16'd1)));
      wait_segments(server[session], count + 1);
      server_send(session, server[session].acknowledge(server[session].receive_next));
      quiesce(4000);
      model.racing[session] = 1;
      fork
        begin
          if (offset < 0)
            repeat (-offset) @(posedge clk);
          client_send(session, client[session].send(frame_builder::modbus_write_single(16'h0302, 16'h1, 16'h2)));
        end
        begin
          if (offset > 0)
            repeat (offset) @(posedge clk);
          server_send(session, server[session].send(frame_builder::modbus_read_response(16'h0301, 1, 9)));
        end
      join
      quiesce(4000);
      exchange_read(session, 16'h0303);
    end
    check_counters();
  endtask

  // PENDING TABLE: RETRANSMISSIONS, EVICTIONS, EXPIRY
  function automatic longint inserted_at(int session, bit [15:0] key);
    for (int way = 0; way < NUM_WAYS; way++) begin
      if (model.table_rows[session][way].valid && model.table_rows[session][way].key == key)
        return model.table_rows[session][way].inserted;
    end
    fail($sformatf("no entry with key %04x in row %0d of the model", key, session));
    return cycle;
  endfunction

  task automatic test_pending();
    int session;
    frame response;
    bit [15:0] keys[8];
    int upper_ways[4] = '{2, 3, 6, 7};
    int lower_ways[4] = '{0, 1, 4, 5};
    frame upper_responses[4];
    int count;
    longint inserted_first;
    longint inserted_second;
    set_ctrl(CTRL_DEFAULT | CTRL_DROP_UNSOLICITED);
    set_age_tick(100);
    deliver = 1;

    // Transaction ID reused after a retransmission: read A (ID 7, code 3) twice, one response, then read B
    // (ID 7, code 4), whose response must be solicited. Once more with A's first copy carrying the error flag.
    for (int variant = 0; variant < 2; variant++) begin
      bit [31:0] first_seq;
      bytes_t first_payload;
      bytes_t pdu_data;
      frame first;
      session = 33 + variant;
      open_session(session, MODBUS_PORT, VERDICT_MONITOR);
      first_seq = client[session].send_next;
      first_payload = frame_builder::modbus_read_holding(16'h0007, 16'h0010, 16'd1);
      first = client[session].send(first_payload);
      first.error = variant == 1;
      client_send(session, first);
      quiesce(4000);
      client_send(session, client[session].resend(first_seq, first_payload, client[session].receive_next));
      quiesce(4000);
      count = client[session].segments;
      server_send(session, server[session].send(frame_builder::modbus_read_response(16'h0007, 1, 7)));
      wait_segments(client[session], count + 1);
      pdu_data = '{8'h00, 8'h10, 8'h00, 8'h01};
      count = server[session].segments;
      client_send(session, client[session].send(frame_builder::modbus_adu(16'h0007, 8'h01, 8'd4, pdu_data)));
      wait_segments(server[session], count + 1);
      pdu_data = '{8'h02, 8'h12, 8'h34};
      count = client[session].segments;
      server_send(session, server[session].send(frame_builder::modbus_adu(16'h0007, 8'h01, 8'd4, pdu_data)));
      wait_segments(client[session], count + 1);
    end
    check_counters();

    session = 30;
    open_session(session, MODBUS_PORT, VERDICT_MONITOR);
    exchange_read(session, 16'h0001);

    // Retransmitted response after a hit
    count = server[session].segments;
    client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0002, 16'h1, 16'd2)));
    wait_segments(server[session], count + 1);
    response = server[session].send(frame_builder::modbus_read_response(16'h0002, 2, 5));
    server_send(session, response);
    quiesce(4000);
    server_send(session, response.copy());
    quiesce(4000);

    // Unknown transaction, wrong function code, exception response. A dropped unsolicited response
    // is handed to the client as its TCP would recover it, so that its stream has no hole.
    response = server[session].send(frame_builder::modbus_read_response(16'h0777, 1, 1));
    server_send(session, response);
    client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0003, 16'h1, 16'd1)));
    quiesce(4000);
    void'(client[session].receive(response));
    server_send(session, server[session].send(frame_builder::modbus_adu(16'h0003, 8'h01, 8'h83, '{8'h02})));
    quiesce(4000);

    // Eight requests fill one row. The responses to the ways with bit 1 of their index set come first
    // and are sent again, then the others. The keys differ in bits that a hit on the wrong way would show.
    open_session(35, MODBUS_PORT, VERDICT_MONITOR);
    keys = '{16'h0b10, 16'h0b21, 16'h0b42, 16'h0b84, 16'h0c18, 16'h0d28, 16'h0e48, 16'h0f88};
    foreach (keys[index])
      client_send(35, client[35].send(frame_builder::modbus_read_holding(keys[index], 16'h1, 16'd1)));
    quiesce(4000);
    count = client[35].segments;
    foreach (upper_ways[index]) begin
      upper_responses[index] = server[35].send(frame_builder::modbus_read_response(keys[upper_ways[index]], 1,
                                                                                   upper_ways[index]));
      server_send(35, upper_responses[index]);
    end
    quiesce(4000);
    foreach (upper_ways[index])
      server_send(35, upper_responses[index].copy());
    foreach (lower_ways[index])
      server_send(35, server[35].send(frame_builder::modbus_read_response(keys[lower_ways[index]], 1,
                                                                          lower_ways[index])));
    wait_segments(client[35], count + 12);

    // Nine requests on one row: the oldest is evicted
    open_session(31, MODBUS_PORT, VERDICT_MONITOR);
    for (int index = 0; index < 9; index++)
      client_send(31, client[31].send(frame_builder::modbus_read_holding(16'(16'h0900 + index), 16'h1, 16'd1)));
    quiesce(4000);
    response = server[31].send(frame_builder::modbus_read_response(16'h0900, 1, 1));
    server_send(31, response);
    server_send(31, server[31].send(frame_builder::modbus_read_response(16'h0908, 1, 1)));
    quiesce(4000);
    void'(client[31].receive(response));
    check_counters();

    // Responses just before and just after expiry
    open_session(32, MODBUS_PORT, VERDICT_MONITOR);
    client_send(32, client[32].send(frame_builder::modbus_read_holding(16'h0a01, 16'h1, 16'd1)));
    client_send(32, client[32].send(frame_builder::modbus_read_holding(16'h0a02, 16'h1, 16'd1)));
    quiesce(4000);
    inserted_first = inserted_at(32, 16'h0a01);
    inserted_second = inserted_at(32, 16'h0a02);
    while (cycle < inserted_first + 29 * AGE_PASS - 140)
      @(posedge clk);
    server_send(32, server[32].send(frame_builder::modbus_read_response(16'h0a01, 1, 1)));
    while (cycle < inserted_second + 30 * AGE_PASS + 100)
      @(posedge clk);
    response = server[32].send(frame_builder::modbus_read_response(16'h0a02, 1, 2));
    server_send(32, response);
    quiesce(4000);
    void'(client[32].receive(response));
    check_counters();
  endtask

  // INSERT AND LOOKUP OF ONE ROW IN ONE CYCLE
  // A read padded to 160 bytes is decided long before its tlast, which inserts it. The response from the
  // other input completes its key 4 cycles before to 4 cycles after that tlast, with the client on either
  // side. Within one cycle rx goes first, so the response hits at the same cycle only when the request is
  // on rx, and one cycle later when it is on tx. A miss is dropped as unsolicited.
  task automatic test_insert_race();
    int session;
    bytes_t request_data;
    frame request;
    frame response;
    longint key_cycle;
    longint offset_seen;
    bit [1:0] boundary_seen;
    set_ctrl(CTRL_DEFAULT | CTRL_DROP_UNSOLICITED);
    deliver = 1;
    boundary_seen = 0;
    for (int direction = RX; direction <= TX; direction++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        session = 64 + 9 * direction + offset + 4;
        open_session(session, MODBUS_PORT, VERDICT_MONITOR, direction);
        quiesce(4000);
        request_data = frame_builder::modbus_read_holding(16'(16'h0c00 + session), 16'h0010, 16'd1);
        request = frame_builder::build_tcp(client[session].flow, 1, client[session].send_next,
                                           client[session].receive_next, request_data, .pad_to(160));
        client[session].send_next += request_data.size();
        response = server[session].send(frame_builder::modbus_read_response(16'(16'h0c00 + session), 1, offset + 4));

        // A gap of 27 cycles puts the response's key word (word 13) in the cycle of the request's tlast (word 39)
        client_send(session, request);
        server_send(session, response, 27 + offset);
        quiesce(4000);
        key_cycle = first_word_cycle[1 - direction][response.number] + 13;
        offset_seen = key_cycle - last_word_cycle[direction][request.number];
        if (offset_seen == (direction == RX ? 0 : 1))
          boundary_seen[direction] = 1;
      end
    end
    if (boundary_seen != 2'b11)
      fail($sformatf("the insert race missed the cycle where order decides the hit (%b)", boundary_seen));
    check_counters();
  endtask

  // BAD RESPONSE KEEPS ITS ENTRY
  // Eight answered reads fill a row, and read 9 takes way 0. Its response first arrives bad: with the error
  // flag, cut short after its key, or with a wrong MBAP length. Read 10 follows and must take another
  // answered way, so the good copy of response 9, sent three times, hits and is forwarded. Clients on both
  // sides.
  task automatic test_bad_response();
    int session;
    int count;
    bit [31:0] position;
    bytes_t good_payload;
    bytes_t bad_payload;
    frame bad;
    set_ctrl(CTRL_DEFAULT | CTRL_DROP_UNSOLICITED);
    set_age_tick(24'hff_ffff);
    deliver = 1;
    for (int side = RX; side <= TX; side++) begin
      for (int kind = 0; kind < 3; kind++) begin
        session = 100 + 3 * side + kind;
        open_session(session, MODBUS_PORT, VERDICT_MONITOR, side);
        for (int key = 1; key <= 8; key++)
          exchange_read(session, 16'(key));
        count = server[session].segments;
        client_send(session, client[session].send(frame_builder::modbus_read_holding(16'd9, 16'h0010, 16'd2)));
        wait_segments(server[session], count + 1);

        position = server[session].send_next;
        good_payload = frame_builder::modbus_read_response(16'd9, 2, 9);
        bad_payload = good_payload;
        if (kind == 2)
          bad_payload[5] = bad_payload[5] + 1;
        bad = server[session].send(bad_payload);
        if (kind == 0)
          bad.error = 1;
        if (kind == 1)
          bad.data = bad.data[0:57];
        server_send(session, bad);
        quiesce(4000);

        count = server[session].segments;
        client_send(session, client[session].send(frame_builder::modbus_read_holding(16'd10, 16'h0010, 16'd2)));
        wait_segments(server[session], count + 1);
        count = client[session].segments;
        for (int copy = 0; copy < 3; copy++)
          server_send(session, server[session].resend(position, good_payload, server[session].receive_next));
        quiesce(4000);
        expect_value($sformatf("copies of response 9 after a bad one (kind %0d side %0d)", kind, side),
                     client[session].segments - count, 3);
        expect_value("client stream after response 9", client[session].receive_next, position + good_payload.size());
        count = client[session].segments;
        server_send(session, server[session].send(frame_builder::modbus_read_response(16'd10, 2, 10)));
        wait_segments(client[session], count + 1);
        exchange_read(session, 16'd11);
      end
    end
    check_counters();
  endtask

  // FULL HOLD BUFFERS
  // Both outputs stop until the inputs stall on full buffers, with a first word waiting at each input
  task automatic test_hold_full();
    int stalled;
    deliver = 1;
    u_core_rx_sink.hold = 1;
    u_mac_tx_sink.hold = 1;
    for (int index = 0; index < 24; index++)
      background_frame(9000 + index, 0);
    stalled = 0;
    while (stalled < 200 && cycle < watchdog_cycles) begin
      @(posedge clk);
      if (mac_rx_tready === 1'b0 && core_tx_tready === 1'b0)
        stalled++;
      else
        stalled = 0;
    end
    if (inputs_idle())
      fail("the inputs took every frame with both outputs stopped");
    u_core_rx_sink.hold = 0;
    u_mac_tx_sink.hold = 0;
    wait_inputs_idle(20000);
    quiesce(20000);

    // Traffic with the outputs ready again
    for (int index = 0; index < 8; index++)
      background_frame(9100 + index, 0);
    quiesce(20000);
    check_counters();
  endtask

  // RX SEGMENT BEYOND NXT
  // Server on the mac_rx side: an errored segment restores nxt, so the next one starts beyond it and is
  // dropped as DEFERRED until the errored data is sent again
  task automatic test_defer_rx();
    int session;
    int count;
    int server_count;
    bit [31:0] position;
    bytes_t first_payload;
    bytes_t later_payload;
    frame response;
    deliver = 1;
    for (int variant = 0; variant < 3; variant++) begin
      session = 46 + variant;
      open_session(session, 16'd8080, VERDICT_ENFORCE, TX);
      server_count = server[session].segments;
      client_send(session, client[session].send('{8'h01, 8'h02, 8'h03, 8'h04}));
      wait_segments(server[session], server_count + 1);
      position = server[session].send_next;
      first_payload = '{8'h11, 8'h22, 8'h33, 8'h44};
      later_payload = '{8'h55, 8'h66, 8'h77, 8'h88};
      response = frame_builder::build_tcp(server[session].flow, 0, position, server[session].receive_next,
                                          first_payload, .pad_to(60 + 4 * variant));
      response.error = 1;
      server[session].send_next += 4;
      server_send(session, response);
      quiesce(4000);
      server_send(session, server[session].send(later_payload));
      quiesce(4000);
      expect_value("client stream after a segment beyond the errored one", client[session].receive_next, position);
      count = client[session].segments;
      server_send(session, server[session].resend(position, first_payload, server[session].receive_next));
      server_send(session, server[session].resend(position + 4, later_payload, server[session].receive_next));
      wait_segments(client[session], count + 2);
      expect_value("client stream after the errored data sent again", client[session].receive_next, position + 8);
    end
    check_counters();
  endtask

  // ANSWERED ENTRIES HIT AGAIN
  // A second response with a transaction ID already answered is new data, not a retransmission, so it
  // looks the row up again and must hit the answered entry. The keys fill the ways in order, and ways with
  // bit 1 of their index set hold another function code, so a hit that reads the wrong way shows.
  task automatic test_table_ways();
    bit [15:0] keys[8];
    bit [7:0] code;
    bytes_t request_data;
    bytes_t response_data;
    int count;
    set_ctrl(CTRL_DEFAULT | CTRL_DROP_UNSOLICITED);
    deliver = 1;
    open_session(52, MODBUS_PORT, VERDICT_MONITOR);
    open_session(53, MODBUS_PORT, VERDICT_MONITOR, TX);
    keys = '{16'h0b10, 16'h0b21, 16'h0b42, 16'h0b84, 16'h0c18, 16'h0d28, 16'h0e48, 16'h0f88};
    for (int session = 52; session < 54; session++) begin
      foreach (keys[way]) begin
        code = way[1] ? 8'd11 : 8'd7;
        client_send(session, client[session].send(frame_builder::modbus_adu(keys[way], 8'h01, code, request_data)));
      end
      quiesce(4000);
      count = client[session].segments;
      for (int way = 7; way >= 0; way--) begin
        code = way[1] ? 8'd11 : 8'd7;
        response_data = way[1] ? '{8'h00, 8'h00, 8'h00, 8'(way)} : '{8'(way)};
        for (int copy = 0; copy < 2; copy++) begin
          server_send(session, server[session].send(frame_builder::modbus_adu(keys[way], 8'h01, code, response_data)));
          quiesce(4000);
        end
      end
      wait_segments(client[session], count + 16);
    end
    check_counters();
  endtask

  // SERVER ACK RACING A CLIENT ACK
  // The server's response acknowledges the read, and a bare client ACK starts 0 to 20 cycles after it, so
  // that somewhere in the sweep the response's pass 2 waits behind a pass of the same session. The blocked
  // write that follows starts exactly at the server's acknowledgment and must be answered. Clients on
  // both sides, so that either direction's pass 2 waits.
  task automatic test_ack_race();
    int session;
    int count;
    deliver = 1;
    for (int direction = RX; direction <= TX; direction++) begin
      for (int offset = 0; offset <= 20; offset++) begin
        session = 160 + 32 * direction + offset;
        open_session(session, MODBUS_PORT, VERDICT_ENFORCE, direction);
        exchange_read(session, 16'h0500);
        count = server[session].segments;
        client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0501, 16'h0001, 16'd1)));
        wait_segments(server[session], count + 1);
        quiesce(4000);
        fork
          server_send(session, server[session].send(frame_builder::modbus_read_response(16'h0501, 1, 3)));
          begin
            repeat (offset) @(posedge clk);
            client_send(session, client[session].acknowledge(client[session].receive_next));
          end
        join
        quiesce(4000);
        count = client[session].segments;
        client_send(session, client[session].send(frame_builder::modbus_write_single(16'h0502, 16'h0001, 16'h0002)));
        wait_segments(client[session], count + 1);
        exchange_read(session, 16'h0503);
      end
    end
    check_counters();
  endtask

  // DUPLICATE ACK OF A HELD REPLY'S START
  // The server's response F is in flight when the client's blocked write W takes pass 1, so W's reply is
  // held until F's pass 2. The server's next response G follows F at once and leaves while the reply is
  // still being summed, so the client holds G beyond a gap and sends a duplicate ACK of the reply's start,
  // then W again with that ACK. Less the server's shift, that ACK lies before the reply's place, so the
  // server's record stays unsettled and W sent again is answered again. The client's ACK past the reply
  // settles the record, and the next blocked write gets a reply of its own. Clients on both sides.
  task automatic test_held_reply_ack();
    int session;
    int count;
    int server_count;
    int duplicates;
    int held;
    int cycles;
    bit overtaken;
    bit [31:0] write_seq;
    bit [31:0] reply_start;
    bytes_t write_payload;
    bytes_t later_payload;
    frame long_response;
    frame later_response;
    frame write;
    deliver = 1;
    for (int side = RX; side <= TX; side++) begin
      session = 56 + side;
      open_session(session, MODBUS_PORT, VERDICT_ENFORCE, side);
      server[session].drop_beyond = 1;
      exchange_read(session, 16'h0a00);

      // two reads, both acknowledged by the server
      server_count = server[session].segments;
      client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0a01, 16'h0010, 16'd12)));
      client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0a02, 16'h0020, 16'd2)));
      wait_segments(server[session], server_count + 2);
      server_send(session, server[session].acknowledge(server[session].receive_next));
      quiesce(4000);

      // F, then W 5 cycles later, which ends with F; G right behind F
      long_response = server[session].send(frame_builder::modbus_read_response(16'h0a01, 12, 14));
      later_payload = frame_builder::modbus_read_response(16'h0a02, 2, 15);
      later_response = server[session].send(later_payload);
      write_seq = client[session].send_next;
      write_payload = frame_builder::modbus_write_single(16'h0a03, 16'h0040, 16'h5a5a);
      write = client[session].send(write_payload);
      count = client[session].segments;
      duplicates = client[session].duplicates;
      held = model.waits;
      server_send(session, long_response);
      client_send(session, write, 5);
      server_send(session, later_response);

      // the client answers G's arrival beyond the gap as its TCP does
      overtaken = 0;
      cycles = 0;
      while (client[session].segments < count + 3 && cycles < 4000) begin
        @(posedge clk);
        #1;
        service();
        cycles++;
        if (!overtaken && client[session].has_hole()) begin
          overtaken = 1;
          reply_start = client[session].receive_next;
          client_send(session, client[session].acknowledge(reply_start));
          client_send(session, client[session].resend(write_seq, write_payload, reply_start));
        end
      end
      if (model.waits == held || !overtaken) begin
        fail($sformatf("held reply ack: session %0d, the case was not built (reply held %0d, G ahead of it %0d)",
                       session, model.waits != held, overtaken));
        continue;
      end
      quiesce(4000);
      expect_value("held reply ack: replies that reached the client as duplicates",
                   client[session].duplicates - duplicates, 1);
      expect_value("held reply ack: client stream after the reply and G", client[session].receive_next,
                   reply_start + 9 + later_payload.size());

      // the ACK past the reply settles the server's record
      client_send(session, client[session].acknowledge(client[session].receive_next));
      quiesce(4000);
      count = client[session].segments;
      blocked_write(session, 16'h0a04);
      expect_value("held reply ack: replies to the next blocked write", client[session].segments, count + 1);
      exchange_read(session, 16'h0a05);
    end
    check_counters();
  endtask

  // BLOCKED REQUESTS OF BOTH DIRECTIONS WITH BOTH PORTS 502
  // Every frame of such a session is a request, so a write from either side is blocked. Both sides send a
  // write in the same cycle, once the other side has acknowledged everything before it. Each side's TCP sends
  // its write again until it is answered (the end of the run does so), and each must get exactly one reply.
  task automatic test_both_ports();
    int session;
    int count;
    deliver = 1;
    session = 310;
    open_session(session, MODBUS_PORT, VERDICT_ENFORCE);
    client[session].flow.client_port = MODBUS_PORT;
    server[session].flow.client_port = MODBUS_PORT;
    count = server[session].segments;
    client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0d01, 16'h0010, 16'd1)));
    wait_segments(server[session], count + 1);
    count = client[session].segments;
    server_send(session, server[session].send(frame_builder::modbus_read_holding(16'h0e01, 16'h0010, 16'd1)));
    wait_segments(client[session], count + 1);
    client_send(session, client[session].acknowledge(client[session].receive_next));
    quiesce(4000);
    fork
      client_send(session, client[session].send(frame_builder::modbus_write_single(16'h0d02, 16'h0020, 16'h0001)));
      server_send(session, server[session].send(frame_builder::modbus_write_single(16'h0e02, 16'h0020, 16'h0002)));
    join
    quiesce(4000);
  endtask

  // READ BEHIND A DEFERRED WRITE
  // The client pipelines a read R0, a write W that is blocked and a read R. The server's response F to R0,
  // long enough to end after W, carries the only acknowledgment of R0 and takes pass 1 just before W, so W
  // is deferred. The client then sends W and R again once F has arrived, as its TCP would. Each receiving
  // stack must take R exactly once, with W's bytes gone from the server's stream. Protocol 0 is Modbus and
  // 1 is CIP, each with the client on either side.
  task automatic test_deferred_read(int first_protocol, int last_protocol);
    int session;
    int count;
    int server_count;
    longint deferred;
    bit [31:0] write_seq;
    bit [31:0] read_seq;
    bytes_t first_read;
    bytes_t write_payload;
    bytes_t read_payload;
    bytes_t long_data;
    bytes_t reply_data;
    deliver = 1;
    reply_data = '{8'hc3, 8'h00, 8'h2a, 8'h00};
    for (int index = 0; index < 400; index++)
      long_data.push_back(8'(index));
    for (int protocol = first_protocol; protocol <= last_protocol; protocol++) begin
      for (int side = RX; side <= TX; side++) begin
        session = 300 + 4 * protocol + side;
        open_session(session, protocol == 0 ? MODBUS_PORT : CIP_PORT, VERDICT_ENFORCE, side);
        if (protocol == 0) begin
          exchange_read(session, 16'h0c00);
          first_read = frame_builder::modbus_read_holding(16'h0c01, 16'h0010, 16'd120);
          write_payload = frame_builder::modbus_write_single(16'h0c02, 16'h0020, 16'h1234);
          read_payload = frame_builder::modbus_read_holding(16'h0c03, 16'h0030, 16'd2);
        end else begin
          first_read = frame_builder::cip_unconnected(32'h0008_0000 + session, 64'h0c01,
                                                      frame_builder::cip_request_body(8'h4c, 2, 1));
          write_payload = frame_builder::cip_unconnected(32'h0008_0000 + session, 64'h0c02,
                                                         frame_builder::cip_request_body(8'h4d, 4, 2));
          read_payload = frame_builder::cip_unconnected(32'h0008_0000 + session, 64'h0c03,
                                                        frame_builder::cip_request_body(8'h4c, 2, 3));
        end
        server_count = server[session].segments;
        client_send(session, client[session].send(first_read));
        wait_segments(server[session], server_count + 1);
        quiesce(4000);

        // F first, W 4 cycles later and R right behind it
        deferred = model.counter_high[side][DEFERRED];
        count = client[session].segments;
        server_count = server[session].segments;
        if (protocol == 0)
          server_send(session, server[session].send(frame_builder::modbus_read_response(16'h0c01, 120, 12)));
        else
          server_send(session, server[session].send(frame_builder::cip_unconnected(32'h0008_0000 + session, 64'h0c01,
                                                                    frame_builder::cip_reply_body(8'h4c, 8'h00,
                                                                                                  long_data))));
        repeat (4) @(posedge clk);
        write_seq = client[session].send_next;
        client_send(session, client[session].send(write_payload));
        read_seq = client[session].send_next;
        client_send(session, client[session].send(read_payload));
        wait_segments(client[session], count + 1);
        quiesce(4000);
        if (model.counter_high[side][DEFERRED] == deferred)
          fail($sformatf("deferred read: session %0d, the write was not deferred behind the response", session));

        // F acknowledges R0 alone, so the client sends W and R again
        count = client[session].segments;
        client_send(session, client[session].resend(write_seq, write_payload, client[session].receive_next));
        client_send(session, client[session].resend(read_seq, read_payload, client[session].receive_next));
        wait_segments(client[session], count + 1);
        quiesce(4000);
        count = client[session].segments;
        if (protocol == 0)
          server_send(session, server[session].send(frame_builder::modbus_read_response(16'h0c03, 2, 13)));
        else
          server_send(session, server[session].send(frame_builder::cip_unconnected(32'h0008_0000 + session, 64'h0c03,
                                                                    frame_builder::cip_reply_body(8'h4c, 8'h00,
                                                                                                  reply_data))));
        wait_segments(client[session], count + 1);
        quiesce(4000);
      end
    end
    check_counters();
  endtask

  // ETHERNET/IP AND CIP
  task automatic test_cip();
    int session;
    int count;
    bytes_t reply_data;
    deliver = 1;

    // Unconnected read, then a blocked Write Tag
    session = 40;
    open_session(session, CIP_PORT, VERDICT_ENFORCE);
    count = server[session].segments;
    client_send(session, client[session].send(frame_builder::cip_unconnected(32'h0001_0002, 64'h1111_2222_3333_0044,
                                                              frame_builder::cip_request_body(8'h4c, 2, 1))));
    wait_segments(server[session], count + 1);
    reply_data = '{8'hc3, 8'h00, 8'h2a, 8'h00};
    server_send(session, server[session].send(frame_builder::cip_unconnected(32'h0001_0002, 64'h1111_2222_3333_0044,
                                                              frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
    wait_segments(client[session], 1);
    count = client[session].segments;
    client_send(session, client[session].send(frame_builder::cip_unconnected(32'h0001_0002, 64'h1111_2222_3333_0055,
                                                              frame_builder::cip_request_body(8'h4d, 6, 2))));
    wait_segments(client[session], count + 1);
    quiesce(4000);

    // Forward_Open reply teaches the T-to-O ID, then a connected write is blocked
    session = 41;
    open_session(session, CIP_PORT, VERDICT_ENFORCE, RX, 1);
    count = server[session].segments;
    client_send(session, client[session].send(frame_builder::cip_unconnected(32'h0002_0003, 64'h0000_0000_0000_0a0b,
                                                              frame_builder::cip_request_body(8'h54, 30, 3))));
    wait_segments(server[session], count + 1);
    server_send(session, server[session].send(frame_builder::cip_unconnected(32'h0002_0003, 64'h0000_0000_0000_0a0b,
                frame_builder::cip_reply_body(8'h54, 8'h00, frame_builder::forward_open_reply_data(32'h1a2b_3c4d, 32'h00ff_0102)))));
    wait_segments(client[session], 1);
    count = client[session].segments;
    client_send(session, client[session].send(frame_builder::cip_connected(32'h0002_0003, 32'h1a2b_3c4d, 16'd7,
                                                            frame_builder::cip_request_body(8'h4d, 4, 4))));
    wait_segments(client[session], count + 1);
    quiesce(4000);

    // Connected traffic from the target teaches the ID
    session = 42;
    open_session(session, CIP_PORT, VERDICT_ENFORCE);
    count = server[session].segments;
    client_send(session, client[session].send(frame_builder::cip_connected(32'h0003_0004, 32'h2222_0001, 16'd5,
                                                            frame_builder::cip_request_body(8'h4c, 2, 5))));
    wait_segments(server[session], count + 1);
    server_send(session, server[session].send(frame_builder::cip_connected(32'h0003_0004, 32'h00aa_0055, 16'd5,
                                                            frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
    wait_segments(client[session], 1);
    count = client[session].segments;
    client_send(session, client[session].send(frame_builder::cip_connected(32'h0003_0004, 32'h2222_0001, 16'd6,
                                                            frame_builder::cip_request_body(8'h53, 4, 6))));
    wait_segments(client[session], count + 1);
    quiesce(4000);

    // RegisterSession is of the read class; another service blocked with BLOCK_OTHER
    session = 43;
    open_session(session, CIP_PORT, VERDICT_ENFORCE);
    count = server[session].segments;
    client_send(session, client[session].send(frame_builder::cip_encapsulation(CMD_REGISTER_SESSION, 32'h0, 64'h5,
                                                                '{8'h01, 8'h00, 8'h00, 8'h00})));
    wait_segments(server[session], count + 1);
    count = client[session].segments;
    server_send(session, server[session].send(frame_builder::cip_encapsulation(CMD_REGISTER_SESSION, 32'h0004_0005, 64'h5,
                                                                '{8'h01, 8'h00, 8'h00, 8'h00})));
    wait_segments(client[session], count + 1);
    quiesce(4000);
    set_ctrl(CTRL_DEFAULT | CTRL_BLOCK_OTHER);
    reg_write(REG_CIP_STATUS, 32'h08);
    model.cip_status = 8'h08;
    count = client[session].segments;
    client_send(session, client[session].send(frame_builder::cip_unconnected(32'h0004_0005, 64'h66, frame_builder::cip_request_body(8'h4b, 2, 7))));
    wait_segments(client[session], count + 1);
    quiesce(4000);
    set_ctrl(CTRL_DEFAULT);

    // Modbus disabled: port 502 passes as other TCP
    set_ctrl(32'h2);
    open_session(44, MODBUS_PORT, VERDICT_ENFORCE);
    count = server[44].segments;
    client_send(44, client[44].send(frame_builder::modbus_write_single(16'h0001, 16'h1, 16'h2)));
    wait_segments(server[44], count + 1);
    set_ctrl(CTRL_DEFAULT);

    // Clients on the tx side: an unconnected Write Tag, and a connected one after the target's connected
    // traffic on rx has taught the ID; both are answered on core_rx. BLOCK_OTHER is set, so the reads
    // before them pass only as the read class.
    set_ctrl(CTRL_DEFAULT | CTRL_BLOCK_OTHER);
    session = 45;
    open_session(session, CIP_PORT, VERDICT_ENFORCE, TX);
    count = server[session].segments;
    client_send(session, client[session].send(frame_builder::cip_unconnected(32'h0005_0006, 64'h77,
                                                              frame_builder::cip_request_body(8'h4c, 2, 8))));
    wait_segments(server[session], count + 1);
    count = client[session].segments;
    server_send(session, server[session].send(frame_builder::cip_unconnected(32'h0005_0006, 64'h77,
                                                              frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
    wait_segments(client[session], count + 1);
    count = client[session].segments;
    client_send(session, client[session].send(frame_builder::cip_unconnected(32'h0005_0006, 64'h78,
                                                              frame_builder::cip_request_body(8'h4d, 6, 9))));
    wait_segments(client[session], count + 1);
    session = 46;
    open_session(session, CIP_PORT, VERDICT_ENFORCE, TX);
    count = server[session].segments;
    client_send(session, client[session].send(frame_builder::cip_connected(32'h0006_0007, 32'h3333_0001, 16'd1,
                                                            frame_builder::cip_request_body(8'h4c, 2, 10))));
    wait_segments(server[session], count + 1);
    count = client[session].segments;
    server_send(session, server[session].send(frame_builder::cip_connected(32'h0006_0007, 32'h00bb_0066, 16'd1,
                                                            frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
    wait_segments(client[session], count + 1);
    count = client[session].segments;
    client_send(session, client[session].send(frame_builder::cip_connected(32'h0006_0007, 32'h3333_0001, 16'd2,
                                                            frame_builder::cip_request_body(8'h4d, 4, 11))));
    wait_segments(client[session], count + 1);
    quiesce(4000);
    set_ctrl(CTRL_DEFAULT);
    cip_class_sweep(47);
    reply_slots_full(48);
    check_counters();
  endtask

  // The read class of the CIP service table passes under BLOCK_OTHER and is answered by the target; each
  // read service's neighbour with bit 3 flipped is of the write or other class and is blocked with a reply
  task automatic cip_class_sweep(int session);
    bit [7:0] reads[7] = '{8'h01, 8'h03, 8'h0e, 8'h4c, 8'h52, 8'h54, 8'h5b};
    bytes_t reply_data;
    int count;
    reply_data = '{8'hc3, 8'h00, 8'h2a, 8'h00};
    set_ctrl(CTRL_DEFAULT | CTRL_BLOCK_OTHER);
    open_session(session, CIP_PORT, VERDICT_ENFORCE);
    foreach (reads[index]) begin
      count = server[session].segments;
      client_send(session, client[session].send(frame_builder::cip_unconnected(32'h0007_0008, 64'h0100 + 64'(index),
                                                                frame_builder::cip_request_body(reads[index], 2, 20 + index))));
      wait_segments(server[session], count + 1);
      count = client[session].segments;
      server_send(session, server[session].send(frame_builder::cip_unconnected(32'h0007_0008, 64'h0100 + 64'(index),
                                                                frame_builder::cip_reply_body(reads[index], 8'h00, reply_data))));
      wait_segments(client[session], count + 1);
      count = client[session].segments;
      client_send(session, client[session].send(frame_builder::cip_unconnected(32'h0007_0008, 64'h0200 + 64'(index),
                                                                frame_builder::cip_request_body(reads[index] ^ 8'h08, 2, 40 + index))));
      wait_segments(client[session], count + 1);
    end
    quiesce(4000);
    set_ctrl(CTRL_DEFAULT);
  endtask

  // Three blocked requests from clients on the tx side while core_rx holds tready low: the first two take
  // both reply slots, the third finds none and is dropped without a reply, counted as DEFERRED
  task automatic reply_slots_full(int first);
    bit [31:0] deferred_start;
    bit [31:0] deferred_end;
    int count[3];
    for (int index = 0; index < 3; index++) begin
      open_session(first + index, MODBUS_PORT, VERDICT_ENFORCE, TX);
      exchange_read(first + index, 16'h0300 + 16'(index));
    end
    quiesce(4000);
    reg_read(REG_COUNTERS_TX + 12'(4 * DEFERRED), deferred_start);
    u_core_rx_sink.ready_percent = 0;
    for (int index = 0; index < 3; index++) begin
      count[index] = client[first + index].segments;
      client_send(first + index, client[first + index].send(frame_builder::modbus_write_single(16'h0310 + 16'(index),
                                                                                              16'h0020, 16'h0005)));
    end
    wait_inputs_idle(4000);
    repeat (200) @(posedge clk);
    reg_read(REG_COUNTERS_TX + 12'(4 * DEFERRED), deferred_end);
    u_core_rx_sink.ready_percent = 100;
    wait_segments(client[first], count[0] + 1);
    wait_segments(client[first + 1], count[1] + 1);
    quiesce(4000);
    expect_value("tx DEFERRED rise with both reply slots held", deferred_end - deferred_start, 1);
    expect_value("replies to the third blocked request", client[first + 2].segments - count[2], 0);
  endtask

  // RANDOM MIX OF SESSIONS WITH OUT-OF-ORDER RESPONSES
  task automatic mix_session(int session, int rounds);
    bit enforce;
    bit cip;
    enforce = session_verdict[session] == VERDICT_ENFORCE;
    cip = client[session].flow.server_port == CIP_PORT;
    for (int round = 0; round < rounds; round++) begin
      int outstanding;
      int client_count;
      int server_count;
      bit [15:0] keys[$];
      bit [7:0] services[$];
      bit [31:0] sent_seq;
      bytes_t sent_payload;
      outstanding = enforce ? 1 : 1 + $urandom_range(3);
      client_count = client[session].segments;
      server_count = server[session].segments;
      for (int index = 0; index < outstanding; index++) begin
        bit write;
        bit [15:0] key;
        write = enforce ? (round % 2 == 1) : $urandom_range(1);
        key = 16'(session * 64 + round * 4 + index);
        keys.push_back(key);
        if (cip) begin
          services.push_back(write ? 8'h4d : 8'h4c);
          sent_payload = frame_builder::cip_unconnected(32'(session), {48'h0, key},
                                                        frame_builder::cip_request_body(services[$], $urandom_range(12), index));
        end else if (write) begin
          services.push_back(8'd6);
          sent_payload = frame_builder::modbus_write_single(key, 16'h0010, key);
        end else begin
          services.push_back(8'd3);
          sent_payload = frame_builder::modbus_read_holding(key, 16'h0010, 16'(1 + $urandom_range(40)));
        end
        sent_seq = client[session].send_next;
        client_send(session, client[session].send(sent_payload));
      end
      if (enforce && round % 2 == 1) begin
        await_reply(session, client_count + 1, sent_seq, sent_payload);
        continue;
      end
      wait_segments(server[session], server_count + outstanding, 20000);
      repeat ($urandom_range(30)) @(posedge clk);
      keys.shuffle();
      foreach (keys[index]) begin
        if (cip) begin
          bytes_t reply_data;
          reply_data = '{8'hc3, 8'h00, 8'(index), 8'h00};
          server_send(session, server[session].send(frame_builder::cip_unconnected(32'(session), {48'h0, keys[index]},
                                                                    frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
        end else begin
          server_send(session, server[session].send(frame_builder::modbus_read_response(keys[index], 1 + $urandom_range(30), index)));
        end
        repeat ($urandom_range(8)) @(posedge clk);
      end
      wait_segments(client[session], client_count + outstanding, 20000);
    end
  endtask

  // A blocked write's reply may be deferred for want of a reply slot, so the client resends the write
  // as its TCP would until the reply comes
  task automatic await_reply(int session, int count, bit [31:0] seq, bytes_t payload);
    for (int attempt = 0; attempt < 4; attempt++) begin
      int cycles;
      cycles = 0;
      while (client[session].segments < count && cycles < 3000) begin
        @(posedge clk);
        cycles++;
      end
      if (client[session].segments >= count)
        return;
      client_send(session, client[session].resend(seq, payload, client[session].receive_next));
    end
    wait_segments(client[session], count, 3000);
  endtask

  task automatic test_mix();
    int backpressure;
    if (!$value$plusargs("backpressure=%d", backpressure))
      backpressure = 0;
    if (backpressure > 0) begin
      u_core_rx_sink.ready_percent = 100 - backpressure;
      u_mac_tx_sink.ready_percent = 100 - backpressure;
      u_mac_rx_source.idle_percent = backpressure / 3;
      u_core_tx_source.idle_percent = backpressure / 3;
    end
    deliver = 1;
    for (int index = 0; index < 16; index++) begin
      int session;
      session = 128 + 8 * index + $urandom_range(7);
      open_session(session, index % 3 == 2 ? CIP_PORT : MODBUS_PORT,
                   index % 2 == 0 ? VERDICT_ENFORCE : VERDICT_MONITOR, index % 4 == 3 ? TX : RX, index % 5 == 4);
    end
    foreach (client[session]) begin
      automatic int this_session = session;
      running++;
      fork
        begin
          mix_session(this_session, 6);
          running--;
        end
      join_none
    end
    start_background(60, 40);
    wait_running();

    // Latency is sampled only where no backpressure lies between the last header word and the first word
    // out, which a run under backpressure may never see. It ends with a round of four sessions at full speed.
    if (backpressure > 0) begin
      int rounds;
      u_core_rx_sink.ready_percent = 100;
      u_mac_tx_sink.ready_percent = 100;
      u_mac_rx_source.idle_percent = 0;
      u_core_tx_source.idle_percent = 0;
      rounds = 0;
      foreach (client[session]) begin
        if (rounds++ == 4)
          break;
        mix_session(session, 1);
      end
    end
    quiesce(20000);
    check_counters();
  endtask

  // CONNECTION ID FROM TARGET TRAFFIC RACING A BLOCKED CONNECTED WRITE
  // The target's connected frame brings a new T-to-O ID while the client's connected write is on its way,
  // the two started up to 4 cycles apart, with the client on either side, once with the target's data as
  // long as the write's (4 bytes) and once 40 bytes longer, so that the target frame ends after the write
  // in every order of their first words. The reply must carry the ID that the interface's rules for a
  // connected reply give: every target frame that ended no later than the write, or that the write's
  // pass 2 waited for, and any target frame in the free window after the write's commit. +target_bytes=N
  // runs one length alone.
  task automatic test_cip_learn_race();
    int lengths[$];
    int target_bytes;
    if ($value$plusargs("target_bytes=%d", target_bytes))
      lengths.push_back(target_bytes);
    else
      lengths = '{4, 44};
    foreach (lengths[index])
      cip_learn_race(lengths[index], 60 + 48 * index);
    check_counters();
  endtask

  task automatic cip_learn_race(int target_bytes, int first_session);
    int session;
    int count;
    bytes_t reply_data;
    deliver = 1;
    reply_data = '{8'hc3, 8'h00, 8'h2a, 8'h00};
    for (int i = 4; i < target_bytes; i++)
      reply_data.push_back(8'(i));
    for (int side = RX; side <= TX; side++) begin
      for (int offset = -4; offset <= 4; offset++) begin
        session = first_session + 4 + 20 * side + offset;
        open_session(session, CIP_PORT, VERDICT_ENFORCE, side);
        count = server[session].segments;
        client_send(session, client[session].send(frame_builder::cip_connected(32'h0007_0000 + session, 32'h4444_0001,
                                                                16'd1, frame_builder::cip_request_body(8'h4c, 2, 1))));
        wait_segments(server[session], count + 1);
        count = client[session].segments;
        server_send(session, server[session].send(frame_builder::cip_connected(32'h0007_0000 + session,
                                                                32'h00aa_0000 + session, 16'd1,
                                                                frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
        wait_segments(client[session], count + 1);
        quiesce(4000);
        model.racing[session] = 1;
        count = client[session].segments;
        fork
          begin
            if (offset < 0)
              repeat (-offset) @(posedge clk);
            client_send(session, client[session].send(frame_builder::cip_connected(32'h0007_0000 + session, 32'h4444_0001,
                                                                    16'd2, frame_builder::cip_request_body(8'h4d, 4, 2))));
          end
          begin
            if (offset > 0)
              repeat (offset) @(posedge clk);
            server_send(session, server[session].send(frame_builder::cip_connected(32'h0007_0000 + session,
                                                                    32'h00bb_0000 + session, 16'd7,
                                                                    frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
          end
        join
        wait_segments(client[session], count + 2);
        quiesce(4000);
      end
    end
  endtask

  // LEARNS APART FROM THE DECISION
  // A target frame that starts after nxt is dropped and still learns its ID; with both ports 44818 two learns
  // of one session in one cycle are taken rx first, so the tx frame's ID stands; rst_n one cycle after a
  // learning frame's tlast leaves the session's ID at 0. A blocked connected write after each shows the ID.
  task automatic test_cip_learns();
    int session;
    int count;
    int dropped;
    bytes_t reply_data;
    frame client_frame;
    frame server_frame;
    bytes_t filler;
    deliver = 1;
    reply_data = '{8'hc3, 8'h00, 8'h2a, 8'h00};
    for (int index = 0; index < 40; index++)
      filler.push_back(8'(index));

    // Dropped target frame, then the 64 bytes before it and the frame itself, so that no gap stays open
    session = 400;
    open_session(session, CIP_PORT, VERDICT_ENFORCE);
    count = server[session].segments;
    client_send(session, client[session].send(frame_builder::cip_connected(32'h0005_0400, 32'h4444_0400, 16'd1,
                                                            frame_builder::cip_request_body(8'h4c, 2, 1))));
    wait_segments(server[session], count + 1);
    count = client[session].segments;
    server_send(session, server[session].send(frame_builder::cip_connected(32'h0005_0400, 32'h00dd_0001, 16'd1,
                                                            frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
    wait_segments(client[session], count + 1);
    quiesce(4000);
    dropped = model.dropped_learns;
    server_send(session, server[session].resend(server[session].send_next + 32'd64,
                                                frame_builder::cip_connected(32'h0005_0400, 32'h00dd_0002, 16'd2,
                                                  frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data)),
                                                server[session].receive_next));
    quiesce(4000);
    if (model.dropped_learns == dropped)
      fail("learns: the target frame after nxt was not dropped");
    server_send(session, server[session].send(frame_builder::cip_encapsulation(16'h0000, 32'h0005_0400, 64'h0,
                                                                filler)));
    server_send(session, server[session].send(frame_builder::cip_connected(32'h0005_0400, 32'h00dd_0002, 16'd2,
                                                            frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
    quiesce(4000);
    count = client[session].segments;
    client_send(session, client[session].send(frame_builder::cip_connected(32'h0005_0400, 32'h4444_0400, 16'd3,
                                                            frame_builder::cip_request_body(8'h4d, 4, 3))));
    wait_segments(client[session], count + 1);
    quiesce(4000);

    // Both ports 44818: every frame is a request, and a connected frame of either side learns
    session = 402;
    open_session(session, CIP_PORT, VERDICT_ENFORCE);
    client[session].flow.client_port = CIP_PORT;
    server[session].flow.client_port = CIP_PORT;
    client_frame = client[session].send(frame_builder::cip_connected(32'h0005_0402, 32'h00ee_0001, 16'd1,
                                                    frame_builder::cip_request_body(8'h4c, 2, 1)));
    server_frame = server[session].send(frame_builder::cip_connected(32'h0005_0402, 32'h00ee_0002, 16'd1,
                                                    frame_builder::cip_request_body(8'h4c, 2, 1)));
    if (client_frame.data.size() != server_frame.data.size())
      fail("learns: the two frames differ in length");
    count = server[session].segments;
    client_send(session, client_frame);
    server_send(session, server_frame);
    wait_segments(server[session], count + 1);
    quiesce(4000);
    if (model.last_learn_cycle[RX] != model.last_learn_cycle[TX])
      fail($sformatf("learns: the two learns came in cycles %0d and %0d", model.last_learn_cycle[RX],
                     model.last_learn_cycle[TX]));
    server_send(session, server[session].acknowledge(server[session].receive_next));
    quiesce(4000);
    count = client[session].segments;
    client_send(session, client[session].send(frame_builder::cip_connected(32'h0005_0402, 32'h4444_0402, 16'd2,
                                                            frame_builder::cip_request_body(8'h4d, 4, 2))));
    wait_segments(client[session], count + 1);
    quiesce(4000);

    // rst_n one cycle after a learning frame's tlast. The reset breaks every session that a block has shifted,
    // so their streams are brought to an end before it.
    stream_flush();
    session = 404;
    open_session(session, CIP_PORT, VERDICT_ENFORCE);
    server_send(session, server[session].send(frame_builder::cip_connected(32'h0005_0404, 32'h00ab_0404, 16'd1,
                                                            frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
    do
      @(posedge clk);
    while (!(core_tx_tvalid && core_tx_tready && core_tx_tlast));
    #2;
    service();
    rst_n = 1'b0;
    model.drop_all_expectations();
    clear_records(1);
    model.clear_counters(RX);
    model.clear_counters(TX);
    repeat (3) @(posedge clk);
    #2;
    rst_n = 1'b1;
    clearing = 1;
    clearing_seen_low = 1;
    wait_running();
    count = client[session].segments;
    client_send(session, client[session].send(frame_builder::cip_connected(32'h0005_0404, 32'h4444_0404, 16'd2,
                                                            frame_builder::cip_request_body(8'h4d, 4, 2))));
    wait_segments(client[session], count + 1);
    quiesce(4000);
    check_counters();
  endtask

  // A SECOND REQUEST BEHIND A BLOCKED WRITE WHOSE REPLY WAITS FOR A LONG TARGET FRAME
  // The target's connected frame (1,000 bytes of data, a new ID) takes pass 1 first. The client's connected
  // write follows 4 cycles later, so that its reply waits for the target frame's pass 2 and takes its ID, and a
  // second request of the same direction follows it at once: a blocked connected write of the same session
  // (kind 0), one of another CIP session (kind 1), a blocked Modbus write (kind 2), or a forwarded connected
  // read of the same session (kind 3). The second request's passes follow the write's at once: a reply leaves
  // after the first reply, and the read is translated with the write's bytes removed and leaves within the
  // decision latency, long before the target frame ends. test=cip runs every kind; +test=block_pair runs
  // kind 0, +test=block_pair_other kinds 1 and 2, and +test=block_pair_read kind 3.
  task automatic test_block_pair(int first_kind, int last_kind);
    int session;
    int other;
    int count;
    int other_count;
    int held;
    int server_count;
    bytes_t long_data;
    bytes_t reply_data;
    deliver = 1;
    reply_data = '{8'hc3, 8'h00, 8'h2a, 8'h00};
    long_data = '{8'hc3, 8'h00, 8'h2a, 8'h00};
    for (int i = 4; i < 1000; i++)
      long_data.push_back(8'(i));
    for (int side = RX; side <= TX; side++) begin
      for (int kind = first_kind; kind <= last_kind; kind++) begin
        session = 200 + 8 * (4 * side + kind);
        other = session + 1;
        open_session(session, CIP_PORT, VERDICT_ENFORCE, side);
        if (kind == 1 || kind == 2)
          open_session(other, kind == 2 ? MODBUS_PORT : CIP_PORT, VERDICT_ENFORCE, side);
        for (int pass = 0; pass < (kind == 1 ? 2 : 1); pass++) begin
          int learner;
          learner = pass == 0 ? session : other;
          count = server[learner].segments;
          client_send(learner, client[learner].send(frame_builder::cip_connected(32'h0007_0000 + learner,
                                                                  32'h4444_0001, 16'd1,
                                                                  frame_builder::cip_request_body(8'h4c, 2, 1))));
          wait_segments(server[learner], count + 1);
          count = client[learner].segments;
          server_send(learner, server[learner].send(frame_builder::cip_connected(32'h0007_0000 + learner,
                                                                  32'h00aa_0000 + learner, 16'd1,
                                                                  frame_builder::cip_reply_body(8'h4c, 8'h00, reply_data))));
          wait_segments(client[learner], count + 1);
        end
        quiesce(4000);
        model.racing[session] = 1;
        model.racing[other] = 1;
        count = client[session].segments;
        other_count = kind == 1 || kind == 2 ? client[other].segments : 0;
        server_send(session, server[session].send(frame_builder::cip_connected(32'h0007_0000 + session,
                                                                32'h00cc_0000 + session, 16'd7,
                                                                frame_builder::cip_reply_body(8'h4c, 8'h00, long_data))));
        repeat (4) @(posedge clk);
        client_send(session, client[session].send(frame_builder::cip_connected(32'h0007_0000 + session, 32'h4444_0001,
                                                                16'd2, frame_builder::cip_request_body(8'h4d, 4, 2))));
        held = model.waits;
        server_count = server[session].segments;
        case (kind)
          0: client_send(session, client[session].send(frame_builder::cip_connected(32'h0007_0000 + session,
                                                                   32'h4444_0001, 16'd3,
                                                                   frame_builder::cip_request_body(8'h4d, 4, 3))));
          1: client_send(other, client[other].send(frame_builder::cip_connected(32'h0007_0000 + other, 32'h4444_0001,
                                                                 16'd2, frame_builder::cip_request_body(8'h4d, 4, 2))));
          2: client_send(other, client[other].send(frame_builder::modbus_write_single(16'd9, 16'h0020, 16'd5)));
          default: client_send(session, client[session].send(frame_builder::cip_connected(32'h0007_0000 + session,
                                                                         32'h4444_0001, 16'd3,
                                                                         frame_builder::cip_request_body(8'h4c, 2, 3))));
        endcase
        wait_segments(client[session], count + 2);
        if (kind == 1 || kind == 2)
          wait_segments(client[other], other_count + 1);
        if (kind == 3)
          wait_segments(server[session], server_count + 1);
        quiesce(4000);
        if (model.waits == held)
          fail($sformatf("block_pair kind %0d side %0d: the write's reply did not wait for the target frame",
                         kind, side));
      end
    end
    check_counters();
  endtask

  // DECISION LATENCY BEHIND A RESPONSE DROPPED AT ITS TLAST
  // Responses whose drop does not depend on their lookup: CIP cut after its key, Modbus with a wrong MBAP
  // length, and data past nxt of an established session. An inspected frame that is not IPv4 follows each
  // at once on an idle output, and must be measured for decision latency. Both directions.
  function automatic void expect_measured(string what, int direction, int count_before, frame behind);
    if (latency_count[direction] == count_before || latency_number[direction] != behind.number)
      fail($sformatf("%s: the frame behind was not measured for decision latency", what));
  endfunction

  task automatic test_drop_latency();
    int session;
    int direction;
    int count_before;
    int count;
    bit [31:0] held_seq;
    bit [31:0] dropped_seq;
    bytes_t payload;
    bytes_t held_payload;
    bytes_t dropped_payload;
    frame response;
    frame behind;
    deliver = 1;
    for (int side = 0; side < 2; side++) begin
      direction = side == 0 ? RX : TX;
      for (int kind = 0; kind < 3; kind++) begin
        session = 480 + 8 * side + kind;
        open_session(session, kind == 0 ? CIP_PORT : MODBUS_PORT, VERDICT_ENFORCE, 1 - direction);
        if (kind != 0)
          exchange_read(session, 16'h0900 + 16'(session));
        for (int length = 0; length < 9; length++) begin
          case (kind)
            0: begin
              payload = frame_builder::cip_unconnected(32'h2233, 64'h0a0b + 64'(length),
                                                       frame_builder::cip_reply_body(8'h4c, 8'h00, '{8'h01, 8'h02}));
              payload = payload[0:13 + length];
              response = frame_builder::build_tcp(server[session].flow, 0, server[session].send_next,
                                                  server[session].receive_next, payload);
            end
            1: begin
              payload = frame_builder::modbus_read_response(16'h0a00 + 16'(length), 4, length);
              payload[5] = payload[5] + 8'd1;
              payload = payload[0:7 + length];
              response = frame_builder::build_tcp(server[session].flow, 0, server[session].send_next,
                                                  server[session].receive_next, payload);
            end
            default: begin
              count = server[session].segments;
              client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0b00 + 16'(2 * length),
                                                                                            16'h0010, 16'd1)));
              client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0b01 + 16'(2 * length),
                                                                                            16'h0010, 16'd1)));
              wait_segments(server[session], count + 2);
              held_seq = server[session].send_next;
              held_payload = frame_builder::modbus_read_response(16'h0b00 + 16'(2 * length), 1, length);
              void'(server[session].send(held_payload));
              dropped_seq = server[session].send_next;
              dropped_payload = frame_builder::modbus_adu(16'h0b01 + 16'(2 * length), 8'h01, 8'h83, '{8'h02});
              dropped_payload = length == 0 ? dropped_payload
                                : frame_builder::modbus_read_response(16'h0b01 + 16'(2 * length), length, length);
              response = server[session].send(dropped_payload);
            end
          endcase
          behind = frame_builder::build_other(length, 16'h0806, 60);
          count_before = latency_count[direction];
          server_send(session, response);
          send(direction, behind, 9'(483 + 8 * side), VERDICT_ENFORCE, 2'(length % 4));
          quiesce(4000);
          expect_measured($sformatf("drop_latency side %0d kind %0d length %0d", side, kind, length), direction,
                          count_before, behind);
          if (kind == 2) begin
            count = client[session].segments;
            server_send(session, server[session].resend(held_seq, held_payload, server[session].receive_next));
            server_send(session, server[session].resend(dropped_seq, dropped_payload, server[session].receive_next));
            wait_segments(client[session], count + 2);
          end
        end
      end
    end
    check_counters();
  endtask

  // DECISION LATENCY WITH DROPPED FRAMES QUEUED AHEAD
  // With the output stopped, the input takes a 40-word forwarded frame, 1 to 15 blocked writes and a pure ACK
  // of an inspected session, on both directions. The output is let go in a sweep of cycles around the one at
  // which the long frame's last word leaves just before the ACK's last header word, and stays ready. The
  // bench measures the ACK where the output is idle and ready from that header word on. For each count of
  // writes, at least one run must have the ACK measured with the long frame's last word out at most 3 cycles
  // before the ACK's last header word. With 15 writes the buffer's 16 frames hold the ACK at the input until
  // the long frame's last word has left the buffer, so there the ACK only needs to be measured.
  task automatic test_drops_queued();
    int first;
    int ack_session;
    int reply_session;
    int reply_count;
    int direction;
    int taken;
    int header_word;
    int release_at;
    int measured;
    int count_before;
    longint header_at;
    longint last_out_at;
    int replies[15];
    bit [31:0] write_seq[15];
    bytes_t write_payload[15];
    frame long_frame;
    frame ack;
    deliver = 1;
    for (int side = RX; side <= TX; side++) begin
      first = side == RX ? 496 : 480;
      ack_session = first + 15;
      direction = side;
      for (int index = 0; index <= 15; index++) begin
        open_session(first + index, MODBUS_PORT, VERDICT_ENFORCE, side);
        server[first + index].drop_beyond = 1;
      end
      exchange_read(ack_session, 16'h0c00);
      for (int writes = 1; writes <= 15; writes++) begin
        measured = 0;
        for (int shift = -6; shift <= 3; shift++) begin
          if (side == RX)
            u_core_rx_sink.hold = 1;
          else
            u_mac_tx_sink.hold = 1;
          long_frame = frame_builder::build_other(writes, 16'h0806, 160);
          send(direction, long_frame, 9'd450, VERDICT_FORWARD, 2'd0);
          for (int index = 0; index < writes; index++) begin
            replies[index] = client[first + index].segments;
            write_seq[index] = client[first + index].send_next;
            write_payload[index] = frame_builder::modbus_write_single(16'h0c10 + 16'(index), 16'h0020, 16'(shift));
            // Spaced so that each write finds a reply slot free; the last comes right behind its predecessor
            // so that no gap falls within the sweep
            client_send(first + index, client[first + index].send(write_payload[index]),
                        index == 0 || index == writes - 1 ? 0 : 40);
          end
          ack = client[ack_session].acknowledge(client[ack_session].receive_next);
          client_send(ack_session, ack);
          // The ACK's last header word is its word 13, and the long frame needs about 42 cycles to leave
          header_word = 40 + 17 * writes + 14;
          release_at = header_word - 42 + shift;
          taken = 0;
          while (taken < release_at) begin
            @(posedge clk);
            if (side == RX ? mac_rx_tvalid === 1'b1 && mac_rx_tready === 1'b1
                           : core_tx_tvalid === 1'b1 && core_tx_tready === 1'b1)
              taken++;
          end
          count_before = latency_count[direction];
          if (side == RX)
            u_core_rx_sink.hold = 0;
          else
            u_mac_tx_sink.hold = 0;
          header_at = -1;
          last_out_at = -1;
          while ((header_at < 0 || last_out_at < 0) && cycle < watchdog_cycles) begin
            @(posedge clk);
            if (side == RX ? mac_rx_tvalid === 1'b1 && mac_rx_tready === 1'b1
                           : core_tx_tvalid === 1'b1 && core_tx_tready === 1'b1) begin
              taken++;
              if (taken == header_word)
                header_at = cycle;
            end
            if (last_out_at < 0 && (side == RX ? core_rx_tvalid === 1'b1 && core_rx_tready === 1'b1
                                                 && core_rx_tlast === 1'b1
                                               : mac_tx_tvalid === 1'b1 && mac_tx_tready === 1'b1
                                                 && mac_tx_tlast === 1'b1))
              last_out_at = cycle;
          end
          quiesce(4000);
          if (latency_count[direction] != count_before && latency_number[direction] == ack.number
              && last_out_at <= header_at && (header_at - last_out_at < 4 || writes == 15))
            measured++;
          // A write deferred without a reply is sent again by its client
          for (int index = 0; index < writes; index++) begin
            if (client[first + index].segments == replies[index]) begin
              client_send(first + index, client[first + index].resend(write_seq[index], write_payload[index],
                                                                      client[first + index].receive_next));
              wait_segments(client[first + index], replies[index] + 1);
            end
          end
        end
        if (measured == 0)
          fail($sformatf("drops_queued: the ACK behind %0d blocked writes on side %0d was never measured",
                         writes, side));
      end

      // Reply behind pairs of drops: the long frame, 6 blocked writes and the ACK are held, and the other
      // direction's blocked write comes after the ACK's pass 1. Its reply on this output waits until the three
      // pairs and the ACK have left, and must then leave.
      reply_session = side == RX ? 448 : 449;
      open_session(reply_session, MODBUS_PORT, VERDICT_ENFORCE, 1 - side);
      server[reply_session].drop_beyond = 1;
      if (side == RX)
        u_core_rx_sink.hold = 1;
      else
        u_mac_tx_sink.hold = 1;
      send(direction, frame_builder::build_other(20, 16'h0806, 160), 9'd450, VERDICT_FORWARD, 2'd0);
      for (int index = 0; index < 6; index++) begin
        replies[index] = client[first + index].segments;
        write_seq[index] = client[first + index].send_next;
        write_payload[index] = frame_builder::modbus_write_single(16'h0c30 + 16'(index), 16'h0020, 16'd7);
        client_send(first + index, client[first + index].send(write_payload[index]), index == 0 ? 0 : 40);
      end
      ack = client[ack_session].acknowledge(client[ack_session].receive_next);
      client_send(ack_session, ack);
      wait_inputs_idle(4000);
      repeat (20) @(posedge clk);
      reply_count = client[reply_session].segments;
      client_send(reply_session, client[reply_session].send(frame_builder::modbus_write_single(16'h0c40, 16'h0020,
                                                                                              16'd8)));
      repeat (200) @(posedge clk);
      if (side == RX)
        u_core_rx_sink.hold = 0;
      else
        u_mac_tx_sink.hold = 0;
      wait_segments(client[reply_session], reply_count + 1);
      quiesce(4000);
      for (int index = 0; index < 6; index++) begin
        if (client[first + index].segments == replies[index]) begin
          client_send(first + index, client[first + index].resend(write_seq[index], write_payload[index],
                                                                  client[first + index].receive_next));
          wait_segments(client[first + index], replies[index] + 1);
        end
      end
    end
    check_counters();
  endtask

  // CONNECTED REPLY THAT WAITS FOR A LATE TARGET FRAME
  // A Forward_Open reply teaches the T-to-O ID 0xAAAA0002. The target's SendUnitData with the ID 0xBBBB0002
  // and a 200-byte message takes pass 1 long before the client's connected write, and its tlast comes 0 to 4
  // cycles after the write's, with the client on either side. The write's reply waits for that frame's pass 2
  // and carries its ID.
  task automatic test_held_conn_id();
    int session;
    int count;
    int payload_count;
    int gap;
    int seen;
    longint write_last;
    longint target_last;
    bit [31:0] id;
    bytes_t long_data;
    bytes_t reply;
    frame target;
    frame write;
    deliver = 1;
    long_data = '{8'hc3, 8'h00, 8'h2a, 8'h00};
    for (int i = 4; i < 200; i++)
      long_data.push_back(8'(i));
    for (int side = RX; side <= TX; side++) begin
      for (int delay = 0; delay <= 4; delay++) begin
        session = 420 + 8 * side + delay;
        open_session(session, CIP_PORT, VERDICT_ENFORCE, side);
        count = server[session].segments;
        client_send(session, client[session].send(frame_builder::cip_unconnected(32'h0008_0000 + session, 64'h0a0b,
                                                                  frame_builder::cip_request_body(8'h54, 30, 3))));
        wait_segments(server[session], count + 1);
        count = client[session].segments;
        server_send(session, server[session].send(frame_builder::cip_unconnected(32'h0008_0000 + session, 64'h0a0b,
                    frame_builder::cip_reply_body(8'h54, 8'h00,
                                                  frame_builder::forward_open_reply_data(32'h5555_0001, 32'haaaa_0002)))));
        wait_segments(client[session], count + 1);
        quiesce(4000);

        // both first words leave their sources in one cycle, the write's after the gap
        count = client[session].segments;
        payload_count = client[session].payloads.size();
        target = server[session].send(frame_builder::cip_connected(32'h0008_0000 + session, 32'hbbbb_0002, 16'd7,
                                                                   frame_builder::cip_reply_body(8'h4c, 8'h00, long_data)));
        write = client[session].send(frame_builder::cip_connected(32'h0008_0000 + session, 32'h5555_0001, 16'd2,
                                                                  frame_builder::cip_request_body(8'h4d, 4, 2)));
        gap = target.words() - write.words() - delay + 1;
        @(posedge clk);
        #1;
        server_send(session, target);
        client_send(session, write, gap);
        write_last = -1;
        target_last = -1;
        while (write_last < 0 || target_last < 0) begin
          @(posedge clk);
          if (mac_rx_tvalid && mac_rx_tready && mac_rx_tlast) begin
            if (side == RX)
              write_last = cycle;
            else
              target_last = cycle;
          end
          if (core_tx_tvalid && core_tx_tready && core_tx_tlast) begin
            if (side == RX)
              target_last = cycle;
            else
              write_last = cycle;
          end
        end
        wait_segments(client[session], count + 2);
        quiesce(4000);
        expect_value($sformatf("held conn id: side %0d, cycles from the write's tlast to the target's", side),
                     target_last - write_last, delay);
        seen = 0;
        for (int index = payload_count; index < client[session].payloads.size(); index++) begin
          reply = client[session].payloads[index];
          if (reply.size() != 50)
            continue;
          seen++;
          id = {reply[39], reply[38], reply[37], reply[36]};
          if (id != 32'hbbbb_0002)
            fail($sformatf("held conn id: side %0d, target tlast %0d cycles after the write's: reply carries %08x, expected bbbb0002",
                           side, delay, id));
        end
        expect_value($sformatf("held conn id: side %0d, delay %0d, replies", side, delay), seen, 1);
      end
    end
    check_counters();
  endtask

  // BLOCKED REQUEST WITH THE ERROR FLAG AHEAD OF ANOTHER BLOCKED REQUEST
  // (a) A blocked Modbus write of 62 to 64 bytes, whose function code is in its last word, ends with the error
  // flag, and a blocked write of another session follows 0 to 11 idle cycles later; its reply carries its own
  // checksums. (b) A blocked write, a blocked write of another session with the error flag whose tlast comes
  // 17 to 23 cycles after the first's, then a blocked write of a third session once the first reply is out:
  // both replies leave. Both sides.
  task automatic test_errored_block();
    int errored;
    int session;
    int third;
    int count;
    bytes_t pdu_data;
    bytes_t adu;
    frame f;
    deliver = 1;
    for (int side = RX; side <= TX; side++) begin
      errored = 200 + 60 * side;
      open_session(errored, MODBUS_PORT, VERDICT_ENFORCE, side);
      exchange_read(errored, 16'h0b00);

      // (a)
      for (int length = 62; length <= 64; length++) begin
        pdu_data.delete();
        for (int index = 0; index < length - 62; index++)
          pdu_data.push_back(8'(index + 1));
        for (int idle = 0; idle <= 11; idle++) begin
          session = errored + 1 + 12 * (length - 62) + idle;
          open_session(session, MODBUS_PORT, VERDICT_ENFORCE, side);
          exchange_read(session, 16'h0b10);
          quiesce(4000);
          count = client[session].segments;
          adu = frame_builder::modbus_adu(16'h0b20, 8'h01, 8'd6, pdu_data);
          f = client[errored].send(adu);
          if (f.data.size() != length)
            fail($sformatf("errored block: the write is %0d bytes, expected %0d", f.data.size(), length));
          f.error = 1;
          client_send(errored, f);
          client[errored].send_next -= adu.size();
          client_send(session, client[session].send(frame_builder::modbus_write_single(16'h0b21, 16'h0020, 16'h0007)),
                      idle);
          wait_segments(client[session], count + 1);
          quiesce(4000);
          expect_value($sformatf("errored block: side %0d, %0d bytes, %0d idle cycles, replies", side, length, idle),
                       client[session].segments - count, 1);
        end
      end

      // (b)
      for (int apart = 17; apart <= 23; apart++) begin
        session = errored + 40 + 2 * (apart - 17);
        third = session + 1;
        open_session(session, MODBUS_PORT, VERDICT_ENFORCE, side);
        open_session(third, MODBUS_PORT, VERDICT_ENFORCE, side);
        exchange_read(session, 16'h0b30);
        exchange_read(third, 16'h0b31);
        quiesce(4000);
        count = client[session].segments;
        adu = frame_builder::modbus_write_single(16'h0b32, 16'h0020, 16'h0008);
        client_send(session, client[session].send(adu));
        f = client[errored].send(adu);
        f.error = 1;
        client_send(errored, f, apart - f.words());
        client[errored].send_next -= adu.size();
        wait_segments(client[session], count + 1);
        count = client[third].segments;
        client_send(third, client[third].send(frame_builder::modbus_write_single(16'h0b33, 16'h0020, 16'h0009)));
        wait_segments(client[third], count + 1);
        quiesce(4000);
      end
    end
    check_counters();
  endtask

  // TWO READY REPLIES AND A LATER FRAME AFTER A ONE-CYCLE STALL OF THE OUTPUT
  // The output is stopped, two blocked writes of its reverse input are answered (replies A and B, on ports 1
  // and 2, neither waits), and a frame F of the output's own input (port 3) takes pass 1 hundreds of cycles
  // later. The output then resumes and is not ready for one cycle when A has 1 to 15 words left, or never.
  // A and B must leave in that order ahead of F. Both sides.
  task automatic test_reply_stall();
    int first;
    int count[3];
    int order[$];
    int words;
    int cycles;
    int left;
    bit stalled;
    bit ready_view;
    bit valid_view;
    bit last_view;
    bit [7:0] user_view;
    deliver = 1;
    for (int side = RX; side <= TX; side++) begin
      first = 441 + 4 * side;
      for (int index = 0; index < 3; index++) begin
        open_session(first + index, MODBUS_PORT, VERDICT_ENFORCE, side);
        exchange_read(first + index, 16'h0e00);
      end
      for (left = 0; left <= 15; left++) begin
        quiesce(4000);
        for (int index = 0; index < 3; index++)
          count[index] = client[first + index].segments;
        if (side == RX)
          u_mac_tx_sink.hold = 1;
        else
          u_core_rx_sink.hold = 1;
        repeat (4) @(posedge clk);
        client_send(first, client[first].send(frame_builder::modbus_write_single(16'h0e10, 16'h0020, 16'(left))));
        client_send(first + 1, client[first + 1].send(frame_builder::modbus_write_single(16'h0e11, 16'h0020, 16'(left))));
        wait_inputs_idle(4000);
        repeat (300) @(posedge clk);
        server_send(first + 2, server[first + 2].acknowledge(server[first + 2].receive_next));
        wait_inputs_idle(4000);
        repeat (100) @(posedge clk);

        // resume, then one cycle without tready once A has left words to go
        @(posedge clk);
        #1;
        if (side == RX)
          u_mac_tx_sink.hold = 0;
        else
          u_core_rx_sink.hold = 0;
        order.delete();
        words = 0;
        cycles = 0;
        stalled = 0;
        while (order.size() < 3 && cycles < 2000) begin
          @(posedge clk);
          #1;
          cycles++;
          if (side == RX) begin
            u_mac_tx_sink.hold = 0;
            valid_view = mac_tx_tvalid;
            ready_view = mac_tx_tready;
            last_view = mac_tx_tlast;
            user_view = mac_tx_tuser;
          end else begin
            u_core_rx_sink.hold = 0;
            valid_view = core_rx_tvalid;
            ready_view = core_rx_tready;
            last_view = core_rx_tlast;
            user_view = core_rx_tuser;
          end
          if (valid_view && ready_view) begin
            if (user_view[3])
              order.push_back(user_view[1:0]);
            if (order.size() == 1)
              words++;
            if (order.size() == 1 && left > 0 && !stalled && words == 16 - left) begin
              stalled = 1;
              if (side == RX)
                u_mac_tx_sink.hold = 1;
              else
                u_core_rx_sink.hold = 1;
            end
          end
        end
        wait_segments(client[first], count[0] + 1);
        wait_segments(client[first + 1], count[1] + 1);
        wait_segments(client[first + 2], count[2] + 1);
        quiesce(4000);
        if (order.size() != 3 || order[0] != 1 || order[1] != 2 || order[2] != 3) begin
          string ports;
          ports = "";
          foreach (order[index])
            ports = {ports, $sformatf(" %0d", order[index])};
          fail($sformatf("reply stall: side %0d, stall with %0d words of A left: ports in the order%s, expected 1 2 3 (A, B, F)",
                         side, left, ports));
        end
        client_send(first, client[first].acknowledge(client[first].receive_next));
        client_send(first + 1, client[first + 1].acknowledge(client[first + 1].receive_next));
      end
    end
    check_counters();
  endtask

  // ERRORED FIRST WRITE OF A FRESH RECORD
  // The client's first segment is a blocked write with the error flag, and a read follows at once. The undo
  // keeps the write's place, so the read is dropped until the write, sent again, has been answered. The
  // client then sends the write and the read again three times. Clients on both sides.
  task automatic test_first_write_err();
    int session;
    int count;
    int server_count;
    bit [31:0] first_seq;
    bytes_t write_payload;
    bytes_t read_payload;
    frame write;
    deliver = 1;
    for (int side = RX; side <= TX; side++) begin
      session = 448 + side;
      open_session(session, MODBUS_PORT, VERDICT_ENFORCE, side);
      server[session].drop_beyond = 1;
      // both streams start here, and a pure ACK leaves the client's record fresh
      client_send(session, client[session].acknowledge(client[session].receive_next));
      quiesce(4000);
      first_seq = client[session].send_next;
      write_payload = frame_builder::modbus_write_single(16'h0f01, 16'h0040, 16'h0f0f);
      read_payload = frame_builder::modbus_read_holding(16'h0f02, 16'h0010, 16'd1);
      write = client[session].send(write_payload);
      write.error = 1;
      server_count = server[session].segments;
      client_send(session, write);
      client_send(session, client[session].send(read_payload));
      quiesce(4000);
      expect_value("segments behind an errored first write that reached the server", server[session].segments,
                   server_count);
      for (int round = 0; round < 3; round++) begin
        client_send(session, client[session].resend(first_seq, write_payload, client[session].receive_next));
        client_send(session, client[session].resend(first_seq + 12, read_payload, client[session].receive_next));
        quiesce(4000);
      end
      expect_value("acknowledged client data after the write sent again", client[session].send_acked,
                   first_seq + 12);
      expect_value("requests that reached the server", server[session].payloads.size(), 1);
      count = client[session].segments;
      server_send(session, server[session].send(frame_builder::modbus_read_response(16'h0f02, 1, 15)));
      wait_segments(client[session], count + 1);
      expect_value("acknowledged client data after the read's response", client[session].send_acked,
                   first_seq + 24);
      exchange_read(session, 16'h0f03);
    end
    check_counters();
  endtask

  // LAGGING ACK AFTER A CLEAR
  // A session without a shift goes on after a clear. The client's first read after it still acknowledges
  // the start of the server's last response, so the server's record starts there, and the client's pure
  // ACK past the response must bring the record's nxt to the server's next answer, which the server sends
  // three times. Cleared by CTRL.INSPECT_RESET and by a power cycle, clients on both sides.
  task automatic test_clear_ack();
    int session;
    int count;
    int server_count;
    bit [31:0] position;
    bit [31:0] old_ack;
    bytes_t request;
    bytes_t answer;
    deliver = 1;
    for (int variant = 0; variant < 4; variant++) begin
      session = 450 + variant;
      open_session(session, MODBUS_PORT, VERDICT_ENFORCE, variant % 2);
      server[session].drop_beyond = 1;
      server_count = server[session].segments;
      client_send(session, client[session].send(frame_builder::modbus_read_holding(16'h0e01, 16'h0010, 16'd1)));
      wait_segments(server[session], server_count + 1);
      old_ack = server[session].send_next;
      count = client[session].segments;
      server_send(session, server[session].send(frame_builder::modbus_read_response(16'h0e01, 1, 14)));
      wait_segments(client[session], count + 1);
      quiesce(4000);
      if (variant < 2) begin
        clearing = 1;
        clearing_seen_low = 0;
        reg_write(REG_CTRL, CTRL_DEFAULT | CTRL_INSPECT_RESET);
        wait_active(1'b0, 100);
        repeat (4) @(posedge axil_clk);
        reg_write(REG_CTRL, CTRL_DEFAULT);
        wait_active(1'b1, 4000);
      end else begin
        u_power.power_down();
        repeat (100) @(posedge clk);
        u_power.power_up();
      end
      clear_records();
      request = frame_builder::modbus_read_holding(16'h0e02, 16'h0011, 16'd1);
      server_count = server[session].segments;
      client_send(session, client[session].resend(client[session].send_next, request, old_ack));
      client[session].send_next += request.size();
      wait_segments(server[session], server_count + 1);
      client_send(session, client[session].acknowledge(client[session].receive_next));
      quiesce(4000);
      position = server[session].send_next;
      answer = frame_builder::modbus_read_response(16'h0e02, 1, 15);
      server_send(session, server[session].send(answer));
      for (int copy = 0; copy < 2; copy++)
        server_send(session, server[session].resend(position, answer, server[session].receive_next));
      quiesce(4000);
      expect_value("client stream after an answer behind a clear", client[session].receive_next,
                   position + answer.size());
      exchange_read(session, 16'h0e03);
    end
    check_counters();
  endtask

  // ACK BETWEEN THE PASSES OF A FRESH RECORD'S FIRST SEGMENT
  // The server's response acknowledges 29 client bytes at S, and from 8 cycles before to 20 cycles after its
  // first word the client's segment at S brings those bytes, which are not one ADU. Where the segment's first
  // word follows the response's by 6 to 15 cycles, the response's pass 2 moves the client's record between
  // the segment's two passes. The segment's take-back returns nxt to S, and the client's read at S, sent
  // three times, reaches the server. In the second variant, under DROP_UNSOLICITED, an unsolicited response
  // of another connection on the same session index takes the segment's place, and a pure ACK of a third
  // one the response's, which moves the window to -4 to 5 cycles.
  task automatic test_fresh_ack();
    localparam bit [31:0] CLIENT_START = 32'h7d03_28a4;
    localparam bit [31:0] SERVER_START = 32'h3b72_e4ed;
    int session;
    int offset;
    int seen[int];
    bytes_t coils;
    bytes_t segment_payload;
    bytes_t read_payload;
    bytes_t empty;
    flow_t flow;
    frame response;
    frame segment;
    deliver = 1;
    coils.push_back(8'd41);
    for (int index = 0; index < 41; index++)
      coils.push_back(8'(index));
    read_payload = frame_builder::modbus_read_holding(16'h1102, 16'h0010, 16'd1);
    for (int variant = 0; variant < 2; variant++) begin
      if (variant == 1)
        set_ctrl(CTRL_DEFAULT | CTRL_DROP_UNSOLICITED);
      for (int delay = -8; delay <= 20; delay++) begin
        session = 232 + 29 * variant + delay;
        open_session(session, MODBUS_PORT, VERDICT_ENFORCE);
        server[session].drop_beyond = 1;
        client[session].send_next = CLIENT_START;
        client[session].send_acked = CLIENT_START;
        client[session].receive_next = SERVER_START;
        server[session].send_next = SERVER_START;
        server[session].send_acked = SERVER_START;
        server[session].receive_next = CLIENT_START;

        // both streams start here, and a pure ACK leaves the client's record fresh
        client_send(session, client[session].acknowledge(SERVER_START));
        quiesce(4000);
        if (variant == 0) begin
          segment_payload = frame_builder::modbus_read_holding(16'h1101, 16'h0010, 16'd1);
          while (segment_payload.size() < 29)
            segment_payload.push_back(8'h5a);
          segment = client[session].send(segment_payload);
          response = frame_builder::build_tcp(server[session].flow, 0, SERVER_START, CLIENT_START + 29,
                                              frame_builder::modbus_adu(16'h1100, 8'h01, 8'd1, coils));
          server[session].send_next += 50;
        end else begin
          flow = frame_builder::make_flow(session, MODBUS_PORT);
          flow.client_ip = 32'h0a03_0000 | 32'(session);
          segment = frame_builder::build_tcp(flow, 0, CLIENT_START, 32'h0123_4567,
                                             frame_builder::modbus_read_response(16'h1101, 10, 17));
          flow.client_ip = 32'h0a04_0000 | 32'(session);
          response = frame_builder::build_tcp(flow, 0, SERVER_START, CLIENT_START + 29, empty, TCP_ACK);
        end
        fork
          begin
            repeat (-delay) @(posedge clk);
            server_send(session, response);
          end
          begin
            repeat (delay) @(posedge clk);
            client_send(session, segment);
          end
        join
        quiesce(4000);
        offset = int'(first_word_cycle[RX][segment.number] - first_word_cycle[TX][response.number]);
        seen[offset] = 1;
        $display("fresh ack: session %0d, segment %0d cycles behind the ACK", session, offset);
        for (int copy = 0; copy < 3; copy++)
          client_send(session, client[session].resend(CLIENT_START, read_payload, client[session].receive_next));
        quiesce(4000);
        expect_value($sformatf("requests at S that reached the server, %0d cycles behind the ACK", offset),
                     server[session].payloads.size(), 1);
      end
      for (int measured = -5; measured <= 16; measured++) begin
        if (!seen.exists(measured))
          fail($sformatf("fresh ack: no segment started %0d cycles after the ACK's first word", measured));
      end
      seen.delete();
    end
    set_ctrl(CTRL_DEFAULT);
    check_counters();
  endtask

  // DECISION LATENCY BEHIND A CUT PURE ACK OF THE SAME SESSION
  // Two pure ACKs of one session with 16 bytes of IP options, so that the word with the data offset is word 15
  // and the last header word is word 17, one on each input. One is cut to 64 bytes, ending on its data-offset
  // word, so its two passes come together; the other is whole and forwarded. The sources' gaps are swept so
  // that the whole ACK's data-offset word enters from 4 cycles before to 6 cycles after the cut one's tlast,
  // as measured at the inputs, and the whole ACK must be measured within the decision latency every time.
  // Client on either input, the cut ACK from either end. Then a response and a pure ACK right behind a cut ACK
  // on the same input (below).
  task automatic test_cut_ack();
    int session;
    int cut_direction;
    int whole_direction;
    int count_before;
    int measured;
    int seen[int];
    bytes_t empty;
    frame cut;
    frame whole;
    deliver = 1;
    for (int side = RX; side <= TX; side++) begin
      for (int cut_by_client = 0; cut_by_client < 2; cut_by_client++) begin
        session = 500 + 2 * side + cut_by_client;
        open_session(session, MODBUS_PORT, VERDICT_ENFORCE, side);
        exchange_read(session, 16'h0f00 + 16'(session));
        quiesce(4000);
        cut_direction = cut_by_client ? side : 1 - side;
        whole_direction = 1 - cut_direction;
        for (int gap = -6; gap <= 8; gap++) begin
          if (cut_by_client) begin
            cut = frame_builder::build_tcp(client[session].flow, 1, client[session].send_next,
                                           client[session].receive_next, empty, TCP_ACK, 4);
            whole = frame_builder::build_tcp(server[session].flow, 0, server[session].send_next,
                                             server[session].receive_next, empty, TCP_ACK, 4);
          end else begin
            cut = frame_builder::build_tcp(server[session].flow, 0, server[session].send_next,
                                           server[session].receive_next, empty, TCP_ACK, 4);
            whole = frame_builder::build_tcp(client[session].flow, 1, client[session].send_next,
                                             client[session].receive_next, empty, TCP_ACK, 4);
          end
          cut.data = cut.data[0:63];
          count_before = latency_count[whole_direction];
          @(posedge clk);
          #1;
          send(cut_direction, cut, 9'(session), VERDICT_ENFORCE, session[1:0], gap < 0 ? -gap : 0);
          send(whole_direction, whole, 9'(session), VERDICT_ENFORCE, session[1:0], gap > 0 ? gap : 0);
          quiesce(4000);
          expect_value("cut ack: words of the cut ACK",
                       last_word_cycle[cut_direction][cut.number] - first_word_cycle[cut_direction][cut.number], 15);
          expect_value("cut ack: words of the whole ACK",
                       last_word_cycle[whole_direction][whole.number] - first_word_cycle[whole_direction][whole.number], 17);
          measured = int'(last_word_cycle[whole_direction][whole.number] - 2 - last_word_cycle[cut_direction][cut.number]);
          seen[measured] = 1;
          expect_measured($sformatf("cut ack: side %0d, cut by client %0d, data-offset word %0d cycles after the cut tlast",
                                    side, cut_by_client, measured), whole_direction, count_before, whole);
        end
        for (int offset = -4; offset <= 6; offset++) begin
          if (!seen.exists(offset))
            fail($sformatf("cut ack: side %0d, cut by client %0d: no whole ACK with its data-offset word %0d cycles after the cut tlast",
                           side, cut_by_client, offset));
        end
        seen.delete();
      end
    end

    // The frame right behind a cut ACK on the same input is decided on its own pass 1 result: a response under
    // DROP_UNSOLICITED finds its request and is forwarded, and a pure ACK of a session shifted by a blocked write
    // carries its own acknowledgment delta.
    set_ctrl(CTRL_DEFAULT | CTRL_DROP_UNSOLICITED);
    for (int side = RX; side <= TX; side++) begin
      int cutter;
      int responder;
      int shifted;
      int count;
      cutter = 504 + side;
      responder = 506 + side;
      shifted = 508 + side;
      open_session(cutter, MODBUS_PORT, VERDICT_ENFORCE, side);
      open_session(responder, MODBUS_PORT, VERDICT_ENFORCE, 1 - side);
      open_session(shifted, MODBUS_PORT, VERDICT_ENFORCE, 1 - side);
      exchange_read(cutter, 16'h0f10);
      exchange_read(responder, 16'h0f11);
      blocked_write(shifted, 16'h0f12);
      count = server[shifted].segments;
      client_send(shifted, client[shifted].send(frame_builder::modbus_read_holding(16'h0f13, 16'h0010, 16'd1)));
      wait_segments(server[shifted], count + 1);
      count = server[responder].segments;
      client_send(responder, client[responder].send(frame_builder::modbus_read_holding(16'h0f14, 16'h0010, 16'd1)));
      wait_segments(server[responder], count + 1);
      quiesce(4000);

      cut = frame_builder::build_tcp(client[cutter].flow, 1, client[cutter].send_next, client[cutter].receive_next,
                                     empty, TCP_ACK, 4);
      cut.data = cut.data[0:63];
      count = client[responder].segments;
      client_send(cutter, cut);
      server_send(responder, server[responder].send(frame_builder::modbus_read_response(16'h0f14, 1, 9)));
      wait_segments(client[responder], count + 1);
      quiesce(4000);

      cut = frame_builder::build_tcp(client[cutter].flow, 1, client[cutter].send_next, client[cutter].receive_next,
                                     empty, TCP_ACK, 4);
      cut.data = cut.data[0:63];
      count = client[shifted].segments;
      client_send(cutter, cut);
      server_send(shifted, server[shifted].acknowledge(server[shifted].receive_next));
      wait_segments(client[shifted], count + 1);
      quiesce(4000);
      exchange_read(shifted, 16'h0f15);
    end
    set_ctrl(CTRL_DEFAULT);
    check_counters();
  endtask

  // DECISION LATENCY BEHIND A FRAME DROPPED WHATEVER ITS PASS 1 GIVES
  // Right behind a dropped frame that took pass 1, on the same input and after 0 to 3 idle cycles, comes an
  // 80-byte frame of EtherType 0x88B5 under MONITOR, whose last header word is word 3; it must be measured within
  // the decision latency. The dropped frames: a pure ACK of an inspected session with 16 bytes of IP options
  // (data offset in word 15, last header word 17) cut to end on word 15 or on word 16 (SHORT), and a Modbus
  // write that ends on its function code (blocked, answered). Each also with a whole pure ACK of its session
  // from the other end entering the other input in the same cycle: the write's pass 2 and the ACK's pass 1 may
  // then be taken in either order (interface, Commit point), so the bench takes the session as racing there.
  // Client on either input.
  task automatic test_cut_behind();
    int session;
    int count_before;
    int count;
    bytes_t empty;
    frame dropped;
    frame other;
    frame behind;
    deliver = 1;
    for (int side = RX; side <= TX; side++) begin
      session = 510 + side;
      open_session(session, MODBUS_PORT, VERDICT_ENFORCE, side);
      exchange_read(session, 16'h0f20 + 16'(side));
      quiesce(4000);
      for (int kind = 0; kind < 3; kind++) begin
        for (int with_other = 0; with_other < 2; with_other++) begin
          for (int gap = 0; gap <= 3; gap++) begin
            count = client[session].segments;
            if (kind < 2) begin
              dropped = frame_builder::build_tcp(client[session].flow, 1, client[session].send_next,
                                                 client[session].receive_next, empty, TCP_ACK, 4);
              dropped.data = dropped.data[0:63 + 4 * kind];
            end else begin
              dropped = client[session].send(frame_builder::modbus_adu(16'h0f30 + 16'(8 * with_other + gap), 8'h01,
                                                                       8'd6, empty));
            end
            other = frame_builder::build_tcp(server[session].flow, 0, server[session].send_next,
                                             server[session].receive_next, empty, TCP_ACK, 4);
            behind = frame_builder::build_other(gap, 16'h88b5, 80);
            count_before = latency_count[side];
            @(posedge clk);
            #1;
            client_send(session, dropped);
            send(side, behind, 9'(session), VERDICT_MONITOR, 2'(gap), gap);
            if (with_other) begin
              model.racing[session] = kind == 2;
              server_send(session, other);
            end
            quiesce(4000);
            model.racing[session] = 0;
            expect_value("cut behind: words of the dropped frame",
                         last_word_cycle[side][dropped.number] - first_word_cycle[side][dropped.number],
                         kind == 2 ? 15 : 15 + kind);
            expect_value("cut behind: idle cycles before the frame behind",
                         first_word_cycle[side][behind.number] - last_word_cycle[side][dropped.number], gap + 1);
            expect_measured($sformatf("cut behind: side %0d, kind %0d, other ACK %0d, gap %0d", side, kind, with_other,
                                      gap), side, count_before, behind);
            if (kind == 2)
              wait_segments(client[session], count + 1);
          end
        end
      end
      exchange_read(session, 16'h0f40 + 16'(side));
    end
    check_counters();
  endtask

  // A REQUEST CUT AT ITS DATA-OFFSET WORD
  // A read request with 16 bytes of IP options (data offset in word 15) cut to end on that word: SHORT, dropped,
  // and closed before its pass 1 result. That pass 1 moved nxt past the request's payload, so its pass 2, which
  // waits for the result, must take nxt back: the next request, right behind it after 0 to 3 idle cycles, then
  // starts past nxt and is dropped too. The client sends both again, and the server must get each once, in
  // order, and answer them. Client on either input.
  task automatic test_cut_data();
    int session;
    int count;
    bit [31:0] first_seq;
    bit [15:0] transaction;
    bytes_t first;
    bytes_t second;
    frame cut;
    frame behind;
    deliver = 1;
    for (int side = RX; side <= TX; side++) begin
      session = 454 + side;
      open_session(session, MODBUS_PORT, VERDICT_ENFORCE, side);
      exchange_read(session, 16'h0f50 + 16'(side));
      quiesce(4000);
      for (int gap = 0; gap <= 3; gap++) begin
        transaction = 16'h0f60 + 16'(8 * side + 2 * gap);
        first = frame_builder::modbus_read_holding(transaction, 16'h0010, 16'd1);
        second = frame_builder::modbus_read_holding(transaction + 16'd1, 16'h0010, 16'd1);
        first_seq = client[session].send_next;
        cut = frame_builder::build_tcp(client[session].flow, 1, first_seq, client[session].receive_next, first,
                                       TCP_ACK | TCP_PSH, 4);
        cut.data = cut.data[0:63];
        client[session].send_next += first.size();
        behind = client[session].send(second);
        count = server[session].segments;
        client_send(session, cut);
        client_send(session, behind, gap);
        quiesce(4000);
        expect_value($sformatf("cut data: side %0d, gap %0d: segments that reached the server", side, gap),
                     server[session].segments - count, 0);
        client_send(session, client[session].resend(first_seq, first, client[session].receive_next));
        client_send(session, client[session].resend(first_seq + 32'(first.size()), second,
                                                    client[session].receive_next));
        wait_segments(server[session], count + 2);
        count = client[session].segments;
        server_send(session, server[session].send(frame_builder::modbus_read_response(transaction, 1, 3)));
        server_send(session, server[session].send(frame_builder::modbus_read_response(transaction + 16'd1, 1, 4)));
        wait_segments(client[session], count + 2);
        quiesce(4000);
      end
      exchange_read(session, 16'h0f58 + 16'(side));
    end
    check_counters();
  endtask

  // TEST DISPATCH
  // Every test task has one call site, since the simulator that the sign-off uses copies a task into each
  // place that calls it. A run is a list of steps, each a task's name and its arguments.
  task automatic run_step(string text);
    string name;
    int first;
    int second;
    void'($sscanf(text, "%s %d %d", name, first, second));
    case (name)
      "workload": test_workload();
      "table_rate": test_table_rate();
      "resets": test_resets();
      "power": test_power();
      "held_reply_reset": test_held_reply_reset();
      "axil_reset_edges": test_axil_reset_edges();
      "axil_held_response": test_axil_held_response();
      "axil_short_reset": test_axil_short_reset();
      "bypass_in_clear": test_bypass_in_clear();
      "clear_ack": test_clear_ack();
      "malformed": test_malformed();
      "hold_full": test_hold_full();
      "drops_queued": test_drops_queued();
      "errored_block": test_errored_block();
      "mbist": test_mbist();
      "bist_hold": test_bist_hold();
      "bist_frame_start": test_bist_frame_start();
      "bist_rail_fault": test_bist_rail_fault();
      "bist_reset_in_stop": test_bist_reset_in_stop();
      "mbist_faults": test_mbist_faults(first);
      "defer_rx": test_defer_rx();
      "table_ways": test_table_ways();
      "ack_race": test_ack_race();
      "tcp": test_tcp();
      "deferred_read": test_deferred_read(first, second);
      "held_reply_ack": test_held_reply_ack();
      "drop_latency": test_drop_latency();
      "reply_stall": test_reply_stall();
      "first_write_err": test_first_write_err();
      "fresh_ack": test_fresh_ack();
      "cut_ack": test_cut_ack();
      "cut_behind": test_cut_behind();
      "cut_data": test_cut_data();
      "pending": test_pending();
      "insert_race": test_insert_race();
      "bad_response": test_bad_response();
      "cip": test_cip();
      "cip_learn_race": test_cip_learn_race();
      "cip_learn_err": test_cip_learn_err();
      "block_pair": test_block_pair(first, second);
      "cip_learns": test_cip_learns();
      "held_conn_id": test_held_conn_id();
      "both_ports": test_both_ports();
      "mix": test_mix();
      default: fail($sformatf("unknown test step %s", text));
    endcase
  endtask

  initial begin
    string steps[$];
    errors = 0;
    latency_max = 0;
    lost_start = -1;
    lost_end = -1;
    last_active = 1'bx;
    last_pass_through = 1'b0;
    rail_fault_view = 1'b0;
    model = new();
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    $display("test %s seed %0d period %0.3f ns", test_name, seed, period_ns);
    start_up();
    case (test_name)
      "workload": steps = '{"workload"};
      "table_rate": steps = '{"table_rate"};
      "resets": steps = '{"resets"};
      "power": steps = '{"power"};
      "resets_power": steps = '{"resets", "held_reply_reset", "axil_reset_edges", "axil_held_response", "axil_short_reset", "power", "bypass_in_clear", "clear_ack"};
      "malformed": steps = '{"malformed", "hold_full", "drops_queued", "errored_block"};
      "mbist": steps = '{"mbist", "bist_hold", "bist_frame_start", "bist_rail_fault", "bist_reset_in_stop"};
      "bist_hold": steps = '{"bist_hold"};
      "mbist_faults": steps = '{"mbist_faults 1"};
      "mbist_faults_off": steps = '{"mbist_faults 0"};
      "bist_rail_fault": steps = '{"bist_rail_fault"};
      "bist_frame_start": steps = '{"bist_frame_start"};
      "bypass_in_clear": steps = '{"bypass_in_clear"};
      "hold_full": steps = '{"hold_full"};
      "defer_rx": steps = '{"defer_rx"};
      "table_ways": steps = '{"table_ways"};
      "ack_race": steps = '{"ack_race"};
      "tcp": steps = '{"tcp", "defer_rx", "ack_race", "deferred_read 0 0", "held_reply_ack", "drop_latency", "reply_stall", "first_write_err", "fresh_ack", "cut_ack", "cut_behind", "cut_data"};
      "pending": steps = '{"pending", "table_ways", "insert_race", "bad_response"};
      "cip": steps = '{"cip", "cip_learn_race", "cip_learn_err", "block_pair 0 3", "deferred_read 1 1", "cip_learns", "held_conn_id"};
      "deferred_read": steps = '{"deferred_read 0 1"};
      "both_ports": steps = '{"both_ports"};
      "cip_learns": steps = '{"cip_learns"};
      "insert_race": steps = '{"insert_race"};
      "bad_response": steps = '{"bad_response"};
      "cip_learn_race": steps = '{"cip_learn_race"};
      "cip_learn_err": steps = '{"cip_learn_err"};
      "block_pair": steps = '{"block_pair 0 0"};
      "block_pair_other": steps = '{"block_pair 1 2"};
      "block_pair_read": steps = '{"block_pair 3 3"};
      "held_reply_ack": steps = '{"held_reply_ack"};
      "held_reply_reset": steps = '{"held_reply_reset"};
      "axil_reset_edges": steps = '{"axil_reset_edges"};
      "axil_held_response": steps = '{"axil_held_response"};
      "axil_short_reset": steps = '{"axil_short_reset"};
      "bist_reset_in_stop": steps = '{"bist_reset_in_stop"};
      "held_conn_id": steps = '{"held_conn_id"};
      "errored_block": steps = '{"errored_block"};
      "reply_stall": steps = '{"reply_stall"};
      "mix": steps = '{"mix"};
      "first_write_err": steps = '{"first_write_err"};
      "clear_ack": steps = '{"clear_ack"};
      "fresh_ack": steps = '{"fresh_ack"};
      "cut_ack": steps = '{"cut_ack"};
      "cut_behind": steps = '{"cut_behind"};
      "cut_data": steps = '{"cut_data"};
      "drop_latency": steps = '{"drop_latency"};
      "drops_queued": steps = '{"drops_queued"};
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    foreach (steps[index])
      run_step(steps[index]);
    finish_run();
  end
endmodule
