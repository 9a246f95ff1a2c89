// Pending-request table: NUM_WAYS single-port ways, insert, match over all ways, age sweep.
module pend_table
  import inspect_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // RX OPERATIONS
  input  logic        rx_op_valid,
  input  logic        rx_op_insert,        // 1 inserts a request, 0 looks up a response
  input  logic [8:0]  rx_op_session,
  input  logic [15:0] rx_op_key,
  input  logic [7:0]  rx_op_code,
  input  logic        rx_op_cip,
  output logic        rx_op_ready,
  output logic        rx_res_valid,        // one per operation, in order
  output logic        rx_res_hit,
  output logic [7:0]  rx_res_code,         // code stored with the hit entry
  output logic        rx_res_evict,        // an insert replaced a valid unanswered entry

  // TX OPERATIONS
  input  logic        tx_op_valid,
  input  logic        tx_op_insert,
  input  logic [8:0]  tx_op_session,
  input  logic [15:0] tx_op_key,
  input  logic [7:0]  tx_op_code,
  input  logic        tx_op_cip,
  output logic        tx_op_ready,
  output logic        tx_res_valid,
  output logic        tx_res_hit,
  output logic [7:0]  tx_res_code,
  output logic        tx_res_evict,

  // AGEING
  input  logic [23:0] age_tick,
  output logic        rx_expired,          // an entry of an rx request expired
  output logic        tx_expired,

  // CLEAR
  input  logic        clear_start,
  output logic        clear_done,

  // BIST ACCESS, BROADCAST TO EVERY WAY
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [NUM_WAYS*32-1:0] bist_rdata  // the ways' read registers
);

  localparam int W = NUM_WAYS;
  localparam logic [4:0] AGE_ANSWERED = 5'd31;
  localparam logic [4:0] AGE_EXPIRE   = 5'd30;
  localparam logic [23:0] PASS_MIN    = 24'd8192;

  // entry: valid, key, code, age, direction, protocol
  typedef struct packed {
    logic        valid;
    logic [15:0] key;
    logic [7:0]  code;
    logic [4:0]  age;
    logic        dir;                      // direction of the inserting request, 1 tx
    logic        cip;
  } entry_t;

  typedef enum logic [1:0] {
    KIND_LOOKUP = 2'd0,
    KIND_INSERT = 2'd1,
    KIND_SWEEP  = 2'd2
  } kind_t;

  typedef struct packed {
    logic        insert;
    logic [8:0]  session;
    logic [15:0] key;
    logic [7:0]  code;
    logic        cip;
    logic [2:0]  stamp;                    // arrival order across both directions
  } request_t;

  typedef struct packed {
    logic        valid;
    kind_t       kind;
    logic        dir;
    logic [8:0]  row;
    logic [15:0] key;
    logic [7:0]  code;
    logic        cip;
  } stage_t;

  // BIST INPUT REGISTERS
  // The BIST port reaches the macros one cycle late, so that functional access can stop
  // one cycle ahead of every change of the macros' BIST_EN.
  logic        bist_en_q;
  logic        bist_en_q2;
  logic        bist_men_q;
  logic        bist_wen_q;
  logic        bist_ren_q;
  logic [8:0]  bist_addr_q;
  logic [31:0] bist_din_q;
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

  // OPERATION QUEUES, TWO PER DIRECTION
  request_t   rx_queue [2];
  request_t   tx_queue [2];
  logic [1:0] rx_count;
  logic [1:0] tx_count;
  logic [2:0] arrival_count;
  logic [2:0] issue_count;
  logic       rx_accept;
  logic       tx_accept;
  logic       rx_take;
  logic       tx_take;
  logic       flush;

  assign flush       = clear_start || clear_active;
  assign rx_op_ready = (rx_count != 2'd2) && !clear_active && functional;
  assign tx_op_ready = (tx_count != 2'd2) && !clear_active && functional;
  assign rx_accept   = rx_op_valid && rx_op_ready;
  assign tx_accept   = tx_op_valid && tx_op_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rx_count      <= '0;
      tx_count      <= '0;
      arrival_count <= '0;
      rx_queue[0]   <= '0;
      rx_queue[1]   <= '0;
      tx_queue[0]   <= '0;
      tx_queue[1]   <= '0;
    end else if (flush) begin
      rx_count      <= '0;
      tx_count      <= '0;
      arrival_count <= '0;
    end else begin
      // rx
      if (rx_take) begin
        rx_queue[0] <= rx_queue[1];
      end
      if (rx_accept) begin
        rx_queue[1'(rx_count - {1'b0, rx_take})] <= '{rx_op_insert, rx_op_session, rx_op_key,
                                                  rx_op_code, rx_op_cip, arrival_count};
      end
      rx_count <= rx_count + {1'b0, rx_accept} - {1'b0, rx_take};

      // tx, after rx in the same cycle
      if (tx_take) begin
        tx_queue[0] <= tx_queue[1];
      end
      if (tx_accept) begin
        tx_queue[1'(tx_count - {1'b0, tx_take})] <= '{tx_op_insert, tx_op_session, tx_op_key,
                                                  tx_op_code, tx_op_cip,
                                                  arrival_count + {2'b0, rx_accept}};
      end
      tx_count <= tx_count + {1'b0, tx_accept} - {1'b0, tx_take};

      arrival_count <= arrival_count + {2'b0, rx_accept} + {2'b0, tx_accept};
    end
  end

  // SWEEP PACING
  logic [23:0] tick_count;
  logic [23:0] pass_period;
  logic        pass_start;
  logic        start_pending;
  logic        sweep_active;
  logic [8:0]  sweep_row;
  logic [3:0]  step_timer;
  logic        sweep_due;
  logic [1:0]  sweep_wait;
  logic        sweep_take;

  assign pass_period = (age_tick < PASS_MIN) ? PASS_MIN : age_tick;
  assign pass_start  = (tick_count >= pass_period - 24'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count    <= '0;
      start_pending <= 1'b0;
      sweep_active  <= 1'b0;
      sweep_row     <= '0;
      step_timer    <= '0;
      sweep_due     <= 1'b0;
      sweep_wait    <= '0;
    end else if (flush) begin
      tick_count    <= '0;
      start_pending <= 1'b0;
      sweep_active  <= 1'b0;
      sweep_row     <= '0;
      step_timer    <= '0;
      sweep_due     <= 1'b0;
      sweep_wait    <= '0;
    end else begin
      // pass timer
      tick_count <= pass_start ? 24'd0 : tick_count + 24'd1;
      if (pass_start && sweep_active) begin
        start_pending <= 1'b1;
      end

      // one step every 16 cycles at most
      if (sweep_take) begin
        sweep_due  <= 1'b0;
        sweep_wait <= '0;
        step_timer <= '0;
        sweep_row  <= sweep_row + 9'd1;
        if (sweep_row == 9'd511) begin
          sweep_active  <= start_pending;
          start_pending <= 1'b0;
        end
      end else begin
        if (sweep_due && sweep_wait != 2'd3) begin
          sweep_wait <= sweep_wait + 2'd1;
        end
        if (sweep_active && !sweep_due) begin
          step_timer <= step_timer + 4'd1;
          if (step_timer == 4'd15) begin
            sweep_due <= 1'b1;
          end
        end
        if (!sweep_active && (pass_start || start_pending)) begin
          sweep_active  <= 1'b1;
          start_pending <= 1'b0;
          sweep_row     <= '0;
          step_timer    <= '0;
        end
      end
    end
  end

  // ISSUE
  // No read issues while a way is written, nor behind an operation of the same row issued
  // in either of the last two cycles, whose write the forwarding could not reach.
  stage_t     s1;                          // macro outputs
  stage_t     s2;                          // read registers, compare
  stage_t     s3;                          // selection
  stage_t     s4;                          // write data and results
  logic       write_valid;                 // write register in use this cycle
  logic       rx_head;
  logic       tx_head;
  logic       sweep_first;
  logic       issue_ok;
  stage_t     issue;

  assign rx_head     = (rx_count != 2'd0) && (rx_queue[0].stamp == issue_count);
  assign tx_head     = (tx_count != 2'd0) && (tx_queue[0].stamp == issue_count);
  assign sweep_first = sweep_due && (sweep_wait == 2'd3);
  assign issue_ok    = functional && !clear_active && !write_valid;

  function automatic logic behind(input logic [8:0] row, input stage_t a, input stage_t b);
    return (a.valid && a.row == row) || (b.valid && b.row == row);
  endfunction

  always_comb begin
    rx_take    = 1'b0;
    tx_take    = 1'b0;
    sweep_take = 1'b0;
    issue      = '0;

    if (issue_ok) begin
      if (sweep_first) begin
        sweep_take = !behind(sweep_row, s1, s2);
      end else if (rx_head) begin
        rx_take = !behind(rx_queue[0].session, s1, s2);
      end else if (tx_head) begin
        tx_take = !behind(tx_queue[0].session, s1, s2);
      end else if (sweep_due) begin
        sweep_take = !behind(sweep_row, s1, s2);
      end
    end

    if (rx_take) begin
      issue.valid = 1'b1;
      issue.kind  = rx_queue[0].insert ? KIND_INSERT : KIND_LOOKUP;
      issue.dir   = 1'b0;
      issue.row   = rx_queue[0].session;
      issue.key   = rx_queue[0].key;
      issue.code  = rx_queue[0].code;
      issue.cip   = rx_queue[0].cip;
    end else if (tx_take) begin
      issue.valid = 1'b1;
      issue.kind  = tx_queue[0].insert ? KIND_INSERT : KIND_LOOKUP;
      issue.dir   = 1'b1;
      issue.row   = tx_queue[0].session;
      issue.key   = tx_queue[0].key;
      issue.code  = tx_queue[0].code;
      issue.cip   = tx_queue[0].cip;
    end else if (sweep_take) begin
      issue.valid = 1'b1;
      issue.kind  = KIND_SWEEP;
      issue.row   = sweep_row;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      issue_count <= '0;
    end else if (flush) begin
      issue_count <= '0;
    end else if (rx_take || tx_take) begin
      issue_count <= issue_count + 3'd1;
    end
  end

  // WAYS
  logic [W-1:0]  write_mask;
  logic [8:0]    write_row;
  entry_t        write_data [W];
  logic [W-1:0]  last_mask;
  logic [8:0]    last_row;
  entry_t        last_data [W];
  logic [31:0]   dout [W];
  entry_t        read_reg [W];
  logic          read_capture;

  for (genvar i = 0; i < W; i++) begin : u_way
    logic        men;
    logic        wen;
    logic [8:0]  addr;
    logic [31:0] din;

    assign wen  = clear_write || (write_valid && write_mask[i] && functional);
    assign men  = wen || issue.valid;
    assign addr = clear_active ? clear_row : (issue.valid ? issue.row : write_row);
    assign din  = clear_active ? 32'd0 : write_data[i];

    sram_1p_512x32 u_way (
      .clk       (clk),
      .men       (men),
      .wen       (wen),
      .ren       (issue.valid),
      .addr      (addr),
      .din       (din),
      .dout      (dout[i]),
      .bist_en   (bist_en_q),
      .bist_men  (bist_men_q),
      .bist_wen  (bist_wen_q),
      .bist_ren  (bist_ren_q),
      .bist_addr (bist_addr_q),
      .bist_din  (bist_din_q)
    );

    // read register at the macro, no logic in front of it
    always_ff @(posedge clk) begin
      if (read_capture) begin
        read_reg[i] <= dout[i];
      end
    end

    assign bist_rdata[i*32 +: 32] = read_reg[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_capture <= 1'b0;
    end else begin
      read_capture <= issue.valid || (bist_en_q && bist_men_q && bist_ren_q);
    end
  end

  // PIPELINE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s1 <= '0;
      s2 <= '0;
    end else if (flush) begin
      s1 <= '0;
      s2 <= '0;
    end else begin
      s1 <= issue;
      s2 <= s1;
    end
  end

  // COMPARE STAGE
  // Writes that the macros took after this operation's read are forwarded: last cycle's
  // write, then this cycle's.
  entry_t       merged [W];
  logic [W-1:0] match;                     // response hits a request of the other direction
  logic [W-1:0] same;                      // request of the same key, protocol and direction
  logic [W-1:0] free;
  logic [W-1:0] answered;
  logic [W/2-1:0] pair_right;              // right way of each pair is older
  logic         last_hits;
  logic         write_hits;

  assign last_hits  = (last_mask != '0) && (last_row == s2.row);
  assign write_hits = write_valid && (write_row == s2.row);

  always_comb begin
    for (int i = 0; i < W; i++) begin
      merged[i] = read_reg[i];
      if (last_hits && last_mask[i]) begin
        merged[i] = last_data[i];
      end
      if (write_hits && write_mask[i]) begin
        merged[i] = write_data[i];
      end

      match[i]    = merged[i].valid && (merged[i].key == s2.key) && (merged[i].cip == s2.cip)
                    && (merged[i].dir != s2.dir);
      same[i]     = merged[i].valid && (merged[i].key == s2.key) && (merged[i].cip == s2.cip)
                    && (merged[i].dir == s2.dir);
      free[i]     = !merged[i].valid;
      answered[i] = merged[i].valid && (merged[i].age == AGE_ANSWERED);
    end
    for (int p = 0; p < W / 2; p++) begin
      pair_right[p] = merged[2*p+1].age > merged[2*p].age;
    end
  end

  // SELECTION STAGE REGISTERS
  entry_t         c_entry [W];
  logic [W-1:0]   c_match;
  logic [W-1:0]   c_same;
  logic [W-1:0]   c_free;
  logic [W-1:0]   c_answered;
  logic [W/2-1:0] c_pair_right;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s3 <= '0;
    end else if (flush) begin
      s3 <= '0;
    end else begin
      s3 <= s2;
    end
  end

  always_ff @(posedge clk) begin
    c_match      <= match;
    c_same       <= same;
    c_free       <= free;
    c_answered   <= answered;
    c_pair_right <= pair_right;
    for (int i = 0; i < W; i++) begin
      c_entry[i] <= merged[i];
    end
  end

  // SELECTION STAGE
  // The oldest way is found over three stages: pairs in the compare stage, pairs of pairs
  // here, and the rest in the result stage.
  localparam int QUADS = (W + 3) / 4;

  logic [$clog2(W)-1:0] quad_way [QUADS];
  logic [4:0]           quad_age [QUADS];
  logic [$clog2(W)-1:0] hit_way;
  logic [$clog2(W)-1:0] same_way;
  logic [$clog2(W)-1:0] free_way;
  logic [$clog2(W)-1:0] answered_way;
  entry_t               aged [W];
  logic [W-1:0]         aged_change;
  logic [W-1:0]         expiring;

  function automatic logic [$clog2(W)-1:0] first_set(input logic [W-1:0] bits);
    first_set = '0;
    for (int i = W - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = i[$clog2(W)-1:0];
      end
    end
  endfunction

  always_comb begin
    logic [$clog2(W)-1:0] left;
    logic [$clog2(W)-1:0] right;

    for (int q = 0; q < QUADS; q++) begin
      left  = $clog2(W)'(4 * q) + $clog2(W)'(c_pair_right[2*q]);
      right = left;
      if (2 * q + 1 < W / 2) begin
        right = $clog2(W)'(4 * q + 2) + $clog2(W)'(c_pair_right[2*q+1]);
      end
      quad_way[q] = left;
      quad_age[q] = c_entry[left].age;
      if (c_entry[right].age > c_entry[left].age) begin
        quad_way[q] = right;
        quad_age[q] = c_entry[right].age;
      end
    end

    hit_way    = first_set(c_match);
    same_way     = first_set(c_same);
    free_way     = first_set(c_free);
    answered_way = first_set(c_answered);

    for (int i = 0; i < W; i++) begin
      aged[i]        = c_entry[i];
      aged_change[i] = c_entry[i].valid && (c_entry[i].age != AGE_ANSWERED);
      expiring[i]    = aged_change[i] && (c_entry[i].age == AGE_EXPIRE - 5'd1);
      aged[i].age    = c_entry[i].age + 5'd1;
      if (expiring[i]) begin
        aged[i] = '0;
      end
    end
  end

  // RESULT STAGE REGISTERS
  localparam logic CHOICE_FIXED  = 1'b0;
  localparam logic CHOICE_OLDEST = 1'b1;     // an insert evicts the oldest entry

  logic [$clog2(W)-1:0] r_way;
  logic                 r_choice;
  logic [$clog2(W)-1:0] r_quad_way [QUADS];
  logic [4:0]           r_quad_age [QUADS];
  logic                 r_hit;
  logic [W-1:0]         r_aged_change;
  logic [W-1:0]         r_expiring;
  logic [W-1:0]         r_expiring_dir;
  entry_t               r_aged [W];
  entry_t               r_entry;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      s4 <= '0;
    end else if (flush) begin
      s4 <= '0;
    end else begin
      s4 <= s3;
    end
  end

  always_ff @(posedge clk) begin
    r_hit    <= (s3.kind == KIND_LOOKUP) && (c_match != '0);
    r_choice <= CHOICE_OLDEST;
    r_way    <= hit_way;
    if (s3.kind == KIND_INSERT) begin
      if (c_same != '0) begin
        r_choice <= CHOICE_FIXED;
        r_way    <= same_way;
      end else if (c_free != '0) begin
        r_choice <= CHOICE_FIXED;
        r_way    <= free_way;
      end else if (c_answered != '0) begin
        r_choice <= CHOICE_FIXED;
        r_way    <= answered_way;
      end
    end else begin
      r_choice <= CHOICE_FIXED;
    end
    for (int q = 0; q < QUADS; q++) begin
      r_quad_way[q] <= quad_way[q];
      r_quad_age[q] <= quad_age[q];
    end
    r_entry       <= c_entry[hit_way];
    r_aged_change <= aged_change;
    r_expiring    <= expiring;
    for (int i = 0; i < W; i++) begin
      r_expiring_dir[i] <= c_entry[i].dir;
      r_aged[i]         <= aged[i];
    end
  end

  // RESULT STAGE: WRITE REGISTER AND RESULTS
  entry_t       new_entry;
  logic [W-1:0] next_mask;
  logic [3:0]   rx_expire_count;
  logic [3:0]   tx_expire_count;
  logic [3:0]   rx_expire_add;
  logic [3:0]   tx_expire_add;

  logic [$clog2(W)-1:0] victim;
  logic                 evict;

  always_comb begin
    logic [4:0] best_age;

    victim   = r_quad_way[0];
    best_age = r_quad_age[0];
    for (int q = 1; q < QUADS; q++) begin
      if (r_quad_age[q] > best_age) begin
        victim   = r_quad_way[q];
        best_age = r_quad_age[q];
      end
    end
    if (r_choice == CHOICE_FIXED) begin
      victim = r_way;
    end
    evict = (s4.kind == KIND_INSERT) && (r_choice == CHOICE_OLDEST);

    new_entry = '{1'b1, s4.key, s4.code, 5'd0, s4.dir, s4.cip};
    next_mask = '0;
    if (s4.valid) begin
      case (s4.kind)
        KIND_LOOKUP: next_mask = r_hit ? (W'(1) << r_way) : '0;
        KIND_INSERT: next_mask = W'(1) << victim;
        default:     next_mask = r_aged_change;
      endcase
    end

    rx_expire_add = '0;
    tx_expire_add = '0;
    for (int i = 0; i < W; i++) begin
      if (s4.valid && s4.kind == KIND_SWEEP && r_expiring[i]) begin
        if (r_expiring_dir[i]) begin
          tx_expire_add = tx_expire_add + 4'd1;
        end else begin
          rx_expire_add = rx_expire_add + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid     <= 1'b0;
      write_mask      <= '0;
      write_row       <= '0;
      last_mask       <= '0;
      last_row        <= '0;
      rx_res_valid    <= 1'b0;
      tx_res_valid    <= 1'b0;
      rx_res_hit      <= 1'b0;
      tx_res_hit      <= 1'b0;
      rx_res_code     <= '0;
      tx_res_code     <= '0;
      rx_res_evict    <= 1'b0;
      tx_res_evict    <= 1'b0;
      rx_expire_count <= '0;
      tx_expire_count <= '0;
      rx_expired      <= 1'b0;
      tx_expired      <= 1'b0;
    end else begin
      // write register, and the write of the last cycle for forwarding
      write_valid <= (next_mask != '0) && !flush;
      write_mask  <= flush ? '0 : next_mask;
      write_row   <= s4.row;
      last_mask   <= (write_valid && !flush) ? write_mask : '0;
      last_row    <= write_row;

      // results
      rx_res_valid <= s4.valid && (s4.kind != KIND_SWEEP) && !s4.dir && !flush;
      tx_res_valid <= s4.valid && (s4.kind != KIND_SWEEP) && s4.dir && !flush;
      rx_res_hit   <= r_hit;
      tx_res_hit   <= r_hit;
      rx_res_code  <= r_hit ? r_entry.code : 8'd0;
      tx_res_code  <= r_hit ? r_entry.code : 8'd0;
      rx_res_evict <= evict;
      tx_res_evict <= evict;

      // expiry pulses, one per entry, credited to the inserting direction
      rx_expire_count <= rx_expire_count + rx_expire_add - {3'd0, rx_expire_count != 4'd0};
      tx_expire_count <= tx_expire_count + tx_expire_add - {3'd0, tx_expire_count != 4'd0};
      rx_expired      <= rx_expire_count != 4'd0;
      tx_expired      <= tx_expire_count != 4'd0;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < W; i++) begin
      last_data[i] <= write_data[i];
      case (s4.kind)
        KIND_LOOKUP: begin
          write_data[i]     <= r_entry;
          write_data[i].age <= AGE_ANSWERED;
        end
        KIND_INSERT: write_data[i] <= new_entry;
        default:     write_data[i] <= r_aged[i];
      endcase
    end
  end

endmodule
