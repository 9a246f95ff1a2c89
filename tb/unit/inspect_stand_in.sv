// Stand-in for the inspection partition, with a fixed rule that the always-on level's unit bench predicts.
module inspect
  import inspect_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        rx_in_valid,
  input  logic [31:0] rx_in_data,
  input  logic [3:0]  rx_in_keep,
  input  logic        rx_in_last,
  input  logic        rx_in_sof,
  input  logic        rx_in_err,
  input  logic [1:0]  rx_in_port,
  input  logic [3:0]  rx_in_frame,
  input  logic [1:0]  rx_in_verdict,
  input  logic [8:0]  rx_in_session,
  output logic        rx_in_ready,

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

  output logic        rx_dec_valid,
  output logic [1:0]  rx_dec_action,
  output logic [6:0]  rx_dec_tcp_offset,
  output logic [15:0] rx_dec_seq_delta,
  output logic [15:0] rx_dec_ack_delta,
  output logic        tx_dec_valid,
  output logic [1:0]  tx_dec_action,
  output logic [6:0]  tx_dec_tcp_offset,
  output logic [15:0] tx_dec_seq_delta,
  output logic [15:0] tx_dec_ack_delta,

  output logic        rx_rep_valid,
  output logic [31:0] rx_rep_data,
  output logic [3:0]  rx_rep_keep,
  output logic        rx_rep_last,
  output logic [1:0]  rx_rep_port,
  output logic [3:0]  rx_rep_frame,
  output logic [4:0]  rx_rep_behind,
  input  logic        rx_rep_ready,
  output logic        tx_rep_valid,
  output logic [31:0] tx_rep_data,
  output logic [3:0]  tx_rep_keep,
  output logic        tx_rep_last,
  output logic [1:0]  tx_rep_port,
  output logic [3:0]  tx_rep_frame,
  output logic [4:0]  tx_rep_behind,
  input  logic        tx_rep_ready,

  input  logic        cfg_modbus_en,
  input  logic        cfg_cip_en,
  input  logic        cfg_block_other,
  input  logic        cfg_drop_unsolicited,
  input  logic [7:0]  cfg_mb_exc_code,
  input  logic [7:0]  cfg_cip_status,
  input  logic [15:0] cfg_tcp_window,
  input  logic [23:0] cfg_age_tick,

  output logic        clear_done,
  output logic        idle,
  output logic [15:0] rx_events,
  output logic [15:0] tx_events,

  input  logic        mbist_start,
  output logic        mbist_done,
  output logic [inspect_pkg::NUM_WAYS+2:0] mbist_fail,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // The rule: an IPv4/TCP frame of 64 bytes or more is rewritten with seq + session and ack - session,
  // unless it is a Modbus write (code 5, 6, 15 or 16 at byte 61) under ENFORCE, which is dropped and
  // answered by a 63-byte reply that starts A5 00 {port, frame} E5. Every other frame is forwarded.
  // Decisions are made at word 15, or at tlast for a shorter frame, and leave DECISION_DELAY cycles later,
  // about as late as the partition's own.
  localparam int DECISION_DELAY = 5;
  localparam int CLEAR_CYCLES = 512;
  localparam int BIST_CYCLES  = 300;
  localparam int REPLY_WORDS  = 16;
  localparam int QUEUE_DEPTH  = 4;

  typedef struct {
    logic [1:0] port;
    logic [3:0] frame;
    logic [4:0] decided;                   // decisions of the reply's output when it was allocated
  } reply_t;

  // CLEAR AND BIST
  int   clear_count;
  int   bist_count;
  logic bist_running;
  logic bist_ran;
  logic start_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      clear_count  <= 0;
      bist_count   <= 0;
      bist_running <= 1'b0;
      bist_ran     <= 1'b0;
      start_q      <= 1'b0;
      mbist_done   <= 1'b0;
    end else begin
      start_q <= mbist_start;
      if (mbist_start && !start_q) begin
        bist_running <= 1'b1;
        bist_ran     <= 1'b0;
        bist_count   <= 0;
        mbist_done   <= 1'b0;
      end else if (bist_running) begin
        if (bist_count == BIST_CYCLES) begin
          bist_running <= 1'b0;
          bist_ran     <= 1'b1;
          clear_count  <= 0;
        end else begin
          bist_count <= bist_count + 1;
        end
      end else if (clear_count < CLEAR_CYCLES) begin
        clear_count <= clear_count + 1;
        if ((clear_count == CLEAR_CYCLES - 1) && bist_ran) begin
          mbist_done <= 1'b1;
        end
      end
    end
  end

  assign clear_done = !bist_running && (clear_count == CLEAR_CYCLES);
  assign mbist_fail = '0;
  assign scan_out   = scan_in;

  // FRAMES AND DECISIONS
  // Index 0 is rx, 1 is tx. A reply to a frame of direction d leaves on the output of direction 1 - d.
  logic        in_valid [2];
  logic [31:0] in_data [2];
  logic [3:0]  in_keep [2];
  logic        in_last [2];
  logic        in_sof [2];
  logic        in_err [2];
  logic [1:0]  in_port [2];
  logic [3:0]  in_frame [2];
  logic [1:0]  in_verdict [2];
  logic [8:0]  in_session [2];
  logic        rep_ready [2];

  assign in_valid   = '{rx_in_valid, tx_in_valid};
  assign in_data    = '{rx_in_data, tx_in_data};
  assign in_keep    = '{rx_in_keep, tx_in_keep};
  assign in_last    = '{rx_in_last, tx_in_last};
  assign in_sof     = '{rx_in_sof, tx_in_sof};
  assign in_err     = '{rx_in_err, tx_in_err};
  assign in_port    = '{rx_in_port, tx_in_port};
  assign in_frame   = '{rx_in_frame, tx_in_frame};
  assign in_verdict = '{rx_in_verdict, tx_in_verdict};
  assign in_session = '{rx_in_session, tx_in_session};
  assign rep_ready  = '{rx_rep_ready, tx_rep_ready};

  int          word [2];
  logic        open_frame [2];
  logic        decided [2];
  logic        blocked [2];
  logic        ipv4 [2];
  logic        tcp [2];
  logic [1:0]  frame_port [2];
  logic [3:0]  frame_number [2];
  logic [1:0]  frame_verdict [2];
  logic [8:0]  frame_session [2];
  logic        dec_valid [2];
  logic [1:0]  dec_action [2];
  logic [15:0] dec_seq_delta [2];
  logic [15:0] dec_ack_delta [2];
  logic [15:0] events [2];
  logic        late_valid [2][DECISION_DELAY];
  logic [1:0]  late_action [2][DECISION_DELAY];
  logic [15:0] late_seq_delta [2][DECISION_DELAY];
  logic [15:0] late_ack_delta [2][DECISION_DELAY];
  logic [15:0] late_events [2][DECISION_DELAY];
  logic [4:0]  decisions [2];              // decisions that have left

  reply_t      queue [2][QUEUE_DEPTH];     // indexed by the reply's output direction
  int          queue_count [2];
  logic        push [2];
  reply_t      pushed [2];

  // REPLY OUTPUTS
  logic        ready_q [2];
  int          rep_word [2];
  logic        rep_valid [2];
  logic [31:0] rep_data [2];
  logic [3:0]  rep_keep [2];
  logic        rep_last [2];
  logic [1:0]  rep_port [2];
  logic [3:0]  rep_frame [2];
  logic [4:0]  rep_behind [2];

  function automatic logic is_write(input logic [7:0] code);
    return (code == 8'd5) || (code == 8'd6) || (code == 8'd15) || (code == 8'd16);
  endfunction

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int d = 0; d < 2; d++) begin
        word[d]        <= 0;
        open_frame[d]  <= 1'b0;
        decided[d]     <= 1'b0;
        blocked[d]     <= 1'b0;
        ipv4[d]        <= 1'b0;
        tcp[d]         <= 1'b0;
        decisions[d]   <= '0;
        for (int i = 0; i < DECISION_DELAY; i++) begin
          late_valid[d][i]  <= 1'b0;
          late_events[d][i] <= '0;
        end
        queue_count[d] <= 0;
        ready_q[d]     <= 1'b0;
        rep_word[d]    <= 0;
        rep_valid[d]   <= 1'b0;
      end
    end else begin
      // decisions and replies allocated by the frames of each direction
      for (int d = 0; d < 2; d++) begin
        logic       decide_now;
        logic       tcp_now;
        logic       block_now;
        logic [1:0] verdict_now;
        decide_now  = 1'b0;
        tcp_now     = 1'b0;
        block_now   = 1'b0;
        verdict_now = in_sof[d] ? in_verdict[d] : frame_verdict[d];
        push[d]     = 1'b0;
        for (int i = 1; i < DECISION_DELAY; i++) begin
          late_valid[d][i]     <= late_valid[d][i - 1];
          late_action[d][i]    <= late_action[d][i - 1];
          late_seq_delta[d][i] <= late_seq_delta[d][i - 1];
          late_ack_delta[d][i] <= late_ack_delta[d][i - 1];
          late_events[d][i]    <= late_events[d][i - 1];
        end
        late_valid[d][0]  <= 1'b0;
        late_events[d][0] <= '0;
        if (late_valid[d][DECISION_DELAY - 1]) begin
          decisions[d] <= decisions[d] + 5'd1;
        end
        if (in_valid[d]) begin
          if (in_sof[d]) begin
            word[d]          <= 1;
            open_frame[d]    <= !in_last[d];
            decided[d]       <= 1'b0;
            blocked[d]       <= 1'b0;
            ipv4[d]          <= 1'b0;
            tcp[d]           <= 1'b0;
            frame_port[d]    <= in_port[d];
            frame_number[d]  <= in_frame[d];
            frame_verdict[d] <= in_verdict[d];
            frame_session[d] <= in_session[d];
            decide_now = in_last[d];
          end else begin
            word[d] <= word[d] + 1;
            if (word[d] == 3) begin
              ipv4[d] <= (in_data[d][7:0] == 8'h08) && (in_data[d][15:8] == 8'h00);
            end
            if (word[d] == 5) begin
              tcp[d] <= ipv4[d] && (in_data[d][31:24] == 8'd6);
            end
            if (word[d] == 15) begin
              tcp_now   = tcp[d] && (in_keep[d] == 4'hF);
              block_now = tcp_now && (verdict_now == VERDICT_ENFORCE) && is_write(in_data[d][15:8]);
              decide_now = 1'b1;
              blocked[d] <= block_now;
            end else if (in_last[d] && !decided[d]) begin
              decide_now = 1'b1;
            end
            if (in_last[d]) begin
              open_frame[d] <= 1'b0;
            end
          end
          if (decide_now) begin
            decided[d]              <= 1'b1;
            late_valid[d][0]        <= 1'b1;
            late_action[d][0]       <= block_now ? 2'd1 : (tcp_now ? 2'd2 : 2'd0);
            late_seq_delta[d][0]    <= {7'd0, (in_sof[d] ? in_session[d] : frame_session[d])};
            late_ack_delta[d][0]    <= -{7'd0, (in_sof[d] ? in_session[d] : frame_session[d])};
            late_events[d][0][1]    <= 1'b1;
            late_events[d][0][3]    <= block_now;
          end
          // The reply is allocated at the good tlast of a blocked request.
          if (in_last[d] && !in_err[d] && (blocked[d] || block_now)) begin
            push[d]          = 1'b1;
            pushed[d].port   = in_sof[d] ? in_port[d] : frame_port[d];
            pushed[d].frame  = in_sof[d] ? in_frame[d] : frame_number[d];
            pushed[d].decided = decisions[1 - d];
          end
        end
      end

      // reply queues and words, per output direction
      for (int out = 0; out < 2; out++) begin
        int   count;
        logic send;
        logic pop;
        count = queue_count[out];
        ready_q[out] <= rep_ready[out];
        send = ready_q[out] && (count != 0);
        pop  = send && (rep_word[out] == REPLY_WORDS - 1);
        rep_valid[out] <= send;
        if (send) begin
          rep_data[out] <= (rep_word[out] == 0) ? {8'hE5, 2'b00, queue[out][0].port, queue[out][0].frame, 8'h00, 8'hA5}
                                                : 32'h0;
          rep_keep[out]   <= (rep_word[out] == REPLY_WORDS - 1) ? 4'b0111 : 4'b1111;
          rep_last[out]   <= rep_word[out] == REPLY_WORDS - 1;
          rep_port[out]   <= queue[out][0].port;
          rep_frame[out]  <= queue[out][0].frame;
          rep_behind[out] <= decisions[out] - queue[out][0].decided;
          rep_word[out]   <= pop ? 0 : rep_word[out] + 1;
        end
        if (pop) begin
          for (int i = 0; i < QUEUE_DEPTH - 1; i++) queue[out][i] <= queue[out][i + 1];
          count = count - 1;
        end
        if (push[1 - out]) begin
          queue[out][count] <= pushed[1 - out];
          count = count + 1;
        end
        queue_count[out] <= count;
      end
    end
  end

  // Both reply queues leave room for the words that still arrive after ready falls.
  assign rx_in_ready = clear_done && (queue_count[1] < 2);
  assign tx_in_ready = clear_done && (queue_count[0] < 2);
  always_comb begin
    idle = !open_frame[0] && !open_frame[1] && (queue_count[0] == 0) && (queue_count[1] == 0)
           && !rep_valid[0] && !rep_valid[1];
    for (int i = 0; i < DECISION_DELAY; i++) begin
      if (late_valid[0][i] || late_valid[1][i]) idle = 1'b0;
    end
  end

  always_comb begin
    for (int d = 0; d < 2; d++) begin
      dec_valid[d]     = late_valid[d][DECISION_DELAY - 1];
      dec_action[d]    = late_action[d][DECISION_DELAY - 1];
      dec_seq_delta[d] = late_seq_delta[d][DECISION_DELAY - 1];
      dec_ack_delta[d] = late_ack_delta[d][DECISION_DELAY - 1];
      events[d]        = late_events[d][DECISION_DELAY - 1];
    end
  end

  assign rx_dec_valid      = dec_valid[0];
  assign rx_dec_action     = dec_action[0];
  assign rx_dec_tcp_offset = 7'd34;
  assign rx_dec_seq_delta  = dec_seq_delta[0];
  assign rx_dec_ack_delta  = dec_ack_delta[0];
  assign tx_dec_valid      = dec_valid[1];
  assign tx_dec_action     = dec_action[1];
  assign tx_dec_tcp_offset = 7'd34;
  assign tx_dec_seq_delta  = dec_seq_delta[1];
  assign tx_dec_ack_delta  = dec_ack_delta[1];
  assign rx_events         = events[0];
  assign tx_events         = events[1];

  assign rx_rep_valid  = rep_valid[0];
  assign rx_rep_data   = rep_data[0];
  assign rx_rep_keep   = rep_keep[0];
  assign rx_rep_last   = rep_last[0];
  assign rx_rep_port   = rep_port[0];
  assign rx_rep_frame  = rep_frame[0];
  assign rx_rep_behind = rep_behind[0];
  assign tx_rep_valid  = rep_valid[1];
  assign tx_rep_data   = rep_data[1];
  assign tx_rep_keep   = rep_keep[1];
  assign tx_rep_last   = rep_last[1];
  assign tx_rep_port   = rep_port[1];
  assign tx_rep_frame  = rep_frame[1];
  assign tx_rep_behind = rep_behind[1];

endmodule
