// Input register, tag register and tag-to-frame pairing of one stream direction.
module stream_in (
  input  logic        clk,
  input  logic        rst_n,

  // STREAM PINS
  input  logic [31:0] s_tdata,
  input  logic [3:0]  s_tkeep,
  input  logic        s_tlast,
  input  logic [7:0]  s_tuser,
  input  logic        s_tvalid,
  output logic        s_tready,

  // TAG PINS
  input  logic        tag_valid,
  output logic        tag_ready,
  input  logic [8:0]  tag_session,
  input  logic [1:0]  tag_verdict,
  input  logic [3:0]  tag_frame,

  // CONTROL
  input  logic        words_open,          // words and tags may be taken
  input  logic        frames_open,         // a frame's first word may be taken
  input  logic        inspect_active,
  input  logic        pass_through,
  input  logic        lose_decisions,      // the frame in progress goes to the buffer only
  input  logic        partition_ready,     // clamped
  input  logic        word_room,
  input  logic        frame_room,

  // WORD LEAVING THE INPUT REGISTER
  output logic [31:0] word_data,
  output logic [3:0]  word_keep,
  output logic        word_last,
  output logic        word_sof,
  output logic        word_err,
  output logic [1:0]  word_port,
  output logic [3:0]  word_frame,
  output logic [1:0]  word_verdict,        // valid with word_sof
  output logic [8:0]  word_session,        // valid with word_sof
  output logic        partition_valid,
  output logic        buffer_valid,
  output logic        buffer_inspected,

  // EVENTS
  output logic        event_frame,
  output logic        event_inspected,
  output logic        event_verdict_drop,
  output logic        event_error_frame,
  output logic        event_orphan,
  output logic        event_stale
);

  typedef enum logic [1:0] {
    DISCARD,
    DROP,
    FORWARD,
    INSPECT
  } class_t;

  localparam logic [1:0] VERDICT_FORWARD = 2'd0;
  localparam logic [1:0] VERDICT_DROP    = 2'd1;

  // INPUT REGISTER AND SKID REGISTER
  logic        head_valid;
  logic [31:0] head_data;
  logic [3:0]  head_keep;
  logic        head_last;
  logic [7:0]  head_user;
  logic        head_first;                 // taken where a frame was due to start

  logic        skid_valid;
  logic [31:0] skid_data;
  logic [3:0]  skid_keep;
  logic        skid_last;
  logic [7:0]  skid_user;
  logic        skid_first;

  logic        pin_first;                  // the next word at the pins is due to start a frame
  logic        accept;
  logic        pop;
  logic        head_load;

  assign accept    = s_tvalid && s_tready;
  assign head_load = !head_valid || pop;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      head_data  <= '0;
      head_keep  <= '0;
      head_last  <= 1'b0;
      head_user  <= '0;
      head_first <= 1'b1;
      skid_valid <= 1'b0;
      skid_data  <= '0;
      skid_keep  <= '0;
      skid_last  <= 1'b0;
      skid_user  <= '0;
      skid_first <= 1'b1;
      pin_first  <= 1'b1;
    end else begin
      if (accept) begin
        pin_first <= s_tlast;
      end

      if (head_load) begin
        if (skid_valid) begin
          head_valid <= 1'b1;
          head_data  <= skid_data;
          head_keep  <= skid_keep;
          head_last  <= skid_last;
          head_user  <= skid_user;
          head_first <= skid_first;
          skid_valid <= accept;
        end else begin
          head_valid <= accept;
        end

        if (!skid_valid && accept) begin
          head_data  <= s_tdata;
          head_keep  <= s_tkeep;
          head_last  <= s_tlast;
          head_user  <= s_tuser;
          head_first <= pin_first;
        end
      end else if (accept) begin
        skid_valid <= 1'b1;
      end

      if (accept && (skid_valid || !head_load)) begin
        skid_data  <= s_tdata;
        skid_keep  <= s_tkeep;
        skid_last  <= s_tlast;
        skid_user  <= s_tuser;
        skid_first <= pin_first;
      end
    end
  end

  // TAG REGISTER
  logic       tag_held;
  logic [8:0] held_session;
  logic [1:0] held_verdict;
  logic [3:0] held_frame;

  // PAIRING AT THE INPUT REGISTER
  logic       head_sof;
  logic [3:0] frame_distance;
  logic       stray_word;                  // due to start a frame but no start flag
  logic       start_word;
  logic       tag_equal;
  logic       tag_ahead;
  logic       tag_stale;

  assign head_sof       = head_user[3];
  assign frame_distance = held_frame - head_user[7:4];
  assign stray_word     = head_valid && head_first && !head_sof;
  assign start_word     = head_valid && head_first && head_sof;
  assign tag_equal      = tag_held && (frame_distance == 4'd0);
  assign tag_ahead      = tag_held && (frame_distance != 4'd0) && !frame_distance[3];
  assign tag_stale      = tag_held && frame_distance[3];

  // CLASS OF THE HEAD WORD
  class_t frame_class;
  class_t start_class;
  class_t word_class;
  logic   partition_ready_q;
  logic   needs_room;
  logic   room_ok;

  always_comb begin
    if (pass_through || (held_verdict == VERDICT_FORWARD)) begin
      start_class = FORWARD;
    end else if (held_verdict == VERDICT_DROP) begin
      start_class = DROP;
    end else if (inspect_active && !lose_decisions) begin
      start_class = INSPECT;
    end else begin
      start_class = FORWARD;
    end
  end

  always_comb begin
    if (start_word) begin
      word_class = tag_equal ? start_class : DISCARD;
    end else if (stray_word) begin
      word_class = DISCARD;
    end else if (lose_decisions && (frame_class == INSPECT)) begin
      word_class = FORWARD;
    end else begin
      word_class = frame_class;
    end
  end

  assign needs_room = (word_class == FORWARD) || (word_class == INSPECT);
  assign room_ok    = word_room && (!start_word || frame_room) && ((word_class != INSPECT) || partition_ready_q);

  always_comb begin
    pop = 1'b0;
    if (start_word) begin
      pop = tag_ahead || (tag_equal && (room_ok || !needs_room));
    end else if (head_valid) begin
      pop = room_ok || !needs_room;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_class       <= DISCARD;
      partition_ready_q <= 1'b0;
    end else begin
      partition_ready_q <= partition_ready;
      if (pop && head_valid && head_first) begin
        frame_class <= word_class;
      end else if (lose_decisions && (frame_class == INSPECT)) begin
        frame_class <= FORWARD;
      end
    end
  end

  // TAG REGISTER UPDATE
  logic tag_used;
  logic tag_dropped;
  logic tag_held_next;

  assign tag_used      = pop && start_word && tag_equal;
  assign tag_dropped   = start_word && tag_stale;
  assign tag_held_next = (tag_ready && tag_valid) || (tag_held && !tag_used && !tag_dropped);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_held     <= 1'b0;
      held_session <= '0;
      held_verdict <= '0;
      held_frame   <= '0;
    end else begin
      tag_held <= tag_held_next;
      if (tag_ready && tag_valid) begin
        held_session <= tag_session;
        held_verdict <= tag_verdict;
        held_frame   <= tag_frame;
      end
    end
  end

  // READY OUTPUTS FROM THE NEXT STATE
  // A first word is taken only with a tag in hand that no held first word has claimed. After a stale tag
  // the first word and the next wait in the input and skid registers for the frame's own tag.
  logic head_valid_next;
  logic skid_valid_next;
  logic head_claim_next;
  logic skid_claim_next;
  logic pin_first_next;
  logic ready_next;

  assign head_valid_next = head_load ? (skid_valid || accept) : 1'b1;
  assign skid_valid_next = head_load ? (skid_valid && accept) : (skid_valid || accept);
  assign pin_first_next  = accept ? s_tlast : pin_first;

  always_comb begin
    if (!head_load) begin
      head_claim_next = head_first && head_sof;
    end else if (skid_valid) begin
      head_claim_next = skid_first && skid_user[3];
    end else begin
      head_claim_next = accept && pin_first && s_tuser[3];
    end

    if (skid_valid && !head_load) begin
      skid_claim_next = skid_first && skid_user[3];
    end else begin
      skid_claim_next = accept && (skid_valid || !head_load) && pin_first && s_tuser[3];
    end
  end

  assign ready_next = words_open
                   && !(head_valid_next && skid_valid_next)
                   && (!pin_first_next || (frames_open && tag_held_next && !head_claim_next && !skid_claim_next));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s_tready  <= 1'b0;
      tag_ready <= 1'b0;
    end else begin
      s_tready  <= ready_next;
      tag_ready <= words_open && !tag_held_next;
    end
  end

  // WORD OUTPUTS
  assign word_data        = head_data;
  assign word_keep        = head_keep;
  assign word_last        = head_last;
  assign word_sof         = head_sof;
  assign word_err         = head_user[2];
  assign word_port        = head_user[1:0];
  assign word_frame       = head_user[7:4];
  assign word_verdict     = held_verdict;
  assign word_session     = held_session;
  assign partition_valid  = pop && (word_class == INSPECT);
  assign buffer_valid     = pop && needs_room;
  assign buffer_inspected = word_class == INSPECT;

  // EVENTS
  assign event_frame        = tag_used || event_orphan;
  assign event_inspected    = tag_used && (start_class == INSPECT);
  assign event_verdict_drop = tag_used && (start_class == DROP);
  assign event_error_frame  = pop && head_last && head_user[2] && (word_class != DISCARD);
  assign event_orphan       = pop && start_word && tag_ahead;
  assign event_stale        = tag_dropped;

endmodule
