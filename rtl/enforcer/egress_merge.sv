// Egress of one direction: releases or drops held frames, rewrites TCP numbers and inserts replies.
module egress_merge (
  input  logic        clk,
  input  logic        rst_n,

  // HOLD BUFFER READ
  input  logic        read_ready,
  output logic        read_issue,
  input  logic        rd_valid,
  input  logic [31:0] rd_data,
  input  logic        rd_first,
  input  logic        rd_last,
  input  logic [3:0]  rd_roles,

  // HEAD FRAME
  input  logic        head_decided,
  input  logic [1:0]  head_action,
  input  logic        head_lost,
  input  logic [1:0]  head_port,
  input  logic [3:0]  head_frame,
  input  logic        head_err,
  input  logic [3:0]  head_keep,
  input  logic [15:0] head_seq_delta,
  input  logic [15:0] head_ack_delta,
  output logic        head_done,
  input  logic [4:0]  decided_held,        // inspected frames decided and not yet left, after this edge
  input  logic [1:0]  inspected_left,      // inspected frames that leave

  // REPLIES, CLAMPED
  input  logic        rep_valid,
  input  logic [31:0] rep_data,
  input  logic [3:0]  rep_keep,
  input  logic        rep_last,
  input  logic [1:0]  rep_port,
  input  logic [3:0]  rep_frame,
  input  logic [4:0]  rep_behind,          // with the first word: decisions after the last frame it follows
  output logic        rep_ready,
  input  logic        lose_decisions,      // a reply in progress is cut

  // OUTPUT PINS
  output logic [31:0] m_tdata,
  output logic [3:0]  m_tkeep,
  output logic        m_tlast,
  output logic [7:0]  m_tuser,
  output logic        m_tvalid,
  input  logic        m_tready,

  // EVENTS
  output logic        event_reply,
  output logic        event_lost
);

  localparam logic [1:0] ACTION_DROP = 2'd1;
  localparam int         DEPTH       = 5;

  // WORD QUEUE AFTER THE READ REGISTER
  // A word leaves only once the word behind it has been taken in, so a sequence or acknowledgment
  // number split over two words is complete, and its sum registered, before its first half leaves.
  logic [31:0] queue_data [DEPTH];
  logic        queue_first[DEPTH];
  logic        queue_last [DEPTH];
  logic [3:0]  queue_roles[DEPTH];
  logic        queue_aged [DEPTH];
  logic [2:0]  queue_write;
  logic [2:0]  queue_read;
  logic [2:0]  queue_count;
  logic        issued;

  logic        pop;
  logic [31:0] head_data;
  logic        head_first;
  logic        head_last;
  logic [3:0]  head_roles;
  logic        head_aged;
  logic        head_ripe;

  // The head is selected by comparing the pointer, so no read reaches past the fifth entry.
  always_comb begin
    head_data  = queue_data[0];
    head_first = queue_first[0];
    head_last  = queue_last[0];
    head_roles = queue_roles[0];
    head_aged  = queue_aged[0];
    for (int i = 1; i < DEPTH; i++) begin
      if (queue_read == 3'(i)) begin
        head_data  = queue_data[i];
        head_first = queue_first[i];
        head_last  = queue_last[i];
        head_roles = queue_roles[i];
        head_aged  = queue_aged[i];
      end
    end
  end

  assign head_ripe  = (queue_count >= 3'd2) || ((queue_count == 3'd1) && head_last && head_aged);
  assign read_issue = read_ready && ((queue_count + {2'd0, issued} + {2'd0, rd_valid}) <= 3'(DEPTH - 1));

  function automatic logic [2:0] next_slot(input logic [2:0] slot);
    return (slot == 3'(DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      queue_write <= '0;
      queue_read  <= '0;
      queue_count <= '0;
      issued      <= 1'b0;
      for (int i = 0; i < DEPTH; i++) begin
        queue_aged[i] <= 1'b0;
      end
    end else begin
      issued      <= read_issue;
      queue_count <= queue_count + {2'd0, rd_valid} - {2'd0, pop};

      for (int i = 0; i < DEPTH; i++) begin
        queue_aged[i] <= !(rd_valid && (queue_write == 3'(i)));
      end

      if (rd_valid) begin
        queue_write <= next_slot(queue_write);
      end

      if (pop) begin
        queue_read <= next_slot(queue_read);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (rd_valid && (queue_write == 3'(i))) begin
        queue_data[i]  <= rd_data;
        queue_first[i] <= rd_first;
        queue_last[i]  <= rd_last;
        queue_roles[i] <= rd_roles;
      end
    end
  end

  // SEQUENCE AND ACKNOWLEDGMENT NUMBERS
  // Bytes are in network order from bit 0, and the TCP header starts in lane 2.
  logic [15:0] old_seq_high;
  logic [15:0] old_seq_low;
  logic [15:0] old_ack_high;
  logic [15:0] old_ack_low;
  logic [15:0] old_checksum;
  logic [31:0] new_seq;
  logic [31:0] new_ack;
  logic [15:0] rd_low_half;
  logic [15:0] rd_high_half;

  assign rd_low_half  = {rd_data[7:0], rd_data[15:8]};
  assign rd_high_half = {rd_data[23:16], rd_data[31:24]};

  always_ff @(posedge clk) begin
    if (rd_valid && rd_roles[0]) begin
      old_seq_high <= rd_high_half;
    end

    if (rd_valid && rd_roles[1]) begin
      old_seq_low  <= rd_low_half;
      old_ack_high <= rd_high_half;
      new_seq      <= {old_seq_high, rd_low_half} + {{16{head_seq_delta[15]}}, head_seq_delta};
    end

    if (rd_valid && rd_roles[2]) begin
      old_ack_low <= rd_low_half;
      new_ack     <= {old_ack_high, rd_low_half} + {{16{head_ack_delta[15]}}, head_ack_delta};
    end

    if (rd_valid && rd_roles[3]) begin
      old_checksum <= rd_high_half;
    end
  end

  // CHECKSUM UPDATE, RFC 1624 EQUATION 3
  function automatic logic [15:0] fold(input logic [17:0] sum);
    logic [16:0] once;
    once = {1'b0, sum[15:0]} + {15'd0, sum[17:16]};
    return once[15:0] + {15'd0, once[16]};
  endfunction

  logic [15:0] seq_sum;
  logic [15:0] ack_sum;
  logic [15:0] new_checksum;

  always_ff @(posedge clk) begin
    seq_sum      <= fold({2'd0, ~old_seq_high} + {2'd0, ~old_seq_low} + {2'd0, new_seq[31:16]} + {2'd0, new_seq[15:0]});
    ack_sum      <= fold({2'd0, ~old_ack_high} + {2'd0, ~old_ack_low} + {2'd0, new_ack[31:16]} + {2'd0, new_ack[15:0]});
    new_checksum <= ~fold({2'd0, ~old_checksum} + {2'd0, seq_sum} + {2'd0, ack_sum});
  end

  // SUBSTITUTION
  logic [31:0] frame_word;

  always_comb begin
    frame_word = head_data;
    if (head_roles[0]) begin
      frame_word[31:16] = {new_seq[23:16], new_seq[31:24]};
    end
    if (head_roles[1]) begin
      frame_word[15:0]  = {new_seq[7:0], new_seq[15:8]};
      frame_word[31:16] = {new_ack[23:16], new_ack[31:24]};
    end
    if (head_roles[2]) begin
      frame_word[15:0] = {new_ack[7:0], new_ack[15:8]};
    end
    if (head_roles[3]) begin
      frame_word[31:16] = {new_checksum[7:0], new_checksum[15:8]};
    end
  end

  // REPLY QUEUE
  // Every word that arrives with rep_valid is taken, since rep_ready only throttles the partition.
  // The edge that registers rep_ready low has just taken the word that crossed the limit, and up to
  // three more words follow (the partition's input register, its builder and its output register),
  // so rep_ready is 1 only while at most REPLY_DEPTH - 4 words are held.
  localparam int REPLY_DEPTH = 5;

  logic [31:0] reply_data [REPLY_DEPTH];
  logic [3:0]  reply_keep [REPLY_DEPTH];
  logic        reply_last [REPLY_DEPTH];
  logic [1:0]  reply_port [REPLY_DEPTH];
  logic [3:0]  reply_frame[REPLY_DEPTH];
  logic [2:0]  reply_write;
  logic [2:0]  reply_read;
  logic [2:0]  reply_count;
  logic        reply_pop;
  logic [2:0]  reply_count_next;

  function automatic logic [2:0] next_reply_slot(input logic [2:0] slot);
    return (slot == 3'(REPLY_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  assign reply_count_next = lose_decisions ? 3'd0 : reply_count + {2'd0, rep_valid} - {2'd0, reply_pop};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_write <= '0;
      reply_read  <= '0;
      reply_count <= '0;
      rep_ready   <= 1'b0;
    end else begin
      reply_count <= reply_count_next;
      rep_ready   <= reply_count_next <= 3'(REPLY_DEPTH - 4);
      if (lose_decisions) begin
        reply_write <= '0;
        reply_read  <= '0;
      end else begin
        if (rep_valid) begin
          reply_write <= next_reply_slot(reply_write);
        end
        if (reply_pop) begin
          reply_read <= next_reply_slot(reply_read);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < REPLY_DEPTH; i++) begin
      if (rep_valid && (reply_write == 3'(i))) begin
        reply_data[i]  <= rep_data;
        reply_keep[i]  <= rep_keep;
        reply_last[i]  <= rep_last;
        reply_port[i]  <= rep_port;
        reply_frame[i] <= rep_frame;
      end
    end
  end

  // The reply head is selected by comparing the pointer, as the word queue's head is.
  logic [31:0] reply_head_data;
  logic [3:0]  reply_head_keep;
  logic        reply_head_last;
  logic [1:0]  reply_head_port;
  logic [3:0]  reply_head_frame;

  always_comb begin
    reply_head_data  = reply_data[0];
    reply_head_keep  = reply_keep[0];
    reply_head_last  = reply_last[0];
    reply_head_port  = reply_port[0];
    reply_head_frame = reply_frame[0];
    for (int i = 1; i < REPLY_DEPTH; i++) begin
      if (reply_read == 3'(i)) begin
        reply_head_data  = reply_data[i];
        reply_head_keep  = reply_keep[i];
        reply_head_last  = reply_last[i];
        reply_head_port  = reply_port[i];
        reply_head_frame = reply_frame[i];
      end
    end
  end

  // FRAME ORDER OF THE WAITING REPLY
  // A reply follows every frame whose pass 1 came before its own pass 2. Of the decided frames
  // still held when its first word arrives, all but the last rep_behind must leave first. Only
  // one reply can wait at a boundary, since a reply is longer than the reply queue.
  logic       reply_expect_first;
  logic [5:0] reply_wait;                  // signed, frames still to leave
  logic       reply_due;

  assign reply_due = reply_wait[5] || (reply_wait == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reply_expect_first <= 1'b1;
      reply_wait         <= '0;
    end else begin
      if (lose_decisions) begin
        reply_expect_first <= 1'b1;
      end else if (rep_valid) begin
        reply_expect_first <= rep_last;
      end

      if (rep_valid && reply_expect_first) begin
        reply_wait <= {1'b0, decided_held} - {1'b0, rep_behind};
      end else if (!reply_due) begin
        reply_wait <= reply_wait - {4'd0, inspected_left};
      end
    end
  end

  // REPLY WORDS ON THEIR WAY
  // The partition sends the next reply right behind a reply's last word unless rep_ready holds it
  // back. A word that rep_ready lets go reaches the queue 4 cycles after rep_ready rose, so the
  // queue can run empty at that boundary while the next reply is on its way.
  logic [3:0] ready_history;               // rep_ready of the last 4 cycles
  logic       reply_coming;

  assign reply_coming = !(&ready_history);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_history <= '1;
    end else begin
      ready_history <= {ready_history[2:0], rep_ready};
    end
  end

  // OUTPUT ARBITRATION
  // A reply waiting at a frame boundary goes ahead of the next frame once the frames it follows
  // have left. A frame does not start while a reply may be on its way to the empty queue.
  typedef enum logic [1:0] {
    BOUNDARY,
    IN_FRAME,
    IN_REPLY
  } mode_t;

  mode_t       mode;
  logic        cut_pending;                // a cut reply still needs its closing word
  logic [1:0]  cut_port;
  logic [3:0]  cut_frame;
  logic        space;
  logic        reply_available;
  logic        head_drop;
  logic        drop_pop;
  logic        frame_go;
  logic        reply_go;
  logic        cut_go;
  logic        push;
  logic [31:0] push_data;
  logic [3:0]  push_keep;
  logic        push_last;
  logic [7:0]  push_user;

  assign reply_available = reply_count != 3'd0;
  assign head_drop       = head_decided && (head_action == ACTION_DROP);
  assign drop_pop        = (queue_count != 3'd0) && head_drop && (mode != IN_FRAME);
  assign frame_go        = head_ripe && head_decided && !head_drop && space
                        && ((mode == IN_FRAME)
                            || ((mode == BOUNDARY) && !(reply_available ? reply_due : reply_coming) && !cut_pending));
  assign reply_go        = reply_available && space && !cut_pending && !lose_decisions
                        && ((mode == IN_REPLY) || ((mode == BOUNDARY) && reply_due));
  assign cut_go          = cut_pending && space;
  assign pop             = drop_pop || frame_go;
  assign reply_pop       = reply_go;
  assign push            = frame_go || reply_go || cut_go;
  assign head_done       = pop && head_last;

  always_comb begin
    if (cut_go) begin
      push_data = '0;
      push_keep = 4'h1;
      push_last = 1'b1;
      push_user = {cut_frame, 1'b0, 1'b1, cut_port};
    end else if (reply_go) begin
      push_data = reply_head_data;
      push_keep = reply_head_keep;
      push_last = reply_head_last;
      push_user = {reply_head_frame, mode == BOUNDARY, 1'b0, reply_head_port};
    end else begin
      push_data = frame_word;
      push_keep = head_last ? head_keep : 4'hF;
      push_last = head_last;
      push_user = {head_frame, head_first, head_last && head_err, head_port};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mode        <= BOUNDARY;
      cut_pending <= 1'b0;
      cut_port    <= '0;
      cut_frame   <= '0;
    end else begin
      if (lose_decisions && (mode == IN_REPLY)) begin
        cut_pending <= 1'b1;
        mode        <= BOUNDARY;
      end else if (cut_go) begin
        cut_pending <= 1'b0;
      end else if (frame_go) begin
        mode <= head_last ? BOUNDARY : IN_FRAME;
      end else if (reply_go) begin
        mode <= reply_head_last ? BOUNDARY : IN_REPLY;
      end

      if (reply_go) begin
        cut_port  <= reply_head_port;
        cut_frame <= reply_head_frame;
      end
    end
  end

  // OUTPUT REGISTER AND SKID REGISTER
  logic        skid_valid;
  logic [31:0] skid_data;
  logic [3:0]  skid_keep;
  logic        skid_last;
  logic [7:0]  skid_user;

  assign space = !skid_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_tvalid   <= 1'b0;
      m_tdata    <= '0;
      m_tkeep    <= '0;
      m_tlast    <= 1'b0;
      m_tuser    <= '0;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_keep  <= '0;
      skid_last  <= 1'b0;
      skid_user  <= '0;
    end else if (!m_tvalid || m_tready) begin
      if (skid_valid) begin
        m_tvalid   <= 1'b1;
        m_tdata    <= skid_data;
        m_tkeep    <= skid_keep;
        m_tlast    <= skid_last;
        m_tuser    <= skid_user;
        skid_valid <= 1'b0;
      end else begin
        m_tvalid <= push;
        if (push) begin
          m_tdata <= push_data;
          m_tkeep <= push_keep;
          m_tlast <= push_last;
          m_tuser <= push_user;
        end
      end
    end else if (push) begin
      skid_valid <= 1'b1;
      skid_data  <= push_data;
      skid_keep  <= push_keep;
      skid_last  <= push_last;
      skid_user  <= push_user;
    end
  end

  // EVENTS
  assign event_reply = reply_go && (mode == BOUNDARY);
  assign event_lost  = drop_pop && head_first && head_lost;

endmodule
