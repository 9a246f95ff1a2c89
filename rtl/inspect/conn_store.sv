// Connection store: the latest target-to-originator CIP connection ID of each session, in u_conn.
module conn_store (
  input  logic        clk,
  input  logic        rst_n,

  // LEARN, ONE PORT PER DIRECTION
  input  logic        rx_learn_valid,
  input  logic [8:0]  rx_learn_session,
  input  logic [31:0] rx_learn_conn_id,
  input  logic        tx_learn_valid,
  input  logic [8:0]  tx_learn_session,
  input  logic [31:0] tx_learn_conn_id,

  // READ, ONE PORT PER DIRECTION, FOR REPLIES
  input  logic        rx_read_valid,
  input  logic [8:0]  rx_read_session,
  output logic        rx_read_ready,
  output logic        rx_read_done,
  output logic [31:0] rx_read_conn_id,
  input  logic        tx_read_valid,
  input  logic [8:0]  tx_read_session,
  output logic        tx_read_ready,
  output logic        tx_read_done,
  output logic [31:0] tx_read_conn_id,

  // CLEAR
  input  logic        clear_start,
  output logic        clear_done,

  // BIST ACCESS
  input  logic        bist_en,
  input  logic        bist_men,
  input  logic        bist_wen,
  input  logic        bist_ren,
  input  logic [8:0]  bist_addr,
  input  logic [31:0] bist_din,
  output logic [31:0] bist_rdata
);

  // BIST INPUT REGISTERS
  // The BIST port reaches the macro one cycle late, so that functional access can stop
  // one cycle ahead of every change of the macro's BIST_EN.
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

  // LEARN SLOTS
  // A learn has no ready. Learns take the macro before reads, and a direction learns at
  // most once per frame, so one slot per direction never overflows. Of a learn and a read
  // that arrive in one cycle, rx goes first, as at the session records: a tx read waits for
  // an rx learn, and an rx read goes ahead of a tx learn.
  logic        learn_valid [2];
  logic [8:0]  learn_session [2];
  logic [31:0] learn_conn_id [2];
  logic [1:0]  learn_take;
  logic [1:0]  read_take;
  logic        access_ok;

  assign access_ok = functional && !clear_active;

  always_comb begin
    learn_take = '0;
    read_take  = '0;
    if (access_ok) begin
      if (learn_valid[0]) begin
        learn_take[0] = 1'b1;
      end else if (learn_valid[1]) begin
        learn_take[1] = 1'b1;
      end else begin
        read_take[0] = rx_read_valid;
        read_take[1] = tx_read_valid && !rx_read_valid && !rx_learn_valid;
      end
    end
  end

  assign rx_read_ready = read_take[0];
  assign tx_read_ready = read_take[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      learn_valid[0]   <= 1'b0;
      learn_valid[1]   <= 1'b0;
      learn_session[0] <= '0;
      learn_session[1] <= '0;
      learn_conn_id[0] <= '0;
      learn_conn_id[1] <= '0;
    end else if (clear_start || clear_active) begin
      learn_valid[0] <= 1'b0;
      learn_valid[1] <= 1'b0;
    end else begin
      if (learn_take[0]) begin
        learn_valid[0] <= 1'b0;
      end
      if (learn_take[1]) begin
        learn_valid[1] <= 1'b0;
      end
      if (rx_learn_valid) begin
        learn_valid[0]   <= 1'b1;
        learn_session[0] <= rx_learn_session;
        learn_conn_id[0] <= rx_learn_conn_id;
      end
      if (tx_learn_valid) begin
        learn_valid[1]   <= 1'b1;
        learn_session[1] <= tx_learn_session;
        learn_conn_id[1] <= tx_learn_conn_id;
      end
    end
  end

  learn_slot_rx: assert property (@(posedge clk) disable iff (!rst_n)
    rx_learn_valid && !clear_active |-> !learn_valid[0] || learn_take[0]);
  learn_slot_tx: assert property (@(posedge clk) disable iff (!rst_n)
    tx_learn_valid && !clear_active |-> !learn_valid[1] || learn_take[1]);

  // MACRO
  logic        men;
  logic        wen;
  logic        ren;
  logic [8:0]  addr;
  logic [31:0] din;
  logic [31:0] dout;
  logic [31:0] read_reg;
  logic [1:0]  read_dir;                   // direction of the read at the macro outputs

  assign wen  = clear_write || learn_take[0] || learn_take[1];
  assign ren  = read_take[0] || read_take[1];
  assign men  = wen || ren;
  assign addr = clear_active   ? clear_row :
                learn_take[0]  ? learn_session[0] :
                learn_take[1]  ? learn_session[1] :
                read_take[0]   ? rx_read_session : tx_read_session;
  assign din  = clear_active   ? 32'd0 :
                learn_take[0]  ? learn_conn_id[0] : learn_conn_id[1];

  sram_1p_512x32 u_conn (
    .clk       (clk),
    .rst_n     (rst_n),
    .men       (men),
    .wen       (wen),
    .ren       (ren),
    .addr      (addr),
    .din       (din),
    .dout      (dout),
    .bist_en   (bist_en_q),
    .bist_men  (bist_men_q),
    .bist_wen  (bist_wen_q),
    .bist_ren  (bist_ren_q),
    .bist_addr (bist_addr_q),
    .bist_din  (bist_din_q)
  );

  // Read register at the macro, with no logic in front of it. It takes the output in every cycle, and
  // only the cycle of rx_read_done or tx_read_done uses it.
  always_ff @(posedge clk) begin
    read_reg <= dout;
  end

  assign bist_rdata      = read_reg;
  assign rx_read_conn_id = read_reg;
  assign tx_read_conn_id = read_reg;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_dir     <= '0;
      rx_read_done <= 1'b0;
      tx_read_done <= 1'b0;
    end else begin
      read_dir     <= {read_take[1], read_take[0]};
      rx_read_done <= read_dir[0];
      tx_read_done <= read_dir[1];
    end
  end

endmodule
