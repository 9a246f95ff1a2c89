// Switched inspection partition: parsers, session and pending tables, policy and reply builder.
module inspect
  import inspect_pkg::*;
(
  input  logic        clk,                 // gated in the always-on domain
  input  logic        rst_n,               // partition reset, released synchronously

  // RX WORDS FROM THE ALWAYS-ON INPUT REGISTER
  input  logic        rx_in_valid,
  input  logic [31:0] rx_in_data,
  input  logic [3:0]  rx_in_keep,
  input  logic        rx_in_last,
  input  logic        rx_in_sof,
  input  logic        rx_in_err,
  input  logic [1:0]  rx_in_port,
  input  logic [3:0]  rx_in_frame,
  input  logic [1:0]  rx_in_verdict,       // valid with rx_in_sof
  input  logic [8:0]  rx_in_session,       // valid with rx_in_sof
  output logic        rx_in_ready,

  // TX WORDS FROM THE ALWAYS-ON INPUT REGISTER
  input  logic        tx_in_valid,
  input  logic [31:0] tx_in_data,
  input  logic [3:0]  tx_in_keep,
  input  logic        tx_in_last,
  input  logic        tx_in_sof,
  input  logic        tx_in_err,
  input  logic [1:0]  tx_in_port,
  input  logic [3:0]  tx_in_frame,
  input  logic [1:0]  tx_in_verdict,
  input  logic [8:0]  tx_in_session,
  output logic        tx_in_ready,

  // RX DECISIONS, ONE PER INSPECTED FRAME IN ORDER
  output logic        rx_dec_valid,         // the egress updates the TCP checksum itself
  output logic [1:0]  rx_dec_action,
  output logic [6:0]  rx_dec_tcp_offset,
  output logic [15:0] rx_dec_seq_delta,   // added to seq, signed
  output logic [15:0] rx_dec_ack_delta,   // added to ack, signed

  // TX DECISIONS
  output logic        tx_dec_valid,
  output logic [1:0]  tx_dec_action,
  output logic [6:0]  tx_dec_tcp_offset,
  output logic [15:0] tx_dec_seq_delta,   // added to seq, signed
  output logic [15:0] tx_dec_ack_delta,   // added to ack, signed

  // REPLIES FOR THE RX OUTPUT (ANSWERS TO TX REQUESTS)
  output logic        rx_rep_valid,
  output logic [31:0] rx_rep_data,
  output logic [3:0]  rx_rep_keep,
  output logic        rx_rep_last,
  output logic [1:0]  rx_rep_port,
  output logic [3:0]  rx_rep_frame,
  output logic [4:0]  rx_rep_behind,        // with the first word: rx decisions after the last frame it follows
  input  logic        rx_rep_ready,

  // REPLIES FOR THE TX OUTPUT (ANSWERS TO RX REQUESTS)
  output logic        tx_rep_valid,
  output logic [31:0] tx_rep_data,
  output logic [3:0]  tx_rep_keep,
  output logic        tx_rep_last,
  output logic [1:0]  tx_rep_port,
  output logic [3:0]  tx_rep_frame,
  output logic [4:0]  tx_rep_behind,
  input  logic        tx_rep_ready,

  // CONFIGURATION, QUASI-STATIC
  input  logic        cfg_modbus_en,
  input  logic        cfg_cip_en,
  input  logic        cfg_block_other,
  input  logic        cfg_drop_unsolicited,
  input  logic [7:0]  cfg_mb_exc_code,
  input  logic [7:0]  cfg_cip_status,
  input  logic [15:0] cfg_tcp_window,
  input  logic [23:0] cfg_age_tick,

  // STATUS AND EVENTS
  output logic        clear_done,          // rows cleared after reset
  output logic        idle,                // no frame waiting, no reply in progress
  output logic [15:0] rx_events,           // one-cycle pulses, counter index order
  output logic [15:0] tx_events,

  // MEMORY BIST
  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [inspect_pkg::NUM_WAYS+2:0] mbist_fail,  // ways, then u_conn, u_sess_rx, u_sess_tx

  // SCAN
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // INPUT REGISTERS
  logic        rx_word_valid;
  logic [31:0] rx_word_data;
  logic [3:0]  rx_word_keep;
  logic        rx_word_last;
  logic        rx_word_sof;
  logic        rx_word_err;
  logic [1:0]  rx_word_port;
  logic [3:0]  rx_word_frame;
  logic [1:0]  rx_word_verdict;
  logic [8:0]  rx_word_session;
  logic        tx_word_valid;
  logic [31:0] tx_word_data;
  logic [3:0]  tx_word_keep;
  logic        tx_word_last;
  logic        tx_word_sof;
  logic        tx_word_err;
  logic [1:0]  tx_word_port;
  logic [3:0]  tx_word_frame;
  logic [1:0]  tx_word_verdict;
  logic [8:0]  tx_word_session;
  logic        rx_rep_ready_q;
  logic        tx_rep_ready_q;
  logic        mbist_start_q;
  logic        modbus_en;
  logic        cip_en;
  logic        block_other;
  logic        drop_unsolicited;
  logic [7:0]  mb_exc_code;
  logic [7:0]  cip_status;
  logic [15:0] tcp_window;
  logic [23:0] age_tick;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_word_valid  <= 1'b0;
      tx_word_valid  <= 1'b0;
      rx_rep_ready_q <= 1'b0;
      tx_rep_ready_q <= 1'b0;
      mbist_start_q  <= 1'b0;
    end else begin
      rx_word_valid  <= rx_in_valid;
      tx_word_valid  <= tx_in_valid;
      rx_rep_ready_q <= rx_rep_ready;
      tx_rep_ready_q <= tx_rep_ready;
      mbist_start_q  <= mbist_start;
    end
  end

  always_ff @(posedge clk) begin
    rx_word_data     <= rx_in_data;
    rx_word_keep     <= rx_in_keep;
    rx_word_last     <= rx_in_last;
    rx_word_sof      <= rx_in_sof;
    rx_word_err      <= rx_in_err;
    rx_word_port     <= rx_in_port;
    rx_word_frame    <= rx_in_frame;
    rx_word_verdict  <= rx_in_verdict;
    rx_word_session  <= rx_in_session;
    tx_word_data     <= tx_in_data;
    tx_word_keep     <= tx_in_keep;
    tx_word_last     <= tx_in_last;
    tx_word_sof      <= tx_in_sof;
    tx_word_err      <= tx_in_err;
    tx_word_port     <= tx_in_port;
    tx_word_frame    <= tx_in_frame;
    tx_word_verdict  <= tx_in_verdict;
    tx_word_session  <= tx_in_session;
    modbus_en        <= cfg_modbus_en;
    cip_en           <= cfg_cip_en;
    block_other      <= cfg_block_other;
    drop_unsolicited <= cfg_drop_unsolicited;
    mb_exc_code      <= cfg_mb_exc_code;
    cip_status       <= cfg_cip_status;
    tcp_window       <= cfg_tcp_window;
    age_tick         <= cfg_age_tick;
  end

  // PARSERS
  logic        rx_tcp_valid;
  tcp_info_t   rx_tcp_info;
  logic        rx_key_valid;
  key_info_t   rx_key_info;
  logic        rx_hdr_valid;
  header_t     rx_hdr;
  logic        rx_end_valid;
  logic        rx_end_err;
  logic        tx_tcp_valid;
  tcp_info_t   tx_tcp_info;
  logic        tx_key_valid;
  key_info_t   tx_key_info;
  logic        tx_hdr_valid;
  header_t     tx_hdr;
  logic        tx_end_valid;
  logic        tx_end_err;

  hdr_parser u_rx_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (rx_word_valid),
    .in_data       (rx_word_data),
    .in_keep       (rx_word_keep),
    .in_last       (rx_word_last),
    .in_sof        (rx_word_sof),
    .in_err        (rx_word_err),
    .in_port       (rx_word_port),
    .in_frame      (rx_word_frame),
    .in_verdict    (rx_word_verdict),
    .in_session    (rx_word_session),
    .cfg_modbus_en (modbus_en),
    .cfg_cip_en    (cip_en),
    .cfg_block_other      (block_other),
    .cfg_drop_unsolicited (drop_unsolicited),
    .tcp_valid     (rx_tcp_valid),
    .tcp_info      (rx_tcp_info),
    .key_valid     (rx_key_valid),
    .key_info      (rx_key_info),
    .hdr_valid     (rx_hdr_valid),
    .hdr           (rx_hdr),
    .end_valid     (rx_end_valid),
    .end_err       (rx_end_err)
  );

  hdr_parser u_tx_parser (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (tx_word_valid),
    .in_data       (tx_word_data),
    .in_keep       (tx_word_keep),
    .in_last       (tx_word_last),
    .in_sof        (tx_word_sof),
    .in_err        (tx_word_err),
    .in_port       (tx_word_port),
    .in_frame      (tx_word_frame),
    .in_verdict    (tx_word_verdict),
    .in_session    (tx_word_session),
    .cfg_modbus_en (modbus_en),
    .cfg_cip_en    (cip_en),
    .cfg_block_other      (block_other),
    .cfg_drop_unsolicited (drop_unsolicited),
    .tcp_valid     (tx_tcp_valid),
    .tcp_info      (tx_tcp_info),
    .key_valid     (tx_key_valid),
    .key_info      (tx_key_info),
    .hdr_valid     (tx_hdr_valid),
    .hdr           (tx_hdr),
    .end_valid     (tx_end_valid),
    .end_err       (tx_end_err)
  );

  // SESSION STORE
  logic        rx_p1_valid;
  tcp_info_t   rx_p1_info;
  logic        rx_p1_ready;
  logic        rx_p1_done;
  logic [15:0] rx_p1_seq_delta;
  logic [15:0] rx_p1_ack_delta;
  logic        rx_p1_changed;
  logic [15:0] rx_p1_old_nxt;
  logic [15:0] rx_p1_new_nxt;
  logic        rx_p1_stale;
  logic        rx_p2_valid;
  logic [1:0]  rx_p2_kind;
  logic [8:0]  rx_p2_session;
  logic [31:0] rx_p2_seq;
  logic [31:0] rx_p2_ack;
  logic        rx_p2_ack_flag;
  logic [15:0] rx_p2_len;
  logic [7:0]  rx_p2_reply_len;
  logic [15:0] rx_p2_old_nxt;
  logic [15:0] rx_p2_new_nxt;
  logic        rx_p2_ready;
  logic        rx_p2_done;
  logic        rx_p2_waits;
  logic        rx_p2_block_waits;
  logic        rx_p2_waited;
  logic [1:0]  rx_p2_result;
  logic [31:0] rx_p2_reply_seq;
  logic [31:0] rx_p2_reply_ack;
  logic        tx_p1_valid;
  tcp_info_t   tx_p1_info;
  logic        tx_p1_ready;
  logic        tx_p1_done;
  logic [15:0] tx_p1_seq_delta;
  logic [15:0] tx_p1_ack_delta;
  logic        tx_p1_changed;
  logic [15:0] tx_p1_old_nxt;
  logic [15:0] tx_p1_new_nxt;
  logic        tx_p1_stale;
  logic        tx_p2_valid;
  logic [1:0]  tx_p2_kind;
  logic [8:0]  tx_p2_session;
  logic [31:0] tx_p2_seq;
  logic [31:0] tx_p2_ack;
  logic        tx_p2_ack_flag;
  logic [15:0] tx_p2_len;
  logic [7:0]  tx_p2_reply_len;
  logic [15:0] tx_p2_old_nxt;
  logic [15:0] tx_p2_new_nxt;
  logic        tx_p2_ready;
  logic        tx_p2_done;
  logic        tx_p2_waits;
  logic        tx_p2_block_waits;
  logic        tx_p2_waited;
  logic [1:0]  tx_p2_result;
  logic [31:0] tx_p2_reply_seq;
  logic [31:0] tx_p2_reply_ack;
  logic        clear_start;
  logic        sess_clear_done;
  logic        wide_en;
  logic        wide_men;
  logic        wide_wen;
  logic        wide_ren;
  logic [8:0]  wide_addr;
  logic [63:0] wide_din;
  logic [127:0] sess_rdata;

  sess_store u_sess (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_p1_valid     (rx_p1_valid),
    .rx_p1_info      (rx_p1_info),
    .rx_p1_ready     (rx_p1_ready),
    .rx_p1_done      (rx_p1_done),
    .rx_p1_seq_delta (rx_p1_seq_delta),
    .rx_p1_ack_delta (rx_p1_ack_delta),
    .rx_p1_changed   (rx_p1_changed),
    .rx_p1_old_nxt   (rx_p1_old_nxt),
    .rx_p1_new_nxt   (rx_p1_new_nxt),
    .rx_p1_stale     (rx_p1_stale),
    .rx_p2_valid     (rx_p2_valid),
    .rx_p2_kind      (rx_p2_kind),
    .rx_p2_session   (rx_p2_session),
    .rx_p2_seq       (rx_p2_seq),
    .rx_p2_ack       (rx_p2_ack),
    .rx_p2_ack_flag  (rx_p2_ack_flag),
    .rx_p2_len       (rx_p2_len),
    .rx_p2_reply_len (rx_p2_reply_len),
    .rx_p2_old_nxt   (rx_p2_old_nxt),
    .rx_p2_new_nxt   (rx_p2_new_nxt),
    .rx_p2_ready     (rx_p2_ready),
    .rx_p2_done      (rx_p2_done),
    .rx_p2_waits     (rx_p2_waits),
    .rx_p2_block_waits (rx_p2_block_waits),
    .rx_p2_waited    (rx_p2_waited),
    .rx_p2_result    (rx_p2_result),
    .rx_p2_reply_seq (rx_p2_reply_seq),
    .rx_p2_reply_ack (rx_p2_reply_ack),
    .tx_p1_valid     (tx_p1_valid),
    .tx_p1_info      (tx_p1_info),
    .tx_p1_ready     (tx_p1_ready),
    .tx_p1_done      (tx_p1_done),
    .tx_p1_seq_delta (tx_p1_seq_delta),
    .tx_p1_ack_delta (tx_p1_ack_delta),
    .tx_p1_changed   (tx_p1_changed),
    .tx_p1_old_nxt   (tx_p1_old_nxt),
    .tx_p1_new_nxt   (tx_p1_new_nxt),
    .tx_p1_stale     (tx_p1_stale),
    .tx_p2_valid     (tx_p2_valid),
    .tx_p2_kind      (tx_p2_kind),
    .tx_p2_session   (tx_p2_session),
    .tx_p2_seq       (tx_p2_seq),
    .tx_p2_ack       (tx_p2_ack),
    .tx_p2_ack_flag  (tx_p2_ack_flag),
    .tx_p2_len       (tx_p2_len),
    .tx_p2_reply_len (tx_p2_reply_len),
    .tx_p2_old_nxt   (tx_p2_old_nxt),
    .tx_p2_new_nxt   (tx_p2_new_nxt),
    .tx_p2_ready     (tx_p2_ready),
    .tx_p2_done      (tx_p2_done),
    .tx_p2_waits     (tx_p2_waits),
    .tx_p2_block_waits (tx_p2_block_waits),
    .tx_p2_waited    (tx_p2_waited),
    .tx_p2_result    (tx_p2_result),
    .tx_p2_reply_seq (tx_p2_reply_seq),
    .tx_p2_reply_ack (tx_p2_reply_ack),
    .clear_start     (clear_start),
    .clear_done      (sess_clear_done),
    .bist_en         (wide_en),
    .bist_men        (wide_men),
    .bist_wen        (wide_wen),
    .bist_ren        (wide_ren),
    .bist_addr       (wide_addr),
    .bist_din        (wide_din),
    .bist_rdata      (sess_rdata)
  );

  // PENDING TABLE
  logic        rx_op_valid;
  logic        rx_op_insert;
  logic        rx_op_answer;
  logic [8:0]  rx_op_session;
  logic [15:0] rx_op_key;
  logic [7:0]  rx_op_code;
  logic        rx_op_cip;
  logic        rx_op_ready;
  logic        rx_res_valid;
  logic        rx_res_hit;
  logic [7:0]  rx_res_code;
  logic        rx_res_evict;
  logic        tx_op_valid;
  logic        tx_op_insert;
  logic        tx_op_answer;
  logic [8:0]  tx_op_session;
  logic [15:0] tx_op_key;
  logic [7:0]  tx_op_code;
  logic        tx_op_cip;
  logic        tx_op_ready;
  logic        tx_res_valid;
  logic        tx_res_hit;
  logic [7:0]  tx_res_code;
  logic        tx_res_evict;
  logic        rx_expired;
  logic        tx_expired;
  logic        pend_clear_done;
  logic        narrow_en;
  logic        narrow_men;
  logic        narrow_wen;
  logic        narrow_ren;
  logic [8:0]  narrow_addr;
  logic [31:0] narrow_din;
  logic [NUM_WAYS*32-1:0] way_rdata;

  pend_table u_pend (
    .clk             (clk),
    .rst_n           (rst_n),
    .rx_op_valid     (rx_op_valid),
    .rx_op_insert    (rx_op_insert),
    .rx_op_answer    (rx_op_answer),
    .rx_op_session   (rx_op_session),
    .rx_op_key       (rx_op_key),
    .rx_op_code      (rx_op_code),
    .rx_op_cip       (rx_op_cip),
    .rx_op_ready     (rx_op_ready),
    .rx_res_valid    (rx_res_valid),
    .rx_res_hit      (rx_res_hit),
    .rx_res_code     (rx_res_code),
    .rx_res_evict    (rx_res_evict),
    .tx_op_valid     (tx_op_valid),
    .tx_op_insert    (tx_op_insert),
    .tx_op_answer    (tx_op_answer),
    .tx_op_session   (tx_op_session),
    .tx_op_key       (tx_op_key),
    .tx_op_code      (tx_op_code),
    .tx_op_cip       (tx_op_cip),
    .tx_op_ready     (tx_op_ready),
    .tx_res_valid    (tx_res_valid),
    .tx_res_hit      (tx_res_hit),
    .tx_res_code     (tx_res_code),
    .tx_res_evict    (tx_res_evict),
    .age_tick        (age_tick),
    .rx_expired      (rx_expired),
    .tx_expired      (tx_expired),
    .clear_start     (clear_start),
    .clear_done      (pend_clear_done),
    .bist_en         (narrow_en),
    .bist_men        (narrow_men),
    .bist_wen        (narrow_wen),
    .bist_ren        (narrow_ren),
    .bist_addr       (narrow_addr),
    .bist_din        (narrow_din),
    .bist_rdata      (way_rdata)
  );

  // CONNECTION STORE
  logic        rx_learn_valid;
  logic [8:0]  rx_learn_session;
  logic [31:0] rx_learn_conn_id;
  logic        tx_learn_valid;
  logic [8:0]  tx_learn_session;
  logic [31:0] tx_learn_conn_id;
  logic        rx_read_valid;
  logic [8:0]  rx_read_session;
  logic        rx_read_ready;
  logic        rx_read_done;
  logic [31:0] rx_read_conn_id;
  logic        tx_read_valid;
  logic [8:0]  tx_read_session;
  logic        tx_read_ready;
  logic        tx_read_done;
  logic [31:0] tx_read_conn_id;
  logic        conn_clear_done;
  logic [31:0] conn_rdata;

  conn_store u_conn_store (
    .clk              (clk),
    .rst_n            (rst_n),
    .rx_learn_valid   (rx_learn_valid),
    .rx_learn_session (rx_learn_session),
    .rx_learn_conn_id (rx_learn_conn_id),
    .tx_learn_valid   (tx_learn_valid),
    .tx_learn_session (tx_learn_session),
    .tx_learn_conn_id (tx_learn_conn_id),
    .rx_read_valid    (rx_read_valid),
    .rx_read_session  (rx_read_session),
    .rx_read_ready    (rx_read_ready),
    .rx_read_done     (rx_read_done),
    .rx_read_conn_id  (rx_read_conn_id),
    .tx_read_valid    (tx_read_valid),
    .tx_read_session  (tx_read_session),
    .tx_read_ready    (tx_read_ready),
    .tx_read_done     (tx_read_done),
    .tx_read_conn_id  (tx_read_conn_id),
    .clear_start      (clear_start),
    .clear_done       (conn_clear_done),
    .bist_en          (narrow_en),
    .bist_men         (narrow_men),
    .bist_wen         (narrow_wen),
    .bist_ren         (narrow_ren),
    .bist_addr        (narrow_addr),
    .bist_din         (narrow_din),
    .bist_rdata       (conn_rdata)
  );

  // POLICIES
  // The rx policy reserves slots of the tx reply builder and the tx policy those of the rx one.
  logic        rx_dec_valid_p;
  logic [1:0]  rx_dec_action_p;
  logic [6:0]  rx_dec_tcp_offset_p;
  logic [15:0] rx_dec_seq_delta_p;
  logic [15:0] rx_dec_ack_delta_p;
  logic        tx_dec_valid_p;
  logic [1:0]  tx_dec_action_p;
  logic [6:0]  tx_dec_tcp_offset_p;
  logic [15:0] tx_dec_seq_delta_p;
  logic [15:0] tx_dec_ack_delta_p;
  logic        tx_reply_slot_free;
  logic        tx_reply_free_slot;
  logic        tx_reply_reserve;
  logic        tx_reply_commit_valid;
  logic        tx_reply_commit_slot;
  logic        tx_reply_commit_send;
  logic [31:0] tx_reply_commit_seq;
  logic [31:0] tx_reply_commit_ack;
  logic [31:0] tx_reply_commit_conn_id;
  logic [4:0]  tx_reply_commit_mark;
  logic        tx_reply_commit_hold;
  logic        rx_reply_slot_free;
  logic        rx_reply_free_slot;
  logic        rx_reply_reserve;
  logic        rx_reply_commit_valid;
  logic        rx_reply_commit_slot;
  logic        rx_reply_commit_send;
  logic [31:0] rx_reply_commit_seq;
  logic [31:0] rx_reply_commit_ack;
  logic [31:0] rx_reply_commit_conn_id;
  logic [4:0]  rx_reply_commit_mark;
  logic        rx_reply_commit_hold;
  logic [4:0]  rx_order_count;
  logic [4:0]  rx_order_mark;
  logic [4:0]  tx_order_count;
  logic [4:0]  tx_order_mark;
  logic        rx_stall;
  logic        tx_stall;
  logic [15:0] rx_policy_events;
  logic [15:0] tx_policy_events;

  policy #(
    .FIRST_IN_CYCLE (1'b1)
  ) u_rx_policy (
    .clk                  (clk),
    .rst_n                (rst_n),
    .tcp_valid            (rx_tcp_valid),
    .tcp_info             (rx_tcp_info),
    .key_valid            (rx_key_valid),
    .key_info             (rx_key_info),
    .hdr_valid            (rx_hdr_valid),
    .hdr                  (rx_hdr),
    .end_valid            (rx_end_valid),
    .end_err              (rx_end_err),
    .dec_valid            (rx_dec_valid_p),
    .dec_action           (rx_dec_action_p),
    .dec_tcp_offset       (rx_dec_tcp_offset_p),
    .dec_seq_delta        (rx_dec_seq_delta_p),
    .dec_ack_delta        (rx_dec_ack_delta_p),
    .p1_valid             (rx_p1_valid),
    .p1_info              (rx_p1_info),
    .p1_ready             (rx_p1_ready),
    .p1_done              (rx_p1_done),
    .p1_seq_delta         (rx_p1_seq_delta),
    .p1_ack_delta         (rx_p1_ack_delta),
    .p1_changed           (rx_p1_changed),
    .p1_old_nxt           (rx_p1_old_nxt),
    .p1_new_nxt           (rx_p1_new_nxt),
    .p1_stale             (rx_p1_stale),
    .p2_valid             (rx_p2_valid),
    .p2_kind              (rx_p2_kind),
    .p2_session           (rx_p2_session),
    .p2_seq               (rx_p2_seq),
    .p2_ack               (rx_p2_ack),
    .p2_ack_flag          (rx_p2_ack_flag),
    .p2_len               (rx_p2_len),
    .p2_reply_len         (rx_p2_reply_len),
    .p2_old_nxt           (rx_p2_old_nxt),
    .p2_new_nxt           (rx_p2_new_nxt),
    .p2_ready             (rx_p2_ready),
    .p2_done              (rx_p2_done),
    .p2_waits             (rx_p2_waits),
    .p2_block_waits       (rx_p2_block_waits),
    .p2_waited            (rx_p2_waited),
    .other_learn_valid    (tx_learn_valid),
    .other_learn_session  (tx_learn_session),
    .p2_result            (rx_p2_result),
    .p2_reply_seq         (rx_p2_reply_seq),
    .p2_reply_ack         (rx_p2_reply_ack),
    .op_valid             (rx_op_valid),
    .op_insert            (rx_op_insert),
    .op_answer            (rx_op_answer),
    .op_session           (rx_op_session),
    .op_key               (rx_op_key),
    .op_code              (rx_op_code),
    .op_cip               (rx_op_cip),
    .op_ready             (rx_op_ready),
    .res_valid            (rx_res_valid),
    .res_hit              (rx_res_hit),
    .res_code             (rx_res_code),
    .res_evict            (rx_res_evict),
    .learn_valid          (rx_learn_valid),
    .learn_session        (rx_learn_session),
    .learn_conn_id        (rx_learn_conn_id),
    .read_valid           (rx_read_valid),
    .read_session         (rx_read_session),
    .read_ready           (rx_read_ready),
    .read_done            (rx_read_done),
    .read_conn_id         (rx_read_conn_id),
    .rep_slot_free        (tx_reply_slot_free),
    .rep_free_slot        (tx_reply_free_slot),
    .rep_reserve          (tx_reply_reserve),
    .rep_commit_valid     (tx_reply_commit_valid),
    .rep_commit_slot      (tx_reply_commit_slot),
    .rep_commit_send      (tx_reply_commit_send),
    .rep_commit_seq       (tx_reply_commit_seq),
    .rep_commit_ack       (tx_reply_commit_ack),
    .rep_commit_conn_id   (tx_reply_commit_conn_id),
    .rep_commit_mark      (tx_reply_commit_mark),
    .rep_commit_hold      (tx_reply_commit_hold),
    .other_mark           (tx_order_mark),
    .order_count          (rx_order_count),
    .order_mark           (rx_order_mark),
    .stall                (rx_stall),
    .events               (rx_policy_events)
  );

  policy #(
    .FIRST_IN_CYCLE (1'b0)
  ) u_tx_policy (
    .clk                  (clk),
    .rst_n                (rst_n),
    .tcp_valid            (tx_tcp_valid),
    .tcp_info             (tx_tcp_info),
    .key_valid            (tx_key_valid),
    .key_info             (tx_key_info),
    .hdr_valid            (tx_hdr_valid),
    .hdr                  (tx_hdr),
    .end_valid            (tx_end_valid),
    .end_err              (tx_end_err),
    .dec_valid            (tx_dec_valid_p),
    .dec_action           (tx_dec_action_p),
    .dec_tcp_offset       (tx_dec_tcp_offset_p),
    .dec_seq_delta        (tx_dec_seq_delta_p),
    .dec_ack_delta        (tx_dec_ack_delta_p),
    .p1_valid             (tx_p1_valid),
    .p1_info              (tx_p1_info),
    .p1_ready             (tx_p1_ready),
    .p1_done              (tx_p1_done),
    .p1_seq_delta         (tx_p1_seq_delta),
    .p1_ack_delta         (tx_p1_ack_delta),
    .p1_changed           (tx_p1_changed),
    .p1_old_nxt           (tx_p1_old_nxt),
    .p1_new_nxt           (tx_p1_new_nxt),
    .p1_stale             (tx_p1_stale),
    .p2_valid             (tx_p2_valid),
    .p2_kind              (tx_p2_kind),
    .p2_session           (tx_p2_session),
    .p2_seq               (tx_p2_seq),
    .p2_ack               (tx_p2_ack),
    .p2_ack_flag          (tx_p2_ack_flag),
    .p2_len               (tx_p2_len),
    .p2_reply_len         (tx_p2_reply_len),
    .p2_old_nxt           (tx_p2_old_nxt),
    .p2_new_nxt           (tx_p2_new_nxt),
    .p2_ready             (tx_p2_ready),
    .p2_done              (tx_p2_done),
    .p2_waits             (tx_p2_waits),
    .p2_block_waits       (tx_p2_block_waits),
    .p2_waited            (tx_p2_waited),
    .other_learn_valid    (rx_learn_valid),
    .other_learn_session  (rx_learn_session),
    .p2_result            (tx_p2_result),
    .p2_reply_seq         (tx_p2_reply_seq),
    .p2_reply_ack         (tx_p2_reply_ack),
    .op_valid             (tx_op_valid),
    .op_insert            (tx_op_insert),
    .op_answer            (tx_op_answer),
    .op_session           (tx_op_session),
    .op_key               (tx_op_key),
    .op_code              (tx_op_code),
    .op_cip               (tx_op_cip),
    .op_ready             (tx_op_ready),
    .res_valid            (tx_res_valid),
    .res_hit              (tx_res_hit),
    .res_code             (tx_res_code),
    .res_evict            (tx_res_evict),
    .learn_valid          (tx_learn_valid),
    .learn_session        (tx_learn_session),
    .learn_conn_id        (tx_learn_conn_id),
    .read_valid           (tx_read_valid),
    .read_session         (tx_read_session),
    .read_ready           (tx_read_ready),
    .read_done            (tx_read_done),
    .read_conn_id         (tx_read_conn_id),
    .rep_slot_free        (rx_reply_slot_free),
    .rep_free_slot        (rx_reply_free_slot),
    .rep_reserve          (rx_reply_reserve),
    .rep_commit_valid     (rx_reply_commit_valid),
    .rep_commit_slot      (rx_reply_commit_slot),
    .rep_commit_send      (rx_reply_commit_send),
    .rep_commit_seq       (rx_reply_commit_seq),
    .rep_commit_ack       (rx_reply_commit_ack),
    .rep_commit_conn_id   (rx_reply_commit_conn_id),
    .rep_commit_mark      (rx_reply_commit_mark),
    .rep_commit_hold      (rx_reply_commit_hold),
    .other_mark           (rx_order_mark),
    .order_count          (tx_order_count),
    .order_mark           (tx_order_mark),
    .stall                (tx_stall),
    .events               (tx_policy_events)
  );

  // REPLY BUILDERS
  logic        tx_reply_valid;
  logic [31:0] tx_reply_data;
  logic [3:0]  tx_reply_keep;
  logic        tx_reply_last;
  logic [1:0]  tx_reply_port;
  logic [3:0]  tx_reply_frame;
  logic [4:0]  tx_reply_behind;
  logic        tx_reply_idle;
  logic        rx_reply_valid;
  logic [31:0] rx_reply_data;
  logic [3:0]  rx_reply_keep;
  logic        rx_reply_last;
  logic [1:0]  rx_reply_port;
  logic [3:0]  rx_reply_frame;
  logic [4:0]  rx_reply_behind;
  logic        rx_reply_idle;

  exc_builder u_tx_reply (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_free       (tx_reply_slot_free),
    .free_slot       (tx_reply_free_slot),
    .reserve         (tx_reply_reserve),
    .reserve_hdr     (rx_hdr),
    .commit_valid    (tx_reply_commit_valid),
    .commit_slot     (tx_reply_commit_slot),
    .commit_send     (tx_reply_commit_send),
    .commit_seq      (tx_reply_commit_seq),
    .commit_ack      (tx_reply_commit_ack),
    .commit_conn_id  (tx_reply_commit_conn_id),
    .commit_mark     (tx_reply_commit_mark),
    .commit_hold     (tx_reply_commit_hold),
    .hold_waits      (rx_p2_block_waits),
    .hold_learn_valid (tx_learn_valid),
    .hold_learn_id   (tx_learn_conn_id),
    .order_count     (tx_order_count),
    .cfg_mb_exc_code (mb_exc_code),
    .cfg_cip_status  (cip_status),
    .cfg_tcp_window  (tcp_window),
    .rep_valid       (tx_reply_valid),
    .rep_data        (tx_reply_data),
    .rep_keep        (tx_reply_keep),
    .rep_last        (tx_reply_last),
    .rep_port        (tx_reply_port),
    .rep_frame       (tx_reply_frame),
    .rep_behind      (tx_reply_behind),
    .rep_ready       (tx_rep_ready_q),
    .idle            (tx_reply_idle)
  );

  exc_builder u_rx_reply (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_free       (rx_reply_slot_free),
    .free_slot       (rx_reply_free_slot),
    .reserve         (rx_reply_reserve),
    .reserve_hdr     (tx_hdr),
    .commit_valid    (rx_reply_commit_valid),
    .commit_slot     (rx_reply_commit_slot),
    .commit_send     (rx_reply_commit_send),
    .commit_seq      (rx_reply_commit_seq),
    .commit_ack      (rx_reply_commit_ack),
    .commit_conn_id  (rx_reply_commit_conn_id),
    .commit_mark     (rx_reply_commit_mark),
    .commit_hold     (rx_reply_commit_hold),
    .hold_waits      (tx_p2_block_waits),
    .hold_learn_valid (rx_learn_valid),
    .hold_learn_id   (rx_learn_conn_id),
    .order_count     (rx_order_count),
    .cfg_mb_exc_code (mb_exc_code),
    .cfg_cip_status  (cip_status),
    .cfg_tcp_window  (tcp_window),
    .rep_valid       (rx_reply_valid),
    .rep_data        (rx_reply_data),
    .rep_keep        (rx_reply_keep),
    .rep_last        (rx_reply_last),
    .rep_port        (rx_reply_port),
    .rep_frame       (rx_reply_frame),
    .rep_behind      (rx_reply_behind),
    .rep_ready       (rx_rep_ready_q),
    .idle            (rx_reply_idle)
  );

  // MEMORY BIST
  logic                 bist_running;
  logic                 bist_done;
  logic [NUM_WAYS+2:0]  bist_fail;
  logic                 bist_clear_request;
  logic                 stores_clear;

  mbist_sw u_mbist_sw (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (mbist_start_q),
    .done          (bist_done),
    .fail          (bist_fail),
    .running       (bist_running),
    .clear_request (bist_clear_request),
    .clear_done    (stores_clear),
    .narrow_en     (narrow_en),
    .narrow_men    (narrow_men),
    .narrow_wen    (narrow_wen),
    .narrow_ren    (narrow_ren),
    .narrow_addr   (narrow_addr),
    .narrow_din    (narrow_din),
    .way_rdata     (way_rdata),
    .conn_rdata    (conn_rdata),
    .wide_en       (wide_en),
    .wide_men      (wide_men),
    .wide_wen      (wide_wen),
    .wide_ren      (wide_ren),
    .wide_addr     (wide_addr),
    .wide_din      (wide_din),
    .sess_rdata    (sess_rdata)
  );

  // CLEAR
  // The stores' done flags are ignored for two cycles after a start, while they fall.
  logic       boot;
  logic [1:0] clear_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      boot         <= 1'b1;
      clear_start  <= 1'b0;
      clear_hold   <= 2'd0;
      stores_clear <= 1'b0;
    end else begin
      boot        <= 1'b0;
      clear_start <= boot || bist_clear_request;
      if (clear_start) begin
        clear_hold <= 2'd2;
      end else if (clear_hold != 2'd0) begin
        clear_hold <= clear_hold - 2'd1;
      end
      stores_clear <= !clear_start && (clear_hold == 2'd0) && !boot && !bist_clear_request
                      && sess_clear_done && pend_clear_done && conn_clear_done;
    end
  end

  // FRAMES AWAITING A DECISION
  logic [4:0] rx_open;
  logic [4:0] tx_open;
  logic       rx_open_up;
  logic       tx_open_up;

  assign rx_open_up = rx_word_valid && rx_word_sof;
  assign tx_open_up = tx_word_valid && tx_word_sof;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_open <= '0;
      tx_open <= '0;
    end else begin
      rx_open <= rx_open + {4'd0, rx_open_up} - {4'd0, rx_dec_valid_p};
      tx_open <= tx_open + {4'd0, tx_open_up} - {4'd0, tx_dec_valid_p};
    end
  end

  // OUTPUT REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_in_ready  <= 1'b0;
      tx_in_ready  <= 1'b0;
      rx_dec_valid <= 1'b0;
      tx_dec_valid <= 1'b0;
      rx_rep_valid <= 1'b0;
      tx_rep_valid <= 1'b0;
      clear_done   <= 1'b0;
      idle         <= 1'b0;
      rx_events    <= '0;
      tx_events    <= '0;
      mbist_done   <= 1'b0;
      mbist_fail   <= '0;
    end else begin
      rx_in_ready  <= stores_clear && !bist_running && !rx_stall;
      tx_in_ready  <= stores_clear && !bist_running && !tx_stall;
      rx_dec_valid <= rx_dec_valid_p;
      tx_dec_valid <= tx_dec_valid_p;
      rx_rep_valid <= rx_reply_valid;
      tx_rep_valid <= tx_reply_valid;
      clear_done   <= stores_clear && !bist_running;
      idle         <= (rx_open == 5'd0) && (tx_open == 5'd0) && !rx_open_up && !tx_open_up
                      && rx_reply_idle && tx_reply_idle;
      rx_events    <= rx_policy_events | {5'd0, rx_expired, 10'd0};
      tx_events    <= tx_policy_events | {5'd0, tx_expired, 10'd0};
      mbist_done   <= bist_done;
      mbist_fail   <= bist_fail;
    end
  end

  always_ff @(posedge clk) begin
    rx_dec_action     <= rx_dec_action_p;
    rx_dec_tcp_offset <= rx_dec_tcp_offset_p;
    rx_dec_seq_delta  <= rx_dec_seq_delta_p;
    rx_dec_ack_delta  <= rx_dec_ack_delta_p;
    tx_dec_action     <= tx_dec_action_p;
    tx_dec_tcp_offset <= tx_dec_tcp_offset_p;
    tx_dec_seq_delta  <= tx_dec_seq_delta_p;
    tx_dec_ack_delta  <= tx_dec_ack_delta_p;
    rx_rep_data       <= rx_reply_data;
    rx_rep_keep       <= rx_reply_keep;
    rx_rep_last       <= rx_reply_last;
    rx_rep_port       <= rx_reply_port;
    rx_rep_frame      <= rx_reply_frame;
    rx_rep_behind     <= rx_reply_behind;
    tx_rep_data       <= tx_reply_data;
    tx_rep_keep       <= tx_reply_keep;
    tx_rep_last       <= tx_reply_last;
    tx_rep_port       <= tx_reply_port;
    tx_rep_frame      <= tx_reply_frame;
    tx_rep_behind     <= tx_reply_behind;
  end

  // SCAN
  // Chains are stitched after synthesis, which replaces this feed-through.
  assign scan_out = scan_in;

endmodule
