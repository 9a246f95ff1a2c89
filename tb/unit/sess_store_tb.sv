// Unit testbench of the session store against a serial model of its records.
module sess_store_tb;
  import inspect_pkg::*;

  localparam int SESSIONS_USED = 3;      // random frames; directed cases use sessions 10 to 36

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        rx_p1_valid = 1'b0;
  tcp_info_t   rx_p1_info;
  logic        rx_p1_ready;
  logic        rx_p1_done;
  logic [15:0] rx_p1_seq_delta;
  logic [15:0] rx_p1_ack_delta;
  logic        rx_p1_changed;
  logic [15:0] rx_p1_old_nxt;
  logic [15:0] rx_p1_new_nxt;
  logic        rx_p1_stale;
  logic        rx_p2_valid = 1'b0;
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
  logic        rx_p2_waits;               // read by the policy units alone, not checked here
  logic        rx_p2_block_waits;         // read by the policy units alone, not checked here
  logic        rx_p2_waited;
  logic [1:0]  rx_p2_result;
  logic [31:0] rx_p2_reply_seq;
  logic [31:0] rx_p2_reply_ack;
  logic        tx_p1_valid = 1'b0;
  tcp_info_t   tx_p1_info;
  logic        tx_p1_ready;
  logic        tx_p1_done;
  logic [15:0] tx_p1_seq_delta;
  logic [15:0] tx_p1_ack_delta;
  logic        tx_p1_changed;
  logic [15:0] tx_p1_old_nxt;
  logic [15:0] tx_p1_new_nxt;
  logic        tx_p1_stale;
  logic        tx_p2_valid = 1'b0;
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
  logic        clear_done;
  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic        bist_ren;
  logic [8:0]  bist_addr;
  logic [63:0] bist_din;
  logic [127:0] bist_rdata;

  always #4 clk = !clk;

  sess_store dut (.*);

  // REFERENCE RECORDS
  // The rules of the specification's sections Sequence rewrite and Commit point, one pass at a time.
  typedef struct packed {
    logic [15:0] nxt;
    logic [15:0] shift;
    logic [15:0] edge_;
    logic [15:0] prev;
  } record_t;

  typedef struct {
    logic [15:0] seq_delta;
    logic [15:0] ack_delta;
    logic        changed;
    logic [15:0] old_nxt;
    logic [15:0] new_nxt;
    logic        stale;
    logic        block;
    logic [1:0]  result;
    logic [31:0] reply_seq;
    logic [31:0] reply_ack;
  } expect_t;

  typedef struct {
    logic        second;
    logic [1:0]  kind;
    logic [8:0]  session;
    logic [31:0] seq;
    logic [31:0] ack;
    logic        ack_flag;
    logic [15:0] len;
    logic [7:0]  reply_len;
    logic [15:0] old_nxt;
    logic [15:0] new_nxt;
  } pass_t;

  localparam logic [1:0] NEW   = 2'd0;
  localparam logic [1:0] AGAIN = 2'd1;
  localparam logic [1:0] DEFER = 2'd2;
  localparam logic [1:0] LIMIT = 2'd3;

  record_t model [SESSIONS][2];
  expect_t p1_expect [2][$];
  expect_t p2_expect [2][$];
  int      errors;
  int      checked;
  int      replies_new;
  int      replies_again;
  int      deferred;
  int      waited_blocks;
  int      limited;
  int      after_nxt;
  int      fresh_starts;
  int      stale_seen;

  function automatic int serial(input logic [15:0] a, input logic [15:0] b);
    logic [15:0] d;
    d = a - b;
    return int'($signed(d));
  endfunction

  function automatic logic settled(input record_t r);
    return r.prev == r.shift;
  endfunction

  function automatic logic [31:0] nearest(input logic [31:0] near_to, input logic [15:0] low);
    logic [15:0] d;
    d = low - near_to[15:0];
    return near_to + {{16{d[15]}}, d};
  endfunction

  // an acknowledgment of stream o, in the receiver's numbering, reaches record o, and one past
  // nxt moves nxt too
  function automatic void take_ack(input int s, input int o, input logic [15:0] ack16);
    record_t     r;
    logic [15:0] t;
    r = model[s][o];
    t = ack16 - r.shift;
    if (r == '0) begin
      r.edge_ = t;
      r.nxt   = t;
    end else if (serial(t, r.edge_) >= 0) begin
      if (!settled(r)) begin
        r.prev  = r.shift;
        r.edge_ = t;
      end else if (serial(t, r.edge_) > 0) begin
        r.edge_ = t;
      end
    end
    if (r != '0 && serial(t, r.nxt) > 0) begin
      r.nxt = t;
    end
    model[s][o] = r;
  endfunction

  // A take-back returns nxt to where pass 1 said unless another frame moved nxt since: its value
  // before pass 1, or the segment's seq where pass 1 took the record from fresh.
  function automatic record_t taken_back(input record_t own, input pass_t p);
    if (own.nxt == p.new_nxt) begin
      own.nxt = p.old_nxt;
    end
    return own;
  endfunction

  function automatic expect_t apply(input int d, input pass_t p);
    expect_t     e;
    record_t     own;
    record_t     other;
    int          s;
    int          o;
    logic [15:0] seq16;
    logic [15:0] ack16;
    logic [15:0] end16;
    logic [15:0] place;
    int          new_shift;
    int          new_other_shift;

    s     = p.session;
    o     = 1 - d;
    own   = model[s][d];
    other = model[s][o];
    seq16 = p.seq[15:0];
    ack16 = p.ack[15:0];
    end16 = seq16 + p.len;
    e = '{default: '0};

    if (!p.second) begin
      // translation on either side of edge, with prev before it
      e.seq_delta = (serial(seq16, own.edge_) >= 0) ? own.shift : own.prev;
      if (p.ack_flag) begin
        e.ack_delta = (serial(ack16 - other.shift, other.edge_) >= 0) ? 16'd0 - other.shift
                                                                       : 16'd0 - other.prev;
      end
      e.changed = (e.seq_delta != 16'd0) || (e.ack_delta != 16'd0);
      e.old_nxt = (own == '0 && p.len != 16'd0) ? seq16 : own.nxt;
      // acknowledged data from before the last change of a settled record's shift
      e.stale   = (p.len != 16'd0) && settled(own) && (own.shift != 16'd0) && (serial(end16, own.edge_) < 0);
      stale_seen += e.stale;
      if (own == '0) begin
        // a pure acknowledgment leaves a fresh record alone
        if (p.len != 16'd0) begin
          own.edge_ = seq16;
          own.nxt   = end16;
          fresh_starts++;
        end
      end else begin
        after_nxt += (p.len != 16'd0) && (serial(seq16, own.nxt) > 0);
        if (serial(seq16, own.nxt) <= 0 && serial(end16, own.nxt) > 0) begin
          own.nxt = end16;
        end
      end
      e.new_nxt = own.nxt;
      model[s][d] = own;
    end else if (p.kind == 2'd0) begin
      if (p.ack_flag) begin
        take_ack(s, o, ack16);
      end
    end else if (p.kind == 2'd1) begin
      e.block     = 1'b1;
      e.reply_ack = p.seq + {16'd0, p.len};
      if (p.ack_flag) begin
        take_ack(s, o, ack16);
      end
      other = model[s][o];
      if (settled(own) && settled(other) && seq16 == own.edge_) begin
        new_shift       = int'($signed(own.shift)) - int'(p.len);
        new_other_shift = int'($signed(other.shift)) + int'(p.reply_len);
        if (new_shift < -32768 || new_other_shift > 32767) begin
          e.result = LIMIT;
        end else begin
          e.result    = NEW;
          place       = other.nxt;
          own.shift   = 16'(new_shift);
          own.prev    = own.shift;
          own.edge_   = end16;
          other.prev  = other.shift;
          other.shift = 16'(new_other_shift);
          other.edge_ = place;
          e.reply_seq = nearest(p.ack, place + other.prev);
        end
      end else if (!settled(other) && end16 == own.edge_) begin
        e.result    = AGAIN;
        e.reply_seq = nearest(p.ack, other.edge_ + other.prev);
      end else begin
        e.result = DEFER;
      end
      if (e.result == DEFER || e.result == LIMIT) begin
        own = taken_back(own, p);
      end
      model[s][d] = own;
      model[s][o] = other;
    end else if (p.kind == 2'd2) begin
      // the error flag, or a drop at tlast
      model[s][d] = taken_back(own, p);
    end else begin
      // a block refused for want of a reply slot takes back nxt and leaves the other record alone
      model[s][d] = taken_back(own, p);
    end
    return e;
  endfunction

  // ISSUE ORDER
  // The model takes each pass when the store issues it. No pass waits for the other direction
  // (Commit point): a blocked request's pass 2 is taken like any other, and the store marks it
  // as waited when the other direction's frame of the same session had taken pass 1 before the
  // request's pass 1 and has not yet taken its pass 2. Only the reply of such a block waits.
  pass_t waiting_first [2][$];
  logic  waited_expect [2][$];
  pass_t waiting_second [2][$];
  int    issue_index;
  int    open_index [2];
  int    open_session [2];
  int    first_index [2];

  always @(posedge clk) begin
    pass_t p;

    if (rst_n && rx_p1_valid && rx_p1_ready) begin
      waiting_first[0].push_back('{1'b0, 2'd0, rx_p1_info.session, rx_p1_info.seq, rx_p1_info.ack,
                                   rx_p1_info.ack_flag, rx_p1_info.tcp_len, 8'd0, 16'd0, 16'd0});
    end
    if (rst_n && tx_p1_valid && tx_p1_ready) begin
      waiting_first[1].push_back('{1'b0, 2'd0, tx_p1_info.session, tx_p1_info.seq, tx_p1_info.ack,
                                   tx_p1_info.ack_flag, tx_p1_info.tcp_len, 8'd0, 16'd0, 16'd0});
    end
    if (rst_n && rx_p2_valid && rx_p2_ready) begin
      waiting_second[0].push_back('{1'b1, rx_p2_kind, rx_p2_session, rx_p2_seq, rx_p2_ack,
                                    rx_p2_ack_flag, rx_p2_len, rx_p2_reply_len, rx_p2_old_nxt,
                                    rx_p2_new_nxt});
    end
    if (rst_n && tx_p2_valid && tx_p2_ready) begin
      waiting_second[1].push_back('{1'b1, tx_p2_kind, tx_p2_session, tx_p2_seq, tx_p2_ack,
                                    tx_p2_ack_flag, tx_p2_len, tx_p2_reply_len, tx_p2_old_nxt,
                                    tx_p2_new_nxt});
    end

    for (int d = 0; d < 2; d++) begin
      if (dut.first_take[d]) begin
        p = waiting_first[d].pop_front();
        p1_expect[d].push_back(apply(d, p));
        open_index[d]   = issue_index;
        open_session[d] = p.session;
        first_index[d]  = issue_index;
        issue_index++;
      end
      if (dut.second_take[d]) begin
        p = waiting_second[d].pop_front();
        waited_expect[d].push_back(p.kind == 2'd1 && open_index[1-d] >= 0
                                   && open_session[1-d] == p.session
                                   && open_index[1-d] < first_index[d]);
        p2_expect[d].push_back(apply(d, p));
        open_index[d] = -1;
        issue_index++;
      end
    end
  end

  // RESULTS
  // The last results of each direction, for the directed cases.
  expect_t seen_p1 [2];
  expect_t seen_p2 [2];
  logic    seen_p2_waited [2];
  int      p1_count [2];
  int      p2_count [2];

  always @(posedge clk) begin
    expect_t e;
    logic [15:0] seq_delta [2];
    logic [15:0] ack_delta [2];
    logic        changed [2];
    logic [15:0] old_nxt [2];
    logic [15:0] new_nxt [2];
    logic        stale [2];
    logic        done1 [2];
    logic        done2 [2];
    logic [1:0]  result [2];
    logic [31:0] reply_seq [2];
    logic [31:0] reply_ack [2];
    logic        waited [2];
    logic        waited_e;

    done1 = '{rx_p1_done, tx_p1_done};
    done2 = '{rx_p2_done, tx_p2_done};
    seq_delta = '{rx_p1_seq_delta, tx_p1_seq_delta};
    ack_delta = '{rx_p1_ack_delta, tx_p1_ack_delta};
    changed = '{rx_p1_changed, tx_p1_changed};
    old_nxt = '{rx_p1_old_nxt, tx_p1_old_nxt};
    new_nxt = '{rx_p1_new_nxt, tx_p1_new_nxt};
    stale = '{rx_p1_stale, tx_p1_stale};
    result = '{rx_p2_result, tx_p2_result};
    reply_seq = '{rx_p2_reply_seq, tx_p2_reply_seq};
    reply_ack = '{rx_p2_reply_ack, tx_p2_reply_ack};
    waited = '{rx_p2_waited, tx_p2_waited};

    for (int d = 0; d < 2; d++) begin
      if (done1[d]) begin
        e = p1_expect[d].pop_front();
        if (seq_delta[d] !== e.seq_delta || ack_delta[d] !== e.ack_delta || changed[d] !== e.changed
            || old_nxt[d] !== e.old_nxt || new_nxt[d] !== e.new_nxt || stale[d] !== e.stale) begin
          $error("dir %0d pass 1: deltas %04x %04x nxt %04x>%04x stale %0b, expected %04x %04x %04x>%04x %0b",
                 d, seq_delta[d], ack_delta[d], old_nxt[d], new_nxt[d], stale[d],
                 e.seq_delta, e.ack_delta, e.old_nxt, e.new_nxt, e.stale);
          errors++;
        end
        seen_p1[d] = '{seq_delta[d], ack_delta[d], changed[d], old_nxt[d], new_nxt[d], stale[d], 1'b0, 2'd0,
                       32'd0, 32'd0};
        p1_count[d]++;
        checked++;
      end
      if (done2[d]) begin
        e = p2_expect[d].pop_front();
        waited_e = waited_expect[d].pop_front();
        if (e.block && waited[d] !== waited_e) begin
          $error("dir %0d block: waited %b, expected %b", d, waited[d], waited_e);
          errors++;
        end
        waited_blocks += (e.block && waited_e);
        if (e.block) begin
          if (result[d] !== e.result || reply_ack[d] !== e.reply_ack
              || (e.result <= 2'd1 && reply_seq[d] !== e.reply_seq)) begin
            $error("dir %0d block: result %0d reply %08x %08x, expected %0d %08x %08x", d,
                   result[d], reply_seq[d], reply_ack[d], e.result, e.reply_seq, e.reply_ack);
            errors++;
          end
          replies_new   += (e.result == NEW);
          replies_again += (e.result == AGAIN);
          deferred      += (e.result == DEFER);
          limited       += (e.result == LIMIT);
        end
        seen_p2_waited[d] = waited[d];
        seen_p2[d] = '{16'd0, 16'd0, 1'b0, 16'd0, 16'd0, 1'b0, e.block, result[d], reply_seq[d],
                       reply_ack[d]};
        p2_count[d]++;
        checked++;
      end
    end
  end

  // ready as sampled at the last rising edge, when the transfer took place
  logic rx_p1_ready_seen;
  logic tx_p1_ready_seen;
  logic rx_p2_ready_seen;
  logic tx_p2_ready_seen;

  always @(posedge clk) begin
    rx_p1_ready_seen <= rx_p1_ready;
    tx_p1_ready_seen <= tx_p1_ready;
    rx_p2_ready_seen <= rx_p2_ready;
    tx_p2_ready_seen <= tx_p2_ready;
  end

  // DRIVERS
  // A pass is offered at a falling edge and held until the store takes it.
  task automatic send_p1(input int d, input tcp_info_t info);
    if (d == 0) begin
      rx_p1_valid = 1'b1;
      rx_p1_info  = info;
      do @(negedge clk); while (!rx_p1_ready_seen);
      rx_p1_valid = 1'b0;
    end else begin
      tx_p1_valid = 1'b1;
      tx_p1_info  = info;
      do @(negedge clk); while (!tx_p1_ready_seen);
      tx_p1_valid = 1'b0;
    end
  endtask

  task automatic send_p2(input int d, input logic [1:0] kind, input tcp_info_t info,
                         input logic [15:0] old_nxt, input logic [15:0] new_nxt);
    if (d == 0) begin
      rx_p2_valid     = 1'b1;
      rx_p2_kind      = kind;
      rx_p2_session   = info.session;
      rx_p2_seq       = info.seq;
      rx_p2_ack       = info.ack;
      rx_p2_ack_flag  = info.ack_flag;
      rx_p2_len       = info.tcp_len;
      rx_p2_reply_len = 8'd9;
      rx_p2_old_nxt   = old_nxt;
      rx_p2_new_nxt   = new_nxt;
      do @(negedge clk); while (!rx_p2_ready_seen);
      rx_p2_valid = 1'b0;
    end else begin
      tx_p2_valid     = 1'b1;
      tx_p2_kind      = kind;
      tx_p2_session   = info.session;
      tx_p2_seq       = info.seq;
      tx_p2_ack       = info.ack;
      tx_p2_ack_flag  = info.ack_flag;
      tx_p2_len       = info.tcp_len;
      tx_p2_reply_len = 8'd11;
      tx_p2_old_nxt   = old_nxt;
      tx_p2_new_nxt   = new_nxt;
      do @(negedge clk); while (!tx_p2_ready_seen);
      tx_p2_valid = 1'b0;
    end
  endtask

  function automatic tcp_info_t segment(input int s, input logic [31:0] seq, input logic [31:0] ack,
                                        input logic ack_flag, input int len);
    tcp_info_t info;
    info          = '0;
    info.session  = 9'(s);
    info.seq      = seq;
    info.ack      = ack;
    info.ack_flag = ack_flag;
    info.tcp_len  = 16'(len);
    return info;
  endfunction

  // RANDOM FRAMES
  // Each direction sends pass 1 and then pass 2 of one frame at a time. Numbers are taken
  // near the model's records so that every branch is reached.
  function automatic logic [15:0] near(input logic [15:0] a, input logic [15:0] b,
                                       input logic [15:0] c);
    case ($urandom_range(5))
      0:       return a;
      1:       return b;
      2:       return c;
      3:       return a + 16'($urandom_range(24)) - 16'd12;
      4:       return 16'($urandom);
      default: return b + 16'($urandom_range(4));
    endcase
  endfunction

  task automatic frame(input int d, input int gap_max);
    tcp_info_t   info;
    int          s;
    record_t     own;
    record_t     other;
    logic [1:0]  kind;
    logic [15:0] old_nxt;
    logic [15:0] new_nxt;

    s     = $urandom_range(SESSIONS_USED - 1);
    own   = model[s][d];
    other = model[s][1-d];
    info  = segment(s, 0, 0, $urandom_range(9) != 0, $urandom_range(3) * 6);
    info.seq = {16'h0001, near(own.nxt, own.edge_, own.edge_ - info.tcp_len)};
    info.ack = {16'h0002, near(other.nxt + other.shift, other.edge_ + other.shift,
                               other.edge_ + other.prev)};

    repeat ($urandom_range(gap_max)) @(negedge clk);
    send_p1(d, info);

    // an undo and a block take the outputs of pass 1, so they wait for them
    kind = 2'($urandom_range(3));
    old_nxt = '0;
    new_nxt = '0;
    if (kind != 2'd0) begin
      if (d == 0) begin
        while (!rx_p1_done) @(negedge clk);
        old_nxt = rx_p1_old_nxt;
        new_nxt = rx_p1_new_nxt;
      end else begin
        while (!tx_p1_done) @(negedge clk);
        old_nxt = tx_p1_old_nxt;
        new_nxt = tx_p1_new_nxt;
      end
    end
    repeat ($urandom_range(gap_max)) @(negedge clk);
    send_p2(d, kind, info, old_nxt, new_nxt);
  endtask

  // DIRECTED PASSES
  // One pass at a time, waiting for its result.
  task automatic pass1(input int d, input tcp_info_t info, output expect_t result);
    int count;
    count = p1_count[d];
    send_p1(d, info);
    while (p1_count[d] == count) @(negedge clk);
    result = seen_p1[d];
  endtask

  task automatic pass2(input int d, input logic [1:0] kind, input tcp_info_t info,
                       input expect_t first, output expect_t result);
    int count;
    count = p2_count[d];
    send_p2(d, kind, info, first.old_nxt, first.new_nxt);
    while (p2_count[d] == count) @(negedge clk);
    result = seen_p2[d];
  endtask

  // a forwarded frame: pass 1, then a settle at its end
  task automatic forward(input int d, input tcp_info_t info, output expect_t result);
    expect_t done;
    pass1(d, info, result);
    pass2(d, 2'd0, info, result, done);
  endtask

  // a blocked request: pass 1, then the block at its end
  task automatic block(input int d, input tcp_info_t info, output expect_t result);
    expect_t first;
    pass1(d, info, first);
    pass2(d, 2'd1, info, first, result);
  endtask

  // a frame with the error flag: pass 1, then the undo
  task automatic error_frame(input int d, input tcp_info_t info, output expect_t result);
    expect_t done;
    pass1(d, info, result);
    pass2(d, 2'd2, info, result, done);
  endtask

  task automatic expect_p1(input string name, input expect_t got, input logic [15:0] seq_delta,
                           input logic [15:0] ack_delta);
    if (got.seq_delta !== seq_delta || got.ack_delta !== ack_delta) begin
      $error("%s: deltas %04x %04x, expected %04x %04x", name, got.seq_delta, got.ack_delta,
             seq_delta, ack_delta);
      errors++;
    end
  endtask

  task automatic expect_block(input string name, input expect_t got, input logic [1:0] result,
                              input logic [31:0] reply_seq);
    if (got.result !== result || (result <= AGAIN && got.reply_seq !== reply_seq)) begin
      $error("%s: result %0d reply at %08x, expected %0d at %08x", name, got.result,
             got.reply_seq, result, reply_seq);
      errors++;
    end
  endtask

  task automatic expect_record(input string name, input int s, input int d, input record_t r);
    if (model[s][d] !== r) begin
      $error("%s: record %0d/%0d is %016x, expected %016x", name, s, d, model[s][d], r);
      errors++;
    end
  endtask

  // CLEAR AND RECORD CHECK
  logic clear_pulse = 1'b0;
  logic bist_clear_request;

  assign clear_start = clear_pulse || bist_clear_request;

  task automatic clear_all();
    @(negedge clk);
    clear_pulse = 1'b1;
    @(negedge clk);
    clear_pulse = 1'b0;
    wait (clear_done);
    @(negedge clk);
    for (int s = 0; s < SESSIONS; s++) begin
      model[s][0] = '0;
      model[s][1] = '0;
    end
  endtask

  // every row of both macros against the model, once the store is idle
  task automatic check_rows(input string name);
    logic [63:0] row [2];
    repeat (8) @(negedge clk);
    for (int s = 0; s < SESSIONS; s++) begin
      row[0] = dut.u_sess_rx.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[s];
      row[1] = dut.u_sess_tx.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[s];
      for (int d = 0; d < 2; d++) begin
        if (row[d] !== model[s][d]) begin
          $error("%s: row %0d of direction %0d holds %016x, expected %016x", name, s, d, row[d],
                 model[s][d]);
          errors++;
        end
      end
    end
  endtask

  // COUNTEREXAMPLES AND CASES
  // Client on rx (direction 0) at 1000, server on tx (direction 1) at 5000, one session each.
  localparam logic [31:0] C = 32'h0001_0000;
  localparam logic [31:0] S = 32'h0002_0000;

  // read R at 988 answered by a response at 5000, so that both records are settled at 1000
  // and 5011
  task automatic start_session(input int s);
    expect_t r;
    forward(0, segment(s, C + 988, S + 5000, 1'b1, 12), r);
    if (r.old_nxt !== 16'd988 || r.new_nxt !== 16'd1000) begin
      $error("fresh record: nxt %04x>%04x, expected 988>1000", r.old_nxt, r.new_nxt);
      errors++;
    end
    forward(1, segment(s, S + 5000, C + 1000, 1'b1, 11), r);
    expect_record("fresh record from an ack", s, 1, '{16'd5011, 16'd0, 16'd5000, 16'd0});
    expect_record("client record acknowledged", s, 0, '{16'd1000, 16'd0, 16'd1000, 16'd0});
  endtask

  task automatic directed();
    expect_t r;
    expect_t q;
    int      s;

    // fresh records, older segments and acknowledgments after a block
    s = 10;
    start_session(s);
    block(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
    expect_block("first block", r, NEW, S + 5011);
    // its ack, in the server's numbering, already counts the removed write
    forward(1, segment(s, S + 5000, C + 1000, 1'b1, 11), r);
    expect_p1("older server retransmission", r, 16'd0, 16'd12);
    forward(0, segment(s, C + 1012, S + 5011, 1'b1, 0), r);
    expect_p1("older client ack", r, 16'hfff4, 16'd0);
    forward(1, segment(s, S + 5011, C + 1000, 1'b1, 0), r);
    expect_p1("server segment after the reply", r, 16'd9, 16'd12);

    // 1: back-to-back blocked writes to an idle server, the second acknowledging the reply
    s = 11;
    start_session(s);
    block(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
    expect_block("counterexample 1, write A", r, NEW, S + 5011);
    block(0, segment(s, C + 1012, S + 5020, 1'b1, 12), r);
    expect_block("counterexample 1, write B", r, NEW, S + 5020);

    // 2: pipelined blocked writes, B before A's reply; B waits until the server acknowledges
    // up to it, and no reply acknowledges past 1012 before then
    s = 12;
    start_session(s);
    block(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
    expect_block("counterexample 2, write A", r, NEW, S + 5011);
    block(0, segment(s, C + 1012, S + 5011, 1'b1, 12), r);
    expect_block("counterexample 2, write B", r, DEFER, 0);
    forward(0, segment(s, C + 1024, S + 5020, 1'b1, 12), r);
    expect_p1("counterexample 2, read C", r, 16'hfff4, 16'hfff7);
    forward(1, segment(s, S + 5011, C + 1000, 1'b1, 0), r);
    expect_p1("counterexample 2, server ack", r, 16'd9, 16'd12);
    block(0, segment(s, C + 1012, S + 5020, 1'b1, 12), r);
    expect_block("counterexample 2, write B again", r, NEW, S + 5020);
    if (r.reply_ack !== C + 1024) begin
      $error("counterexample 2: reply acknowledges %08x", r.reply_ack);
      errors++;
    end

    // 3: read A lost beyond the block; B's reply must not acknowledge A
    s = 13;
    start_session(s);
    forward(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
    block(0, segment(s, C + 1012, S + 5011, 1'b1, 12), r);
    expect_block("counterexample 3, write B", r, DEFER, 0);
    forward(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
    forward(1, segment(s, S + 5011, C + 1012, 1'b1, 11), r);
    block(0, segment(s, C + 1012, S + 5022, 1'b1, 12), r);
    expect_block("counterexample 3, write B again", r, NEW, S + 5022);

    // 4: the client acknowledges 5000 but not the reply; the record stays unsettled and a
    // retransmission brings the reply again at the same number
    s = 14;
    start_session(s);
    block(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
    forward(0, segment(s, C + 1012, S + 5011, 1'b1, 0), r);
    expect_record("counterexample 4, unsettled", s, 1, '{16'd5011, 16'd9, 16'd5011, 16'd0});
    block(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
    expect_block("counterexample 4, write again", r, AGAIN, S + 5011);

    // 5: a response with the error flag, then a pure ack beyond it; the reply goes at the
    // response's number, and the response sent again moves by the reply
    s = 15;
    start_session(s);
    error_frame(1, segment(s, S + 5011, C + 1000, 1'b1, 12), r);
    forward(1, segment(s, S + 5023, C + 1000, 1'b1, 0), r);
    if (r.new_nxt !== 16'd5011) begin
      $error("counterexample 5: pure ack moved nxt to %04x", r.new_nxt);
      errors++;
    end
    block(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
    expect_block("counterexample 5, write", r, NEW, S + 5011);
    forward(1, segment(s, S + 5011, C + 1000, 1'b1, 12), r);
    expect_p1("counterexample 5, response again", r, 16'd9, 16'd12);

    // 6: a response takes pass 1, then a blocked write of the session ends before it; the
    // block takes its pass 2 at once and is marked as waited, and its reply is placed after the
    // response's bytes (P = nxt_o), whether the response then ends in an undo or a settle
    for (int settle = 0; settle < 2; settle++) begin
      s = 16 + settle;
      start_session(s);
      pass1(1, segment(s, S + 5011, C + 1000, 1'b1, 12), q);
      pass1(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
      fork
        begin
          send_p2(0, 2'd1, segment(s, C + 1000, S + 5011, 1'b1, 12), r.old_nxt, r.new_nxt);
        end
        begin
          repeat (6) @(negedge clk);
          send_p2(1, settle ? 2'd0 : 2'd2, segment(s, S + 5011, C + 1000, 1'b1, 12), q.old_nxt,
                  q.new_nxt);
        end
      join
      repeat (12) @(negedge clk);
      expect_block("counterexample 6, write", seen_p2[0], NEW, S + 5023);
      if (!seen_p2_waited[0]) begin
        $error("counterexample 6: the block is not marked as waited");
        errors++;
      end
    end

    // a pass 1 of the server right after the block still gets the new shift, through each
    // forwarding path
    for (int wait_cycles = 0; wait_cycles < 5; wait_cycles++) begin
      s = 20 + wait_cycles;
      start_session(s);
      pass1(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
      fork
        send_p2(0, 2'd1, segment(s, C + 1000, S + 5011, 1'b1, 12), r.old_nxt, r.new_nxt);
        begin
          repeat (wait_cycles) @(negedge clk);
          send_p1(1, segment(s, S + 5011, C + 1000, 1'b1, 11));
        end
      join
      repeat (12) @(negedge clk);
      expect_p1("server pass 1 behind the block", seen_p1[1], 16'd9, 16'd12);
      send_p2(1, 2'd0, segment(s, S + 5011, C + 1000, 1'b1, 11), '0, '0);
    end

    // data that starts after nxt, and a pure ack there, leave nxt where it was
    s = 30;
    start_session(s);
    forward(0, segment(s, C + 1012, S + 5011, 1'b1, 12), r);
    if (r.old_nxt !== 16'd1000 || r.new_nxt !== 16'd1000) begin
      $error("data after nxt: nxt %04x>%04x", r.old_nxt, r.new_nxt);
      errors++;
    end
    forward(0, segment(s, C + 1012, S + 5011, 1'b1, 0), r);
    if (r.old_nxt !== 16'd1000 || r.new_nxt !== 16'd1000) begin
      $error("pure ack after nxt: nxt %04x>%04x", r.old_nxt, r.new_nxt);
      errors++;
    end

    // the error flag takes back nxt; a fresh record keeps the frame's place, so data behind it
    // starts after nxt
    s = 33;
    error_frame(0, segment(s, C + 1000, S + 5000, 1'b1, 12), r);
    expect_record("error frame on a fresh record", s, 0, '{16'd1000, 16'd0, 16'd1000, 16'd0});
    forward(0, segment(s, C + 1012, S + 5000, 1'b1, 12), r);
    if (r.old_nxt !== 16'd1000 || r.new_nxt !== 16'd1000) begin
      $error("segment behind an errored first segment: nxt %04x>%04x", r.old_nxt, r.new_nxt);
      errors++;
    end
    s = 31;
    start_session(s);
    error_frame(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
    expect_record("error frame on a record", s, 0, '{16'd1000, 16'd0, 16'd1000, 16'd0});
    expect_record("error frame leaves the other record", s, 1, '{16'd5011, 16'd0, 16'd5000, 16'd0});

    // after a clear: the server's record starts at a lagging ack, and a later ack past its nxt
    // moves nxt, so that the server's next segment starts at nxt
    s = 34;
    forward(0, segment(s, C + 1012, S + 5000, 1'b1, 12), r);
    forward(0, segment(s, C + 1024, S + 5011, 1'b1, 0), r);
    expect_record("ack past nxt", s, 1, '{16'd5011, 16'd0, 16'd5011, 16'd0});
    forward(1, segment(s, S + 5011, C + 1024, 1'b1, 11), r);
    if (r.old_nxt !== 16'd5011 || r.new_nxt !== 16'd5022) begin
      $error("server segment after an ack past nxt: nxt %04x>%04x", r.old_nxt, r.new_nxt);
      errors++;
    end

    // a blocked write whose ack lies past the server's nxt: the reply goes at the ack
    s = 35;
    forward(0, segment(s, C + 1000, S + 5000, 1'b1, 12), r);
    forward(1, segment(s, S + 5000, C + 1012, 1'b1, 0), r);
    block(0, segment(s, C + 1012, S + 5011, 1'b1, 12), r);
    expect_block("block with an ack past nxt", r, NEW, S + 5011);
    expect_record("block with an ack past nxt, server", s, 1, '{16'd5011, 16'd9, 16'd5011, 16'd0});

    // an ack moves a fresh record's edge between the passes of its first segment, which is then
    // dropped at tlast: nxt still returns to the segment's seq
    s = 36;
    pass1(0, segment(s, C + 1000, S + 5000, 1'b1, 29), q);
    forward(1, segment(s, S + 5000, C + 1029, 1'b1, 50), r);
    pass2(0, 2'd2, segment(s, C + 1000, S + 5000, 1'b1, 29), q, r);
    expect_record("take-back after an ack", s, 0, '{16'd1000, 16'd0, 16'd1029, 16'd0});
    forward(0, segment(s, C + 1000, S + 5050, 1'b1, 12), r);
    if (r.old_nxt !== 16'd1000 || r.new_nxt !== 16'd1012) begin
      $error("segment at seq after a take-back: nxt %04x>%04x", r.old_nxt, r.new_nxt);
      errors++;
    end

    // a shift that would leave its range
    s = 32;
    start_session(s);
    model[s][0].shift = 16'h8004;
    model[s][0].prev  = 16'h8004;
    dut.u_sess_rx.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[s] = model[s][0];
    block(0, segment(s, C + 1000, S + 5011, 1'b1, 12), r);
    expect_block("shift limit", r, LIMIT, 0);
  endtask

  // MEMORY BIST
  // The switched BIST runs on both record macros. The 32-bit macros of the other stores are
  // stood in for by memories with the same three-cycle read path.
  logic                      bist_start = 1'b0;
  logic                      bist_done;
  logic [NUM_WAYS+2:0]       bist_fail;
  logic                      bist_running;
  logic                      narrow_en;
  logic                      narrow_men;
  logic                      narrow_wen;
  logic                      narrow_ren;
  logic [8:0]                narrow_addr;
  logic [31:0]               narrow_din;
  logic [NUM_WAYS*32-1:0]    way_rdata;
  logic [31:0]               conn_rdata;
  logic                      narrow_men_q;
  logic                      narrow_wen_q;
  logic                      narrow_ren_q;
  logic [8:0]                narrow_addr_q;
  logic [31:0]               narrow_din_q;
  logic                      narrow_capture;
  logic [31:0]               narrow_mem [NUM_WAYS+1][512];
  logic [31:0]               narrow_dout [NUM_WAYS+1];
  logic [31:0]               narrow_read [NUM_WAYS+1];

  always @(posedge clk) begin
    narrow_men_q   <= narrow_en && narrow_men;
    narrow_wen_q   <= narrow_wen;
    narrow_ren_q   <= narrow_ren;
    narrow_addr_q  <= narrow_addr;
    narrow_din_q   <= narrow_din;
    narrow_capture <= narrow_men_q && narrow_ren_q;
    for (int i = 0; i <= NUM_WAYS; i++) begin
      if (narrow_men_q && narrow_wen_q) begin
        narrow_mem[i][narrow_addr_q] <= narrow_din_q;
      end
      if (narrow_men_q && narrow_ren_q) begin
        narrow_dout[i] <= narrow_mem[i][narrow_addr_q];
      end
      if (narrow_capture) begin
        narrow_read[i] <= narrow_dout[i];
      end
    end
  end

  for (genvar i = 0; i < NUM_WAYS; i++) begin : way_data
    assign way_rdata[i*32 +: 32] = narrow_read[i];
  end
  assign conn_rdata = narrow_read[NUM_WAYS];

  mbist_sw u_mbist (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (bist_start),
    .done          (bist_done),
    .fail          (bist_fail),
    .running       (bist_running),
    .clear_request (bist_clear_request),
    .clear_done    (clear_done),
    .narrow_en     (narrow_en),
    .narrow_men    (narrow_men),
    .narrow_wen    (narrow_wen),
    .narrow_ren    (narrow_ren),
    .narrow_addr   (narrow_addr),
    .narrow_din    (narrow_din),
    .way_rdata     (way_rdata),
    .conn_rdata    (conn_rdata),
    .wide_en       (bist_en),
    .wide_men      (bist_men),
    .wide_wen      (bist_wen),
    .wide_ren      (bist_ren),
    .wide_addr     (bist_addr),
    .wide_din      (bist_din),
    .sess_rdata    (bist_rdata)
  );

  // a cell of u_sess_tx stuck at 0 while the second run lasts
  logic stuck = 1'b0;

  always @(negedge clk) begin
    if (stuck) begin
      dut.u_sess_tx.u_macro.i_SRAM_1P_behavioral_bm_bist.memory[300][17] = 1'b0;
    end
  end

  task automatic bist_run(input logic [NUM_WAYS+2:0] expected);
    @(negedge clk);
    bist_start = 1'b1;
    @(negedge clk);
    wait (!bist_done);
    wait (bist_done);
    @(negedge clk);
    if (bist_fail !== expected) begin
      $error("BIST fail %b, expected %b", bist_fail, expected);
      errors++;
    end
    bist_start = 1'b0;
    wait (clear_done);
    @(negedge clk);
    for (int s = 0; s < SESSIONS; s++) begin
      model[s][0] = '0;
      model[s][1] = '0;
    end
  endtask

  // SEQUENCE
  initial begin
    for (int s = 0; s < SESSIONS; s++) begin
      model[s][0] = '0;
      model[s][1] = '0;
    end
    open_index[0] = -1;
    open_index[1] = -1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (clear_done);
    @(negedge clk);

    // both directions back to back, then with gaps, from fresh records each time
    fork
      for (int i = 0; i < 2000; i++) frame(0, 0);
      for (int i = 0; i < 2000; i++) frame(1, 0);
    join
    check_rows("back to back");
    clear_all();
    fork
      for (int i = 0; i < 1000; i++) frame(0, 4);
      for (int i = 0; i < 1000; i++) frame(1, 4);
    join
    check_rows("with gaps");

    clear_all();
    directed();
    check_rows("directed cases");

    bist_run('0);
    check_rows("after BIST");
    stuck = 1'b1;
    bist_run({1'b1, {(NUM_WAYS + 2){1'b0}}});
    stuck = 1'b0;
    check_rows("after BIST with a fault");

    if (p1_expect[0].size() + p1_expect[1].size() + p2_expect[0].size() + p2_expect[1].size() != 0) begin
      $error("results missing");
      errors++;
    end
    $display("passes %0d fresh %0d new replies %0d again %0d deferred %0d limit %0d after nxt %0d waited %0d stale %0d",
             checked, fresh_starts, replies_new, replies_again, deferred, limited, after_nxt,
             waited_blocks, stale_seen);
    if (errors == 0 && waited_blocks > 0 && replies_new > 20 && replies_again > 5 && deferred > 20 && limited > 0
        && after_nxt > 20 && fresh_starts > 20 && stale_seen > 20) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
