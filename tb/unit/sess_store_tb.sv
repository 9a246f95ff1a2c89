// Unit testbench of the session store against a serial model of its records.
module sess_store_tb;
  import inspect_pkg::*;

  localparam int SESSIONS_USED = 3;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        rx_p1_valid = 1'b0;
  tcp_info_t   rx_p1_info;
  logic        rx_p1_ready;
  logic        rx_p1_done;
  logic [15:0] rx_p1_seq_delta;
  logic [15:0] rx_p1_ack_delta;
  logic [31:0] rx_p1_ack;
  logic        rx_p1_changed;
  logic [15:0] rx_p1_old_nxt;
  logic [15:0] rx_p1_new_nxt;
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
  logic [1:0]  rx_p2_result;
  logic [31:0] rx_p2_reply_seq;
  logic [31:0] rx_p2_reply_ack;
  logic        tx_p1_valid = 1'b0;
  tcp_info_t   tx_p1_info;
  logic        tx_p1_ready;
  logic        tx_p1_done;
  logic [15:0] tx_p1_seq_delta;
  logic [15:0] tx_p1_ack_delta;
  logic [31:0] tx_p1_ack;
  logic        tx_p1_changed;
  logic [15:0] tx_p1_old_nxt;
  logic [15:0] tx_p1_new_nxt;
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
  logic [1:0]  tx_p2_result;
  logic [31:0] tx_p2_reply_seq;
  logic [31:0] tx_p2_reply_ack;
  logic        clear_start = 1'b0;
  logic        clear_done;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [63:0] bist_din = '0;
  logic [127:0] bist_rdata;

  always #4 clk = !clk;

  sess_store dut (.*);

  // REFERENCE RECORDS
  typedef struct packed {
    logic [15:0] nxt;
    logic [15:0] shift;
    logic [15:0] edge_;
    logic [15:0] prev;
  } record_t;

  typedef struct {
    logic [15:0] seq_delta;
    logic [15:0] ack_delta;
    logic [31:0] ack;
    logic        changed;
    logic [15:0] old_nxt;
    logic [15:0] new_nxt;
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

  record_t model [SESSIONS_USED][2];
  expect_t p1_expect [2][$];
  expect_t p2_expect [2][$];
  int      errors;
  int      checked;
  int      replies_new;
  int      replies_again;
  int      deferred;

  function automatic logic negative(input logic [15:0] x);
    return x[15];
  endfunction

  function automatic expect_t apply(input int d, input pass_t p);
    expect_t     e;
    record_t     own;
    record_t     other;
    logic [15:0] seq16;
    logic [15:0] ack16;
    logic [15:0] end16;
    logic [15:0] ack_edge;
    logic        past;
    logic        other_settled;
    logic [16:0] removed;
    logic [16:0] added;
    logic [15:0] place;
    logic [15:0] offset;

    own   = model[p.session][d];
    other = model[p.session][1-d];
    seq16 = p.seq[15:0];
    ack16 = p.ack[15:0];
    end16 = seq16 + p.len;
    e = '{default: '0};

    ack_edge = (ack16 - other.shift) - other.edge_;
    past     = p.ack_flag && !negative(ack_edge);

    if (!p.second) begin
      e.seq_delta = negative(seq16 - own.edge_) ? own.prev : own.shift;
      e.ack_delta = !p.ack_flag ? 16'd0 : (past ? 16'd0 - other.shift : 16'd0 - other.prev);
      e.ack       = p.ack + {{16{e.ack_delta[15]}}, e.ack_delta};
      e.changed   = (e.seq_delta != 16'd0) || (e.ack_delta != 16'd0);
      e.old_nxt   = own.nxt;
      if ((negative(seq16 - own.nxt) || seq16 == own.nxt)
          && !negative(end16 - own.nxt) && end16 != own.nxt) begin
        own.nxt = end16;
      end
      e.new_nxt = own.nxt;
    end else if (p.kind == 2'd2) begin
      if (own.nxt == p.new_nxt) begin
        own.nxt = p.old_nxt;
      end
    end else begin
      other_settled = other.prev == other.shift;
      if (past) begin
        if (!other_settled) begin
          other.prev    = other.shift;
          other.edge_   = ack16 - other.shift;
          other_settled = 1'b1;
        end else if (ack_edge != 16'd0) begin
          other.edge_ = ack16 - other.shift;
        end
      end
      if (p.kind == 2'd1) begin
        e.block     = 1'b1;
        e.result    = 2'd2;
        e.reply_ack = p.seq + {16'd0, p.len};
        place       = model[p.session][1-d].edge_ + model[p.session][1-d].prev;
        removed     = {own.shift[15], own.shift} - {1'b0, p.len};
        added       = {other.shift[15], other.shift} + {9'd0, p.reply_len};
        if (other_settled && own.prev == own.shift && seq16 == own.edge_) begin
          if (removed[16] != removed[15] || added[16] != added[15]) begin
            e.result = 2'd3;
          end else begin
            e.result    = 2'd0;
            place       = other.nxt + other.shift;
            own.shift   = removed[15:0];
            own.prev    = removed[15:0];
            own.edge_   = end16;
            other.prev  = other.shift;
            other.shift = added[15:0];
            other.edge_ = other.nxt;
          end
        end else if (!other_settled && end16 == own.edge_) begin
          e.result = 2'd1;
        end
        offset      = place - ack16;
        e.reply_seq = p.ack + {{16{offset[15]}}, offset};
      end
    end

    model[p.session][d]   = own;
    model[p.session][1-d] = other;
    return e;
  endfunction

  // ISSUE ORDER
  // The model takes each pass when the store issues it. A blocked request's pass 2 must not
  // issue while the other direction's frame of the same session, whose pass 1 issued first,
  // has not had its pass 2.
  pass_t waiting_first [2][$];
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
        if (p.kind == 2'd1 && open_index[1-d] >= 0 && open_session[1-d] == p.session
            && open_index[1-d] < first_index[d]) begin
          $error("blocked pass 2 overtook the other direction's frame");
          errors++;
        end
        p2_expect[d].push_back(apply(d, p));
        open_index[d] = -1;
        issue_index++;
      end
    end
  end

  // RESULTS
  always @(posedge clk) begin
    expect_t e;
    logic [15:0] seq_delta [2];
    logic [15:0] ack_delta [2];
    logic [31:0] ack [2];
    logic        changed [2];
    logic [15:0] old_nxt [2];
    logic [15:0] new_nxt [2];
    logic        done1 [2];
    logic        done2 [2];
    logic [1:0]  result [2];
    logic [31:0] reply_seq [2];
    logic [31:0] reply_ack [2];

    done1 = '{rx_p1_done, tx_p1_done};
    done2 = '{rx_p2_done, tx_p2_done};
    seq_delta = '{rx_p1_seq_delta, tx_p1_seq_delta};
    ack_delta = '{rx_p1_ack_delta, tx_p1_ack_delta};
    ack = '{rx_p1_ack, tx_p1_ack};
    changed = '{rx_p1_changed, tx_p1_changed};
    old_nxt = '{rx_p1_old_nxt, tx_p1_old_nxt};
    new_nxt = '{rx_p1_new_nxt, tx_p1_new_nxt};
    result = '{rx_p2_result, tx_p2_result};
    reply_seq = '{rx_p2_reply_seq, tx_p2_reply_seq};
    reply_ack = '{rx_p2_reply_ack, tx_p2_reply_ack};

    for (int d = 0; d < 2; d++) begin
      if (done1[d]) begin
        e = p1_expect[d].pop_front();
        if (seq_delta[d] !== e.seq_delta || ack_delta[d] !== e.ack_delta || ack[d] !== e.ack
            || changed[d] !== e.changed || old_nxt[d] !== e.old_nxt || new_nxt[d] !== e.new_nxt) begin
          $error("dir %0d pass 1: deltas %04x %04x ack %08x nxt %04x>%04x, expected %04x %04x %08x %04x>%04x",
                 d, seq_delta[d], ack_delta[d], ack[d], old_nxt[d], new_nxt[d],
                 e.seq_delta, e.ack_delta, e.ack, e.old_nxt, e.new_nxt);
          errors++;
        end
        checked++;
      end
      if (done2[d]) begin
        e = p2_expect[d].pop_front();
        if (e.block) begin
          if (result[d] !== e.result || reply_ack[d] !== e.reply_ack
              || (e.result <= 2'd1 && reply_seq[d] !== e.reply_seq)) begin
            $error("dir %0d block: result %0d reply %08x %08x, expected %0d %08x %08x", d,
                   result[d], reply_seq[d], reply_ack[d], e.result, e.reply_seq, e.reply_ack);
            errors++;
          end
          replies_new   += (e.result == 2'd0);
          replies_again += (e.result == 2'd1);
          deferred      += (e.result == 2'd2);
        end
        checked++;
      end
    end
  end

  // ready as sampled at the last rising edge, when the transfer took place
  logic rx_p1_ready_seen;
  logic tx_p1_ready_seen;
  logic rx_p2_ready_seen;
  logic tx_p2_ready_seen;

  // STIMULUS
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
    info  = '0;
    info.session  = 9'(s);
    info.tcp_len  = 16'($urandom_range(3) * 6);
    info.seq      = {16'h0001, near(own.nxt, own.edge_, own.edge_ - info.tcp_len)};
    info.ack      = {16'h0002, near(other.nxt + other.shift, other.edge_ + other.shift,
                                    other.edge_ + other.prev)};
    info.ack_flag = ($urandom_range(9) != 0);

    repeat ($urandom_range(gap_max)) @(negedge clk);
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

    // the undo takes the outputs of pass 1, so it waits for them
    kind = 2'($urandom_range(2));
    if (kind == 2'd2) begin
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

  always @(posedge clk) begin
    rx_p1_ready_seen <= rx_p1_ready;
    tx_p1_ready_seen <= tx_p1_ready;
    rx_p2_ready_seen <= rx_p2_ready;
    tx_p2_ready_seen <= tx_p2_ready;
  end

  initial begin
    for (int s = 0; s < SESSIONS_USED; s++) begin
      model[s][0] = '0;
      model[s][1] = '0;
    end
    open_index[0] = -1;
    open_index[1] = -1;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (clear_done);
    @(negedge clk);

    // both directions back to back, then with gaps
    fork
      for (int i = 0; i < 3000; i++) frame(0, (i < 1500) ? 0 : 4);
      for (int i = 0; i < 3000; i++) frame(1, (i < 1500) ? 0 : 4);
    join
    repeat (20) @(negedge clk);

    if (p1_expect[0].size() + p1_expect[1].size() + p2_expect[0].size() + p2_expect[1].size() != 0) begin
      $error("results missing");
      errors++;
    end
    $display("passes %0d new replies %0d again %0d deferred %0d", checked, replies_new,
             replies_again, deferred);
    if (errors == 0 && checked == 12000 && replies_new > 20 && replies_again > 5 && deferred > 20) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
