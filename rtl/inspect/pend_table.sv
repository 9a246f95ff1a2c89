// Pending-request table: NUM_WAYS single-port ways, insert, match over all ways, age sweep.
module pend_table
  import inspect_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // RX OPERATIONS
  input  logic        rx_op_valid,
  input  logic        rx_op_insert,        // 1 inserts a request, 0 looks up a response
  input  logic        rx_op_answer,        // with insert 0, marks the entry of a forwarded response answered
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
  input  logic        tx_op_answer,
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
    KIND_SWEEP  = 2'd2,
    KIND_ANSWER = 2'd3
  } kind_t;

  typedef struct packed {
    logic        dir;
    logic        insert;
    logic        answer;
    logic [8:0]  session;
    logic [15:0] key;
    logic [7:0]  code;
    logic        cip;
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

  // OPERATION QUEUE
  // Both directions share one queue in arrival order, rx ahead of tx within a cycle. Every
  // operation issues from the queue, at the earliest in the cycle after it arrives, so that the
  // policy's decision logic does not reach the macros' address pins.
  localparam int DEPTH = 4;

  request_t   queue [DEPTH];
  logic [2:0] count;
  request_t   next_queue [DEPTH];
  logic [2:0] next_count;
  request_t   rx_request;
  request_t   tx_request;
  request_t   oldest;
  logic       rx_accept;
  logic       tx_accept;
  logic       waiting;
  logic       op_take;
  logic       flush;

  assign flush       = clear_start || clear_active;
  assign rx_op_ready = (count <= 3'(DEPTH - 2)) && !clear_active && functional;
  assign tx_op_ready = (count <= 3'(DEPTH - 2)) && !clear_active && functional;
  assign rx_accept   = rx_op_valid && rx_op_ready;
  assign tx_accept   = tx_op_valid && tx_op_ready;
  assign rx_request  = '{1'b0, rx_op_insert, rx_op_answer, rx_op_session, rx_op_key, rx_op_code, rx_op_cip};
  assign tx_request  = '{1'b1, tx_op_insert, tx_op_answer, tx_op_session, tx_op_key, tx_op_code, tx_op_cip};
  assign waiting     = count != 3'd0;
  assign oldest      = queue[0];

  always_comb begin
    request_t   line [DEPTH + 2];
    logic [2:0] size;

    for (int i = 0; i < DEPTH; i++) begin
      line[i] = queue[i];
    end
    line[DEPTH]     = '0;
    line[DEPTH + 1] = '0;
    size = count;
    if (rx_accept) begin
      line[size] = rx_request;
      size       = size + 3'd1;
    end
    if (tx_accept) begin
      line[size] = tx_request;
      size       = size + 3'd1;
    end
    for (int i = 0; i < DEPTH; i++) begin
      next_queue[i] = op_take ? line[i + 1] : line[i];
    end
    next_count = size - {2'd0, op_take};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count <= '0;
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= '0;
      end
    end else if (flush) begin
      count <= '0;
    end else begin
      count <= next_count;
      for (int i = 0; i < DEPTH; i++) begin
        queue[i] <= next_queue[i];
      end
    end
  end

  // SWEEP PACING
  // A step may issue 16 cycles after the previous one at the earliest, and only in a cycle
  // with no operation waiting, unless it has already waited three cycles.
  logic [23:0] tick_count;
  logic [23:0] pass_period;
  logic        pass_start;
  logic        start_pending;
  logic        sweep_active;
  logic [8:0]  sweep_row;
  logic [3:0]  step_gap;
  logic        sweep_due;
  logic [1:0]  sweep_wait;
  logic        sweep_first;
  logic        sweep_take;

  assign pass_period = (age_tick < PASS_MIN) ? PASS_MIN : age_tick;
  assign pass_start  = (tick_count >= pass_period - 24'd1);
  assign sweep_due   = sweep_active && (step_gap == 4'd0);
  assign sweep_first = sweep_due && (sweep_wait == 2'd3);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tick_count    <= '0;
      start_pending <= 1'b0;
      sweep_active  <= 1'b0;
      sweep_row     <= '0;
      step_gap      <= '0;
      sweep_wait    <= '0;
    end else if (flush) begin
      tick_count    <= '0;
      start_pending <= 1'b0;
      sweep_active  <= 1'b0;
      sweep_row     <= '0;
      step_gap      <= '0;
      sweep_wait    <= '0;
    end else begin
      tick_count <= pass_start ? 24'd0 : tick_count + 24'd1;

      if (step_gap != 4'd0) begin
        step_gap <= step_gap - 4'd1;
      end

      if (sweep_take) begin
        step_gap   <= 4'd15;
        sweep_wait <= '0;
        sweep_row  <= sweep_row + 9'd1;
      end else if (sweep_due && (sweep_wait != 2'd3)) begin
        sweep_wait <= sweep_wait + 2'd1;
      end

      // pass start and end; a start that falls inside a pass waits for its end
      if (sweep_take && (sweep_row == 9'd511)) begin
        sweep_active  <= start_pending || pass_start;
        start_pending <= 1'b0;
      end else if (pass_start) begin
        if (sweep_active) begin
          start_pending <= 1'b1;
        end else begin
          sweep_active <= 1'b1;
          sweep_row    <= '0;
        end
      end
    end
  end

  // ISSUE (T0)
  // Reads never wait for writes: the write buffer is written in cycles without a read. A read
  // issues only while the buffer and the operations in T1 and T2 together hold at most one
  // write, so the two-entry buffer never overflows.
  stage_t     t1;                          // macro outputs
  stage_t     t2;                          // read registers, compare and selection
  stage_t     issue;
  logic [1:0] buffer_count;
  logic       issue_ok;

  assign issue_ok = functional && !clear_active
                    && ({1'b0, buffer_count} + {2'd0, t1.valid} + {2'd0, t2.valid} <= 3'd1);

  always_comb begin
    op_take    = 1'b0;
    sweep_take = 1'b0;
    issue      = '0;

    if (issue_ok) begin
      if (sweep_first || (sweep_due && !waiting)) begin
        sweep_take = 1'b1;
      end else if (waiting) begin
        op_take = 1'b1;
      end
    end

    if (op_take) begin
      issue.valid = 1'b1;
      issue.kind  = oldest.insert ? KIND_INSERT : (oldest.answer ? KIND_ANSWER : KIND_LOOKUP);
      issue.dir   = oldest.dir;
      issue.row   = oldest.session;
      issue.key   = oldest.key;
      issue.code  = oldest.code;
      issue.cip   = oldest.cip;
    end else if (sweep_take) begin
      issue.valid = 1'b1;
      issue.kind  = KIND_SWEEP;
      issue.row   = sweep_row;
    end
  end

  // WRITE BUFFER
  logic         buffer_valid [2];
  logic [8:0]   buffer_row [2];
  logic [W-1:0] buffer_mask [2];
  entry_t       buffer_data [2][W];
  logic         write_now;
  logic         push;
  logic [8:0]   push_row;
  logic [W-1:0] push_mask;
  entry_t       push_data [W];
  logic [W-1:0] last_mask;                 // ways written in the previous cycle
  logic [8:0]   last_row;
  entry_t       last_data [W];

  assign write_now = buffer_valid[0] && !issue.valid && functional && !clear_active;

  // WAYS
  logic [31:0] dout [W];
  entry_t      read_reg [W];

  for (genvar i = 0; i < W; i++) begin : u_way
    logic        men;
    logic        wen;
    logic [8:0]  addr;
    logic [31:0] din;

    assign wen  = clear_write || (write_now && buffer_mask[0][i]);
    assign men  = wen || issue.valid;
    assign addr = clear_active ? clear_row : (issue.valid ? issue.row : buffer_row[0]);
    assign din  = clear_active ? 32'd0 : buffer_data[0][i];

    sram_1p_512x32 u_way (
      .clk       (clk),
      .rst_n     (rst_n),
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

    // Read register at the macro, with no logic in front of it (T1). It takes the output in every
    // cycle, and only the cycle after a read uses it.
    always_ff @(posedge clk) begin
      read_reg[i] <= dout[i];
    end

    assign bist_rdata[i*32 +: 32] = read_reg[i];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      t1 <= '0;
      t2 <= '0;
    end else begin
      t1 <= flush ? '0 : issue;
      t2 <= flush ? '0 : t1;
    end
  end

  // COMPARE AND SELECTION (T2)
  // Each way's entry is the newest of the read register, the write of the previous cycle and
  // the buffered writes, which hold the result of the operation one ahead.
  entry_t               merged [W];
  logic [W-1:0]         match;             // response hits a request of the other direction
  logic [W-1:0]         same;              // request of the same key, protocol and direction
  logic [W-1:0]         free;
  logic [W-1:0]         answered;
  logic [W-1:0]         aged_change;
  logic [W-1:0]         expiring;
  entry_t               aged [W];
  logic [$clog2(W)-1:0] hit_way;
  logic [$clog2(W)-1:0] victim;
  logic                 hit;
  logic                 found;
  logic                 evict;
  entry_t               new_entry;
  logic [W-1:0]         next_mask;
  logic [3:0]           rx_expire_add;
  logic [3:0]           tx_expire_add;

  function automatic logic [$clog2(W)-1:0] first_set(input logic [W-1:0] bits);
    first_set = '0;
    for (int i = W - 1; i >= 0; i--) begin
      if (bits[i]) begin
        first_set = i[$clog2(W)-1:0];
      end
    end
  endfunction

  always_comb begin
    logic [4:0] oldest_age;

    for (int i = 0; i < W; i++) begin
      merged[i] = read_reg[i];
      if ((last_row == t2.row) && last_mask[i]) begin
        merged[i] = last_data[i];
      end
      for (int b = 0; b < 2; b++) begin
        if (buffer_valid[b] && (buffer_row[b] == t2.row) && buffer_mask[b][i]) begin
          merged[i] = buffer_data[b][i];
        end
      end

      match[i]    = merged[i].valid && (merged[i].key == t2.key) && (merged[i].cip == t2.cip)
                    && (merged[i].dir != t2.dir);
      same[i]     = merged[i].valid && (merged[i].key == t2.key) && (merged[i].cip == t2.cip)
                    && (merged[i].dir == t2.dir);
      free[i]     = !merged[i].valid;
      answered[i] = merged[i].valid && (merged[i].age == AGE_ANSWERED);

      aged_change[i] = merged[i].valid && (merged[i].age != AGE_ANSWERED);
      expiring[i]    = aged_change[i] && (merged[i].age == AGE_EXPIRE - 5'd1);
      aged[i]        = merged[i];
      aged[i].age    = merged[i].age + 5'd1;
      if (expiring[i]) begin
        aged[i] = '0;
      end
    end

    hit_way = first_set(match);
    found   = match != '0;
    hit     = (t2.kind == KIND_LOOKUP) && found;

    // insert: same key, else free, else answered, else the oldest (lowest way on a tie)
    victim     = '0;
    oldest_age = merged[0].age;
    for (int i = 1; i < W; i++) begin
      if (merged[i].age > oldest_age) begin
        victim     = i[$clog2(W)-1:0];
        oldest_age = merged[i].age;
      end
    end
    evict = 1'b0;
    if (same != '0) begin
      victim = first_set(same);
    end else if (free != '0) begin
      victim = first_set(free);
    end else if (answered != '0) begin
      victim = first_set(answered);
    end else begin
      evict = (t2.kind == KIND_INSERT);
    end

    new_entry = '{1'b1, t2.key, t2.code, 5'd0, t2.dir, t2.cip};
    next_mask = '0;
    if (t2.valid) begin
      case (t2.kind)
        KIND_LOOKUP: next_mask = '0;
        KIND_ANSWER: next_mask = found ? (W'(1) << hit_way) : '0;
        KIND_INSERT: next_mask = W'(1) << victim;
        default:     next_mask = aged_change;
      endcase
    end

    for (int i = 0; i < W; i++) begin
      case (t2.kind)
        KIND_INSERT: push_data[i] = new_entry;
        KIND_SWEEP:  push_data[i] = aged[i];
        default: begin
          push_data[i]     = merged[hit_way];
          push_data[i].age = AGE_ANSWERED;
        end
      endcase
    end

    rx_expire_add = '0;
    tx_expire_add = '0;
    for (int i = 0; i < W; i++) begin
      if (t2.valid && (t2.kind == KIND_SWEEP) && expiring[i]) begin
        if (merged[i].dir) begin
          tx_expire_add = tx_expire_add + 4'd1;
        end else begin
          rx_expire_add = rx_expire_add + 4'd1;
        end
      end
    end
  end

  assign push      = (next_mask != '0) && !flush;
  assign push_row  = t2.row;
  assign push_mask = next_mask;

  // WRITE BUFFER UPDATE (T3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buffer_count    <= '0;
      buffer_valid[0] <= 1'b0;
      buffer_valid[1] <= 1'b0;
      buffer_row[0]   <= '0;
      buffer_row[1]   <= '0;
      buffer_mask[0]  <= '0;
      buffer_mask[1]  <= '0;
      last_mask       <= '0;
      last_row        <= '0;
    end else if (flush) begin
      buffer_count    <= '0;
      buffer_valid[0] <= 1'b0;
      buffer_valid[1] <= 1'b0;
      buffer_mask[0]  <= '0;
      buffer_mask[1]  <= '0;
      last_mask       <= '0;
    end else begin
      last_mask <= write_now ? buffer_mask[0] : '0;
      last_row  <= buffer_row[0];
      case ({push, write_now})
        2'b10: begin
          buffer_count <= buffer_count + 2'd1;
          if (buffer_valid[0]) begin
            buffer_valid[1] <= 1'b1;
            buffer_row[1]   <= push_row;
            buffer_mask[1]  <= push_mask;
          end else begin
            buffer_valid[0] <= 1'b1;
            buffer_row[0]   <= push_row;
            buffer_mask[0]  <= push_mask;
          end
        end
        2'b01: begin
          buffer_count    <= buffer_count - 2'd1;
          buffer_valid[0] <= buffer_valid[1];
          buffer_row[0]   <= buffer_row[1];
          buffer_mask[0]  <= buffer_mask[1];
          buffer_valid[1] <= 1'b0;
          buffer_mask[1]  <= '0;
        end
        2'b11: begin
          if (buffer_valid[1]) begin
            buffer_row[0]  <= buffer_row[1];
            buffer_mask[0] <= buffer_mask[1];
            buffer_row[1]  <= push_row;
            buffer_mask[1] <= push_mask;
          end else begin
            buffer_row[0]  <= push_row;
            buffer_mask[0] <= push_mask;
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < W; i++) begin
      last_data[i] <= buffer_data[0][i];
      case ({push, write_now})
        2'b10: begin
          if (buffer_valid[0]) begin
            buffer_data[1][i] <= push_data[i];
          end else begin
            buffer_data[0][i] <= push_data[i];
          end
        end
        2'b01: buffer_data[0][i] <= buffer_data[1][i];
        2'b11: begin
          if (buffer_valid[1]) begin
            buffer_data[0][i] <= buffer_data[1][i];
            buffer_data[1][i] <= push_data[i];
          end else begin
            buffer_data[0][i] <= push_data[i];
          end
        end
        default: begin
        end
      endcase
    end
  end

  // RESULTS
  logic [3:0] rx_expire_count;
  logic [3:0] tx_expire_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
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
      rx_res_valid <= t2.valid && (t2.kind != KIND_SWEEP) && !t2.dir && !flush;
      tx_res_valid <= t2.valid && (t2.kind != KIND_SWEEP) && t2.dir && !flush;
      rx_res_hit   <= hit;
      tx_res_hit   <= hit;
      rx_res_code  <= hit ? merged[hit_way].code : 8'd0;
      tx_res_code  <= hit ? merged[hit_way].code : 8'd0;
      rx_res_evict <= evict;
      tx_res_evict <= evict;

      // expiry pulses, one per entry, credited to the inserting direction
      rx_expire_count <= rx_expire_count + rx_expire_add - {3'd0, rx_expire_count != 4'd0};
      tx_expire_count <= tx_expire_count + tx_expire_add - {3'd0, tx_expire_count != 4'd0};
      rx_expired      <= rx_expire_count != 4'd0;
      tx_expired      <= tx_expire_count != 4'd0;
    end
  end

endmodule
