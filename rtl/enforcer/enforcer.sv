// Top level of the enforcement engine: always-on buffers, egress, registers and the switched partition.
module enforcer (
  // CLOCKS AND RESETS
  input  logic        clk,
  input  logic        axil_clk,
  input  logic        rst_n,
  input  logic        axil_rst_n,

  // MAC SIDE, WEST
  input  logic [31:0] mac_rx_tdata,
  input  logic [3:0]  mac_rx_tkeep,
  input  logic        mac_rx_tlast,
  input  logic [7:0]  mac_rx_tuser,
  input  logic        mac_rx_tvalid,
  output logic        mac_rx_tready,

  output logic [31:0] mac_tx_tdata,
  output logic [3:0]  mac_tx_tkeep,
  output logic        mac_tx_tlast,
  output logic [7:0]  mac_tx_tuser,
  output logic        mac_tx_tvalid,
  input  logic        mac_tx_tready,

  // SWITCH-CORE SIDE, EAST
  output logic [31:0] core_rx_tdata,
  output logic [3:0]  core_rx_tkeep,
  output logic        core_rx_tlast,
  output logic [7:0]  core_rx_tuser,
  output logic        core_rx_tvalid,
  input  logic        core_rx_tready,

  input  logic [31:0] core_tx_tdata,
  input  logic [3:0]  core_tx_tkeep,
  input  logic        core_tx_tlast,
  input  logic [7:0]  core_tx_tuser,
  input  logic        core_tx_tvalid,
  output logic        core_tx_tready,

  // VERDICT TAGS, NORTH
  input  logic        vd_rx_valid,
  output logic        vd_rx_ready,
  input  logic [8:0]  vd_rx_session,
  input  logic [1:0]  vd_rx_verdict,
  input  logic [3:0]  vd_rx_frame,

  input  logic        vd_tx_valid,
  output logic        vd_tx_ready,
  input  logic [8:0]  vd_tx_session,
  input  logic [1:0]  vd_tx_verdict,
  input  logic [3:0]  vd_tx_frame,

  // AXI4-LITE SLAVE, SOUTH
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

  // BOARD POWER HANDSHAKE, ASYNCHRONOUS
  input  logic        pwr_bypass_req,
  input  logic        pwr_rail_good,
  output logic        pwr_rail_release,
  output logic        pwr_inspect_active,

  // TEST
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        mbist_en,
  output logic        mbist_done,
  output logic        mbist_fail
);

  // RESETS AND SYNCHRONIZERS
  logic clk_rst_n;
  logic axil_sync_rst_n;
  logic axil_cfg_rst_n;
  logic bypass_request;
  logic rail_good;
  logic bist_request;

  rst_sync u_rst_sync (
    .clk           (clk),
    .rst_n_in      (rst_n),
    .test_mode     (test_mode),
    .rst_n_out     (clk_rst_n),
    .rst_n_clocked ()
  );

  // The configuration registers feed the clk domain, so their reset changes only at an axil_clk edge.
  rst_sync #(
    .CLOCKED (1'b1)
  ) u_axil_rst_sync (
    .clk           (axil_clk),
    .rst_n_in      (axil_rst_n),
    .test_mode     (test_mode),
    .rst_n_out     (axil_sync_rst_n),
    .rst_n_clocked (axil_cfg_rst_n)
  );

  sync_2ff u_sync_bypass (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (pwr_bypass_req),
    .q     (bypass_request)
  );

  sync_2ff u_sync_rail (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (pwr_rail_good),
    .q     (rail_good)
  );

  sync_2ff u_sync_mbist (
    .clk   (clk),
    .rst_n (clk_rst_n),
    .d     (mbist_en),
    .q     (bist_request)
  );

  // PARTITION OUTPUTS BEFORE THE CLAMPS
  logic        sw_rx_in_ready;
  logic        sw_tx_in_ready;
  logic        sw_rx_dec_valid;
  logic [1:0]  sw_rx_dec_action;
  logic [6:0]  sw_rx_dec_tcp_offset;
  logic [15:0] sw_rx_dec_seq_delta;
  logic [15:0] sw_rx_dec_ack_delta;
  logic        sw_tx_dec_valid;
  logic [1:0]  sw_tx_dec_action;
  logic [6:0]  sw_tx_dec_tcp_offset;
  logic [15:0] sw_tx_dec_seq_delta;
  logic [15:0] sw_tx_dec_ack_delta;
  logic        sw_rx_rep_valid;
  logic [31:0] sw_rx_rep_data;
  logic [3:0]  sw_rx_rep_keep;
  logic        sw_rx_rep_last;
  logic [1:0]  sw_rx_rep_port;
  logic [3:0]  sw_rx_rep_frame;
  logic [4:0]  sw_rx_rep_behind;
  logic        sw_tx_rep_valid;
  logic [31:0] sw_tx_rep_data;
  logic [3:0]  sw_tx_rep_keep;
  logic        sw_tx_rep_last;
  logic [1:0]  sw_tx_rep_port;
  logic [3:0]  sw_tx_rep_frame;
  logic [4:0]  sw_tx_rep_behind;
  logic        sw_clear_done;
  logic        sw_idle;
  logic [15:0] sw_rx_events;
  logic [15:0] sw_tx_events;
  logic        sw_mbist_done;
  logic [10:0] sw_mbist_fail;
  logic [3:0]  sw_scan_out;

  // PARTITION OUTPUTS AFTER THE CLAMPS
  logic        rx_in_ready;
  logic        tx_in_ready;
  logic        rx_dec_valid;
  logic [1:0]  rx_dec_action;
  logic [6:0]  rx_dec_tcp_offset;
  logic [15:0] rx_dec_seq_delta;
  logic [15:0] rx_dec_ack_delta;
  logic        tx_dec_valid;
  logic [1:0]  tx_dec_action;
  logic [6:0]  tx_dec_tcp_offset;
  logic [15:0] tx_dec_seq_delta;
  logic [15:0] tx_dec_ack_delta;
  logic        rx_rep_valid;
  logic [31:0] rx_rep_data;
  logic [3:0]  rx_rep_keep;
  logic        rx_rep_last;
  logic [1:0]  rx_rep_port;
  logic [3:0]  rx_rep_frame;
  logic [4:0]  rx_rep_behind;
  logic        tx_rep_valid;
  logic [31:0] tx_rep_data;
  logic [3:0]  tx_rep_keep;
  logic        tx_rep_last;
  logic [1:0]  tx_rep_port;
  logic [3:0]  tx_rep_frame;
  logic [4:0]  tx_rep_behind;
  logic        clear_done;
  logic        partition_idle;
  logic [15:0] rx_partition_events;
  logic [15:0] tx_partition_events;
  logic        sw_bist_done;
  logic [10:0] sw_bist_fail;
  logic [3:0]  switched_chain_end;

  // POWER CONTROL
  logic        partition_clk;
  logic        partition_rst_n;
  logic        clamp_open;
  logic        sw_bist_start;
  logic        inspect_active;
  logic        pass_through;
  logic        words_open;
  logic        frames_open;
  logic        lose_decisions;
  logic        bist_hold;
  logic        buffer_flush;
  logic        status_clear_done;
  logic        bist_running;
  logic        rail_fault;
  logic [13:0] bist_result;
  logic        aon_bist_start;
  logic        aon_bist_busy;
  logic        aon_bist_done;
  logic [1:0]  aon_bist_fail;
  logic        buffers_empty;
  logic        awaiting_decision;

  // CONFIGURATION
  logic        cfg_modbus_en;
  logic        cfg_cip_en;
  logic        cfg_block_other;
  logic        cfg_drop_unsolicited;
  logic        cfg_inspect_reset;
  logic [7:0]  cfg_mb_exc_code;
  logic [7:0]  cfg_cip_status;
  logic [15:0] cfg_tcp_window;
  logic [23:0] cfg_age_tick;
  logic        fault_clear;

  // CLAMPS
  localparam int CLAMP_WIDTH = 234;

  iso_clamp #(
    .WIDTH (CLAMP_WIDTH)
  ) u_iso_clamp (
    .open          (clamp_open),
    .partition_out ({sw_rx_in_ready, sw_tx_in_ready,
                     sw_rx_dec_valid, sw_rx_dec_action, sw_rx_dec_tcp_offset, sw_rx_dec_seq_delta, sw_rx_dec_ack_delta,
                     sw_tx_dec_valid, sw_tx_dec_action, sw_tx_dec_tcp_offset, sw_tx_dec_seq_delta, sw_tx_dec_ack_delta,
                     sw_rx_rep_valid, sw_rx_rep_data, sw_rx_rep_keep, sw_rx_rep_last, sw_rx_rep_port, sw_rx_rep_frame, sw_rx_rep_behind,
                     sw_tx_rep_valid, sw_tx_rep_data, sw_tx_rep_keep, sw_tx_rep_last, sw_tx_rep_port, sw_tx_rep_frame, sw_tx_rep_behind,
                     sw_clear_done, sw_idle, sw_rx_events, sw_tx_events, sw_mbist_done, sw_mbist_fail, sw_scan_out}),
    .clamped       ({rx_in_ready, tx_in_ready,
                     rx_dec_valid, rx_dec_action, rx_dec_tcp_offset, rx_dec_seq_delta, rx_dec_ack_delta,
                     tx_dec_valid, tx_dec_action, tx_dec_tcp_offset, tx_dec_seq_delta, tx_dec_ack_delta,
                     rx_rep_valid, rx_rep_data, rx_rep_keep, rx_rep_last, rx_rep_port, rx_rep_frame, rx_rep_behind,
                     tx_rep_valid, tx_rep_data, tx_rep_keep, tx_rep_last, tx_rep_port, tx_rep_frame, tx_rep_behind,
                     clear_done, partition_idle, rx_partition_events, tx_partition_events, sw_bist_done, sw_bist_fail,
                     switched_chain_end})
  );

  // RX INPUT
  logic [31:0] rx_word_data;
  logic [3:0]  rx_word_keep;
  logic        rx_word_last;
  logic        rx_word_sof;
  logic        rx_word_err;
  logic [1:0]  rx_word_port;
  logic [3:0]  rx_word_frame;
  logic [1:0]  rx_word_verdict;
  logic [8:0]  rx_word_session;
  logic        rx_partition_valid;
  logic        rx_buffer_valid;
  logic        rx_buffer_inspected;
  logic        rx_word_room;
  logic        rx_frame_room;
  logic        rx_event_frame;
  logic        rx_event_inspected;
  logic        rx_event_verdict_drop;
  logic        rx_event_error_frame;
  logic        rx_event_orphan;
  logic        rx_event_stale;

  stream_in u_rx_in (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .s_tdata            (mac_rx_tdata),
    .s_tkeep            (mac_rx_tkeep),
    .s_tlast            (mac_rx_tlast),
    .s_tuser            (mac_rx_tuser),
    .s_tvalid           (mac_rx_tvalid),
    .s_tready           (mac_rx_tready),
    .tag_valid          (vd_rx_valid),
    .tag_ready          (vd_rx_ready),
    .tag_session        (vd_rx_session),
    .tag_verdict        (vd_rx_verdict),
    .tag_frame          (vd_rx_frame),
    .words_open         (words_open),
    .frames_open        (frames_open),
    .inspect_active     (inspect_active),
    .pass_through       (pass_through),
    .lose_decisions     (lose_decisions),
    .partition_ready    (rx_in_ready),
    .word_room          (rx_word_room),
    .frame_room         (rx_frame_room),
    .word_data          (rx_word_data),
    .word_keep          (rx_word_keep),
    .word_last          (rx_word_last),
    .word_sof           (rx_word_sof),
    .word_err           (rx_word_err),
    .word_port          (rx_word_port),
    .word_frame         (rx_word_frame),
    .word_verdict       (rx_word_verdict),
    .word_session       (rx_word_session),
    .partition_valid    (rx_partition_valid),
    .buffer_valid       (rx_buffer_valid),
    .buffer_inspected   (rx_buffer_inspected),
    .event_frame        (rx_event_frame),
    .event_inspected    (rx_event_inspected),
    .event_verdict_drop (rx_event_verdict_drop),
    .event_error_frame  (rx_event_error_frame),
    .event_orphan       (rx_event_orphan),
    .event_stale        (rx_event_stale)
  );

  // TX INPUT
  logic [31:0] tx_word_data;
  logic [3:0]  tx_word_keep;
  logic        tx_word_last;
  logic        tx_word_sof;
  logic        tx_word_err;
  logic [1:0]  tx_word_port;
  logic [3:0]  tx_word_frame;
  logic [1:0]  tx_word_verdict;
  logic [8:0]  tx_word_session;
  logic        tx_partition_valid;
  logic        tx_buffer_valid;
  logic        tx_buffer_inspected;
  logic        tx_word_room;
  logic        tx_frame_room;
  logic        tx_event_frame;
  logic        tx_event_inspected;
  logic        tx_event_verdict_drop;
  logic        tx_event_error_frame;
  logic        tx_event_orphan;
  logic        tx_event_stale;

  stream_in u_tx_in (
    .clk                (clk),
    .rst_n              (clk_rst_n),
    .s_tdata            (core_tx_tdata),
    .s_tkeep            (core_tx_tkeep),
    .s_tlast            (core_tx_tlast),
    .s_tuser            (core_tx_tuser),
    .s_tvalid           (core_tx_tvalid),
    .s_tready           (core_tx_tready),
    .tag_valid          (vd_tx_valid),
    .tag_ready          (vd_tx_ready),
    .tag_session        (vd_tx_session),
    .tag_verdict        (vd_tx_verdict),
    .tag_frame          (vd_tx_frame),
    .words_open         (words_open),
    .frames_open        (frames_open),
    .inspect_active     (inspect_active),
    .pass_through       (pass_through),
    .lose_decisions     (lose_decisions),
    .partition_ready    (tx_in_ready),
    .word_room          (tx_word_room),
    .frame_room         (tx_frame_room),
    .word_data          (tx_word_data),
    .word_keep          (tx_word_keep),
    .word_last          (tx_word_last),
    .word_sof           (tx_word_sof),
    .word_err           (tx_word_err),
    .word_port          (tx_word_port),
    .word_frame         (tx_word_frame),
    .word_verdict       (tx_word_verdict),
    .word_session       (tx_word_session),
    .partition_valid    (tx_partition_valid),
    .buffer_valid       (tx_buffer_valid),
    .buffer_inspected   (tx_buffer_inspected),
    .event_frame        (tx_event_frame),
    .event_inspected    (tx_event_inspected),
    .event_verdict_drop (tx_event_verdict_drop),
    .event_error_frame  (tx_event_error_frame),
    .event_orphan       (tx_event_orphan),
    .event_stale        (tx_event_stale)
  );

  // MEMORY BIST OF THE HOLD BUFFERS
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [31:0] bist_din;
  logic [31:0] rx_bist_rdata;
  logic [31:0] tx_bist_rdata;

  mbist_aon u_mbist_aon (
    .clk       (clk),
    .rst_n     (clk_rst_n),
    .start     (aon_bist_start),
    .busy      (aon_bist_busy),
    .done      (aon_bist_done),
    .fail      (aon_bist_fail),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_ren  (bist_ren),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .rdata_rx  (rx_bist_rdata),
    .rdata_tx  (tx_bist_rdata)
  );

  // RX HOLD BUFFER AND EGRESS
  logic        rx_read_ready;
  logic        rx_read_issue;
  logic        rx_rd_valid;
  logic [31:0] rx_rd_data;
  logic        rx_rd_first;
  logic        rx_rd_last;
  logic [3:0]  rx_rd_roles;
  logic        rx_head_valid;
  logic        rx_head_decided;
  logic [1:0]  rx_head_action;
  logic        rx_head_lost;
  logic [1:0]  rx_head_port;
  logic [3:0]  rx_head_frame;
  logic        rx_head_err;
  logic [3:0]  rx_head_keep;
  logic [15:0] rx_head_seq_delta;
  logic [15:0] rx_head_ack_delta;
  logic        rx_head_done;
  logic [4:0]  rx_decided_held;
  logic [1:0]  rx_inspected_left;
  logic        rx_empty;
  logic        rx_awaiting;
  logic        sw_rx_rep_ready;
  logic        rx_event_reply;
  logic        rx_event_lost;

  hold_buf u_hold_rx (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .flush             (buffer_flush),
    .bist_hold         (bist_hold),
    .wr_valid          (rx_buffer_valid),
    .wr_data           (rx_word_data),
    .wr_keep           (rx_word_keep),
    .wr_last           (rx_word_last),
    .wr_sof            (rx_word_sof),
    .wr_err            (rx_word_err),
    .wr_port           (rx_word_port),
    .wr_frame          (rx_word_frame),
    .wr_inspected      (rx_buffer_inspected),
    .word_room         (rx_word_room),
    .frame_room        (rx_frame_room),
    .dec_valid         (rx_dec_valid),
    .dec_action        (rx_dec_action),
    .dec_tcp_offset    (rx_dec_tcp_offset),
    .dec_seq_delta     (rx_dec_seq_delta),
    .dec_ack_delta     (rx_dec_ack_delta),
    .lose_decisions    (lose_decisions),
    .read_ready        (rx_read_ready),
    .read_issue        (rx_read_issue),
    .rd_valid          (rx_rd_valid),
    .rd_data           (rx_rd_data),
    .rd_first          (rx_rd_first),
    .rd_last           (rx_rd_last),
    .rd_roles          (rx_rd_roles),
    .head_valid        (rx_head_valid),
    .head_decided      (rx_head_decided),
    .head_action       (rx_head_action),
    .head_lost         (rx_head_lost),
    .head_port         (rx_head_port),
    .head_frame        (rx_head_frame),
    .head_err          (rx_head_err),
    .head_keep         (rx_head_keep),
    .head_seq_delta    (rx_head_seq_delta),
    .head_ack_delta    (rx_head_ack_delta),
    .head_done         (rx_head_done),
    .decided_held      (rx_decided_held),
    .inspected_left    (rx_inspected_left),
    .empty             (rx_empty),
    .awaiting_decision (rx_awaiting),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_rdata        (rx_bist_rdata)
  );

  egress_merge u_rx_egress (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .read_ready     (rx_read_ready),
    .read_issue     (rx_read_issue),
    .rd_valid       (rx_rd_valid),
    .rd_data        (rx_rd_data),
    .rd_first       (rx_rd_first),
    .rd_last        (rx_rd_last),
    .rd_roles       (rx_rd_roles),
    .head_decided   (rx_head_decided && rx_head_valid),
    .head_action    (rx_head_action),
    .head_lost      (rx_head_lost),
    .head_port      (rx_head_port),
    .head_frame     (rx_head_frame),
    .head_err       (rx_head_err),
    .head_keep      (rx_head_keep),
    .head_seq_delta (rx_head_seq_delta),
    .head_ack_delta (rx_head_ack_delta),
    .head_done      (rx_head_done),
    .decided_held   (rx_decided_held),
    .inspected_left (rx_inspected_left),
    .rep_valid      (rx_rep_valid),
    .rep_data       (rx_rep_data),
    .rep_keep       (rx_rep_keep),
    .rep_last       (rx_rep_last),
    .rep_port       (rx_rep_port),
    .rep_frame      (rx_rep_frame),
    .rep_behind     (rx_rep_behind),
    .rep_ready      (sw_rx_rep_ready),
    .lose_decisions (lose_decisions),
    .m_tdata        (core_rx_tdata),
    .m_tkeep        (core_rx_tkeep),
    .m_tlast        (core_rx_tlast),
    .m_tuser        (core_rx_tuser),
    .m_tvalid       (core_rx_tvalid),
    .m_tready       (core_rx_tready),
    .event_reply    (rx_event_reply),
    .event_lost     (rx_event_lost)
  );

  // TX HOLD BUFFER AND EGRESS
  logic        tx_read_ready;
  logic        tx_read_issue;
  logic        tx_rd_valid;
  logic [31:0] tx_rd_data;
  logic        tx_rd_first;
  logic        tx_rd_last;
  logic [3:0]  tx_rd_roles;
  logic        tx_head_valid;
  logic        tx_head_decided;
  logic [1:0]  tx_head_action;
  logic        tx_head_lost;
  logic [1:0]  tx_head_port;
  logic [3:0]  tx_head_frame;
  logic        tx_head_err;
  logic [3:0]  tx_head_keep;
  logic [15:0] tx_head_seq_delta;
  logic [15:0] tx_head_ack_delta;
  logic        tx_head_done;
  logic [4:0]  tx_decided_held;
  logic [1:0]  tx_inspected_left;
  logic        tx_empty;
  logic        tx_awaiting;
  logic        sw_tx_rep_ready;
  logic        tx_event_reply;
  logic        tx_event_lost;

  hold_buf u_hold_tx (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .flush             (buffer_flush),
    .bist_hold         (bist_hold),
    .wr_valid          (tx_buffer_valid),
    .wr_data           (tx_word_data),
    .wr_keep           (tx_word_keep),
    .wr_last           (tx_word_last),
    .wr_sof            (tx_word_sof),
    .wr_err            (tx_word_err),
    .wr_port           (tx_word_port),
    .wr_frame          (tx_word_frame),
    .wr_inspected      (tx_buffer_inspected),
    .word_room         (tx_word_room),
    .frame_room        (tx_frame_room),
    .dec_valid         (tx_dec_valid),
    .dec_action        (tx_dec_action),
    .dec_tcp_offset    (tx_dec_tcp_offset),
    .dec_seq_delta     (tx_dec_seq_delta),
    .dec_ack_delta     (tx_dec_ack_delta),
    .lose_decisions    (lose_decisions),
    .read_ready        (tx_read_ready),
    .read_issue        (tx_read_issue),
    .rd_valid          (tx_rd_valid),
    .rd_data           (tx_rd_data),
    .rd_first          (tx_rd_first),
    .rd_last           (tx_rd_last),
    .rd_roles          (tx_rd_roles),
    .head_valid        (tx_head_valid),
    .head_decided      (tx_head_decided),
    .head_action       (tx_head_action),
    .head_lost         (tx_head_lost),
    .head_port         (tx_head_port),
    .head_frame        (tx_head_frame),
    .head_err          (tx_head_err),
    .head_keep         (tx_head_keep),
    .head_seq_delta    (tx_head_seq_delta),
    .head_ack_delta    (tx_head_ack_delta),
    .head_done         (tx_head_done),
    .decided_held      (tx_decided_held),
    .inspected_left    (tx_inspected_left),
    .empty             (tx_empty),
    .awaiting_decision (tx_awaiting),
    .bist_en           (bist_en),
    .bist_men          (bist_men),
    .bist_wen          (bist_wen),
    .bist_ren          (bist_ren),
    .bist_addr         (bist_addr),
    .bist_din          (bist_din),
    .bist_rdata        (tx_bist_rdata)
  );

  egress_merge u_tx_egress (
    .clk            (clk),
    .rst_n          (clk_rst_n),
    .read_ready     (tx_read_ready),
    .read_issue     (tx_read_issue),
    .rd_valid       (tx_rd_valid),
    .rd_data        (tx_rd_data),
    .rd_first       (tx_rd_first),
    .rd_last        (tx_rd_last),
    .rd_roles       (tx_rd_roles),
    .head_decided   (tx_head_decided && tx_head_valid),
    .head_action    (tx_head_action),
    .head_lost      (tx_head_lost),
    .head_port      (tx_head_port),
    .head_frame     (tx_head_frame),
    .head_err       (tx_head_err),
    .head_keep      (tx_head_keep),
    .head_seq_delta (tx_head_seq_delta),
    .head_ack_delta (tx_head_ack_delta),
    .head_done      (tx_head_done),
    .decided_held   (tx_decided_held),
    .inspected_left (tx_inspected_left),
    .rep_valid      (tx_rep_valid),
    .rep_data       (tx_rep_data),
    .rep_keep       (tx_rep_keep),
    .rep_last       (tx_rep_last),
    .rep_port       (tx_rep_port),
    .rep_frame      (tx_rep_frame),
    .rep_behind     (tx_rep_behind),
    .rep_ready      (sw_tx_rep_ready),
    .lose_decisions (lose_decisions),
    .m_tdata        (mac_tx_tdata),
    .m_tkeep        (mac_tx_tkeep),
    .m_tlast        (mac_tx_tlast),
    .m_tuser        (mac_tx_tuser),
    .m_tvalid       (mac_tx_tvalid),
    .m_tready       (mac_tx_tready),
    .event_reply    (tx_event_reply),
    .event_lost     (tx_event_lost)
  );

  assign buffers_empty     = rx_empty && tx_empty;
  assign awaiting_decision = rx_awaiting || tx_awaiting;

  // POWER, RESET AND BIST SEQUENCING
  pwr_ctrl u_pwr_ctrl (
    .clk               (clk),
    .rst_n             (clk_rst_n),
    .test_mode         (test_mode),
    .rst_pin_n         (rst_n),
    .bypass_request    (bypass_request),
    .rail_good         (rail_good),
    .bist_request      (bist_request),
    .inspect_reset     (cfg_inspect_reset),
    .fault_clear       (fault_clear),
    .clear_done        (clear_done),
    .partition_idle    (partition_idle),
    .sw_bist_done      (sw_bist_done),
    .sw_bist_fail      (sw_bist_fail),
    .buffers_empty     (buffers_empty),
    .awaiting_decision (awaiting_decision),
    .aon_bist_busy     (aon_bist_busy),
    .aon_bist_done     (aon_bist_done),
    .aon_bist_fail     (aon_bist_fail),
    .aon_bist_start    (aon_bist_start),
    .partition_clk     (partition_clk),
    .partition_rst_n   (partition_rst_n),
    .clamp_open        (clamp_open),
    .sw_bist_start     (sw_bist_start),
    .inspect_active    (inspect_active),
    .pass_through      (pass_through),
    .words_open        (words_open),
    .frames_open       (frames_open),
    .lose_decisions    (lose_decisions),
    .bist_hold         (bist_hold),
    .buffer_flush      (buffer_flush),
    .rail_release      (pwr_rail_release),
    .mbist_done        (mbist_done),
    .mbist_fail        (mbist_fail),
    .status_clear_done (status_clear_done),
    .bist_running      (bist_running),
    .rail_fault        (rail_fault),
    .bist_result       (bist_result)
  );

  assign pwr_inspect_active = inspect_active;

  // REGISTERS AND COUNTERS
  logic [15:0] rx_events;
  logic [15:0] tx_events;

  assign rx_events = {rx_event_stale, rx_event_orphan, rx_event_lost, rx_event_error_frame,
                      rx_partition_events[11:5], rx_event_reply, rx_partition_events[3],
                      rx_event_verdict_drop, rx_event_inspected, rx_event_frame};
  assign tx_events = {tx_event_stale, tx_event_orphan, tx_event_lost, tx_event_error_frame,
                      tx_partition_events[11:5], tx_event_reply, tx_partition_events[3],
                      tx_event_verdict_drop, tx_event_inspected, tx_event_frame};

  axil_regs u_axil_regs (
    .axil_clk             (axil_clk),
    .axil_rst_n           (axil_sync_rst_n),
    .axil_cfg_rst_n       (axil_cfg_rst_n),
    .clk                  (clk),
    .rst_n                (clk_rst_n),
    .axil_awaddr          (axil_awaddr),
    .axil_awvalid         (axil_awvalid),
    .axil_awready         (axil_awready),
    .axil_wdata           (axil_wdata),
    .axil_wstrb           (axil_wstrb),
    .axil_wvalid          (axil_wvalid),
    .axil_wready          (axil_wready),
    .axil_bresp           (axil_bresp),
    .axil_bvalid          (axil_bvalid),
    .axil_bready          (axil_bready),
    .axil_araddr          (axil_araddr),
    .axil_arvalid         (axil_arvalid),
    .axil_arready         (axil_arready),
    .axil_rdata           (axil_rdata),
    .axil_rresp           (axil_rresp),
    .axil_rvalid          (axil_rvalid),
    .axil_rready          (axil_rready),
    .cfg_modbus_en        (cfg_modbus_en),
    .cfg_cip_en           (cfg_cip_en),
    .cfg_block_other      (cfg_block_other),
    .cfg_drop_unsolicited (cfg_drop_unsolicited),
    .cfg_inspect_reset    (cfg_inspect_reset),
    .cfg_mb_exc_code      (cfg_mb_exc_code),
    .cfg_cip_status       (cfg_cip_status),
    .cfg_tcp_window       (cfg_tcp_window),
    .cfg_age_tick         (cfg_age_tick),
    .fault_clear          (fault_clear),
    .status               ({rail_fault, mbist_fail, mbist_done, bist_running, pass_through, status_clear_done,
                            inspect_active}),
    .bist_result          (bist_result),
    .rx_events            (rx_events),
    .tx_events            (tx_events)
  );

  // SWITCHED PARTITION
  inspect u_inspect (
    .clk                  (partition_clk),
    .rst_n                (partition_rst_n),
    .rx_in_valid          (rx_partition_valid),
    .rx_in_data           (rx_word_data),
    .rx_in_keep           (rx_word_keep),
    .rx_in_last           (rx_word_last),
    .rx_in_sof            (rx_word_sof),
    .rx_in_err            (rx_word_err),
    .rx_in_port           (rx_word_port),
    .rx_in_frame          (rx_word_frame),
    .rx_in_verdict        (rx_word_verdict),
    .rx_in_session        (rx_word_session),
    .rx_in_ready          (sw_rx_in_ready),
    .tx_in_valid          (tx_partition_valid),
    .tx_in_data           (tx_word_data),
    .tx_in_keep           (tx_word_keep),
    .tx_in_last           (tx_word_last),
    .tx_in_sof            (tx_word_sof),
    .tx_in_err            (tx_word_err),
    .tx_in_port           (tx_word_port),
    .tx_in_frame          (tx_word_frame),
    .tx_in_verdict        (tx_word_verdict),
    .tx_in_session        (tx_word_session),
    .tx_in_ready          (sw_tx_in_ready),
    .rx_dec_valid         (sw_rx_dec_valid),
    .rx_dec_action        (sw_rx_dec_action),
    .rx_dec_tcp_offset    (sw_rx_dec_tcp_offset),
    .rx_dec_seq_delta     (sw_rx_dec_seq_delta),
    .rx_dec_ack_delta     (sw_rx_dec_ack_delta),
    .tx_dec_valid         (sw_tx_dec_valid),
    .tx_dec_action        (sw_tx_dec_action),
    .tx_dec_tcp_offset    (sw_tx_dec_tcp_offset),
    .tx_dec_seq_delta     (sw_tx_dec_seq_delta),
    .tx_dec_ack_delta     (sw_tx_dec_ack_delta),
    .rx_rep_valid         (sw_rx_rep_valid),
    .rx_rep_data          (sw_rx_rep_data),
    .rx_rep_keep          (sw_rx_rep_keep),
    .rx_rep_last          (sw_rx_rep_last),
    .rx_rep_port          (sw_rx_rep_port),
    .rx_rep_frame         (sw_rx_rep_frame),
    .rx_rep_behind        (sw_rx_rep_behind),
    .rx_rep_ready         (sw_rx_rep_ready),
    .tx_rep_valid         (sw_tx_rep_valid),
    .tx_rep_data          (sw_tx_rep_data),
    .tx_rep_keep          (sw_tx_rep_keep),
    .tx_rep_last          (sw_tx_rep_last),
    .tx_rep_port          (sw_tx_rep_port),
    .tx_rep_frame         (sw_tx_rep_frame),
    .tx_rep_behind        (sw_tx_rep_behind),
    .tx_rep_ready         (sw_tx_rep_ready),
    .cfg_modbus_en        (cfg_modbus_en),
    .cfg_cip_en           (cfg_cip_en),
    .cfg_block_other      (cfg_block_other),
    .cfg_drop_unsolicited (cfg_drop_unsolicited),
    .cfg_mb_exc_code      (cfg_mb_exc_code),
    .cfg_cip_status       (cfg_cip_status),
    .cfg_tcp_window       (cfg_tcp_window),
    .cfg_age_tick         (cfg_age_tick),
    .clear_done           (sw_clear_done),
    .idle                 (sw_idle),
    .rx_events            (sw_rx_events),
    .tx_events            (sw_tx_events),
    .mbist_start          (sw_bist_start),
    .mbist_done           (sw_mbist_done),
    .mbist_fail           (sw_mbist_fail),
    .test_mode            (test_mode),
    .scan_en              (scan_en),
    .scan_in              (scan_in[7:4]),
    .scan_out             (sw_scan_out)
  );

  // SCAN OUTPUTS
  // The always-on chains are stitched between scan_in[3:0] and these gates after synthesis.
  assign scan_out = {switched_chain_end, scan_in[3:0]} & {8{test_mode}};

  // The partition counts only the events that it alone sees.
  logic unused_partition_events;

  assign unused_partition_events = ^{rx_partition_events[15:12], rx_partition_events[4], rx_partition_events[2:0],
                                     tx_partition_events[15:12], tx_partition_events[4], tx_partition_events[2:0]};

endmodule
