// Exception reply builder of one output direction: two reply slots, checksums and word stream.
module exc_builder
  import inspect_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // RESERVATION, FROM THE POLICY OF THE REQUESTS' DIRECTION
  output logic        slot_free,
  output logic        free_slot,            // slot that the next reservation takes
  input  logic        reserve,
  input  header_t     reserve_hdr,          // the request's header, valid with reserve

  // COMMIT
  input  logic        commit_valid,
  input  logic        commit_slot,
  input  logic        commit_send,          // 0 releases the slot
  input  logic [31:0] commit_seq,
  input  logic [31:0] commit_ack,
  input  logic [31:0] commit_conn_id,
  input  logic [4:0]  commit_mark,          // decision index of the last frame that the reply follows
  input  logic        commit_hold,          // the reply waits for the other direction's pass 2

  // HELD REPLIES
  input  logic        hold_waits,           // the requests' direction still waits for that pass
  input  logic        hold_learn_valid,     // learn of the reply's own direction, the waited-for frame's
  input  logic [31:0] hold_learn_id,

  // FRAME ORDER OF THE OUTPUT DIRECTION
  input  logic [4:0]  order_count,

  // CONFIGURATION, TAKEN ONCE FOR EACH REPLY AT ITS RESERVATION
  input  logic [7:0]  cfg_mb_exc_code,
  input  logic [7:0]  cfg_cip_status,
  input  logic [15:0] cfg_tcp_window,

  // REPLY WORDS
  output logic        rep_valid,
  output logic [31:0] rep_data,
  output logic [3:0]  rep_keep,
  output logic        rep_last,
  output logic [1:0]  rep_port,
  output logic [3:0]  rep_frame,
  output logic [4:0]  rep_behind,           // with the first word: decisions made after the marked frame
  input  logic        rep_ready,            // as registered at the partition input
  output logic        idle
);

  localparam logic [1:0] TYPE_MODBUS      = 2'd0;
  localparam logic [1:0] TYPE_UNCONNECTED = 2'd1;
  localparam logic [1:0] TYPE_CONNECTED   = 2'd2;

  // SLOT STORAGE
  logic [1:0]  busy;
  logic [1:0]  committed;
  logic [1:0]  held;                         // committed, waits for the other direction's pass 2
  logic [1:0]  summed;
  logic        older;                        // slot reserved first among the busy ones
  logic [1:0]  slot_type    [2];
  logic        slot_vlan    [2];
  logic [15:0] slot_tci     [2];
  logic [47:0] slot_mac_dst [2];
  logic [47:0] slot_mac_src [2];
  logic [31:0] slot_ip_src  [2];
  logic [31:0] slot_ip_dst  [2];
  logic [15:0] slot_sport   [2];
  logic [15:0] slot_dport   [2];
  logic [15:0] slot_key     [2];             // Modbus transaction ID
  logic [7:0]  slot_unit    [2];
  logic [7:0]  slot_code    [2];
  logic [15:0] slot_command [2];
  logic [31:0] slot_handle  [2];             // encapsulation session handle
  logic [63:0] slot_context [2];
  logic [15:0] slot_count   [2];             // connected sequence count
  logic [1:0]  slot_port    [2];
  logic [3:0]  slot_frame   [2];
  logic [31:0] slot_seq     [2];
  logic [31:0] slot_ack     [2];
  logic [31:0] slot_conn_id [2];
  logic [7:0]  slot_status  [2];             // MB_EXC_CODE or CIP_STATUS
  logic [15:0] slot_window  [2];
  logic [15:0] slot_ip_sum  [2];
  logic [15:0] slot_tcp_sum [2];
  logic [4:0]  slot_mark    [2];
  logic [1:0]  slot_far;                     // sixteen decisions or more after the marked frame
  logic [4:0]  decision_count;               // order_count of the last cycle

  assign slot_free = !busy[0] || !busy[1];
  assign free_slot = busy[0];

  // SLOT CONTROL
  logic        send_done;                    // last word of the sending slot leaves
  logic        send_slot;
  logic        sum_store;
  logic        engine_slot;
  logic        release_now;

  assign release_now = commit_valid && !commit_send;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy      <= '0;
      committed <= '0;
      held      <= '0;
      summed    <= '0;
      older     <= 1'b0;
    end else begin
      if (!hold_waits) begin
        held <= '0;
      end

      if (reserve) begin
        busy[free_slot]      <= 1'b1;
        committed[free_slot] <= 1'b0;
        summed[free_slot]    <= 1'b0;
        if (!busy[0] && !busy[1]) begin
          older <= free_slot;
        end
      end

      if (commit_valid && commit_send) begin
        committed[commit_slot] <= 1'b1;
        held[commit_slot]      <= commit_hold && hold_waits;
      end

      if (sum_store) begin
        summed[engine_slot] <= 1'b1;
      end

      if (release_now) begin
        busy[commit_slot] <= 1'b0;
        if (commit_slot == older) begin
          older <= !older;
        end
      end

      if (send_done) begin
        busy[send_slot] <= 1'b0;
        older           <= !send_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reserve) begin
      if (reserve_hdr.proto != PROTO_CIP) begin
        slot_type[free_slot] <= TYPE_MODBUS;
      end else if (reserve_hdr.connected) begin
        slot_type[free_slot] <= TYPE_CONNECTED;
      end else begin
        slot_type[free_slot] <= TYPE_UNCONNECTED;
      end
      slot_vlan[free_slot]    <= reserve_hdr.vlan;
      slot_tci[free_slot]     <= reserve_hdr.vlan_tci;
      slot_mac_dst[free_slot] <= reserve_hdr.eth_src;
      slot_mac_src[free_slot] <= reserve_hdr.eth_dst;
      slot_ip_src[free_slot]  <= reserve_hdr.ip_dst;
      slot_ip_dst[free_slot]  <= reserve_hdr.ip_src;
      slot_sport[free_slot]   <= reserve_hdr.tcp_dst;
      slot_dport[free_slot]   <= reserve_hdr.tcp_src;
      slot_key[free_slot]     <= reserve_hdr.key;
      slot_unit[free_slot]    <= reserve_hdr.unit_id;
      slot_code[free_slot]    <= reserve_hdr.code;
      slot_command[free_slot] <= reserve_hdr.encap_command;
      slot_handle[free_slot]  <= reserve_hdr.encap_session;
      slot_context[free_slot] <= reserve_hdr.sender_context;
      slot_count[free_slot]   <= reserve_hdr.sequence_count;
      slot_port[free_slot]    <= reserve_hdr.port;
      slot_frame[free_slot]   <= reserve_hdr.frame;
      slot_status[free_slot]  <= (reserve_hdr.proto == PROTO_CIP) ? cfg_cip_status : cfg_mb_exc_code;
      slot_window[free_slot]  <= cfg_tcp_window;
    end

    if (commit_valid && commit_send) begin
      slot_seq[commit_slot]     <= commit_seq;
      slot_ack[commit_slot]     <= commit_ack;
      slot_conn_id[commit_slot] <= commit_conn_id;
      slot_mark[commit_slot]    <= commit_mark;
    end

    // Only the waited-for frame of the request's session can end in the other direction while a
    // reply is held, so its learn is the session's.
    for (int s = 0; s < 2; s++) begin
      if (hold_learn_valid && hold_waits
          && (held[s] || (commit_valid && commit_send && commit_hold && (commit_slot == 1'(s))))) begin
        slot_conn_id[s] <= hold_learn_id;
      end
    end
  end

  // FRAME ORDER
  // The first word waits until the marked frame is decided. Sixteen later decisions mean that the
  // marked frame has left the hold buffer, which holds 16 frames, so the count stops there
  // before it can wrap.
  logic [4:0] decided_after [2];
  logic [1:0] mark_decided;
  logic [4:0] behind_now;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      decided_after[s] = decision_count - slot_mark[s];
      mark_decided[s]  = slot_far[s] || (decided_after[s] != 5'h1F);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_count <= '0;
      slot_far       <= '0;
    end else begin
      decision_count <= order_count;
      for (int s = 0; s < 2; s++) begin
        if (commit_valid && commit_send && (commit_slot == 1'(s))) begin
          slot_far[s] <= 1'b0;
        end else if (decided_after[s][4] && (decided_after[s] != 5'h1F)) begin
          slot_far[s] <= 1'b1;
        end
      end
    end
  end

  // CHECKSUM ENGINE
  // The engine sums the reply's 32-bit chunks one per cycle into wide accumulators, so a fold
  // at the end gives the one's complement sums. Chunks known at reservation go first, so that
  // it waits at the sequence number only until the commit.
  localparam logic [3:0] STEP_SEQ  = 4'd11;
  localparam logic [3:0] STEP_LAST = 4'd13;

  typedef enum logic [2:0] {
    ENGINE_IDLE,
    ENGINE_TERMS,
    ENGINE_DRAIN,
    ENGINE_FOLD1,
    ENGINE_FOLD2,
    ENGINE_FOLD3,
    ENGINE_STORE
  } engine_state_t;

  engine_state_t engine_state;
  logic [3:0]    engine_step;
  logic          engine_pick;
  logic          engine_start;
  logic          engine_advance;
  logic          engine_abort;
  logic [31:0]   tcp_term;
  logic [31:0]   ip_term;
  logic [31:0]   tcp_term_q;
  logic [31:0]   ip_term_q;
  logic          term_valid;
  logic [35:0]   tcp_acc;
  logic [35:0]   ip_acc;

  // oldest slot that still needs its sums
  always_comb begin
    if (busy[older] && !summed[older]) begin
      engine_pick = older;
    end else begin
      engine_pick = !older;
    end
  end

  // A slot whose release arrives now is not started, since engine_abort covers only a running engine.
  assign engine_start   = (engine_state == ENGINE_IDLE) && busy[engine_pick] && !summed[engine_pick] && !reserve
                          && !(release_now && (commit_slot == engine_pick));
  assign engine_advance = (engine_state == ENGINE_TERMS)
                          && ((engine_step != STEP_SEQ) || (committed[engine_slot] && !held[engine_slot]));
  assign engine_abort   = (engine_state != ENGINE_IDLE) && release_now && (commit_slot == engine_slot);
  assign sum_store      = (engine_state == ENGINE_STORE) && !engine_abort;

  // chunks of the slot under work
  logic [1:0]  term_type;
  logic [7:0]  term_service;
  logic [31:0] tcp_constant;
  logic [31:0] ip_constant;

  assign term_type    = slot_type[engine_slot];
  assign term_service = slot_code[engine_slot] | 8'h80;

  // Pseudo-header protocol and TCP length, plus the constant CPF words of each reply type. The
  // two item headers of a connected reply carry out of 32 bits, and that carry is added back as
  // 1, because 2^32 is 1 modulo 0xFFFF.
  always_comb begin
    case (term_type)
      TYPE_UNCONNECTED: begin
        tcp_constant = 32'd6 + 32'd64 + 32'h0000_0200 + 32'hB200_0400;
        ip_constant  = 32'h4500 + 32'd84 + 32'h4000 + 32'h4006;
      end
      TYPE_CONNECTED: begin
        tcp_constant = 32'd6 + 32'd70 + 32'h0000_0200 + 32'h5200_0A00 + 32'd1;
        ip_constant  = 32'h4500 + 32'd90 + 32'h4000 + 32'h4006;
      end
      default: begin
        tcp_constant = 32'd6 + 32'd29;
        ip_constant  = 32'h4500 + 32'd49 + 32'h4000 + 32'h4006;
      end
    endcase
  end

  always_comb begin
    tcp_term = 32'd0;
    ip_term  = 32'd0;
    case (engine_step)
      4'd0: begin
        tcp_term = slot_ip_src[engine_slot];
        ip_term  = slot_ip_src[engine_slot];
      end
      4'd1: begin
        tcp_term = slot_ip_dst[engine_slot];
        ip_term  = slot_ip_dst[engine_slot];
      end
      4'd2: begin
        tcp_term = {slot_sport[engine_slot], slot_dport[engine_slot]};
        ip_term  = ip_constant;
      end
      4'd3: tcp_term = {16'h5018, slot_window[engine_slot]};
      4'd4: tcp_term = tcp_constant;
      4'd5: begin
        if (term_type == TYPE_MODBUS) begin
          tcp_term = {slot_key[engine_slot], 16'h0000};
        end else if (term_type == TYPE_CONNECTED) begin
          tcp_term = {byte_swap16(slot_command[engine_slot]), 16'h1A00};
        end else begin
          tcp_term = {byte_swap16(slot_command[engine_slot]), 16'h1400};
        end
      end
      4'd6: begin
        if (term_type == TYPE_MODBUS) begin
          tcp_term = {16'h0003, slot_unit[engine_slot], term_service};
        end else begin
          tcp_term = byte_swap32(slot_handle[engine_slot]);
        end
      end
      4'd7: begin
        if (term_type == TYPE_MODBUS) begin
          tcp_term = {slot_status[engine_slot], 24'h000000};
        end else begin
          tcp_term = byte_swap32(slot_context[engine_slot][31:0]);
        end
      end
      4'd8: begin
        if (term_type != TYPE_MODBUS) begin
          tcp_term = byte_swap32(slot_context[engine_slot][63:32]);
        end
      end
      4'd9: begin
        if (term_type == TYPE_UNCONNECTED) begin
          tcp_term = {term_service, 8'h00, slot_status[engine_slot], 8'h00};
        end else if (term_type == TYPE_CONNECTED) begin
          tcp_term = {byte_swap16(slot_count[engine_slot]), term_service, 8'h00};
        end
      end
      4'd10: begin
        if (term_type == TYPE_CONNECTED) begin
          tcp_term = {slot_status[engine_slot], 24'h000000};
        end
      end
      4'd11: tcp_term = slot_seq[engine_slot];
      4'd12: tcp_term = slot_ack[engine_slot];
      4'd13: begin
        if (term_type == TYPE_CONNECTED) begin
          tcp_term = byte_swap32(slot_conn_id[engine_slot]);
        end
      end
      default: begin
      end
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      engine_state <= ENGINE_IDLE;
      term_valid   <= 1'b0;
    end else begin
      term_valid <= engine_advance && !engine_abort;
      if (engine_abort) begin
        engine_state <= ENGINE_IDLE;
      end else begin
        case (engine_state)
          ENGINE_IDLE: begin
            if (engine_start) begin
              engine_state <= ENGINE_TERMS;
            end
          end
          ENGINE_TERMS: begin
            if (engine_advance && (engine_step == STEP_LAST)) begin
              engine_state <= ENGINE_DRAIN;
            end
          end
          ENGINE_DRAIN: engine_state <= ENGINE_FOLD1;
          ENGINE_FOLD1: engine_state <= ENGINE_FOLD2;
          ENGINE_FOLD2: engine_state <= ENGINE_FOLD3;
          ENGINE_FOLD3: engine_state <= ENGINE_STORE;
          default:      engine_state <= ENGINE_IDLE;
        endcase
      end
    end
  end

  always_ff @(posedge clk) begin
    if (engine_start) begin
      engine_slot <= engine_pick;
      engine_step <= 4'd0;
    end else if (engine_advance) begin
      engine_step <= engine_step + 4'd1;
    end

    tcp_term_q <= tcp_term;
    ip_term_q  <= ip_term;

    case (engine_state)
      ENGINE_IDLE: begin
        tcp_acc <= '0;
        ip_acc  <= '0;
      end
      ENGINE_FOLD1: begin
        tcp_acc <= {20'd0, tcp_acc[15:0]} + {20'd0, tcp_acc[31:16]} + {32'd0, tcp_acc[35:32]};
        ip_acc  <= {20'd0, ip_acc[15:0]} + {20'd0, ip_acc[31:16]} + {32'd0, ip_acc[35:32]};
      end
      ENGINE_FOLD2, ENGINE_FOLD3: begin
        tcp_acc <= {20'd0, tcp_acc[15:0]} + {34'd0, tcp_acc[17:16]};
        ip_acc  <= {20'd0, ip_acc[15:0]} + {34'd0, ip_acc[17:16]};
      end
      default: begin
        if (term_valid) begin
          tcp_acc <= tcp_acc + {4'd0, tcp_term_q};
          ip_acc  <= ip_acc + {4'd0, ip_term_q};
        end
      end
    endcase

    if (sum_store) begin
      slot_tcp_sum[engine_slot] <= ~tcp_acc[15:0];
      slot_ip_sum[engine_slot]  <= ~ip_acc[15:0];
    end
  end

  // WORD STREAM
  // The oldest slot is sent once its sums are stored. A VLAN tag adds exactly one word after
  // the addresses, so the tagged layout is the plain one shifted by a word from word 4 on.
  logic        sending;
  logic [4:0]  word;
  logic [4:0]  last_word;
  logic [4:0]  base_word;
  logic [31:0] word_data;
  logic [3:0]  last_keep;
  logic        send_step;

  assign send_slot = older;
  assign sending   = busy[older] && summed[older] && ((word != 5'd0) || mark_decided[older]);
  assign send_step = sending && rep_ready;
  assign send_done = send_step && (word == last_word);

  always_comb begin
    case (slot_type[send_slot])
      TYPE_UNCONNECTED: begin
        last_word = 5'd24;
        last_keep = 4'b0011;
      end
      TYPE_CONNECTED: begin
        last_word = 5'd25;
        last_keep = 4'b1111;
      end
      default: begin
        last_word = 5'd15;
        last_keep = 4'b0111;
      end
    endcase
    if (slot_vlan[send_slot]) begin
      last_word = last_word + 5'd1;
    end
  end

  always_comb begin
    if (slot_vlan[send_slot] && (word > 5'd3)) begin
      base_word = word - 5'd1;
    end else begin
      base_word = word;
    end
  end

  // fields of the sending slot
  logic [1:0]  out_type;
  logic [47:0] out_mac_dst;
  logic [47:0] out_mac_src;
  logic [31:0] out_ip_src;
  logic [31:0] out_ip_dst;
  logic [15:0] out_sport;
  logic [15:0] out_dport;
  logic [31:0] out_seq;
  logic [31:0] out_ack;
  logic [15:0] out_ip_sum;
  logic [15:0] out_tcp_sum;
  logic [15:0] out_key;
  logic [15:0] out_command;
  logic [31:0] out_handle;
  logic [63:0] out_context;
  logic [15:0] out_count;
  logic [31:0] out_conn_id;
  logic [7:0]  out_service;
  logic [7:0]  out_status;
  logic [15:0] out_window;
  logic [7:0]  out_total;
  logic [7:0]  out_encap_len;

  assign out_type      = slot_type[send_slot];
  assign out_mac_dst   = slot_mac_dst[send_slot];
  assign out_mac_src   = slot_mac_src[send_slot];
  assign out_ip_src    = slot_ip_src[send_slot];
  assign out_ip_dst    = slot_ip_dst[send_slot];
  assign out_sport     = slot_sport[send_slot];
  assign out_dport     = slot_dport[send_slot];
  assign out_seq       = slot_seq[send_slot];
  assign out_ack       = slot_ack[send_slot];
  assign out_ip_sum    = slot_ip_sum[send_slot];
  assign out_tcp_sum   = slot_tcp_sum[send_slot];
  assign out_key       = slot_key[send_slot];
  assign out_command   = slot_command[send_slot];
  assign out_handle    = slot_handle[send_slot];
  assign out_context   = slot_context[send_slot];
  assign out_count     = slot_count[send_slot];
  assign out_conn_id   = slot_conn_id[send_slot];
  assign out_service   = slot_code[send_slot] | 8'h80;
  assign out_status    = slot_status[send_slot];
  assign out_window    = slot_window[send_slot];

  always_comb begin
    case (out_type)
      TYPE_UNCONNECTED: begin
        out_total     = 8'd84;
        out_encap_len = 8'd20;
      end
      TYPE_CONNECTED: begin
        out_total     = 8'd90;
        out_encap_len = 8'd26;
      end
      default: begin
        out_total     = 8'd49;
        out_encap_len = 8'd0;
      end
    endcase
  end

  // bytes in wire order, the first in bits 7:0
  always_comb begin
    word_data = 32'd0;
    if (slot_vlan[send_slot] && (word == 5'd3)) begin
      word_data = bytes4(8'h81, 8'h00, slot_tci[send_slot][15:8], slot_tci[send_slot][7:0]);
    end else begin
      case (base_word)
        5'd0:  word_data = bytes4(out_mac_dst[47:40], out_mac_dst[39:32], out_mac_dst[31:24], out_mac_dst[23:16]);
        5'd1:  word_data = bytes4(out_mac_dst[15:8], out_mac_dst[7:0], out_mac_src[47:40], out_mac_src[39:32]);
        5'd2:  word_data = bytes4(out_mac_src[31:24], out_mac_src[23:16], out_mac_src[15:8], out_mac_src[7:0]);
        5'd3:  word_data = bytes4(8'h08, 8'h00, 8'h45, 8'h00);
        5'd4:  word_data = bytes4(8'h00, out_total, 8'h00, 8'h00);
        5'd5:  word_data = bytes4(8'h40, 8'h00, 8'h40, 8'h06);
        5'd6:  word_data = bytes4(out_ip_sum[15:8], out_ip_sum[7:0], out_ip_src[31:24], out_ip_src[23:16]);
        5'd7:  word_data = bytes4(out_ip_src[15:8], out_ip_src[7:0], out_ip_dst[31:24], out_ip_dst[23:16]);
        5'd8:  word_data = bytes4(out_ip_dst[15:8], out_ip_dst[7:0], out_sport[15:8], out_sport[7:0]);
        5'd9:  word_data = bytes4(out_dport[15:8], out_dport[7:0], out_seq[31:24], out_seq[23:16]);
        5'd10: word_data = bytes4(out_seq[15:8], out_seq[7:0], out_ack[31:24], out_ack[23:16]);
        5'd11: word_data = bytes4(out_ack[15:8], out_ack[7:0], 8'h50, 8'h18);
        5'd12: word_data = bytes4(out_window[15:8], out_window[7:0], out_tcp_sum[15:8], out_tcp_sum[7:0]);
        5'd13: begin
          if (out_type == TYPE_MODBUS) begin
            word_data = bytes4(8'h00, 8'h00, out_key[15:8], out_key[7:0]);
          end else begin
            word_data = bytes4(8'h00, 8'h00, out_command[7:0], out_command[15:8]);
          end
        end
        5'd14: begin
          if (out_type == TYPE_MODBUS) begin
            word_data = bytes4(8'h00, 8'h00, 8'h00, 8'h03);
          end else begin
            word_data = bytes4(out_encap_len, 8'h00, out_handle[7:0], out_handle[15:8]);
          end
        end
        5'd15: begin
          if (out_type == TYPE_MODBUS) begin
            word_data = bytes4(slot_unit[send_slot], out_service, out_status, 8'h00);
          end else begin
            word_data = bytes4(out_handle[23:16], out_handle[31:24], 8'h00, 8'h00);
          end
        end
        5'd16: word_data = bytes4(8'h00, 8'h00, out_context[7:0], out_context[15:8]);
        5'd17: word_data = bytes4(out_context[23:16], out_context[31:24], out_context[39:32], out_context[47:40]);
        5'd18: word_data = bytes4(out_context[55:48], out_context[63:56], 8'h00, 8'h00);
        5'd21: begin
          if (out_type == TYPE_CONNECTED) begin
            word_data = bytes4(8'h02, 8'h00, 8'hA1, 8'h00);
          end else begin
            word_data = bytes4(8'h02, 8'h00, 8'h00, 8'h00);
          end
        end
        5'd22: begin
          if (out_type == TYPE_CONNECTED) begin
            word_data = bytes4(8'h04, 8'h00, out_conn_id[7:0], out_conn_id[15:8]);
          end else begin
            word_data = bytes4(8'h00, 8'h00, 8'hB2, 8'h00);
          end
        end
        5'd23: begin
          if (out_type == TYPE_CONNECTED) begin
            word_data = bytes4(out_conn_id[23:16], out_conn_id[31:24], 8'hB1, 8'h00);
          end else begin
            word_data = bytes4(8'h04, 8'h00, out_service, 8'h00);
          end
        end
        5'd24: begin
          if (out_type == TYPE_CONNECTED) begin
            word_data = bytes4(8'h06, 8'h00, out_count[7:0], out_count[15:8]);
          end else begin
            word_data = bytes4(out_status, 8'h00, 8'h00, 8'h00);
          end
        end
        5'd25: word_data = bytes4(out_service, 8'h00, out_status, 8'h00);
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word      <= '0;
      rep_valid <= 1'b0;
    end else begin
      rep_valid <= send_step;
      if (send_done) begin
        word <= '0;
      end else if (send_step) begin
        word <= word + 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (send_step) begin
      rep_data   <= word_data;
      rep_last   <= (word == last_word);
      rep_keep   <= (word == last_word) ? last_keep : 4'b1111;
      rep_port   <= slot_port[send_slot];
      rep_frame  <= slot_frame[send_slot];
      rep_behind <= behind_now;
    end
  end

  // Decisions of this cycle are counted, since they reach the egress with this word.
  always_comb begin
    logic [4:0] after_mark;
    after_mark = order_count - slot_mark[send_slot];
    if (slot_far[send_slot] || after_mark[4]) begin
      behind_now = 5'd16;
    end else begin
      behind_now = after_mark;
    end
  end

  assign idle = !busy[0] && !busy[1] && !rep_valid;

  // HELPERS
  function automatic logic [31:0] bytes4(input logic [7:0] b0, input logic [7:0] b1, input logic [7:0] b2, input logic [7:0] b3);
    return {b3, b2, b1, b0};
  endfunction

  function automatic logic [15:0] byte_swap16(input logic [15:0] value);
    return {value[7:0], value[15:8]};
  endfunction

  function automatic logic [31:0] byte_swap32(input logic [31:0] value);
    return {value[7:0], value[15:8], value[23:16], value[31:24]};
  endfunction

endmodule
