// Unit testbench of the pending table against a serial model of its rows.
module pend_table_tb;
  import inspect_pkg::*;

  localparam int W = NUM_WAYS;
  localparam int SESSIONS_USED = 3;
  localparam int KEYS_USED = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;

  logic        rx_op_valid = 1'b0;
  logic        rx_op_insert;
  logic        rx_op_answer;
  logic [8:0]  rx_op_session;
  logic [15:0] rx_op_key;
  logic [7:0]  rx_op_code;
  logic        rx_op_cip;
  logic        rx_op_ready;
  logic        rx_res_valid;
  logic        rx_res_hit;
  logic [7:0]  rx_res_code;
  logic        rx_res_evict;
  logic        tx_op_valid = 1'b0;
  logic        tx_op_insert;
  logic        tx_op_answer;
  logic [8:0]  tx_op_session;
  logic [15:0] tx_op_key;
  logic [7:0]  tx_op_code;
  logic        tx_op_cip;
  logic        tx_op_ready;
  logic        tx_res_valid;
  logic        tx_res_hit;
  logic [7:0]  tx_res_code;
  logic        tx_res_evict;
  logic [23:0] age_tick = 24'd0;
  logic        rx_expired;
  logic        tx_expired;
  logic        clear_start = 1'b0;
  logic        clear_done;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [W*32-1:0] bist_rdata;

  always #4 clk = !clk;

  pend_table dut (.*);

  // REFERENCE ROWS
  typedef struct packed {
    logic        valid;
    logic [15:0] key;
    logic [7:0]  code;
    logic [4:0]  age;
    logic        dir;
    logic        cip;
  } entry_t;

  typedef struct {
    logic       hit;
    logic [7:0] code;
    logic       evict;
  } result_t;

  entry_t  model [SESSIONS_USED][W];
  result_t rx_expect [$];
  result_t tx_expect [$];
  int      rx_expired_expect;
  int      tx_expired_expect;
  int      rx_expired_seen;
  int      tx_expired_seen;
  int      errors;
  int      results;
  int      hits;
  int      evictions;
  int      answers;
  int      sweeps;

  typedef struct {
    logic        dir;
    logic        insert;
    logic        answer;
    logic [8:0]  session;
    logic [15:0] key;
    logic [7:0]  code;
    logic        cip;
  } op_t;

  op_t arrivals [$];
  int  cycle;
  int  last_step = -1;
  bit  idle_phase;
  int  idle_steps;
  int  issue_cycles [2][$];
  int  direct;

  // every result three cycles after its read was issued (T0, T1, T2)
  always @(posedge clk) begin
    for (int d = 0; d < 2; d++) begin
      if (d ? tx_res_valid : rx_res_valid) begin
        if (issue_cycles[d].size() == 0 || cycle - issue_cycles[d].pop_front() != 3) begin
          $error("result not three cycles after its issue");
          errors++;
        end
      end
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  function automatic result_t apply(input op_t op);
    result_t r;
    int      way;
    int      oldest;

    r.hit   = 1'b0;
    r.code  = 8'd0;
    r.evict = 1'b0;
    if (!op.insert) begin
      way = -1;
      for (int i = W - 1; i >= 0; i--) begin
        if (model[op.session][i].valid && model[op.session][i].key == op.key
            && model[op.session][i].cip == op.cip && model[op.session][i].dir != op.dir) begin
          way = i;
        end
      end
      // a lookup only reads, and the answer of a forwarded response marks the entry
      if (way >= 0 && op.answer) begin
        model[op.session][way].age = 5'd31;
        answers++;
      end else if (way >= 0) begin
        r.hit  = 1'b1;
        r.code = model[op.session][way].code;
      end
      return r;
    end

    way = -1;
    for (int i = W - 1; i >= 0; i--) begin
      if (model[op.session][i].valid && model[op.session][i].key == op.key
          && model[op.session][i].cip == op.cip && model[op.session][i].dir == op.dir) begin
        way = i;
      end
    end
    if (way < 0) begin
      for (int i = W - 1; i >= 0; i--) begin
        if (!model[op.session][i].valid) begin
          way = i;
        end
      end
    end
    if (way < 0) begin
      for (int i = W - 1; i >= 0; i--) begin
        if (model[op.session][i].age == 5'd31) begin
          way = i;
        end
      end
    end
    if (way < 0) begin
      oldest = 0;
      for (int i = 1; i < W; i++) begin
        if (model[op.session][i].age > model[op.session][oldest].age) begin
          oldest = i;
        end
      end
      way = oldest;
      r.evict = 1'b1;
    end
    model[op.session][way] = '{1'b1, op.key, op.code, 5'd0, op.dir, op.cip};
    return r;
  endfunction

  task automatic sweep(input int row);
    for (int i = 0; i < W; i++) begin
      if (model[row][i].valid && model[row][i].age != 5'd31) begin
        model[row][i].age = model[row][i].age + 5'd1;
        if (model[row][i].age == 5'd30) begin
          if (model[row][i].dir) begin
            tx_expired_expect++;
          end else begin
            rx_expired_expect++;
          end
          model[row][i] = '0;
        end
      end
    end
  endtask

  // ISSUE ORDER
  // The model takes each operation when the table issues it, and the issue order must be
  // the arrival order (rx first within a cycle).
  always @(posedge clk) begin
    op_t op;

    if (rst_n && rx_op_valid && rx_op_ready) begin
      arrivals.push_back('{1'b0, rx_op_insert, rx_op_answer, rx_op_session, rx_op_key, rx_op_code, rx_op_cip});
    end
    if (rst_n && tx_op_valid && tx_op_ready) begin
      arrivals.push_back('{1'b1, tx_op_insert, tx_op_answer, tx_op_session, tx_op_key, tx_op_code, tx_op_cip});
    end

    if (dut.op_take) begin
      op = arrivals.pop_front();
      if (op.dir != dut.issue.dir || op.session != dut.issue.row || op.key != dut.issue.key) begin
        $error("operation issued out of arrival order");
        errors++;
      end
      if (dut.count == 1) begin
        direct++;
      end
      issue_cycles[op.dir].push_back(cycle);
      if (op.dir) begin
        tx_expect.push_back(apply(op));
      end else begin
        rx_expect.push_back(apply(op));
      end
    end
    if (dut.sweep_take) begin
      if (last_step >= 0 && cycle - last_step < 16) begin
        $error("sweep steps %0d cycles apart", cycle - last_step);
        errors++;
      end
      if (idle_phase && last_step >= 0 && cycle - last_step != 16) begin
        $error("idle sweep steps %0d cycles apart, expected 16", cycle - last_step);
        errors++;
      end
      if (idle_phase) begin
        idle_steps++;
      end
      if (dut.waiting && dut.sweep_wait != 2'd3) begin
        $error("sweep step ahead of a waiting operation");
        errors++;
      end
      last_step = cycle;
      sweeps++;
      if (dut.sweep_row < SESSIONS_USED) begin
        sweep(dut.sweep_row);
      end
    end
  end

  // RESULTS
  task automatic check(input string name, input result_t e, input logic hit, input logic [7:0] code,
                       input logic evict);
    if (e.hit !== hit || e.code !== code || e.evict !== evict) begin
      $error("%s result hit %0d code %02x evict %0d, expected %0d %02x %0d", name, hit, code,
             evict, e.hit, e.code, e.evict);
      errors++;
    end
    results++;
    hits += hit;
    evictions += evict;
  endtask

  always @(posedge clk) begin
    if (rx_res_valid) begin
      if (rx_expect.size() == 0) begin
        $error("rx result without an operation");
        errors++;
      end else begin
        check("rx", rx_expect.pop_front(), rx_res_hit, rx_res_code, rx_res_evict);
      end
    end
    if (tx_res_valid) begin
      if (tx_expect.size() == 0) begin
        $error("tx result without an operation");
        errors++;
      end else begin
        check("tx", tx_expect.pop_front(), tx_res_hit, tx_res_code, tx_res_evict);
      end
    end
    rx_expired_seen += rx_expired;
    tx_expired_seen += tx_expired;
  end

  // STIMULUS

  task automatic random_ops(input int cycles, input int percent);
    for (int c = 0; c < cycles; c++) begin
      @(negedge clk);
      rx_op_valid   = ($urandom_range(99) < percent);
      rx_op_insert  = $urandom_range(1);
      rx_op_answer  = !rx_op_insert && $urandom_range(1);
      rx_op_session = 9'($urandom_range(SESSIONS_USED - 1));
      rx_op_key     = 16'($urandom_range(KEYS_USED - 1));
      rx_op_code    = 8'($urandom);
      rx_op_cip     = $urandom_range(1);
      tx_op_valid   = ($urandom_range(99) < percent);
      tx_op_insert  = $urandom_range(1);
      tx_op_answer  = !tx_op_insert && $urandom_range(1);
      tx_op_session = 9'($urandom_range(SESSIONS_USED - 1));
      tx_op_key     = 16'($urandom_range(KEYS_USED - 1));
      tx_op_code    = 8'($urandom);
      tx_op_cip     = $urandom_range(1);
    end
    @(negedge clk);
    rx_op_valid = 1'b0;
    tx_op_valid = 1'b0;
  endtask

  // both directions on one row in one cycle, six times back to back
  task automatic same_row_burst();
    for (int c = 0; c < 6; c++) begin
      @(negedge clk);
      while (!(rx_op_ready && tx_op_ready)) begin
        @(negedge clk);
      end
      rx_op_valid   = 1'b1;
      rx_op_insert  = (c % 2 == 0);
      rx_op_answer  = (c % 4 == 1);
      rx_op_session = 9'd1;
      rx_op_key     = 16'd2;
      rx_op_code    = 8'(c);
      rx_op_cip     = 1'b0;
      tx_op_valid   = 1'b1;
      tx_op_insert  = (c % 2 == 1);
      tx_op_answer  = (c % 4 == 2);
      tx_op_session = 9'd1;
      tx_op_key     = 16'd2;
      tx_op_code    = 8'(c + 16);
      tx_op_cip     = 1'b0;
      @(negedge clk);
      rx_op_valid = 1'b0;
      tx_op_valid = 1'b0;
    end
  endtask

  task automatic drain();
    repeat (40) @(negedge clk);
  endtask

  // BIST through the broadcast port, read data three cycles after the read
  task automatic bist_check();
    logic [31:0] word;

    @(negedge clk);
    bist_en = 1'b1;
    repeat (3) @(negedge clk);
    bist_men  = 1'b1;
    bist_wen  = 1'b1;
    bist_addr = 9'd77;
    bist_din  = 32'hA5C3_0F1E;
    @(negedge clk);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    @(negedge clk);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    repeat (2) @(negedge clk);
    for (int i = 0; i < W; i++) begin
      word = bist_rdata[i*32 +: 32];
      if (word !== 32'hA5C3_0F1E) begin
        $error("BIST read of way %0d gave %08x", i, word);
        errors++;
      end
    end
    @(negedge clk);
    bist_en = 1'b0;
    repeat (3) @(negedge clk);
  endtask

  task automatic clear_all();
    @(negedge clk);
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    wait (clear_done);
    for (int s = 0; s < SESSIONS_USED; s++) begin
      for (int i = 0; i < W; i++) begin
        model[s][i] = '0;
      end
    end
  endtask

  initial begin
    for (int s = 0; s < SESSIONS_USED; s++) begin
      for (int i = 0; i < W; i++) begin
        model[s][i] = '0;
      end
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (clear_done);

    // queues full, both directions, collisions on three rows
    random_ops(3000, 70);
    drain();
    same_row_burst();
    drain();

    // light traffic during two sweep passes, then none, so that open entries age out
    age_tick = 24'd100;
    random_ops(2 * 8192, 2);
    idle_phase = 1'b1;
    random_ops(32 * 8192, 0);
    idle_phase = 1'b0;
    drain();
    if (idle_steps < 32 * 512 - 1) begin
      $error("%0d sweep steps in 32 idle passes, expected %0d", idle_steps, 32 * 512);
      errors++;
    end

    // BIST then clear, the table must read empty
    bist_check();
    clear_all();
    random_ops(2000, 40);
    drain();

    if (rx_expect.size() != 0 || tx_expect.size() != 0) begin
      $error("%0d rx and %0d tx results missing", rx_expect.size(), tx_expect.size());
      errors++;
    end
    if (rx_expired_seen != rx_expired_expect || tx_expired_seen != tx_expired_expect) begin
      $error("expired rx %0d tx %0d, expected %0d %0d", rx_expired_seen, tx_expired_seen,
             rx_expired_expect, tx_expired_expect);
      errors++;
    end
    if (direct < 100) begin
      $error("only %0d operations issued in the cycle after they arrived", direct);
      errors++;
    end
    $display("results %0d hits %0d answers %0d evictions %0d sweep steps %0d expired %0d", results, hits,
             answers, evictions, sweeps, rx_expired_seen + tx_expired_seen);
    if (errors == 0 && results > 1000 && hits > 100 && answers > 100 && evictions > 10 && sweeps > 16000
        && rx_expired_seen > 0 && tx_expired_seen > 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
