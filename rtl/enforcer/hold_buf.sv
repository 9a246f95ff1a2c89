// Hold buffer of one direction: frame words in a two-port SRAM and a queue of frame descriptors.
module hold_buf (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        flush,               // empty the buffer after memory BIST
  input  logic        bist_hold,           // no functional SRAM access

  // WRITE SIDE
  input  logic        wr_valid,
  input  logic [31:0] wr_data,
  input  logic [3:0]  wr_keep,
  input  logic        wr_last,
  input  logic        wr_sof,
  input  logic        wr_err,
  input  logic [1:0]  wr_port,
  input  logic [3:0]  wr_frame,
  input  logic        wr_inspected,        // valid with wr_sof
  output logic        word_room,
  output logic        frame_room,

  // DECISIONS, CLAMPED
  input  logic        dec_valid,
  input  logic [1:0]  dec_action,
  input  logic [6:0]  dec_tcp_offset,
  input  logic [15:0] dec_seq_delta,
  input  logic [15:0] dec_ack_delta,
  input  logic        lose_decisions,      // every frame waiting for a decision is dropped

  // READ SIDE
  output logic        read_ready,
  input  logic        read_issue,
  output logic        rd_valid,
  output logic [31:0] rd_data,
  output logic        rd_first,
  output logic        rd_last,
  output logic [3:0]  rd_roles,            // seq high, seq low and ack high, ack low, checksum

  // HEAD FRAME
  output logic        head_valid,
  output logic        head_decided,
  output logic [1:0]  head_action,
  output logic        head_lost,
  output logic [1:0]  head_port,
  output logic [3:0]  head_frame,
  output logic        head_err,            // valid at the last word
  output logic [3:0]  head_keep,           // valid at the last word
  output logic [15:0] head_seq_delta,      // registered, valid from the word after the first
  output logic [15:0] head_ack_delta,
  input  logic        head_done,

  // FRAME ORDER FOR REPLIES
  output logic [4:0]  decided_held,        // inspected frames decided and not yet left, after this edge
  output logic [1:0]  inspected_left,      // inspected frames that leave

  // STATUS
  output logic        empty,
  output logic        awaiting_decision,

  // MEMORY BIST
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_rdata
);

  localparam logic [1:0] ACTION_DROP    = 2'd1;
  localparam logic [1:0] ACTION_REWRITE = 2'd2;

  // SRAM
  logic [8:0]  write_pointer;
  logic [8:0]  read_pointer;
  logic [31:0] read_bus;
  logic [31:0] bist_read_bus;
  logic        write_enable;
  logic        read_enable;
  logic        skip_issue;             // read_issue taken by a dropped frame, no SRAM read

  assign write_enable = wr_valid && !bist_hold;
  assign read_enable  = read_issue && !skip_issue;

  sram_2p_512x32 u_sram (
    .clk         (clk),
    .a_men       (write_enable),
    .a_addr      (write_pointer),
    .a_din       (wr_data),
    .b_men       (read_enable),
    .b_addr      (read_pointer),
    .b_dout      (read_bus),
    .bist_en     (bist_en),
    .bist_a_men  (bist_men),
    .bist_a_wen  (bist_wen),
    .bist_a_ren  (bist_ren),
    .bist_a_addr (bist_addr),
    .bist_a_din  (bist_din),
    .bist_a_dout (bist_read_bus),
    .bist_b_men  (1'b0),
    .bist_b_wen  (1'b0),
    .bist_b_ren  (1'b0),
    .bist_b_addr (9'd0),
    .bist_b_din  (32'd0)
  );

  // READ REGISTERS AT THE MACRO
  always_ff @(posedge clk) begin
    rd_data    <= read_bus;
    bist_rdata <= bist_read_bus;
  end

  // DESCRIPTORS
  logic        desc_complete  [16];
  logic [8:0]  desc_last_pointer[16];   // SRAM address of the last word
  logic [3:0]  desc_keep      [16];
  logic        desc_err       [16];
  logic [1:0]  desc_port      [16];
  logic [3:0]  desc_frame     [16];
  logic        desc_inspected [16];
  logic        desc_decided   [16];
  logic        desc_lost      [16];
  logic        desc_paired    [16];    // its marker also covers the next frame
  logic [1:0]  desc_action    [16];
  logic [4:0]  desc_word      [16];    // word holding the TCP header's first byte (offset is 2 mod 4)
  logic [15:0] desc_seq_delta [16];
  logic [15:0] desc_ack_delta [16];

  // POINTERS AND COUNTS
  logic [9:0]  word_count;             // written, not yet read
  logic [4:0]  desc_write;
  logic [4:0]  desc_head;
  logic [3:0]  desc_read;
  logic [3:0]  current_desc;           // frame being written
  logic [8:0]  write_index;
  logic [8:0]  read_index;
  logic [4:0]  frame_count;

  // INSPECTED FRAMES IN DECISION ORDER
  logic [3:0]  order_queue[16];
  logic [4:0]  order_write;
  logic [4:0]  order_read;
  logic [4:0]  order_read_next;
  logic        order_nonempty;
  logic        order_taken;                // an inspected frame's first word is written
  logic [4:0]  left_count;                 // inspected frames that have left
  logic [4:0]  left_count_next;

  // DECISION FROM THE CLAMP
  logic [4:0]  decision_word;

  assign decision_word = dec_tcp_offset[6:2];

  logic [3:0]  write_desc;
  logic [8:0]  word_index;
  logic [3:0]  head_index;
  logic [3:0]  decision_desc;
  logic        decision_apply;

  // The TCP header starts 2 bytes into a word, after 14 bytes of Ethernet header, an optional
  // 4-byte VLAN tag and a whole number of IPv4 header words, so the low offset bits are known.
  logic unused_offset_bits;

  assign unused_offset_bits = ^dec_tcp_offset[1:0];

  assign frame_count    = desc_write - desc_head;
  assign order_nonempty = order_write != order_read;
  assign write_desc     = wr_sof ? desc_write[3:0] : current_desc;
  assign word_index     = wr_sof ? 9'd0 : write_index;
  assign head_index     = desc_head[3:0];
  assign decision_desc  = order_queue[order_read[3:0]];
  assign decision_apply = dec_valid && order_nonempty && !lose_decisions;
  assign order_taken    = write_enable && wr_sof && wr_inspected;

  // Frames lost to a rail fault or reset count as decided.
  always_comb begin
    if (lose_decisions) begin
      order_read_next = order_write + {4'd0, order_taken};
    end else begin
      order_read_next = order_read + {4'd0, decision_apply};
    end
  end

  // DROPPED FRAME SKIP
  // A complete frame decided as dropped takes one issue slot for all its unread words: the slot
  // carries a single marker word with tlast, which the egress drops, and the read pointer moves to
  // the word after the frame's last at once. Where the next frame is also complete and dropped, the
  // same slot and marker cover it too, so queued drops cost half a cycle each. A lost frame is never
  // the second, since the egress counts one lost frame per marker.
  // The word count takes the skipped words off a cycle later. In that cycle a word is ready only if
  // a frame has started behind the skipped ones, so the next read can follow at once.
  // The next descriptor's index is a register of its own, and both spans are formed at once, so the
  // pair test only selects between them.
  logic       skipping;
  logic [8:0] skip_span;               // unread words of the skipped frames, less one
  logic       frame_behind;            // a frame started behind the skipped ones
  logic [3:0] second_desc;             // desc_read plus one
  logic       second_started;
  logic       pair_ready;              // the next frame joins a skip of this one
  logic       skip_pair;
  logic [8:0] single_span;
  logic [8:0] pair_span;
  logic [8:0] single_next;             // read pointer after a skip
  logic [8:0] pair_next;

  assign second_started = second_desc != desc_write[3:0];
  assign pair_ready     = second_started && desc_complete[second_desc] && desc_decided[second_desc]
                       && (desc_action[second_desc] == ACTION_DROP) && !desc_lost[second_desc];
  assign single_span    = desc_last_pointer[desc_read] - read_pointer;
  assign pair_span      = desc_last_pointer[second_desc] - read_pointer;
  assign single_next    = desc_last_pointer[desc_read] + 9'd1;
  assign pair_next      = desc_last_pointer[second_desc] + 9'd1;

  assign skip_issue = read_issue && desc_complete[desc_read] && desc_decided[desc_read]
                   && (desc_action[desc_read] == ACTION_DROP);
  assign skip_pair  = skip_issue && pair_ready;

  assign frame_behind = desc_read != desc_write[3:0];
  assign word_room    = (word_count != 10'd512) && !bist_hold;
  assign frame_room   = frame_count != 5'd16;
  assign read_ready   = (skipping ? frame_behind : (word_count != 10'd0)) && !bist_hold && !flush;

  // READ ISSUE AND WORD ROLES
  logic [8:0]  relative_index;
  logic        rewrite_frame;
  logic        issue_last;
  logic [3:0]  issue_roles;
  logic        issued_valid;
  logic        issued_first;
  logic        issued_last;
  logic [3:0]  issued_roles;

  assign relative_index = read_index - {4'd0, desc_word[desc_read]};
  assign rewrite_frame  = desc_decided[desc_read] && (desc_action[desc_read] == ACTION_REWRITE);
  assign issue_last     = desc_complete[desc_read] && (read_pointer == desc_last_pointer[desc_read]);
  assign issue_roles[0] = rewrite_frame && (relative_index == 9'd1);
  assign issue_roles[1] = rewrite_frame && (relative_index == 9'd2);
  assign issue_roles[2] = rewrite_frame && (relative_index == 9'd3);
  assign issue_roles[3] = rewrite_frame && (relative_index == 9'd4);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
      issued_first <= 1'b0;
      issued_last  <= 1'b0;
      issued_roles <= '0;
      rd_valid     <= 1'b0;
      rd_first     <= 1'b0;
      rd_last      <= 1'b0;
      rd_roles     <= '0;
    end else begin
      issued_valid <= read_issue;
      issued_first <= read_index == 9'd0;
      issued_last  <= issue_last || skip_issue;
      issued_roles <= issue_roles;
      rd_valid     <= issued_valid;
      rd_first     <= issued_first;
      rd_last      <= issued_last;
      rd_roles     <= issued_roles;
    end
  end

  // WORD COUNT
  // The read issue arrives late, so it only selects between two counts.
  logic [9:0] count_held;              // next count without a read
  logic [9:0] count_read;

  always_comb begin
    if (skipping) begin
      count_held = word_count + {9'd0, write_enable} - {1'b0, skip_span} - 10'd1;
    end else begin
      count_held = word_count + {9'd0, write_enable};
    end
  end

  assign count_read = count_held - 10'd1;

  // POINTER UPDATE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      word_count    <= '0;
      desc_write    <= '0;
      desc_head     <= '0;
      desc_read     <= '0;
      second_desc   <= 4'd1;
      current_desc  <= '0;
      write_index   <= '0;
      read_index    <= '0;
      order_write   <= '0;
      order_read    <= '0;
      left_count    <= '0;
      skipping      <= 1'b0;
      skip_span     <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      word_count    <= '0;
      desc_write    <= '0;
      desc_head     <= '0;
      desc_read     <= '0;
      second_desc   <= 4'd1;
      current_desc  <= '0;
      write_index   <= '0;
      read_index    <= '0;
      order_write   <= '0;
      order_read    <= '0;
      left_count    <= '0;
      skipping      <= 1'b0;
    end else begin
      word_count <= read_enable ? count_read : count_held;

      if (write_enable) begin
        write_pointer <= write_pointer + 9'd1;
        write_index   <= word_index + 9'd1;
        if (wr_sof) begin
          desc_write   <= desc_write + 5'd1;
          current_desc <= desc_write[3:0];
        end
      end

      skipping <= skip_issue;
      if (skip_issue) begin
        skip_span <= pair_ready ? pair_span : single_span;
      end

      if (skip_issue) begin
        read_pointer <= pair_ready ? pair_next : single_next;
      end else if (read_enable) begin
        read_pointer <= read_pointer + 9'd1;
      end

      if (read_issue) begin
        if (skip_pair) begin
          read_index  <= '0;
          desc_read   <= desc_read + 4'd2;
          second_desc <= second_desc + 4'd2;
        end else if (issue_last || skip_issue) begin
          read_index  <= '0;
          desc_read   <= second_desc;
          second_desc <= second_desc + 4'd1;
        end else begin
          read_index <= read_index + 9'd1;
        end
      end

      if (head_done) begin
        desc_head <= desc_head + (desc_paired[head_index] ? 5'd2 : 5'd1);
      end

      order_read <= order_read_next;
      left_count <= left_count_next;

      if (order_taken) begin
        order_write <= order_write + 5'd1;
      end
    end
  end

  // DESCRIPTOR ENTRIES
  // Each entry is its own set of registers with its own write enables, not an array written by
  // index, so that every bit keeps a register of the same name in the netlist.
  for (genvar entry = 0; entry < 16; entry++) begin : desc_entry
    logic        take_first;             // the frame's first word is written
    logic        take_last;              // the frame's last word is written
    logic        take_decision;
    logic        take_loss;
    logic        take_pair;
    logic        complete;
    logic        paired;
    logic        inspected;
    logic        decided;
    logic        lost;
    logic [1:0]  action;
    logic [1:0]  port;
    logic [3:0]  frame;
    logic [8:0]  last_pointer;
    logic [3:0]  keep;
    logic        err;
    logic [4:0]  word;
    logic [15:0] seq_delta;
    logic [15:0] ack_delta;

    assign take_first    = write_enable && wr_sof && (write_desc == 4'(entry));
    assign take_last     = write_enable && wr_last && (write_desc == 4'(entry));
    assign take_decision = decision_apply && (decision_desc == 4'(entry));
    assign take_loss     = lose_decisions && inspected && !decided;
    assign take_pair     = skip_pair && (desc_read == 4'(entry));

    // Flags
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        complete  <= 1'b0;
        paired    <= 1'b0;
        inspected <= 1'b0;
        decided   <= 1'b0;
        lost      <= 1'b0;
        action    <= '0;
      end else begin
        if (take_last) begin
          complete <= 1'b1;
        end else if (take_first) begin
          complete <= 1'b0;
        end

        if (take_pair) begin
          paired <= 1'b1;
        end else if (take_first) begin
          paired <= 1'b0;
        end

        if (take_first) begin
          inspected <= wr_inspected;
        end

        if (take_loss || take_decision) begin
          decided <= 1'b1;
        end else if (take_first) begin
          decided <= !wr_inspected;
        end

        if (take_loss) begin
          lost <= 1'b1;
        end else if (take_first) begin
          lost <= 1'b0;
        end

        if (take_loss) begin
          action <= ACTION_DROP;
        end else if (take_decision) begin
          action <= dec_action;
        end else if (take_first) begin
          action <= '0;
        end
      end
    end

    // Fields
    always_ff @(posedge clk) begin
      if (take_first) begin
        port  <= wr_port;
        frame <= wr_frame;
      end

      if (take_last) begin
        last_pointer <= write_pointer;
        keep         <= wr_keep;
        err          <= wr_err;
      end

      if (take_decision) begin
        word      <= decision_word;
        seq_delta <= dec_seq_delta;
        ack_delta <= dec_ack_delta;
      end
    end

    assign desc_complete[entry]   = complete;
    assign desc_inspected[entry]  = inspected;
    assign desc_decided[entry]    = decided;
    assign desc_lost[entry]       = lost;
    assign desc_paired[entry]     = paired;
    assign desc_action[entry]     = action;
    assign desc_port[entry]       = port;
    assign desc_frame[entry]      = frame;
    assign desc_last_pointer[entry] = last_pointer;
    assign desc_keep[entry]       = keep;
    assign desc_err[entry]        = err;
    assign desc_word[entry]       = word;
    assign desc_seq_delta[entry]  = seq_delta;
    assign desc_ack_delta[entry]  = ack_delta;
  end

  // DECISION ORDER ENTRIES
  for (genvar slot = 0; slot < 16; slot++) begin : order_entry
    logic [3:0] desc;

    always_ff @(posedge clk) begin
      if (order_taken && (order_write[3:0] == 4'(slot))) begin
        desc <= desc_write[3:0];
      end
    end

    assign order_queue[slot] = desc;
  end

  // HEAD FRAME
  // The head frame's decision is used in the cycle it leaves the clamp, ahead of its write into
  // the descriptor, so that the first word can leave one cycle later.
  logic head_bypass;

  assign head_bypass  = decision_apply && (decision_desc == head_index);
  assign head_valid   = frame_count != 5'd0;
  assign head_decided = desc_decided[head_index] || head_bypass;
  assign head_action  = desc_decided[head_index] ? desc_action[head_index] : dec_action;
  assign head_lost    = desc_lost[head_index];
  assign head_port    = desc_port[head_index];
  assign head_frame   = desc_frame[head_index];
  assign head_err     = desc_err[head_index];
  assign head_keep    = desc_keep[head_index];

  always_ff @(posedge clk) begin
    head_seq_delta <= desc_seq_delta[head_index];
    head_ack_delta <= desc_ack_delta[head_index];
  end

  // FRAME ORDER FOR REPLIES
  // A paired marker's two frames leave together.
  logic [3:0] head_second;
  logic       head_inspected;
  logic       second_inspected;

  assign head_second      = head_index + 4'd1;
  assign head_inspected   = head_done && desc_inspected[head_index];
  assign second_inspected = head_done && desc_paired[head_index] && desc_inspected[head_second];
  assign inspected_left   = {1'b0, head_inspected} + {1'b0, second_inspected};
  assign left_count_next  = left_count + {3'd0, inspected_left};
  assign decided_held     = order_read_next - left_count_next;

  // STATUS
  assign empty             = (frame_count == 5'd0) && (word_count == 10'd0);
  assign awaiting_decision = order_nonempty;

endmodule
