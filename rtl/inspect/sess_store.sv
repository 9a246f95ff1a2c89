// Session store: per session and direction the sender's next sequence number and shift, in u_sess_rx and u_sess_tx.
module sess_store
  import inspect_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // RX PASS 1: TRANSLATION AND NXT ADVANCE
  input  logic        rx_p1_valid,
  input  tcp_info_t   rx_p1_info,
  output logic        rx_p1_ready,
  output logic        rx_p1_done,          // one per pass, in order
  output logic [15:0] rx_p1_seq_delta,     // signed, added to seq
  output logic [15:0] rx_p1_ack_delta,     // signed, added to ack
  output logic        rx_p1_changed,       // seq or ack differs from the frame's
  output logic [15:0] rx_p1_old_nxt,       // where a take-back returns nxt
  output logic [15:0] rx_p1_new_nxt,
  output logic        rx_p1_stale,         // data that the receiver has acknowledged, from before a shift change

  // RX PASS 2: COMMIT AT TLAST
  input  logic        rx_p2_valid,
  input  logic [1:0]  rx_p2_kind,          // 0 settle, 1 block, 2 undo, 3 block refused for want of a slot
  input  logic [8:0]  rx_p2_session,
  input  logic [31:0] rx_p2_seq,           // block: request seq
  input  logic [31:0] rx_p2_ack,           // settle and block: ack as received
  input  logic        rx_p2_ack_flag,
  input  logic [15:0] rx_p2_len,           // block: TCP length of the request
  input  logic [7:0]  rx_p2_reply_len,     // block: reply payload bytes
  input  logic [15:0] rx_p2_old_nxt,       // undo and block: pass 1's take-back point and nxt
  input  logic [15:0] rx_p2_new_nxt,
  output logic        rx_p2_ready,
  output logic        rx_p2_done,          // one per pass, in order
  output logic        rx_p2_waits,         // rx's last pass 1 or a block of rx waits for tx's pass 2 of its session
  output logic        rx_p2_block_waits,   // a block of rx was taken before that pass 2
  output logic        rx_p2_waited,        // with the result: this block was taken before it
  output logic [1:0]  rx_p2_result,        // block: 0 new reply, 1 reply again, 2 deferred, 3 shift limit
  output logic [31:0] rx_p2_reply_seq,
  output logic [31:0] rx_p2_reply_ack,

  // TX PASS 1
  input  logic        tx_p1_valid,
  input  tcp_info_t   tx_p1_info,
  output logic        tx_p1_ready,
  output logic        tx_p1_done,
  output logic [15:0] tx_p1_seq_delta,     // signed, added to seq
  output logic [15:0] tx_p1_ack_delta,     // signed, added to ack
  output logic        tx_p1_changed,
  output logic [15:0] tx_p1_old_nxt,
  output logic [15:0] tx_p1_new_nxt,
  output logic        tx_p1_stale,

  // TX PASS 2
  input  logic        tx_p2_valid,
  input  logic [1:0]  tx_p2_kind,
  input  logic [8:0]  tx_p2_session,
  input  logic [31:0] tx_p2_seq,
  input  logic [31:0] tx_p2_ack,
  input  logic        tx_p2_ack_flag,
  input  logic [15:0] tx_p2_len,
  input  logic [7:0]  tx_p2_reply_len,
  input  logic [15:0] tx_p2_old_nxt,
  input  logic [15:0] tx_p2_new_nxt,
  output logic        tx_p2_ready,
  output logic        tx_p2_done,
  output logic        tx_p2_waits,
  output logic        tx_p2_block_waits,
  output logic        tx_p2_waited,
  output logic [1:0]  tx_p2_result,
  output logic [31:0] tx_p2_reply_seq,
  output logic [31:0] tx_p2_reply_ack,

  // CLEAR
  input  logic        clear_start,
  output logic        clear_done,

  // BIST ACCESS, BROADCAST TO BOTH MACROS
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [63:0] bist_din,
  output logic [127:0] bist_rdata          // {u_sess_tx, u_sess_rx} read registers
);

  typedef struct packed {
    logic [15:0] nxt;
    logic [15:0] shift;                    // signed
    logic [15:0] edge_;                    // while settled: the other side's latest ack
    logic [15:0] prev;
  } record_t;

  typedef enum logic [1:0] {
    PASS_FIRST  = 2'd0,
    PASS_SETTLE = 2'd1,
    PASS_BLOCK  = 2'd2,
    PASS_UNDO   = 2'd3
  } pass_t;

  localparam logic [1:0] RESULT_NEW   = 2'd0;
  localparam logic [1:0] RESULT_AGAIN = 2'd1;
  localparam logic [1:0] RESULT_DEFER = 2'd2;
  localparam logic [1:0] RESULT_LIMIT = 2'd3;

  // one pass, as queued and as it moves down the pipeline
  typedef struct packed {
    logic        valid;
    pass_t       pass;
    logic        refused;                  // a block with no reply slot
    logic        dir;                      // 1 tx
    logic [8:0]  session;
    logic [31:0] seq;
    logic [31:0] ack;
    logic        ack_flag;
    logic [15:0] len;
    logic [7:0]  reply_len;
    logic [15:0] old_nxt;
    logic [15:0] new_nxt;
  } job_t;

  // BIST INPUT REGISTERS
  // The BIST port reaches the macros one cycle late, so that functional access can stop
  // one cycle ahead of every change of the macros' BIST_EN.
  logic        bist_en_q;
  logic        bist_en_q2;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [63:0] bist_din_q;
  logic        functional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_en_q   <= 1'b0;
      bist_en_q2  <= 1'b0;
      bist_men_q  <= 1'b0;
      bist_wen_q  <= 1'b0;
      bist_ren_q  <= 1'b0;
      bist_addr_q <= '0;
      bist_din_q  <= '0;
    end else begin
      bist_en_q   <= bist_en;
      bist_en_q2  <= bist_en_q;
      bist_men_q  <= bist_men;
      bist_wen_q  <= bist_wen;
      bist_ren_q  <= bist_ren;
      bist_addr_q <= bist_addr;
      bist_din_q  <= bist_din;
    end
  end

  assign functional = !bist_en && !bist_en_q && !bist_en_q2;

  // CLEAR
  logic       clear_active;
  logic [8:0] clear_row;
  logic       clear_write;

  assign clear_write = clear_active && functional;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_active <= 1'b1;
      clear_row    <= '0;
    end else if (clear_start) begin
      clear_active <= 1'b1;
      clear_row    <= '0;
    end else if (clear_write) begin
      clear_row <= clear_row + 9'd1;
      if (clear_row == 9'd511) begin
        clear_active <= 1'b0;
      end
    end
  end

  assign clear_done = !clear_active;

  // INPUT SLOTS
  // One slot per direction and pass. A direction's pass 2 may arrive while its pass 1 still
  // waits, and the next frame's pass 1 while its pass 2 waits, so the slots are ordered by
  // their ages; rx goes first within a cycle. A pass 1 that finds every slot empty and is the
  // oldest arrival issues in its own cycle, because the decision latency has no cycle to spare.
  job_t       first  [2];
  job_t       second [2];
  logic [2:0] first_age  [2];              // arrivals since this one
  logic [2:0] second_age [2];
  logic       flush;
  logic [1:0] first_in;
  logic [1:0] second_in;
  logic [1:0] first_take;
  logic [1:0] second_take;
  logic       slots_empty;
  logic [1:0] bypass;
  logic [1:0] second_bypass;

  assign flush       = clear_start || clear_active;
  assign rx_p1_ready = !first[0].valid && !clear_active && functional;
  assign tx_p1_ready = !first[1].valid && !clear_active && functional;
  assign rx_p2_ready = !second[0].valid && !clear_active && functional;
  assign tx_p2_ready = !second[1].valid && !clear_active && functional;
  assign first_in    = {tx_p1_valid && tx_p1_ready, rx_p1_valid && rx_p1_ready};
  assign second_in   = {tx_p2_valid && tx_p2_ready, rx_p2_valid && rx_p2_ready};
  assign slots_empty = !first[0].valid && !first[1].valid && !second[0].valid && !second[1].valid;
  assign bypass[0]   = first_in[0] && slots_empty && !second_in[0];
  assign bypass[1]   = first_in[1] && slots_empty && !second_in[0] && !first_in[0] && !second_in[1];
  assign second_bypass[0] = second_in[0] && slots_empty;
  assign second_bypass[1] = second_in[1] && slots_empty && !second_in[0] && !first_in[0];

  function automatic job_t first_job(input logic dir, input tcp_info_t info);
    job_t j;
    j          = '0;
    j.valid    = 1'b1;
    j.pass     = PASS_FIRST;
    j.dir      = dir;
    j.session  = info.session;
    j.seq      = info.seq;
    j.ack      = info.ack;
    j.ack_flag = info.ack_flag;
    j.len      = info.tcp_len;
    return j;
  endfunction

  function automatic job_t second_job(input logic dir, input logic [1:0] kind,
                                      input logic [8:0] session, input logic [31:0] seq,
                                      input logic [31:0] ack, input logic ack_flag,
                                      input logic [15:0] len, input logic [7:0] reply_len,
                                      input logic [15:0] old_nxt, input logic [15:0] new_nxt);
    job_t j;
    j.valid     = 1'b1;
    j.refused   = (kind == 2'd3);
    case (kind)
      2'd1:    j.pass = PASS_BLOCK;
      2'd2:    j.pass = PASS_UNDO;
      2'd3:    j.pass = PASS_BLOCK;
      default: j.pass = PASS_SETTLE;
    endcase
    j.dir       = dir;
    j.session   = session;
    j.seq       = seq;
    j.ack       = ack;
    j.ack_flag  = ack_flag;
    j.len       = len;
    j.reply_len = reply_len;
    j.old_nxt   = old_nxt;
    j.new_nxt   = new_nxt;
    return j;
  endfunction

  // A waiting slot ages by the arrivals of the cycle. The age saturates, which can only
  // tie two slots that have both waited through seven arrivals.
  function automatic logic [2:0] older(input logic [2:0] age);
    logic [3:0] sum;
    sum = {1'b0, age} + 4'(first_in[0]) + 4'(first_in[1]) + 4'(second_in[0]) + 4'(second_in[1]);
    return sum[3] ? 3'd7 : sum[2:0];
  endfunction

  // arrivals: rx pass 2, rx pass 1, tx pass 2, tx pass 1 in one cycle, oldest first
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        first[d]      <= '0;
        second[d]     <= '0;
        first_age[d]  <= '0;
        second_age[d] <= '0;
      end
    end else if (flush) begin
      for (int d = 0; d < 2; d++) begin
        first[d].valid  <= 1'b0;
        second[d].valid <= 1'b0;
      end
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (first_take[d]) begin
          first[d].valid <= 1'b0;
        end
        if (second_take[d]) begin
          second[d].valid <= 1'b0;
        end
        first_age[d]  <= older(first_age[d]);
        second_age[d] <= older(second_age[d]);
      end
      if (first_in[0] && !(bypass[0] && first_take[0])) begin
        first[0]     <= first_job(1'b0, rx_p1_info);
        first_age[0] <= 3'(second_in[1]) + 3'(first_in[1]);
      end
      if (first_in[1] && !(bypass[1] && first_take[1])) begin
        first[1]     <= first_job(1'b1, tx_p1_info);
        first_age[1] <= '0;
      end
      if (second_in[0] && !(second_bypass[0] && second_take[0])) begin
        second[0]     <= second_job(1'b0, rx_p2_kind, rx_p2_session, rx_p2_seq, rx_p2_ack,
                                    rx_p2_ack_flag, rx_p2_len, rx_p2_reply_len,
                                    rx_p2_old_nxt, rx_p2_new_nxt);
        second_age[0] <= 3'(first_in[0]) + 3'(second_in[1]) + 3'(first_in[1]);
      end
      if (second_in[1] && !(second_bypass[1] && second_take[1])) begin
        second[1]     <= second_job(1'b1, tx_p2_kind, tx_p2_session, tx_p2_seq, tx_p2_ack,
                                    tx_p2_ack_flag, tx_p2_len, tx_p2_reply_len,
                                    tx_p2_old_nxt, tx_p2_new_nxt);
        second_age[1] <= 3'(first_in[1]);
      end
    end
  end


  // ISSUE
  // Passes issue oldest first. A pass waits behind a pass of the same session issued in the
  // last cycle, and none issues while the write buffer has no room for the update in S3.
  // Reads never wait for writes otherwise. A blocked request's pass 2 issues in its turn even
  // while the other direction's frame of its session, whose pass 1 came first, has yet to take
  // its pass 2; only its reply waits for that pass, so later frames of the direction go on.
  job_t       s1;                          // macro outputs
  job_t       s2;                          // read registers, compare
  job_t       s3;                          // updates
  job_t       s4;                          // results
  logic       buffer_room;
  logic [1:0] open;                        // pass 1 issued, pass 2 not yet
  logic [8:0] open_session [2];
  logic [1:0] waits;
  logic [1:0] block_waits;                 // a block issued while its direction waits
  logic [1:0] first_ok;
  logic [1:0] second_ok;
  job_t       first_next [2];              // slot, else the bypassing arrival
  job_t       second_next [2];
  job_t       issue;

  assign first_next[0] = first[0].valid ? first[0] : (bypass[0] ? first_job(1'b0, rx_p1_info) : '0);
  assign first_next[1] = first[1].valid ? first[1] : (bypass[1] ? first_job(1'b1, tx_p1_info) : '0);
  assign second_next[0] = second[0].valid ? second[0] :
                          (second_bypass[0] ? second_job(1'b0, rx_p2_kind, rx_p2_session, rx_p2_seq, rx_p2_ack,
                                                         rx_p2_ack_flag, rx_p2_len, rx_p2_reply_len,
                                                         rx_p2_old_nxt, rx_p2_new_nxt) : '0);
  assign second_next[1] = second[1].valid ? second[1] :
                          (second_bypass[1] ? second_job(1'b1, tx_p2_kind, tx_p2_session, tx_p2_seq, tx_p2_ack,
                                                         tx_p2_ack_flag, tx_p2_len, tx_p2_reply_len,
                                                         tx_p2_old_nxt, tx_p2_new_nxt) : '0);

  always_comb begin
    logic [2:0] best_age;
    logic       found;

    for (int d = 0; d < 2; d++) begin
      // within a direction the older slot goes first, even when it waits
      first_ok[d]  = first_next[d].valid && !(second[d].valid && second_age[d] > first_age[d])
                     && !(s1.valid && s1.session == first_next[d].session);
      second_ok[d] = second_next[d].valid && !(first[d].valid && first_age[d] > second_age[d])
                     && !(s1.valid && s1.session == second_next[d].session);
    end

    first_take  = '0;
    second_take = '0;
    issue       = '0;
    found       = 1'b0;
    best_age    = '0;
    if (functional && !clear_active && buffer_room) begin
      for (int d = 0; d < 2; d++) begin
        if (second_ok[d] && (!found || second_age[d] > best_age)) begin
          found       = 1'b1;
          best_age    = second_age[d];
          first_take  = '0;
          second_take = 2'b01 << d;
        end
        if (first_ok[d] && (!found || first_age[d] > best_age)) begin
          found       = 1'b1;
          best_age    = first_age[d];
          second_take = '0;
          first_take  = 2'b01 << d;
        end
      end
    end
    for (int d = 0; d < 2; d++) begin
      if (first_take[d]) begin
        issue = first_next[d];
      end
      if (second_take[d]) begin
        issue = second_next[d];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      open            <= '0;
      waits           <= '0;
      block_waits     <= '0;
      open_session[0] <= '0;
      open_session[1] <= '0;
    end else if (flush) begin
      open        <= '0;
      waits       <= '0;
      block_waits <= '0;
    end else begin
      for (int d = 0; d < 2; d++) begin
        if (first_take[d]) begin
          open[d]         <= 1'b1;
          open_session[d] <= first_next[d].session;
          waits[d]        <= open[1-d] && (open_session[1-d] == first_next[d].session);
        end
        if (second_take[d] && second_next[d].pass == PASS_BLOCK && !second_next[d].refused && waits[d]) begin
          block_waits[d] <= 1'b1;
        end
        if (second_take[d]) begin
          open[d]          <= 1'b0;
          waits[1-d]       <= 1'b0;
          block_waits[1-d] <= 1'b0;
        end
      end
    end
  end

  // MACROS
  // Updates wait in a two-entry write buffer, entry 0 the oldest, and the oldest is written in a
  // cycle without a read.
  logic [1:0]  buffer_valid;
  logic [1:0]  buffer_mask [2];
  logic [8:0]  buffer_row [2];
  record_t     buffer_data [2][2];         // entry, macro
  logic        write_now;
  logic [1:0]  last_mask;
  logic [8:0]  last_row;
  record_t     last_data [2];
  logic [63:0] dout [2];
  record_t     read_reg [2];

  for (genvar d = 0; d < 2; d++) begin : u_macro_port
    logic        men;
    logic        wen;
    logic [8:0]  addr;
    logic [63:0] din;

    assign wen  = clear_write || (write_now && buffer_mask[0][d]);
    assign men  = wen || issue.valid;
    assign addr = clear_active ? clear_row : (issue.valid ? issue.session : buffer_row[0]);
    assign din  = clear_active ? 64'd0 : buffer_data[0][d];

    // Read register at the macro, with no logic in front of it. It takes the output in every cycle, and
    // only the cycle after a read uses it.
    always_ff @(posedge clk) begin
      read_reg[d] <= dout[d];
    end
  end

  sram_1p_512x64 u_sess_rx (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (u_macro_port[0].men),
    .wen       (u_macro_port[0].wen),
    .ren       (issue.valid),
    .addr      (u_macro_port[0].addr),
    .din       (u_macro_port[0].din),
    .dout      (dout[0]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_din_q)
  );

  sram_1p_512x64 u_sess_tx (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (u_macro_port[1].men),
    .wen       (u_macro_port[1].wen),
    .ren       (issue.valid),
    .addr      (u_macro_port[1].addr),
    .din       (u_macro_port[1].din),
    .dout      (dout[1]),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_din_q)
  );

  assign bist_rdata = {read_reg[1], read_reg[0]};

  // PIPELINE REGISTERS
  logic [15:0] s1_end;                     // seq + len
  logic [31:0] s1_reply_ack;
  logic [15:0] s2_end;
  logic [31:0] s2_reply_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
      s4 <= '0;
    end else if (flush) begin
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
      s4 <= '0;
    end else begin
      s1 <= issue;
      s2 <= s1;
      s3 <= s2;
      s4 <= s3;
    end
  end

  // whether a block issued while its direction waits
  logic s1_waited;
  logic s2_waited;
  logic s3_waited;
  logic s4_waited;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_waited <= 1'b0;
      s2_waited <= 1'b0;
      s3_waited <= 1'b0;
      s4_waited <= 1'b0;
    end else begin
      s1_waited <= issue.valid && (issue.pass == PASS_BLOCK) && !issue.refused && waits[issue.dir];
      s2_waited <= s1_waited;
      s3_waited <= s2_waited;
      s4_waited <= s3_waited;
    end
  end

  always_ff @(posedge clk) begin
    s1_end       <= issue.seq[15:0] + issue.len;
    s1_reply_ack <= issue.seq + {16'd0, issue.len};
    s2_end       <= s1_end;
    s2_reply_ack <= s1_reply_ack;
  end

  // COMPARE STAGE
  // Updates that the macros took after this pass's read are forwarded: last cycle's write,
  // then the buffer's entries, newest last. Own is the pass's direction, other the opposite one.
  record_t     merged [2];
  record_t     own;
  record_t     other;

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      merged[d] = read_reg[d];
      if (last_mask[d] && last_row == s2.session) begin
        merged[d] = last_data[d];
      end
      if (buffer_valid[0] && buffer_mask[0][d] && buffer_row[0] == s2.session) begin
        merged[d] = buffer_data[0][d];
      end
      if (buffer_valid[1] && buffer_mask[1][d] && buffer_row[1] == s2.session) begin
        merged[d] = buffer_data[1][d];
      end
    end
    own   = s2.dir ? merged[1] : merged[0];
    other = s2.dir ? merged[0] : merged[1];
  end

  // DIFFERENCES AND FLAGS
  // Every sum of the pass is formed here, so that the update stage only selects. All are modulo 2^16.
  typedef struct packed {
    logic        seq_before_edge;          // seq before edge_own
    logic        seq_at_edge;
    logic        seq_advances;             // seq at or before nxt_own and end after it
    logic        end_at_edge;
    logic [15:0] ack_back;                 // ack - shift_other
    logic        ack_past;                 // with ACK, ack_back at or after edge_other
    logic        ack_moves;                // ack_back differs from edge_other
    logic        ack_past_nxt;             // with ACK, ack_back after nxt_other
    logic [15:0] minus_shift;              // -shift_other
    logic [15:0] minus_prev;               // -prev_other
    logic [15:0] removed;                  // shift_own - len
    logic [15:0] added;                    // shift_other + reply_len
    logic        out_of_range;             // either new shift leaves the 16-bit range
    logic [15:0] offset_new;               // nxt_other + shift_other - ack
    logic [15:0] offset_again;             // edge_other + prev_other - ack
    logic        own_settled;
    logic        other_settled;
    logic        own_fresh;
    logic        other_fresh;
    logic        carries_data;             // TCP length above 0
    logic        end_before_edge;          // seq + len before edge_own
    logic        own_shifted;              // shift_own not 0
    logic        undo_match;               // nxt_own still as pass 1 wrote it
  } first_diff_t;

  first_diff_t c1;
  logic [15:0] seq_edge;
  logic [15:0] seq_nxt;
  logic [15:0] end_nxt;
  logic [15:0] ack_edge;
  logic [15:0] ack_nxt;
  logic [15:0] end_edge;
  logic [16:0] removed_wide;
  logic [16:0] added_wide;

  always_comb begin
    seq_edge     = s2.seq[15:0] - own.edge_;
    seq_nxt      = s2.seq[15:0] - own.nxt;
    end_nxt      = s2_end - own.nxt;
    ack_edge     = s2.ack[15:0] - other.shift - other.edge_;
    ack_nxt      = s2.ack[15:0] - other.shift - other.nxt;
    end_edge     = s2_end - own.edge_;
    removed_wide = {own.shift[15], own.shift} - {1'b0, s2.len};
    added_wide   = {other.shift[15], other.shift} + {9'd0, s2.reply_len};

    c1.seq_before_edge = seq_edge[15];
    c1.seq_at_edge     = s2.seq[15:0] == own.edge_;
    c1.seq_advances    = (seq_nxt[15] || seq_nxt == 16'd0) && !end_nxt[15] && end_nxt != 16'd0;
    c1.end_at_edge     = s2_end == own.edge_;
    c1.ack_back        = s2.ack[15:0] - other.shift;
    c1.ack_past        = s2.ack_flag && !ack_edge[15];
    c1.ack_moves       = ack_edge != 16'd0;
    c1.ack_past_nxt    = s2.ack_flag && !ack_nxt[15] && ack_nxt != 16'd0;
    c1.minus_shift     = 16'd0 - other.shift;
    c1.minus_prev      = 16'd0 - other.prev;
    c1.removed         = removed_wide[15:0];
    c1.added           = added_wide[15:0];
    c1.out_of_range    = (removed_wide[16] != removed_wide[15]) || (added_wide[16] != added_wide[15]);
    c1.offset_new      = other.nxt + other.shift - s2.ack[15:0];
    c1.offset_again    = other.edge_ + other.prev - s2.ack[15:0];
    c1.own_settled     = own.prev == own.shift;
    c1.other_settled   = other.prev == other.shift;
    c1.own_fresh       = own == '0;
    c1.other_fresh     = other == '0;
    c1.carries_data    = s2.len != 16'd0;
    c1.end_before_edge = end_edge[15];
    c1.own_shifted     = own.shift != 16'd0;
    c1.undo_match      = own.nxt == s2.new_nxt;
  end

  // UPDATE STAGE REGISTERS
  first_diff_t u_diff;
  record_t     u_own;
  record_t     u_other;
  logic [15:0] u_end;
  logic [31:0] u_reply_ack;

  always_ff @(posedge clk) begin
    u_diff      <= c1;
    u_own       <= own;
    u_other     <= other;
    u_end       <= s2_end;
    u_reply_ack <= s2_reply_ack;
  end

  // UPDATE STAGE
  // An all-zero record is fresh: the first data segment of its sender, or the first acknowledgment
  // from the other side, sets its edge and nxt, so that a session that began before a clear is
  // tracked again. An acknowledgment past nxt moves nxt too, since the receiver holds bytes that
  // the store never saw, such as those sent before a clear.
  record_t     new_own;
  record_t     new_other;
  logic [1:0]  new_mask;                   // own, other
  logic [15:0] seq_delta;
  logic [15:0] ack_delta;
  logic        changed;
  logic [1:0]  result;
  logic [15:0] reply_offset;
  logic        other_settled;
  logic        deferred;
  logic        stale;
  logic [15:0] back_nxt;

  always_comb begin
    new_own      = u_own;
    new_other    = u_other;
    new_mask     = '0;
    result       = RESULT_DEFER;
    reply_offset = u_diff.offset_again;
    seq_delta    = u_diff.seq_before_edge ? u_own.prev : u_own.shift;
    ack_delta    = !s3.ack_flag ? 16'd0 : (u_diff.ack_past ? u_diff.minus_shift : u_diff.minus_prev);
    changed      = (seq_delta != 16'd0) || (ack_delta != 16'd0);

    // A pass 1 that takes a fresh record hands on the segment's seq as the place to take nxt back to,
    // so that its pass 2 keeps the position whatever has changed the record in between.
    back_nxt = (u_diff.own_fresh && u_diff.carries_data) ? s3.seq[15:0] : u_own.nxt;

    // Data before edge of a settled record has been acknowledged, and where the shift has changed its old
    // place is no longer known, so the policy drops it.
    stale = u_diff.carries_data && u_diff.own_settled && u_diff.own_shifted && u_diff.end_before_edge;

    // acknowledgment of the other record, for pass 2 of a forwarded frame and of a blocked request
    other_settled = u_diff.other_settled;
    if ((s3.pass == PASS_SETTLE || (s3.pass == PASS_BLOCK && !s3.refused)) && s3.ack_flag) begin
      if (u_diff.other_fresh) begin
        new_other.nxt   = u_diff.ack_back;
        new_other.edge_ = u_diff.ack_back;
        new_mask[1]     = 1'b1;
      end else if (u_diff.ack_past && !u_diff.other_settled) begin
        new_other.prev  = u_other.shift;
        new_other.edge_ = u_diff.ack_back;
        new_mask[1]     = 1'b1;
        other_settled   = 1'b1;
      end else if (u_diff.ack_past && u_diff.ack_moves) begin
        new_other.edge_ = u_diff.ack_back;
        new_mask[1]     = 1'b1;
      end
      if (!u_diff.other_fresh && u_diff.ack_past_nxt) begin
        new_other.nxt = u_diff.ack_back;
        new_mask[1]   = 1'b1;
      end
    end

    // a block is answered, answered again, or deferred
    deferred = 1'b1;
    if (s3.pass == PASS_BLOCK && !s3.refused) begin
      if (other_settled && u_diff.own_settled && u_diff.seq_at_edge) begin
        if (u_diff.out_of_range) begin
          result = RESULT_LIMIT;
        end else begin
          result   = RESULT_NEW;
          deferred = 1'b0;
        end
      end else if (!other_settled && u_diff.end_at_edge) begin
        result   = RESULT_AGAIN;
        deferred = 1'b0;
      end
    end

    case (s3.pass)
      PASS_FIRST: begin
        // A pure acknowledgment leaves a fresh record alone: its seq may lie past data that was dropped.
        if (u_diff.own_fresh && u_diff.carries_data) begin
          new_own.nxt   = u_end;
          new_own.edge_ = s3.seq[15:0];
          new_mask[0]   = 1'b1;
        end else if (u_diff.seq_advances) begin
          new_own.nxt = u_end;
          new_mask[0] = 1'b1;
        end
      end
      PASS_BLOCK: begin
        // the reply goes at the other sender's nxt, which may have just taken the ack
        if (result == RESULT_NEW) begin
          reply_offset    = (u_diff.other_fresh || u_diff.ack_past_nxt) ? 16'd0 : u_diff.offset_new;
          new_own.shift   = u_diff.removed;
          new_own.prev    = u_diff.removed;
          new_own.edge_   = u_end;
          new_other.prev  = u_other.shift;
          new_other.shift = u_diff.added;
          new_other.edge_ = new_other.nxt;
          new_mask        = 2'b11;
        end
        // A deferred block takes back its advance of nxt, so that the data behind it is dropped and sent
        // again after it.
        if (deferred && u_diff.undo_match) begin
          new_own.nxt = s3.old_nxt;
          new_mask[0] = 1'b1;
        end
      end
      PASS_UNDO: begin
        if (u_diff.undo_match) begin
          new_own.nxt = s3.old_nxt;
          new_mask[0] = 1'b1;
        end
      end
      default: ;
    endcase
  end

  // RESULT STAGE REGISTERS AND WRITE REGISTER
  logic [15:0] r_seq_delta;
  logic [15:0] r_ack_delta;
  logic        r_changed;
  logic [1:0]  r_result;
  logic [15:0] r_reply_offset;
  logic [31:0] r_reply_ack;
  logic [15:0] r_old_nxt;
  logic [15:0] r_new_nxt;
  logic        r_stale;

  // WRITE BUFFER
  // A pass issues only while the buffer, after this cycle, has room for the update in S3: with a
  // read there is no write, so the entries and S3 together must not exceed two.
  logic [1:0]  next_valid;
  logic [1:0]  next_mask [2];
  logic [8:0]  next_row [2];
  record_t     next_data [2][2];
  logic        enqueue;
  logic [1:0]  enqueue_mask;

  assign buffer_room  = {1'b0, buffer_valid[0]} + {1'b0, buffer_valid[1]} + {1'b0, s3.valid} <= 2'd2;
  assign write_now    = buffer_valid[0] && !issue.valid && functional && !clear_active;
  assign enqueue      = s3.valid && (new_mask != '0);
  assign enqueue_mask = s3.dir ? {new_mask[0], new_mask[1]} : new_mask;

  always_comb begin
    next_valid = buffer_valid;
    next_mask  = buffer_mask;
    next_row   = buffer_row;
    next_data  = buffer_data;
    if (write_now) begin
      next_valid   = {1'b0, buffer_valid[1]};
      next_mask[0] = buffer_mask[1];
      next_row[0]  = buffer_row[1];
      next_data[0] = buffer_data[1];
    end
    if (enqueue) begin
      if (next_valid[0]) begin
        next_valid[1]   = 1'b1;
        next_mask[1]    = enqueue_mask;
        next_row[1]     = s3.session;
        next_data[1][0] = s3.dir ? new_other : new_own;
        next_data[1][1] = s3.dir ? new_own : new_other;
      end else begin
        next_valid[0]   = 1'b1;
        next_mask[0]    = enqueue_mask;
        next_row[0]     = s3.session;
        next_data[0][0] = s3.dir ? new_other : new_own;
        next_data[0][1] = s3.dir ? new_own : new_other;
      end
    end
  end

  buffer_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    enqueue && !flush |-> !(buffer_valid == 2'b11 && !write_now));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_valid   <= '0;
      buffer_mask[0] <= '0;
      buffer_mask[1] <= '0;
      buffer_row[0]  <= '0;
      buffer_row[1]  <= '0;
      last_mask      <= '0;
      last_row       <= '0;
    end else begin
      buffer_valid   <= flush ? '0 : next_valid;
      buffer_mask[0] <= next_mask[0];
      buffer_mask[1] <= next_mask[1];
      buffer_row[0]  <= next_row[0];
      buffer_row[1]  <= next_row[1];
      last_mask      <= (write_now && !flush) ? buffer_mask[0] : '0;
      last_row       <= buffer_row[0];
    end
  end

  always_ff @(posedge clk) begin
    buffer_data[0] <= next_data[0];
    buffer_data[1] <= next_data[1];
    last_data[0]   <= buffer_data[0][0];
    last_data[1]   <= buffer_data[0][1];
    r_seq_delta    <= seq_delta;
    r_ack_delta    <= ack_delta;
    r_changed      <= changed;
    r_result       <= result;
    r_reply_offset <= reply_offset;
    r_reply_ack    <= u_reply_ack;
    r_old_nxt      <= back_nxt;
    r_new_nxt      <= new_own.nxt;
    r_stale        <= stale;
  end

  // RESULTS
  // Results leave straight from the result registers, to keep the pass-1 path short. The reply's
  // sequence number takes its upper half from the request's acknowledgment number.
  logic [31:0] reply_seq;
  logic        first_done;
  logic        second_done;

  assign reply_seq   = s4.ack + {{16{r_reply_offset[15]}}, r_reply_offset};
  assign first_done  = s4.valid && (s4.pass == PASS_FIRST) && !flush;
  assign second_done = s4.valid && (s4.pass != PASS_FIRST) && !flush;

  assign rx_p1_done      = first_done && !s4.dir;
  assign tx_p1_done      = first_done && s4.dir;
  assign rx_p2_done      = second_done && !s4.dir;
  assign rx_p2_waits       = waits[0] || block_waits[0];
  assign tx_p2_waits       = waits[1] || block_waits[1];
  assign rx_p2_block_waits = block_waits[0];
  assign tx_p2_block_waits = block_waits[1];
  assign rx_p2_waited      = s4_waited;
  assign tx_p2_waited      = s4_waited;
  assign tx_p2_done      = second_done && s4.dir;
  assign rx_p1_seq_delta = r_seq_delta;
  assign rx_p1_ack_delta = r_ack_delta;
  assign rx_p1_changed   = r_changed;
  assign rx_p1_old_nxt   = r_old_nxt;
  assign rx_p1_new_nxt   = r_new_nxt;
  assign rx_p1_stale     = r_stale;
  assign rx_p2_result    = r_result;
  assign rx_p2_reply_seq = reply_seq;
  assign rx_p2_reply_ack = r_reply_ack;
  assign tx_p1_seq_delta = r_seq_delta;
  assign tx_p1_ack_delta = r_ack_delta;
  assign tx_p1_changed   = r_changed;
  assign tx_p1_old_nxt   = r_old_nxt;
  assign tx_p1_new_nxt   = r_new_nxt;
  assign tx_p1_stale     = r_stale;
  assign tx_p2_result    = r_result;
  assign tx_p2_reply_seq = reply_seq;
  assign tx_p2_reply_ack = r_reply_ack;

endmodule
