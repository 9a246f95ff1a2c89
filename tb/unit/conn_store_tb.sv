// Unit testbench of the connection store against a model of its rows.
module conn_store_tb;

  localparam int SESSIONS_USED = 4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        rx_learn_valid = 1'b0;
  logic [8:0]  rx_learn_session;
  logic [31:0] rx_learn_conn_id;
  logic        tx_learn_valid = 1'b0;
  logic [8:0]  tx_learn_session;
  logic [31:0] tx_learn_conn_id;
  logic        rx_read_valid = 1'b0;
  logic [8:0]  rx_read_session;
  logic        rx_read_ready;
  logic        rx_read_done;
  logic [31:0] rx_read_conn_id;
  logic        tx_read_valid = 1'b0;
  logic [8:0]  tx_read_session;
  logic        tx_read_ready;
  logic        tx_read_done;
  logic [31:0] tx_read_conn_id;
  logic        clear_start = 1'b0;
  logic        clear_done;
  logic        bist_en = 1'b0;
  logic        bist_men = 1'b0;
  logic        bist_wen = 1'b0;
  logic        bist_ren = 1'b0;
  logic [8:0]  bist_addr = '0;
  logic [31:0] bist_din = '0;
  logic [31:0] bist_rdata;

  always #4 clk = !clk;

  conn_store dut (.*);

  // MODEL
  // Learns and reads take the macro in the order learn rx, learn tx, read rx, read tx, so the
  // model follows the macro's accesses.
  logic [31:0] model [SESSIONS_USED];
  logic [31:0] expect_rx [$];
  logic [31:0] expect_tx [$];
  int          errors;
  int          reads;

  always @(posedge clk) begin
    if (dut.wen && !dut.clear_active) begin
      model[dut.addr] = dut.din;
    end
    if (dut.read_take[0]) begin
      expect_rx.push_back(model[rx_read_session]);
    end
    if (dut.read_take[1]) begin
      expect_tx.push_back(model[tx_read_session]);
    end
    if (rx_read_done) begin
      if (rx_read_conn_id !== expect_rx.pop_front()) begin
        $error("rx read gave %08x", rx_read_conn_id);
        errors++;
      end
      reads++;
    end
    if (tx_read_done) begin
      if (tx_read_conn_id !== expect_tx.pop_front()) begin
        $error("tx read gave %08x", tx_read_conn_id);
        errors++;
      end
      reads++;
    end
  end

  initial begin
    for (int s = 0; s < SESSIONS_USED; s++) begin
      model[s] = '0;
    end
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (clear_done);

    for (int c = 0; c < 4000; c++) begin
      @(negedge clk);
      // a direction learns at most once per minimum frame
      rx_learn_valid   = (c % 15 == 0) && ($urandom_range(1) == 0);
      rx_learn_session = 9'($urandom_range(SESSIONS_USED - 1));
      rx_learn_conn_id = $urandom;
      tx_learn_valid   = (c % 15 == 7) && ($urandom_range(1) == 0);
      tx_learn_session = 9'($urandom_range(SESSIONS_USED - 1));
      tx_learn_conn_id = $urandom;
      if (!rx_read_valid || rx_read_ready) begin
        rx_read_valid   = ($urandom_range(3) == 0);
        rx_read_session = 9'($urandom_range(SESSIONS_USED - 1));
      end
      if (!tx_read_valid || tx_read_ready) begin
        tx_read_valid   = ($urandom_range(3) == 0);
        tx_read_session = 9'($urandom_range(SESSIONS_USED - 1));
      end
    end
    @(negedge clk);
    rx_learn_valid = 1'b0;
    tx_learn_valid = 1'b0;
    while (rx_read_valid || tx_read_valid) begin
      if (rx_read_ready) rx_read_valid = 1'b0;
      if (tx_read_ready) tx_read_valid = 1'b0;
      @(negedge clk);
    end
    repeat (5) @(negedge clk);

    // clear, then every row reads 0
    clear_start = 1'b1;
    @(negedge clk);
    clear_start = 1'b0;
    wait (clear_done);
    for (int s = 0; s < SESSIONS_USED; s++) begin
      model[s] = '0;
    end
    rx_read_valid   = 1'b1;
    rx_read_session = 9'd2;
    do @(negedge clk); while (!dut.read_take[0]);
    rx_read_valid = 1'b0;
    repeat (5) @(negedge clk);

    // BIST write and read, data three cycles after the read
    bist_en = 1'b1;
    repeat (3) @(negedge clk);
    bist_men  = 1'b1;
    bist_wen  = 1'b1;
    bist_addr = 9'd300;
    bist_din  = 32'h1A2B_3C4D;
    @(negedge clk);
    bist_wen = 1'b0;
    bist_ren = 1'b1;
    @(negedge clk);
    bist_men = 1'b0;
    bist_ren = 1'b0;
    repeat (2) @(negedge clk);
    if (bist_rdata !== 32'h1A2B_3C4D) begin
      $error("BIST read gave %08x", bist_rdata);
      errors++;
    end
    @(negedge clk);
    bist_en = 1'b0;
    repeat (4) @(negedge clk);

    $display("reads %0d", reads);
    if (errors == 0 && reads > 1000 && expect_rx.size() == 0 && expect_tx.size() == 0) begin
      $display("UNIT PASS");
    end else begin
      $error("UNIT FAIL, %0d errors", errors);
    end
    $finish;
  end

endmodule
