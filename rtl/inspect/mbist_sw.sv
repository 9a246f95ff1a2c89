// Memory test of the switched partition's SRAMs, followed by a clear of the three stores.
module mbist_sw
  import inspect_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst_n,

  input  logic                      start,          // a rising edge starts a run
  output logic                      done,           // level, until the next run
  output logic [NUM_WAYS+2:0]       fail,           // ways, then u_conn, u_sess_rx, u_sess_tx
  output logic                      running,

  // CLEAR OF THE STORES AFTER THE TEST
  output logic                      clear_request,
  input  logic                      clear_done,

  // 32-BIT MACROS: WAYS AND U_CONN
  output logic                      narrow_en,
  output logic                      narrow_men,
  output logic                      narrow_wen,
  output logic                      narrow_ren,
  output logic [8:0]                narrow_addr,
  output logic [31:0]               narrow_din,
  input  logic [NUM_WAYS*32-1:0]    way_rdata,
  input  logic [31:0]               conn_rdata,

  // 64-BIT MACROS: U_SESS_RX AND U_SESS_TX
  output logic                      wide_en,
  output logic                      wide_men,
  output logic                      wide_wen,
  output logic                      wide_ren,
  output logic [8:0]                wide_addr,
  output logic [63:0]               wide_din,
  input  logic [127:0]              sess_rdata
);

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_TEST,
    STATE_CLEAR,
    STATE_DONE
  } state_t;

  state_t                state;
  logic                  start_q;
  logic                  start_edge;
  logic                  narrow_busy;
  logic                  narrow_done;
  logic [NUM_WAYS:0]     narrow_fail;
  logic                  wide_busy;
  logic                  wide_done;
  logic [1:0]            wide_fail;
  logic                  engines_done;
  logic                  clear_wait;         // the stores' done flags still show the last clear

  assign start_edge   = start && !start_q;
  assign engines_done = narrow_done && wide_done && !narrow_busy && !wide_busy;

  // ENGINES
  // Both engines run side by side. Each store registers the BIST port before its macros and
  // registers the read data at the macros' pins, so a read takes three cycles from an engine
  // to the data it compares.
  mbist_march #(
    .WIDTH        (32),
    .COUNT        (NUM_WAYS + 1),
    .READ_LATENCY (3)
  ) u_march_narrow (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start_edge && (state != STATE_TEST)),
    .busy      (narrow_busy),
    .done      (narrow_done),
    .fail      (narrow_fail),
    .bist_en   (narrow_en),
    .bist_men  (narrow_men),
    .bist_wen  (narrow_wen),
    .bist_ren  (narrow_ren),
    .bist_addr (narrow_addr),
    .bist_din  (narrow_din),
    .rdata     ({conn_rdata, way_rdata})
  );

  mbist_march #(
    .WIDTH        (64),
    .COUNT        (2),
    .READ_LATENCY (3)
  ) u_march_wide (
    .clk       (clk),
    .rst_n     (rst_n),
    .start     (start_edge && (state != STATE_TEST)),
    .busy      (wide_busy),
    .done      (wide_done),
    .fail      (wide_fail),
    .bist_en   (wide_en),
    .bist_men  (wide_men),
    .bist_wen  (wide_wen),
    .bist_ren  (wide_ren),
    .bist_addr (wide_addr),
    .bist_din  (wide_din),
    .rdata     (sess_rdata)
  );

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state         <= STATE_IDLE;
      start_q       <= 1'b0;
      clear_request <= 1'b0;
      clear_wait    <= 1'b0;
    end else begin
      start_q       <= start;
      clear_request <= 1'b0;
      case (state)
        STATE_TEST: begin
          if (engines_done) begin
            state         <= STATE_CLEAR;
            clear_request <= 1'b1;
            clear_wait    <= 1'b1;
          end
        end
        STATE_CLEAR: begin
          clear_wait <= 1'b0;
          if (clear_done && !clear_wait) begin
            state <= STATE_DONE;
          end
        end
        default: begin
          if (start_edge) begin
            state <= STATE_TEST;
          end
        end
      endcase
    end
  end

  assign done    = (state == STATE_DONE);
  assign fail    = {wide_fail, narrow_fail} & {(NUM_WAYS + 3){state == STATE_DONE}};
  assign running = (state == STATE_TEST) || (state == STATE_CLEAR);

endmodule
