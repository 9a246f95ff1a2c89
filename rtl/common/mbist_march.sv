// March C- engine that tests COUNT memories of one width in parallel through their BIST ports.
module mbist_march #(
  parameter int WIDTH = 32,
  parameter int COUNT = 1,
  parameter int READ_LATENCY = 2       // from bist_ren leaving this engine to rdata in the read register
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   start,      // pulse
  output logic                   busy,
  output logic                   done,       // level, until the next start
  output logic [COUNT-1:0]       fail,       // level, per memory, until the next start

  // BIST PORT, BROADCAST
  output logic                   bist_en,    // held one idle cycle either side of every change
  output logic                   bist_men,
  output logic                   bist_wen,
  output logic                   bist_ren,
  output logic [8:0]             bist_addr,
  output logic [WIDTH-1:0]       bist_din,
  input  logic [COUNT*WIDTH-1:0] rdata       // read registers of the memories
);

  typedef enum logic [2:0] {
    IDLE,
    GUARD_ON,
    RUN,
    DRAIN,
    GUARD_OFF
  } state_t;

  state_t     state;
  logic [2:0] element;                 // March C- element 0 to 5
  logic [8:0] address;                 // counts up; down elements invert it
  logic       phase;                   // 0 read, 1 write, in elements 1 to 4
  logic [3:0] drain_count;

  // OPERATION OF THE CURRENT STEP
  logic two_ops;
  logic is_write;
  logic read_bit;
  logic write_bit;
  logic descending;
  logic last_step;

  assign two_ops    = (element >= 3'd1) && (element <= 3'd4);
  assign is_write   = (element == 3'd0) || (two_ops && phase);
  assign read_bit   = element[0] ? 1'b0 : 1'b1;      // r0 in 1, 3, 5; r1 in 2, 4
  assign write_bit  = element[0];                    // w1 in 1, 3; w0 in 0, 2, 4
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign last_step  = (element == 3'd5) && (address == 9'd511);

  // EXPECTED READ DATA, ALIGNED WITH RDATA
  logic [READ_LATENCY:0] expect_valid;
  logic [READ_LATENCY:0] expect_bit;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      expect_valid <= '0;
      expect_bit   <= '0;
    end else begin
      expect_valid <= {expect_valid[READ_LATENCY-1:0], (state == RUN) && !is_write};
      expect_bit   <= {expect_bit[READ_LATENCY-1:0], read_bit};
    end
  end

  // COMPARE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
    end else if (start && (state == IDLE)) begin
      fail <= '0;
    end else if (expect_valid[READ_LATENCY]) begin
      for (int i = 0; i < COUNT; i++) begin
        if (rdata[i*WIDTH +: WIDTH] != {WIDTH{expect_bit[READ_LATENCY]}}) begin
          fail[i] <= 1'b1;
        end
      end
    end
  end

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state       <= IDLE;
      element     <= '0;
      address     <= '0;
      phase       <= 1'b0;
      drain_count <= '0;
      busy        <= 1'b0;
      done        <= 1'b0;
      bist_en     <= 1'b0;
      bist_men    <= 1'b0;
      bist_wen    <= 1'b0;
      bist_ren    <= 1'b0;
      bist_addr   <= '0;
      bist_din    <= '0;
    end else begin
      bist_men <= 1'b0;
      bist_wen <= 1'b0;
      bist_ren <= 1'b0;

      case (state)
        IDLE: begin
          if (start) begin
            state   <= GUARD_ON;
            bist_en <= 1'b1;
            busy    <= 1'b1;
            done    <= 1'b0;
          end
        end

        GUARD_ON: begin
          state   <= RUN;
          element <= '0;
          address <= '0;
          phase   <= 1'b0;
        end

        RUN: begin
          bist_men  <= 1'b1;
          bist_wen  <= is_write;
          bist_ren  <= !is_write;
          bist_addr <= descending ? ~address : address;
          bist_din  <= {WIDTH{write_bit}};

          if (two_ops && !phase) begin
            phase <= 1'b1;
          end else begin
            phase   <= 1'b0;
            address <= address + 9'd1;
            if (address == 9'd511) begin
              element <= element + 3'd1;
            end
          end

          if (last_step) begin
            state       <= DRAIN;
            drain_count <= '0;
          end
        end

        DRAIN: begin
          drain_count <= drain_count + 4'd1;
          if (drain_count == 4'(READ_LATENCY + 1)) begin
            state   <= GUARD_OFF;
            bist_en <= 1'b0;
          end
        end

        GUARD_OFF: begin
          state <= IDLE;
          busy  <= 1'b0;
          done  <= 1'b1;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

endmodule
