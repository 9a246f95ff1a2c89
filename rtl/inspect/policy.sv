// Decision of one direction: session passes, table operations, replies and event pulses per frame.
module policy
  import inspect_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // PARSER EVENTS
  input  logic        tcp_valid,
  input  tcp_info_t   tcp_info,
  input  logic        key_valid,
  input  key_info_t   key_info,
  input  logic        hdr_valid,
  input  header_t     hdr,
  input  logic        end_valid,
  input  logic        end_err,

  // CONFIGURATION
  input  logic        cfg_block_other,
  input  logic        cfg_drop_unsolicited,

  // DECISION
  output logic        dec_valid,
  output logic [1:0]  dec_action,
  output logic [6:0]  dec_tcp_offset,
  output logic [15:0] dec_seq_delta,
  output logic [15:0] dec_ack_delta,

  // SESSION PASS 1
  output logic        p1_valid,
  output tcp_info_t   p1_info,
  input  logic        p1_ready,
  input  logic        p1_done,
  input  logic [15:0] p1_seq_delta,
  input  logic [15:0] p1_ack_delta,
  input  logic [31:0] p1_ack,
  input  logic        p1_changed,
  input  logic [15:0] p1_old_nxt,
  input  logic [15:0] p1_new_nxt,

  // SESSION PASS 2
  output logic        p2_valid,
  output logic [1:0]  p2_kind,
  output logic [8:0]  p2_session,
  output logic [31:0] p2_seq,
  output logic [31:0] p2_ack,
  output logic        p2_ack_flag,
  output logic [15:0] p2_len,
  output logic [7:0]  p2_reply_len,
  output logic [15:0] p2_old_nxt,
  output logic [15:0] p2_new_nxt,
  input  logic        p2_ready,
  input  logic        p2_done,
  input  logic [1:0]  p2_result,
  input  logic [31:0] p2_reply_seq,
  input  logic [31:0] p2_reply_ack,

  // PENDING TABLE
  output logic        op_valid,
  output logic        op_insert,
  output logic [8:0]  op_session,
  output logic [15:0] op_key,
  output logic [7:0]  op_code,
  output logic        op_cip,
  input  logic        op_ready,
  input  logic        res_valid,
  input  logic        res_hit,
  input  logic [7:0]  res_code,
  input  logic        res_evict,

  // CONNECTION STORE
  output logic        learn_valid,
  output logic [8:0]  learn_session,
  output logic [31:0] learn_conn_id,
  output logic        read_valid,
  output logic [8:0]  read_session,
  input  logic        read_ready,
  input  logic        read_done,
  input  logic [31:0] read_conn_id,

  // REPLY BUILDER OF THE REVERSE DIRECTION
  input  logic        rep_slot_free,
  input  logic        rep_free_slot,
  output logic        rep_reserve,          // takes the fields of hdr in this cycle
  output logic        rep_commit_valid,
  output logic        rep_commit_slot,
  output logic        rep_commit_send,      // 0 releases the slot
  output logic [31:0] rep_commit_seq,
  output logic [31:0] rep_commit_ack,
  output logic [31:0] rep_commit_conn_id,

  // STATUS
  output logic        stall,                // a queue holds work that its unit has not taken
  output logic [15:0] events
);

  localparam logic [1:0] PASS_SETTLE = 2'd0;
  localparam logic [1:0] PASS_BLOCK  = 2'd1;
  localparam logic [1:0] PASS_UNDO   = 2'd2;

  localparam logic [1:0] RESULT_NEW   = 2'd0;
  localparam logic [1:0] RESULT_AGAIN = 2'd1;

  localparam int EVENT_INSPECTED   = 1;
  localparam int EVENT_BLOCKED     = 3;
  localparam int EVENT_MALFORMED   = 5;
  localparam int EVENT_SHORT       = 6;
  localparam int EVENT_FRAGMENTS   = 7;
  localparam int EVENT_UNSOLICITED = 8;
  localparam int EVENT_EVICTIONS   = 9;
  localparam int EVENT_DEFERRED    = 11;

  tcp_info_t   frame_tcp;            // tcp event of the frame in progress

  // CLASSIFICATION AT THE LAST HEADER WORD
  logic [15:0] hdr_tcp_len;
  logic        hdr_payload;
  logic        hdr_bad;
  logic        hdr_table_proto;
  logic        hdr_request;
  logic        hdr_write;
  logic        hdr_blocked;
  logic        hdr_carries_key;
  logic        hdr_insert;

  // A payload of one or two bytes cannot hold an ADU or an encapsulation header, so a TCP
  // length above 2 (SYN and FIN add at most 2) marks a frame that carries a request.
  assign hdr_tcp_len     = tcp_valid ? tcp_info.tcp_len : frame_tcp.tcp_len;
  assign hdr_payload     = hdr.has_tcp_info && (hdr_tcp_len > 16'd2);
  assign hdr_bad         = hdr.short_frame || hdr.fragment || hdr.malformed;
  assign hdr_table_proto = (hdr.proto == PROTO_MODBUS) || (hdr.proto == PROTO_CIP);
  assign hdr_request     = hdr_table_proto && hdr.request && hdr_payload && !hdr_bad;
  assign hdr_write       = (hdr.fclass == CLASS_WRITE) || ((hdr.fclass == CLASS_OTHER) && cfg_block_other);
  assign hdr_blocked     = hdr_request && hdr_write && (hdr.verdict == VERDICT_ENFORCE);
  assign hdr_carries_key = (hdr.proto == PROTO_MODBUS) || (hdr.proto == PROTO_CIP);
  assign hdr_insert      = hdr_request && !hdr_blocked && hdr_carries_key;

  logic        hdr_monitor_write;

  assign hdr_monitor_write = hdr_request && hdr_write && (hdr.verdict == VERDICT_MONITOR);

  // FRAME CONTEXT
  logic        p1_queued;            // pass 1 not yet taken by the store
  logic        p1_wait;              // pass 1 taken, result outstanding
  logic        p1_have;
  logic        p1_changed_q;
  logic [15:0] seq_delta_q;
  logic [15:0] ack_delta_q;
  logic [31:0] p1_ack_q;
  logic [15:0] old_nxt_q;
  logic [15:0] new_nxt_q;
  logic        lookup_wait;
  logic        lookup_have;
  logic        lookup_hit_q;
  logic [7:0]  lookup_code_q;
  logic        hdr_seen;             // last header word seen, no decision yet
  logic        decided_q;            // decision sent, end not yet seen
  logic        end_seen;
  logic        end_err_q;
  logic        need_p1;
  logic        need_lookup;
  logic        bad_q;
  logic        short_q;
  logic        fragment_q;
  logic        blocked_q;
  logic        monitor_write_q;
  logic        forward_q;
  logic [7:0]  code_q;
  logic        cip_q;
  logic        connected_q;
  logic        slot_ok_q;
  logic        slot_q;
  logic        learn_q;
  logic [31:0] learn_id_q;
  logic        learn_now;
  logic [31:0] learn_id_now;

  assign learn_now    = end_valid ? (hdr.conn_learn && (hdr.proto == PROTO_CIP)) : learn_q;
  assign learn_id_now = end_valid ? hdr.conn_id : learn_id_q;
  logic [8:0]  session_q;

  // OPERATION QUEUES
  logic        op_pending;
  logic        op_insert_q;
  logic [8:0]  op_session_q;
  logic [15:0] op_key_q;
  logic [7:0]  op_code_q;
  logic        op_cip_q;
  logic [3:0]  op_kinds;             // results outstanding, 1 marks a lookup, oldest in bit 0
  logic [2:0]  op_count;
  logic        p2_pending;
  logic [3:0]  p2_kinds;             // passes outstanding, 1 marks a block, oldest in bit 0
  logic [2:0]  p2_count;
  logic        read_pending;

  // BLOCK COMPLETION
  logic        block_busy;
  logic        block_slot;
  logic        block_need_conn;
  logic        block_conn_have;
  logic        block_result_have;
  logic [1:0]  block_result;
  logic [31:0] block_seq;
  logic [31:0] block_ack;
  logic [31:0] block_conn_id;

  // RESULTS OF THIS CYCLE
  logic        lookup_now;
  logic        insert_result_now;
  logic        block_result_now;
  logic        p1_ok;
  logic        lookup_ok;
  logic        decide;
  logic        changed_now;
  logic [15:0] seq_delta_now;
  logic [15:0] ack_delta_now;
  logic [31:0] p1_ack_now;
  logic [15:0] old_nxt_now;
  logic [15:0] new_nxt_now;
  logic        hit_now;
  logic [7:0]  hit_code_now;
  logic        code_match;
  logic        unsolicited;
  logic        forward;

  assign lookup_now        = res_valid && op_kinds[0];
  assign insert_result_now = res_valid && !op_kinds[0];
  assign block_result_now  = p2_done && p2_kinds[0];
  assign p1_ok             = !(p1_queued || p1_wait) || (p1_wait && p1_done);
  assign lookup_ok         = !lookup_wait || lookup_now;
  assign decide            = hdr_seen && p1_ok && lookup_ok;

  assign changed_now   = p1_have ? p1_changed_q : p1_changed;
  assign seq_delta_now = p1_have ? seq_delta_q : p1_seq_delta;
  assign ack_delta_now = p1_have ? ack_delta_q : p1_ack_delta;
  assign p1_ack_now    = p1_have ? p1_ack_q : p1_ack;
  assign old_nxt_now   = p1_have ? old_nxt_q : p1_old_nxt;
  assign new_nxt_now   = p1_have ? new_nxt_q : p1_new_nxt;
  assign hit_now       = lookup_have ? lookup_hit_q : res_hit;
  assign hit_code_now  = lookup_have ? lookup_code_q : res_code;

  // Modbus answers with the same code or the code with bit 7 set, CIP with bit 7 set. CIP commands
  // without a service are stored with code 0 and accept any answer.
  always_comb begin
    if (cip_q) begin
      code_match = (hit_code_now == 8'h00) || (code_q == (hit_code_now | 8'h80));
    end else begin
      code_match = (code_q == hit_code_now) || (code_q == (hit_code_now | 8'h80));
    end
  end

  assign unsolicited = need_lookup && !(hit_now && code_match);
  assign forward     = !bad_q && !blocked_q && !(unsolicited && cfg_drop_unsolicited);

  // CLOSE OF A FRAME
  // A frame closes once it has both its decision and its end, and hands its pass 2, reply and
  // learn requests on. Its context is then free for the next frame's events.
  logic        close;
  logic        close_err;
  logic        close_forward;
  logic        close_good;
  logic        close_undo;
  logic        close_settle;
  logic        close_block;
  logic        close_release;
  logic        close_deferred;

  assign close          = (decide || decided_q) && (end_seen || end_valid);
  assign close_err      = end_seen ? end_err_q : end_err;
  assign close_forward  = decide ? forward : forward_q;
  assign close_good     = close && !close_err;
  assign close_undo     = close && close_err && need_p1 && (old_nxt_now != new_nxt_now);
  assign close_settle   = close_good && close_forward && need_p1 && frame_tcp.ack_flag;
  assign close_block    = close_good && blocked_q && slot_ok_q;
  assign close_release  = close && close_err && blocked_q && slot_ok_q;
  assign close_deferred = close_good && blocked_q && !slot_ok_q;

  // REPLY LENGTH
  logic [7:0] reply_len;

  always_comb begin
    if (!cip_q) begin
      reply_len = 8'd9;
    end else if (connected_q) begin
      reply_len = 8'd50;
    end else begin
      reply_len = 8'd44;
    end
  end

  // PASS 1 REQUEST
  // The tcp event goes to the store in its own cycle when nothing waits, to keep the decision
  // latency. A pass 2 that waits goes first, so that the store sees the frames in order.
  assign p1_valid = (p1_queued || tcp_valid) && !p2_pending;
  assign p1_info  = p1_queued ? frame_tcp : tcp_info;

  // TABLE REQUEST
  // Lookups bypass the holding register for the same reason; inserts always pass through it.
  assign op_valid   = op_pending || key_valid;
  assign op_insert  = op_pending ? op_insert_q : 1'b0;
  assign op_session = op_pending ? op_session_q : key_info.session;
  assign op_key     = op_pending ? op_key_q : key_info.key;
  assign op_code    = op_pending ? op_code_q : 8'd0;
  assign op_cip     = op_pending ? op_cip_q : key_info.cip;

  // RESERVATION OF A REPLY SLOT
  assign rep_reserve = hdr_valid && hdr_blocked && rep_slot_free;

  // FRAME CONTEXT UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_queued   <= 1'b0;
      p1_wait     <= 1'b0;
      p1_have     <= 1'b0;
      lookup_wait <= 1'b0;
      lookup_have <= 1'b0;
      hdr_seen    <= 1'b0;
      decided_q   <= 1'b0;
      end_seen    <= 1'b0;
    end else begin
      // close, then the next frame's events
      if (close) begin
        p1_have     <= 1'b0;
        lookup_have <= 1'b0;
        decided_q   <= 1'b0;
        end_seen    <= 1'b0;
      end else if (decide) begin
        decided_q <= 1'b1;
      end

      if (decide) begin
        hdr_seen <= 1'b0;
      end

      if (p1_valid && p1_ready) begin
        p1_queued <= 1'b0;
        p1_wait   <= 1'b1;
      end else if (tcp_valid) begin
        p1_queued <= 1'b1;
      end

      if (p1_wait && p1_done) begin
        p1_wait <= 1'b0;
        p1_have <= !close;
      end

      if (key_valid) begin
        lookup_wait <= 1'b1;
      end

      if (lookup_wait && lookup_now) begin
        lookup_wait <= 1'b0;
        lookup_have <= !close;
      end

      if (hdr_valid) begin
        hdr_seen <= 1'b1;
      end

      if (end_valid && !close) begin
        end_seen <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tcp_valid) begin
      frame_tcp <= tcp_info;
    end

    if (p1_wait && p1_done) begin
      p1_changed_q <= p1_changed;
      seq_delta_q  <= p1_seq_delta;
      ack_delta_q  <= p1_ack_delta;
      p1_ack_q     <= p1_ack;
      old_nxt_q    <= p1_old_nxt;
      new_nxt_q    <= p1_new_nxt;
    end

    if (lookup_wait && lookup_now) begin
      lookup_hit_q  <= res_hit;
      lookup_code_q <= res_code;
    end

    // A Forward_Open reply's connection ID follows its service byte, so it is final only at the end.
    if (end_valid) begin
      learn_q    <= hdr.conn_learn && (hdr.proto == PROTO_CIP);
      learn_id_q <= hdr.conn_id;
      end_err_q <= end_err;
    end

    if (decide) begin
      forward_q <= forward;
    end

    // decision inputs
    if (hdr_valid) begin
      need_p1         <= hdr.has_tcp_info;
      need_lookup     <= hdr.has_key && hdr.response && !hdr.request && hdr_table_proto && !hdr_bad;
      bad_q           <= hdr_bad;
      short_q         <= hdr.short_frame;
      fragment_q      <= hdr.fragment;
      blocked_q       <= hdr_blocked;
      monitor_write_q <= hdr_monitor_write;
      code_q          <= hdr.code;
      cip_q           <= (hdr.proto == PROTO_CIP);
      connected_q     <= hdr.connected;
      slot_ok_q       <= rep_slot_free;
      slot_q          <= rep_free_slot;
      session_q       <= hdr.session;
    end
  end

  // DECISION REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dec_valid <= 1'b0;
    end else begin
      dec_valid <= decide;
    end
  end

  always_ff @(posedge clk) begin
    if (decide) begin
      dec_tcp_offset <= frame_tcp.tcp_offset;
      dec_seq_delta  <= seq_delta_now;
      dec_ack_delta  <= ack_delta_now;
      if (!forward) begin
        dec_action <= ACTION_DROP;
      end else if (need_p1 && changed_now) begin
        dec_action <= ACTION_REWRITE;
      end else begin
        dec_action <= ACTION_FORWARD;
      end
    end
  end

  // TABLE OPERATION HOLD
  logic op_accept;
  logic op_load_key;
  logic op_load_insert;

  assign op_accept      = op_valid && op_ready;
  assign op_load_key    = key_valid && op_pending;
  assign op_load_insert = hdr_valid && hdr_insert;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
      op_kinds   <= '0;
      op_count   <= '0;
    end else begin
      if (op_load_insert || op_load_key || (key_valid && !op_ready)) begin
        op_pending <= 1'b1;
      end else if (op_accept) begin
        op_pending <= 1'b0;
      end

      // in-flight kinds, pushed at acceptance and popped by results
      case ({op_accept, res_valid})
        2'b10: begin
          op_kinds[op_count[1:0]] <= !op_insert;
          op_count                <= op_count + 3'd1;
        end
        2'b01: begin
          op_kinds <= {1'b0, op_kinds[3:1]};
          op_count <= op_count - 3'd1;
        end
        2'b11: begin
          op_kinds                       <= {1'b0, op_kinds[3:1]};
          op_kinds[op_count[1:0] - 2'd1] <= !op_insert;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_load_insert) begin
      op_insert_q  <= 1'b1;
      op_session_q <= hdr.session;
      op_key_q     <= hdr.key;
      op_code_q    <= hdr.code;
      op_cip_q     <= (hdr.proto == PROTO_CIP);
    end else if (key_valid) begin
      op_insert_q  <= 1'b0;
      op_session_q <= key_info.session;
      op_key_q     <= key_info.key;
      op_code_q    <= 8'd0;
      op_cip_q     <= key_info.cip;
    end
  end

  // PASS 2 HOLD
  logic p2_accept;

  assign p2_accept = p2_pending && p2_ready;
  assign p2_valid  = p2_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_pending <= 1'b0;
      p2_kinds   <= '0;
      p2_count   <= '0;
    end else begin
      if (close_undo || close_settle || close_block) begin
        p2_pending <= 1'b1;
      end else if (p2_accept) begin
        p2_pending <= 1'b0;
      end

      case ({p2_accept, p2_done})
        2'b10: begin
          p2_kinds[p2_count[1:0]] <= (p2_kind == PASS_BLOCK);
          p2_count                <= p2_count + 3'd1;
        end
        2'b01: begin
          p2_kinds <= {1'b0, p2_kinds[3:1]};
          p2_count <= p2_count - 3'd1;
        end
        2'b11: begin
          p2_kinds                       <= {1'b0, p2_kinds[3:1]};
          p2_kinds[p2_count[1:0] - 2'd1] <= (p2_kind == PASS_BLOCK);
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (close_undo || close_settle || close_block) begin
      p2_session   <= session_q;
      p2_seq       <= frame_tcp.seq;
      p2_ack_flag  <= frame_tcp.ack_flag;
      p2_len       <= frame_tcp.tcp_len;
      p2_reply_len <= reply_len;
      p2_old_nxt   <= old_nxt_now;
      p2_new_nxt   <= new_nxt_now;
      if (close_undo) begin
        p2_kind <= PASS_UNDO;
        p2_ack  <= frame_tcp.ack;
      end else if (close_block) begin
        p2_kind <= PASS_BLOCK;
        p2_ack  <= frame_tcp.ack;
      end else begin
        p2_kind <= PASS_SETTLE;
        p2_ack  <= p1_ack_now;
      end
    end
  end

  // CONNECTION STORE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      learn_valid  <= 1'b0;
    end else begin
      if (close_block && connected_q) begin
        read_pending <= 1'b1;
      end else if (read_ready) begin
        read_pending <= 1'b0;
      end
      learn_valid <= close_good && learn_now;
    end
  end

  assign read_valid = read_pending;

  always_ff @(posedge clk) begin
    if (close_block) begin
      read_session <= session_q;
    end
    if (close) begin
      learn_session <= session_q;
      learn_conn_id <= learn_id_now;
    end
  end

  // BLOCK COMPLETION
  // A blocked request's slot is filled once pass 2 has allocated its numbers and, for a
  // connected request, the connection ID is read. A refused pass releases the slot.
  logic block_complete;
  logic block_send;

  assign block_complete = block_busy && block_result_have && (!block_need_conn || block_conn_have) && !close_release;
  assign block_send     = (block_result == RESULT_NEW) || (block_result == RESULT_AGAIN);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_busy        <= 1'b0;
      block_result_have <= 1'b0;
      block_conn_have   <= 1'b0;
    end else begin
      if (close_block) begin
        block_busy        <= 1'b1;
        block_result_have <= 1'b0;
        block_conn_have   <= 1'b0;
      end else if (block_complete) begin
        block_busy <= 1'b0;
      end
      if (block_result_now) begin
        block_result_have <= 1'b1;
      end
      if (read_done) begin
        block_conn_have <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_block) begin
      block_slot      <= slot_q;
      block_need_conn <= connected_q;
    end
    if (block_result_now) begin
      block_result <= p2_result;
      block_seq    <= p2_reply_seq;
      block_ack    <= p2_reply_ack;
    end
    if (read_done) begin
      block_conn_id <= read_conn_id;
    end
  end

  // SLOT COMMIT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rep_commit_valid <= 1'b0;
    end else begin
      rep_commit_valid <= close_release || block_complete;
    end
  end

  always_ff @(posedge clk) begin
    if (close_release) begin
      rep_commit_slot <= slot_q;
      rep_commit_send <= 1'b0;
    end else if (block_complete) begin
      rep_commit_slot    <= block_slot;
      rep_commit_send    <= block_send;
      rep_commit_seq     <= block_seq;
      rep_commit_ack     <= block_ack;
      rep_commit_conn_id <= block_conn_id;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events                    <= '0;
      events[EVENT_INSPECTED]   <= decide;
      events[EVENT_BLOCKED]     <= decide && (blocked_q || monitor_write_q);
      events[EVENT_MALFORMED]   <= decide && bad_q;
      events[EVENT_SHORT]       <= decide && short_q;
      events[EVENT_FRAGMENTS]   <= decide && fragment_q;
      events[EVENT_UNSOLICITED] <= decide && !bad_q && unsolicited;
      events[EVENT_EVICTIONS]   <= insert_result_now && res_evict;
      events[EVENT_DEFERRED]    <= close_deferred || (block_complete && !block_send);
    end
  end

  // FLOW CONTROL
  assign stall = p1_queued || op_pending || p2_pending || read_pending || (op_count > 3'd2) || (p2_count > 3'd2);

endmodule
