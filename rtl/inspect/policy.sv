// Decision of one direction: session passes, table operations, replies and event pulses per frame.
module policy
  import inspect_pkg::*;
#(
  parameter bit FIRST_IN_CYCLE = 1'b0       // the store takes this direction's passes first within a cycle
) (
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
  input  logic        p1_changed,
  input  logic [15:0] p1_old_nxt,
  input  logic [15:0] p1_new_nxt,
  input  logic        p1_stale,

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
  output logic        op_answer,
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
  input  logic        other_learn_valid,     // learn of the reverse direction's policy
  input  logic [8:0]  other_learn_session,
  input  logic        p2_waits,              // this direction's last pass 1 or block waits for the other's pass 2
  input  logic        p2_block_waits,        // a block of this direction was taken before that pass 2
  input  logic        p2_waited,             // with the pass 2 result: this block was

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
  output logic [4:0]  rep_commit_mark,      // the reply leaves after this direction's frame of that decision index
  output logic        rep_commit_hold,      // the reply waits for the other direction's pass 2
  input  logic [4:0]  other_mark,           // order_mark of the reverse direction

  // FRAME ORDER FOR THE REPLIES ON THIS DIRECTION'S OUTPUT
  output logic [4:0]  order_count,          // decisions made, this cycle's included
  output logic [4:0]  order_mark,           // decision index of the last frame whose pass 1 came first

  // STATUS
  output logic        stall,                // a queue holds work that its unit has not taken
  output logic [15:0] events
);

  localparam logic [1:0] PASS_SETTLE  = 2'd0;
  localparam logic [1:0] PASS_BLOCK   = 2'd1;
  localparam logic [1:0] PASS_UNDO    = 2'd2;
  localparam logic [1:0] PASS_REFUSED = 2'd3;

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

  // FRAME RECORD, TAKEN FROM THE HEADER
  typedef struct packed {
    logic        need_p1;                  // the frame took pass 1
    logic        keyed;                    // the frame sent a lookup
    logic        need_lookup;
    logic        bad;
    logic        short_frame;
    logic        fragment;
    logic        blocked;
    logic        monitor_write;
    logic        insert;                   // a request that enters the table if forwarded
    logic        drop_unsolicited;
    logic        cip;
    logic        connected;
    logic        slot_ok;
    logic        slot;
    logic [7:0]  code;
    logic [15:0] key;
    logic [8:0]  session;
  } record_t;

  tcp_info_t   frame_tcp;                  // tcp event of the frame in progress
  logic [15:0] hdr_tcp_len;
  logic        hdr_payload;
  logic        hdr_bad;
  logic        hdr_table_proto;
  logic        hdr_request;
  logic        hdr_write;
  logic        hdr_blocked;
  record_t     hdr_record;

  // A payload of one or two bytes cannot hold an ADU or an encapsulation header, so a TCP
  // length above 2 (SYN and FIN add at most 2) marks a frame that carries a request.
  assign hdr_tcp_len     = tcp_valid ? tcp_info.tcp_len : frame_tcp.tcp_len;
  assign hdr_payload     = hdr.has_tcp_info && (hdr_tcp_len > 16'd2);
  assign hdr_bad         = hdr.short_frame || hdr.fragment || hdr.malformed;
  assign hdr_table_proto = (hdr.proto == PROTO_MODBUS) || (hdr.proto == PROTO_CIP);
  assign hdr_request     = hdr_table_proto && hdr.request && hdr_payload && !hdr_bad;
  assign hdr_write       = (hdr.fclass == CLASS_WRITE) || ((hdr.fclass == CLASS_OTHER) && hdr.block_other);
  assign hdr_blocked     = hdr_request && hdr_write && (hdr.verdict == VERDICT_ENFORCE);

  always_comb begin
    hdr_record.need_p1          = hdr.has_tcp_info;
    hdr_record.keyed            = hdr.has_key;
    hdr_record.need_lookup      = hdr.has_key && hdr.response && !hdr.request && hdr_table_proto && !hdr_bad;
    hdr_record.bad              = hdr_bad;
    hdr_record.short_frame      = hdr.short_frame;
    hdr_record.fragment         = hdr.fragment;
    hdr_record.blocked          = hdr_blocked;
    hdr_record.monitor_write    = hdr_request && hdr_write && (hdr.verdict == VERDICT_MONITOR);
    hdr_record.insert           = hdr_request;
    hdr_record.drop_unsolicited = hdr.drop_unsolicited;
    hdr_record.cip              = (hdr.proto == PROTO_CIP);
    hdr_record.connected        = hdr.connected;
    hdr_record.slot_ok          = rep_slot_free;
    hdr_record.slot             = rep_free_slot;
    hdr_record.code             = hdr.code;
    hdr_record.key              = hdr.key;
    hdr_record.session          = hdr.session;
  end

  // RESERVATION OF A REPLY SLOT
  assign rep_reserve = hdr_valid && hdr_blocked && rep_slot_free;

  // FRAME CONTEXT
  // The frame_record holds one frame from its header until it has both its decision and its end.
  // A header that arrives before the previous frame has closed waits in a second record.
  logic        frame_valid;
  record_t     frame_record;
  logic        frame_decided;
  logic        frame_end;
  logic        frame_err;
  logic        next_valid;
  record_t     next;
  logic        next_end;
  logic        next_err;
  logic        load_now;                   // a header goes straight into the free frame_record
  logic        end_to_next;                // the end belongs to a frame behind the frame_record
  logic        end_to_current;
  logic        current_valid;
  record_t     current;

  assign load_now       = hdr_valid && !frame_valid && !next_valid;
  assign end_to_next    = end_valid && (next_valid || (hdr_valid && frame_valid));
  assign end_to_current = end_valid && !end_to_next;
  assign current_valid  = frame_valid || load_now;
  assign current        = frame_valid ? frame_record : hdr_record;

  // PASS 1 AND LOOKUP STATE OF THE CURRENT FRAME
  logic        p1_queued;                  // pass 1 not yet taken by the store
  logic        p1_wait;                    // pass 1 taken, result outstanding
  logic        p1_have;
  logic        p1_late;                    // the pass 1 outstanding is of a frame decided before its result
  logic        p1_orphan;                  // ... and closed before it: the result goes to that frame's pass 2
  logic        p1_changed_q;
  logic [15:0] seq_delta_q;
  logic [15:0] ack_delta_q;
  logic [15:0] old_nxt_q;
  logic [15:0] new_nxt_q;
  logic        stale_q;
  logic        past_nxt_q;
  logic        lookup_wait;
  logic        lookup_have;
  logic        lookup_hit_q;
  logic [7:0]  lookup_code_q;
  logic [3:0]  op_kinds;                   // results outstanding, 1 marks a lookup, oldest in bit 0
  logic [2:0]  op_count;
  logic [1:0]  stale_lookups;              // results still due for frames already closed
  logic        p2_pending;

  // DECISION
  logic        lookup_now;
  logic        lookup_own;
  logic        lookup_needed;
  logic        lookup_left;                // a closing frame leaves its lookup outstanding
  logic        insert_result_now;
  logic        p1_own_out;                 // the current frame's pass 1 asked for, its result not registered
  logic        p1_ok;
  logic        drop_early;
  logic        late_now;
  logic        lookup_ok;
  logic        decide;
  logic        changed_now;
  logic [15:0] seq_delta_now;
  logic [15:0] ack_delta_now;
  logic [15:0] old_nxt_now;
  logic [15:0] new_nxt_now;
  logic        stale_now;
  logic        hit_now;
  logic [7:0]  hit_code_now;
  logic        code_match;
  logic        unsolicited;
  logic [15:0] seq_past_nxt;
  logic        past_nxt_now;
  logic        deferred;
  logic        forward;
  logic        forward_q;

  // A response dropped whatever its lookup gives, malformed or past nxt, is decided without waiting
  // for the result, which is then discarded. Past nxt counts from the registered pass 1 result only.
  assign lookup_now        = res_valid && op_kinds[0];
  assign lookup_own        = lookup_now && (stale_lookups == 2'd0);
  assign lookup_needed     = current.need_lookup && !(p1_have && past_nxt_q);
  assign insert_result_now = res_valid && !op_kinds[0];
  // A frame is decided on its own pass 1 result, but a flagged or blocked frame, dropped whatever the
  // result gives, is decided without it: the frame behind then waits for no result but its own. A frame
  // cut at the word with the data offset has its tcp event in the cycle of its header, so it is decided
  // before the store has taken its pass 1. Its result is never taken for the frame behind, and its
  // pass 2 waits for it (PASS 2 HOLD), so that pass 2 follows pass 1 by the store's depth.
  assign p1_own_out        = (p1_queued || p1_wait) && !p1_orphan;
  assign p1_ok             = !(p1_own_out || tcp_valid) || (p1_wait && p1_done && !p1_orphan);
  assign drop_early        = current.bad || current.blocked;
  assign lookup_ok         = !lookup_wait || lookup_own || !lookup_needed;
  assign decide            = current_valid && !frame_decided && (p1_ok || drop_early) && lookup_ok;
  // A flagged or blocked frame needs no lookup, so the terms of its early decision leave out the lookup
  // result and stay off that path, which the table's write buffer ends.
  assign late_now          = p1_late || (current_valid && !frame_decided && drop_early && current.need_p1 && !p1_ok);

  assign changed_now   = p1_have ? p1_changed_q : p1_changed;
  assign seq_delta_now = p1_have ? seq_delta_q : p1_seq_delta;
  assign ack_delta_now = p1_have ? ack_delta_q : p1_ack_delta;
  assign old_nxt_now   = p1_have ? old_nxt_q : p1_old_nxt;
  assign new_nxt_now   = p1_have ? new_nxt_q : p1_new_nxt;
  assign stale_now     = p1_have ? stale_q : p1_stale;
  assign hit_now       = lookup_have ? lookup_hit_q : res_hit;
  assign hit_code_now  = lookup_have ? lookup_code_q : res_code;

  // Modbus answers with the same code or the code with bit 7 set, CIP with bit 7 set. CIP commands
  // without a service are stored with code 0 and accept any answer.
  always_comb begin
    if (current.cip) begin
      code_match = (hit_code_now == 8'h00) || (current.code == (hit_code_now | 8'h80));
    end else begin
      code_match = (current.code == hit_code_now) || (current.code == (hit_code_now | 8'h80));
    end
  end

  // A data segment that starts after the sender's nxt is dropped. Its pass 1 left nxt alone,
  // which tells it from a fresh record's first segment. So is acknowledged data that the store
  // can no longer place, because the shift changed after it.
  assign seq_past_nxt = frame_tcp.seq[15:0] - old_nxt_now;
  assign past_nxt_now = (frame_tcp.tcp_len != 16'd0)
                        && ((!seq_past_nxt[15] && (seq_past_nxt != 16'd0) && (old_nxt_now == new_nxt_now))
                            || stale_now);
  assign deferred     = current.need_p1 && !current.bad && !current.blocked && past_nxt_now;
  assign unsolicited  = current.need_lookup && !(hit_now && code_match);
  assign forward      = !current.bad && !current.blocked && !deferred
                        && !(unsolicited && current.drop_unsolicited);

  // CLOSE OF A FRAME
  // Every frame that took pass 1 hands exactly one pass 2 on: a block, an undo after the error
  // flag, or a settle, which changes nothing unless the frame was forwarded with ACK.
  logic        close;
  logic        close_err;
  logic        close_forward;
  logic        close_good;
  logic        close_pass;
  logic        close_block;
  logic        close_release;
  logic        close_deferred;
  logic        close_insert;
  logic        close_orphan;               // closes before its pass 1 result
  tcp_info_t   close_tcp;

  assign close          = current_valid && (frame_decided || decide) && (frame_end || end_to_current);
  assign close_err      = frame_end ? frame_err : end_err;
  assign close_forward  = decide ? forward : forward_q;
  assign close_good     = close && !close_err;
  assign close_pass     = close && current.need_p1;
  assign close_block    = close_good && current.blocked && current.slot_ok;
  assign close_release  = close && close_err && current.blocked && current.slot_ok;
  assign close_deferred = close_good && current.blocked && !current.slot_ok;
  assign close_insert   = close_good && close_forward && current.insert;
  // close && late_now, as late_now holds only while the current frame is decided or being decided
  assign close_orphan   = current_valid && late_now && (frame_end || end_to_current) && !(p1_wait && p1_done);
  assign close_tcp      = (tcp_valid && load_now) ? tcp_info : frame_tcp;

  // CONTEXT UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_valid   <= 1'b0;
      frame_decided <= 1'b0;
      frame_end     <= 1'b0;
      frame_err     <= 1'b0;
      next_valid      <= 1'b0;
      next_end        <= 1'b0;
      next_err        <= 1'b0;
    end else begin
      if (close) begin
        frame_decided <= 1'b0;
        if (next_valid) begin
          frame_valid <= 1'b1;
          frame_end   <= next_end || end_to_next;
          frame_err   <= next_end ? next_err : end_err;
          next_valid    <= 1'b0;
        end else if (hdr_valid && frame_valid) begin
          frame_valid <= 1'b1;
          frame_end   <= end_to_next;
          frame_err   <= end_err;
        end else begin
          frame_valid <= 1'b0;
          frame_end   <= 1'b0;
        end
      end else begin
        if (decide) begin
          frame_decided <= 1'b1;
        end
        if (load_now) begin
          frame_valid <= 1'b1;
        end
        if (end_to_current) begin
          frame_end <= 1'b1;
          frame_err <= end_err;
        end
        if (hdr_valid && frame_valid) begin
          next_valid <= 1'b1;
          next_end   <= end_to_next;
          next_err   <= end_err;
        end else if (next_valid && end_to_next) begin
          next_end <= 1'b1;
          next_err <= end_err;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close && next_valid) begin
      frame_record <= next;
    end else if (load_now || (hdr_valid && frame_valid && close)) begin
      frame_record <= hdr_record;
    end
    if (hdr_valid && frame_valid && !close) begin
      next <= hdr_record;
    end
    if (decide) begin
      forward_q <= forward;
    end
  end

  // PASS 1 REQUEST
  // The tcp event goes to the store in its own cycle when nothing waits. A pass 2 that waits
  // goes first, so that the store sees the frames in order, unless it waits for the result of its
  // own frame's pass 1, which then goes ahead of it.
  assign p1_valid = (p1_queued || tcp_valid) && (!p2_pending || p2_hold);
  assign p1_info  = p1_queued ? frame_tcp : tcp_info;

  assign lookup_left = close && current.keyed && !lookup_have && lookup_wait && !lookup_own;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_queued     <= 1'b0;
      p1_wait       <= 1'b0;
      p1_have       <= 1'b0;
      p1_late       <= 1'b0;
      p1_orphan     <= 1'b0;
      lookup_wait   <= 1'b0;
      lookup_have   <= 1'b0;
      stale_lookups <= '0;
    end else begin
      if (close) begin
        p1_have     <= 1'b0;
        lookup_have <= 1'b0;
      end

      if (p1_valid && p1_ready) begin
        p1_queued <= 1'b0;
        p1_wait   <= 1'b1;
      end else if (tcp_valid) begin
        p1_queued <= 1'b1;
      end

      if (p1_wait && p1_done) begin
        p1_wait   <= 1'b0;
        p1_have   <= !close && !p1_orphan;
        p1_late   <= 1'b0;
        p1_orphan <= 1'b0;
      end else begin
        p1_late   <= late_now && !close;
        p1_orphan <= p1_orphan || close_orphan;
      end

      if (key_valid) begin
        lookup_wait <= 1'b1;
      end

      if (lookup_wait && lookup_own) begin
        lookup_wait <= 1'b0;
        lookup_have <= !close;
      end else if (lookup_left && !key_valid) begin
        lookup_wait <= 1'b0;
      end

      stale_lookups <= stale_lookups + {1'b0, lookup_left} - {1'b0, lookup_now && !lookup_own};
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
      old_nxt_q    <= p1_old_nxt;
      new_nxt_q    <= p1_new_nxt;
      stale_q      <= p1_stale;
      past_nxt_q   <= past_nxt_now;
    end

    if (lookup_wait && lookup_own) begin
      lookup_hit_q  <= res_hit;
      lookup_code_q <= res_code;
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
      end else if (current.need_p1 && changed_now) begin
        dec_action <= ACTION_REWRITE;
      end else begin
        dec_action <= ACTION_FORWARD;
      end
    end
  end

  // FRAME ORDER
  // A reply must leave after every frame of its output whose pass 1 the store took before the
  // reply's pass 2. Frames are counted by decision, and a frame with pass 1 taken is the next
  // to be decided.
  logic [4:0] decision_count;
  logic       p1_open;                     // pass 1 taken, decision not yet made
  logic [4:0] p1_last;                     // decision index of the last frame with pass 1
  logic       p1_accept;

  // The pass 1 of a frame decided before the store took it is not counted: the frame is dropped.
  assign p1_accept   = p1_valid && p1_ready && !late_now && !p1_orphan;
  assign order_count = decision_count + {4'd0, decide};

  always_comb begin
    if ((FIRST_IN_CYCLE && p1_accept) || (p1_open && !decide)) begin
      order_mark = order_count + 5'd1;
    end else if (p1_open) begin
      order_mark = order_count;
    end else begin
      order_mark = p1_last;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_count <= '0;
      p1_open        <= 1'b0;
      p1_last        <= '0;
    end else begin
      decision_count <= order_count;
      if (decide && p1_open) begin
        p1_last <= order_count;
      end
      if (p1_accept) begin
        p1_open <= 1'b1;
      end else if (decide) begin
        p1_open <= 1'b0;
      end
    end
  end

  // TABLE OPERATIONS
  // A lookup leaves in the cycle of its key. An insert, or the answer of a forwarded response that
  // hit, leaves at its frame's close, once the error flag is known. An operation that the table
  // does not take at once waits in one holding register.
  logic        hit_q;
  logic        close_hit;
  logic        close_answer;
  logic        close_op;
  logic        op_pending;
  logic        op_insert_q;
  logic        op_answer_q;
  logic [8:0]  op_session_q;
  logic [15:0] op_key_q;
  logic [7:0]  op_code_q;
  logic        op_cip_q;
  logic        op_accept;
  logic        op_hold_close;
  logic        op_hold_key;

  always_ff @(posedge clk) begin
    if (decide) begin
      hit_q <= hit_now;
    end
  end

  assign close_hit    = decide ? hit_now : hit_q;
  assign close_answer = close_good && close_forward && current.need_lookup && close_hit;
  assign close_op     = close_insert || close_answer;

  assign op_valid   = op_pending || close_op || key_valid;
  assign op_insert  = op_pending ? op_insert_q : close_insert;
  assign op_answer  = op_pending ? op_answer_q : close_answer;
  assign op_session = op_pending ? op_session_q : (close_op ? current.session : key_info.session);
  assign op_key     = op_pending ? op_key_q : (close_op ? current.key : key_info.key);
  assign op_code    = op_pending ? op_code_q : (close_op ? current.code : 8'd0);
  assign op_cip     = op_pending ? op_cip_q : (close_op ? current.cip : key_info.cip);
  assign op_accept  = op_valid && op_ready;

  // an operation at a close ahead of a lookup in the same cycle keeps its place
  assign op_hold_close = close_op && (op_pending || !op_ready);
  assign op_hold_key   = key_valid && (op_pending || close_op || !op_ready);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      op_pending <= 1'b0;
      op_kinds   <= '0;
      op_count   <= '0;
    end else begin
      if (op_hold_close || op_hold_key) begin
        op_pending <= 1'b1;
      end else if (op_accept) begin
        op_pending <= 1'b0;
      end

      // in-flight kinds, pushed at acceptance and popped by results
      case ({op_accept, res_valid})
        2'b10: begin
          op_kinds[op_count[1:0]] <= !op_insert && !op_answer;
          op_count                <= op_count + 3'd1;
        end
        2'b01: begin
          op_kinds <= {1'b0, op_kinds[3:1]};
          op_count <= op_count - 3'd1;
        end
        2'b11: begin
          op_kinds                       <= {1'b0, op_kinds[3:1]};
          op_kinds[op_count[1:0] - 2'd1] <= !op_insert && !op_answer;
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (op_hold_close) begin
      op_insert_q  <= close_insert;
      op_answer_q  <= close_answer;
      op_session_q <= current.session;
      op_key_q     <= current.key;
      op_code_q    <= current.code;
      op_cip_q     <= current.cip;
    end else if (op_hold_key) begin
      op_insert_q  <= 1'b0;
      op_answer_q  <= 1'b0;
      op_session_q <= key_info.session;
      op_key_q     <= key_info.key;
      op_code_q    <= 8'd0;
      op_cip_q     <= key_info.cip;
    end
  end

  // The second direction in a cycle is not expected to hold an operation: every run of the bench checks it.
  if (!FIRST_IN_CYCLE) begin : u_second_direction
    operation_not_held: assert property (@(posedge clk) disable iff (!rst_n) !op_pending);
  end

  // PASS 2 HOLD
  logic [7:0] reply_len;
  logic [3:0] p2_kinds;                    // passes outstanding, 1 marks a block, oldest in bit 0
  logic [2:0] p2_count;
  logic       p2_accept;
  logic       p2_hold;                     // the pass 2 waits for its frame's pass 1 result
  logic       block_result_now;

  always_comb begin
    if (!current.cip) begin
      reply_len = 8'd9;
    end else if (current.connected) begin
      reply_len = 8'd50;
    end else begin
      reply_len = 8'd44;
    end
  end

  assign p2_accept        = p2_valid && p2_ready;
  assign p2_valid         = p2_pending && !p2_hold;
  assign block_result_now = p2_done && p2_kinds[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_pending <= 1'b0;
      p2_hold    <= 1'b0;
      p2_kinds   <= '0;
      p2_count   <= '0;
    end else begin
      if (close_pass) begin
        p2_pending <= 1'b1;
      end else if (p2_accept) begin
        p2_pending <= 1'b0;
      end
      if (close_orphan) begin
        p2_hold <= 1'b1;
      end else if (p1_wait && p1_done) begin
        p2_hold <= 1'b0;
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

  // The store translates the acknowledgment itself, so every pass 2 carries it as received. A pass 2 that
  // waits takes the nxt values of its pass 1 result when that comes.
  always_ff @(posedge clk) begin
    if (close_pass) begin
      p2_session   <= current.session;
      p2_seq       <= close_tcp.seq;
      p2_ack       <= close_tcp.ack;
      p2_ack_flag  <= close_tcp.ack_flag && close_good && (close_forward || close_block);
      p2_len       <= close_tcp.tcp_len;
      p2_reply_len <= reply_len;
      p2_old_nxt   <= old_nxt_now;
      p2_new_nxt   <= new_nxt_now;
      if (close_err) begin
        p2_kind <= PASS_UNDO;
      end else if (close_block) begin
        p2_kind <= PASS_BLOCK;
      end else if (close_good && !close_forward) begin
        p2_kind <= PASS_REFUSED;
      end else begin
        p2_kind <= PASS_SETTLE;
      end
    end else if (p2_hold && p1_wait && p1_done) begin
      p2_old_nxt <= p1_old_nxt;
      p2_new_nxt <= p1_new_nxt;
    end
  end

  // A frame's tcp event comes long after the frame before it has ended, so a pass 1 result that waits for a
  // closed frame is back before the next tcp event and the next close; every run of the bench checks it.
  late_result_first: assert property (@(posedge clk) disable iff (!rst_n) !(p1_orphan && (tcp_valid || close_pass)));

  // CONNECTION STORE
  // A connected request's ID is read at its close. Where it waits for the other direction's frame of its
  // session, a learn of that frame before the block completes reads it again: the learn comes at that
  // frame's end, before its pass 2, and the store takes learns ahead of reads. A learn after the block
  // completes goes to the held reply slot instead. Only the result of the last read issued is taken,
  // since a read issued before the learn may still be in flight.
  logic       read_pending;
  logic       read_again;
  logic [1:0] reads_out;                   // reads issued, results outstanding
  logic       read_last;                   // read_done of the last read issued

  assign read_last = read_done && (reads_out == 2'd1) && !read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
      reads_out    <= '0;
      learn_valid  <= 1'b0;
    end else begin
      if ((close_block && current.connected) || read_again) begin
        read_pending <= 1'b1;
      end else if (read_ready) begin
        read_pending <= 1'b0;
      end
      reads_out   <= reads_out + {1'b0, read_pending && read_ready} - {1'b0, read_done};
      learn_valid <= end_valid && !end_err && !hdr_bad && hdr.conn_learn && (hdr.proto == PROTO_CIP);
    end
  end

  assign read_valid = read_pending;

  // A Forward_Open reply's connection ID follows its service byte, so it is final only at the end.
  // The learn is taken from the parser in the cycle of end_valid, not at the close: a late decision
  // would let a blocked request of the other direction read the old ID, and the next frame's first
  // word clears the parser's fields.
  always_ff @(posedge clk) begin
    if (close_block) begin
      read_session <= current.session;
    end
    if (end_valid) begin
      learn_session <= hdr.session;
      learn_conn_id <= hdr.conn_id;
    end
  end

  // BLOCK COMPLETION
  // A blocked request's slot is filled once pass 2 has allocated its numbers and, for a
  // connected request, the connection ID is read. A refused pass releases the slot. A block
  // taken while its direction waited for the other's pass 2 fills its slot held, and the slot
  // is let go once that pass is taken.
  logic        block_busy;
  logic        block_slot;
  logic        block_need_conn;
  logic        block_conn_have;
  logic        block_result_have;
  logic [1:0]  block_result;
  logic [31:0] block_seq;
  logic [31:0] block_ack;
  logic [31:0] block_conn_id;
  logic [4:0]  block_mark;
  logic        block_complete;
  logic        block_send;
  logic        block_hold;

  assign block_complete = block_busy && block_result_have && (!block_need_conn || block_conn_have) && !close_release
                          && !read_again;
  assign read_again     = block_busy && block_need_conn && p2_waits && other_learn_valid
                          && (other_learn_session == read_session);
  assign block_send     = (block_result == RESULT_NEW) || (block_result == RESULT_AGAIN);
  assign rep_commit_hold = block_hold;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      block_busy        <= 1'b0;
      block_result_have <= 1'b0;
      block_conn_have   <= 1'b0;
      block_hold        <= 1'b0;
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
      if (block_result_now) begin
        block_hold <= p2_waited && p2_block_waits;
      end else if (!p2_block_waits) begin
        block_hold <= 1'b0;
      end
      if (read_last) begin
        block_conn_have <= 1'b1;
      end
      if (read_again) begin
        block_conn_have <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (close_block) begin
      block_slot      <= current.slot;
      block_need_conn <= current.connected;
    end
    if (block_result_now) begin
      block_result <= p2_result;
      block_seq    <= p2_reply_seq;
      block_ack    <= p2_reply_ack;
    end
    if (read_last) begin
      block_conn_id <= read_conn_id;
    end
    if (p2_accept && (p2_kind == PASS_BLOCK)) begin
      block_mark <= other_mark;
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
      rep_commit_slot <= current.slot;
      rep_commit_send <= 1'b0;
    end else if (block_complete) begin
      rep_commit_slot    <= block_slot;
      rep_commit_send    <= block_send;
      rep_commit_seq     <= block_seq;
      rep_commit_ack     <= block_ack;
      rep_commit_conn_id <= block_conn_id;
      rep_commit_mark    <= block_mark;
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      events <= '0;
    end else begin
      events                    <= '0;
      events[EVENT_INSPECTED]   <= decide;
      events[EVENT_BLOCKED]     <= decide && (current.blocked || current.monitor_write);
      events[EVENT_MALFORMED]   <= decide && current.bad;
      events[EVENT_SHORT]       <= decide && current.short_frame;
      events[EVENT_FRAGMENTS]   <= decide && current.fragment;
      events[EVENT_UNSOLICITED] <= decide && !current.bad && !deferred && unsolicited;
      events[EVENT_EVICTIONS]   <= insert_result_now && res_evict;
      events[EVENT_DEFERRED]    <= (decide && deferred) || close_deferred || (block_complete && !block_send);
    end
  end

  // FLOW CONTROL
  // Nothing here waits more than a cycle or two in normal traffic, so the input is held only
  // when work has waited four cycles, or a second header waits, which would leave no room for
  // the events of the frame after it.
  logic       holding;
  logic [2:0] hold_cycles;

  assign holding = (frame_valid && frame_end && !frame_decided) || p1_queued || op_pending
                   || p2_valid || read_pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      hold_cycles <= '0;
    end else if (!holding) begin
      hold_cycles <= '0;
    end else if (hold_cycles != 3'd7) begin
      hold_cycles <= hold_cycles + 3'd1;
    end
  end

  assign stall = (hold_cycles >= 3'd4) || next_valid || (op_count > 3'd2) || (p2_count > 3'd2);

endmodule
