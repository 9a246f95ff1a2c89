// Power, reset and memory BIST sequencing of the switched partition, with its clock gate.
module pwr_ctrl (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        rst_pin_n,           // rst_n at the pin, for scan

  // SYNCHRONIZED BOARD AND TEST INPUTS
  input  logic        bypass_request,
  input  logic        rail_good,
  input  logic        bist_request,

  // CONFIGURATION
  input  logic        inspect_reset,       // CTRL.INSPECT_RESET
  input  logic        fault_clear,

  // PARTITION STATUS, CLAMPED
  input  logic        clear_done,
  input  logic        partition_idle,
  input  logic        sw_bist_done,
  input  logic [10:0] sw_bist_fail,

  // BUFFER STATUS
  input  logic        buffers_empty,
  input  logic        awaiting_decision,

  // ALWAYS-ON BIST
  input  logic        aon_bist_busy,
  input  logic        aon_bist_done,
  input  logic [1:0]  aon_bist_fail,
  output logic        aon_bist_start,

  // PARTITION CONTROL
  output logic        partition_clk,
  output logic        partition_rst_n,
  output logic        clamp_open,
  output logic        sw_bist_start,

  // FRAME HANDLING
  output logic        inspect_active,
  output logic        pass_through,
  output logic        words_open,
  output logic        frames_open,
  output logic        lose_decisions,
  output logic        bist_hold,
  output logic        buffer_flush,

  // BOARD AND TEST OUTPUTS
  output logic        rail_release,
  output logic        mbist_done,
  output logic        mbist_fail,

  // STATUS
  output logic        status_clear_done,
  output logic        bist_running,
  output logic        rail_fault,
  output logic [13:0] bist_result
);

  // POWER STATES
  typedef enum logic [3:0] {
    P_RESET,                               // synchronizers settle
    P_WAIT_RAIL,
    P_CLOCK,                               // clock on, partition in reset
    P_RELEASE,                             // reset released, clamps closed
    P_CLEAR,                               // clamps open, partition clearing
    P_ACTIVE,
    P_DRAIN,                               // no new inspection, waiting frames decided
    P_CLAMP,
    P_STOP,
    P_HALT,                                // partition reset asserted
    P_OFF,                                 // rail may be cut
    P_FAULT,
    P_PRESET                               // partition reset by configuration or a rerun of the clear
  } power_t;

  typedef enum logic [2:0] {
    B_IDLE,
    B_STOP,
    B_GUARD,
    B_LAUNCH,
    B_RUN,
    B_FLUSH,
    B_CLEAR,
    B_DONE
  } bist_t;

  power_t     state;
  power_t     state_next;
  bist_t      bist_state;
  logic [2:0] timer;
  logic [2:0] quiet;                       // cycles with no frame waiting and the partition idle
  logic       reclear;                     // rerun the clear after memory BIST
  logic       domain_on;
  logic       bist_busy;

  assign domain_on = (state == P_CLOCK) || (state == P_RELEASE) || (state == P_CLEAR) || (state == P_ACTIVE)
                  || (state == P_DRAIN) || (state == P_CLAMP) || (state == P_STOP) || (state == P_HALT)
                  || (state == P_PRESET);
  assign bist_busy = bist_state != B_IDLE;

  // POWER SEQUENCE
  always_comb begin
    state_next = state;
    case (state)
      P_RESET: begin
        if (timer >= 3'd4) begin
          state_next = bypass_request ? P_OFF : P_WAIT_RAIL;
        end
      end

      P_WAIT_RAIL: begin
        if (bypass_request && !bist_busy) begin
          state_next = P_OFF;
        end else if (rail_good && !bist_busy) begin
          state_next = P_CLOCK;
        end
      end

      P_CLOCK: begin
        if (timer >= 3'd3) begin
          state_next = P_RELEASE;
        end
      end

      P_RELEASE: begin
        if (timer >= 3'd3) begin
          state_next = P_CLEAR;
        end
      end

      P_CLEAR: begin
        if (inspect_reset) begin
          state_next = P_PRESET;
        end else if (clear_done && bypass_request && !bist_busy) begin
          state_next = P_DRAIN;
        end else if (clear_done) begin
          state_next = P_ACTIVE;
        end
      end

      P_ACTIVE: begin
        if (inspect_reset || reclear) begin
          state_next = P_PRESET;
        end else if (bypass_request && !bist_busy) begin
          state_next = P_DRAIN;
        end
      end

      P_DRAIN: begin
        if (inspect_reset) begin
          state_next = P_PRESET;
        end else if (!bypass_request) begin
          state_next = P_ACTIVE;
        end else if (quiet == 3'd4) begin
          state_next = P_CLAMP;
        end
      end

      P_CLAMP: begin
        state_next = P_STOP;
      end

      P_STOP: begin
        state_next = P_HALT;
      end

      P_HALT: begin
        state_next = P_OFF;
      end

      P_OFF: begin
        if (!bypass_request && !bist_busy) begin
          state_next = P_WAIT_RAIL;
        end
      end

      P_FAULT: begin
        if (bypass_request && !bist_busy) begin
          state_next = P_OFF;
        end
      end

      P_PRESET: begin
        if (bypass_request && !bist_busy) begin
          state_next = P_STOP;
        end else if (!inspect_reset && (timer >= 3'd3)) begin
          state_next = P_RELEASE;
        end
      end

      default: begin
        state_next = P_RESET;
      end
    endcase

    // A rail that fails while the domain is on closes the clamps before any other step.
    if (domain_on && !rail_good) begin
      state_next = P_FAULT;
    end
  end

  // DECODED OUTPUTS, REGISTERED
  logic clock_enable;
  logic release_next;
  logic clamp_next;
  logic clamp_open_q;
  logic partition_rst_q;
  logic entering_loss;
  logic hold_inputs;
  logic bist_stop;

  assign release_next  = (state_next == P_RELEASE) || (state_next == P_CLEAR) || (state_next == P_ACTIVE)
                      || (state_next == P_DRAIN) || (state_next == P_CLAMP) || (state_next == P_STOP);
  assign clamp_next    = (state_next == P_CLEAR) || (state_next == P_ACTIVE) || (state_next == P_DRAIN);
  assign entering_loss = (state_next != state)
                      && ((state_next == P_FAULT) || (state_next == P_PRESET));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= P_RESET;
      timer           <= '0;
      quiet           <= '0;
      clock_enable    <= 1'b0;
      partition_rst_q <= 1'b0;
      clamp_open_q    <= 1'b0;
      inspect_active  <= 1'b0;
      rail_release    <= 1'b0;
      lose_decisions  <= 1'b0;
      hold_inputs     <= 1'b1;
      rail_fault      <= 1'b0;
    end else begin
      state <= state_next;

      if (state_next != state) begin
        timer <= '0;
      end else if (timer != 3'd7) begin
        timer <= timer + 3'd1;
      end

      if ((state == P_DRAIN) && !awaiting_decision && partition_idle) begin
        if (quiet != 3'd7) begin
          quiet <= quiet + 3'd1;
        end
      end else begin
        quiet <= '0;
      end

      clock_enable    <= (state_next == P_CLOCK) || release_next || (state_next == P_PRESET);
      partition_rst_q <= release_next;
      clamp_open_q    <= clamp_next;
      // Inspection lasts while BIST stops the inputs, so a frame that starts before they close is still enforced.
      inspect_active  <= (state_next == P_ACTIVE) && (!bist_busy || (bist_state == B_STOP));
      rail_release    <= state_next == P_OFF;
      lose_decisions  <= entering_loss;

      // Inputs wait for the clear after a reset unless pass-through is requested.
      if (state_next == P_PRESET) begin
        hold_inputs <= 1'b1;
      end else if ((state_next == P_ACTIVE) || (state_next == P_OFF) || (state_next == P_FAULT) || bypass_request) begin
        hold_inputs <= 1'b0;
      end

      if ((state_next == P_FAULT) && (state != P_FAULT)) begin
        rail_fault <= 1'b1;
      end else if (fault_clear) begin
        rail_fault <= 1'b0;
      end
    end
  end

  // PARTITION CLOCK, RESET AND CLAMPS
  clk_gate u_clk_gate (
    .clk       (clk),
    .enable    (clock_enable),
    .test_mode (test_mode),
    .gated_clk (partition_clk)
  );

  // In function the partition's reset is one register. In scan it follows the pin, and test_mode enters
  // only through AND and OR gates, so a change of it can release the reset but never pulse it.
  assign partition_rst_n = partition_rst_q || (test_mode && rst_pin_n);
  assign clamp_open      = (clamp_open_q && rail_good) || test_mode;
  assign pass_through    = bypass_request || (state == P_FAULT);

  // MEMORY BIST SEQUENCE
  logic        sw_tested;
  logic [1:0]  aon_fail_q;
  logic [10:0] sw_fail_q;
  logic [1:0]  stop_wait;
  logic        drained;
  logic        switched_lost;
  logic        sw_valid;
  logic        settled;

  assign drained = buffers_empty && !awaiting_decision && (partition_idle || (state != P_ACTIVE));
  assign settled = (state_next == P_ACTIVE) || (state_next == P_OFF) || (state_next == P_FAULT);

  // The engines need the partition in ACTIVE, and a rail fault before DONE voids what they found.
  assign switched_lost = ((bist_state == B_LAUNCH) || (bist_state == B_RUN)) ? (state != P_ACTIVE)
                       : ((bist_state == B_FLUSH) || (bist_state == B_CLEAR)) && (state == P_FAULT);
  assign sw_valid      = sw_tested && !switched_lost;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_state     <= B_IDLE;
      bist_stop      <= 1'b0;
      bist_hold      <= 1'b0;
      buffer_flush   <= 1'b0;
      aon_bist_start <= 1'b0;
      sw_bist_start  <= 1'b0;
      reclear        <= 1'b0;
      sw_tested      <= 1'b0;
      aon_fail_q     <= '0;
      sw_fail_q      <= '0;
      stop_wait      <= '0;
      mbist_done     <= 1'b0;
      mbist_fail     <= 1'b0;
    end else begin
      aon_bist_start <= 1'b0;
      sw_bist_start  <= 1'b0;
      buffer_flush   <= 1'b0;
      reclear        <= 1'b0;

      case (bist_state)
        B_IDLE: begin
          if (bist_request && ((state == P_ACTIVE) || (state == P_OFF) || (state == P_FAULT))) begin
            bist_state <= B_STOP;
            bist_stop  <= 1'b1;
            stop_wait  <= '0;
          end
        end

        // The input readies fall two cycles after bist_stop, and a first word taken at the last ready
        // edge reaches a buffer one cycle later, so the buffers are judged from the fourth cycle on.
        // A partition reset that comes before GUARD is waited out with its clear, so it never counts
        // as a reset of memories under test.
        B_STOP: begin
          if (stop_wait != 2'd3) begin
            stop_wait <= stop_wait + 2'd1;
          end else if (drained && settled) begin
            bist_state <= B_GUARD;
            bist_hold  <= 1'b1;
          end
        end

        B_GUARD: begin
          bist_state     <= B_LAUNCH;
          sw_tested      <= state == P_ACTIVE;
          aon_bist_start <= 1'b1;
          sw_bist_start  <= state == P_ACTIVE;
        end

        B_LAUNCH: begin
          bist_state <= B_RUN;
        end

        B_RUN: begin
          if (!aon_bist_busy && aon_bist_done && (!sw_valid || sw_bist_done)) begin
            bist_state   <= B_FLUSH;
            aon_fail_q   <= aon_bist_fail;
            sw_fail_q    <= sw_valid ? sw_bist_fail : 11'd0;
            buffer_flush <= 1'b1;
          end
        end

        B_FLUSH: begin
          bist_state <= B_CLEAR;
          bist_hold  <= 1'b0;
          reclear    <= state == P_ACTIVE;
        end

        B_CLEAR: begin
          // The rerun of the clear takes the partition out of ACTIVE in the cycle after this one.
          if ((!reclear && (state == P_ACTIVE)) || !domain_on) begin
            bist_state <= B_DONE;
            mbist_done <= 1'b1;
            mbist_fail <= (|aon_fail_q) || (|sw_fail_q) || !sw_valid;
          end
        end

        B_DONE: begin
          if (!bist_request) begin
            bist_state <= B_IDLE;
            bist_stop  <= 1'b0;
            mbist_done <= 1'b0;
            mbist_fail <= 1'b0;
          end
        end

        default: begin
          bist_state <= B_IDLE;
        end
      endcase

      if (switched_lost) begin
        sw_tested <= 1'b0;
        sw_fail_q <= '0;
      end
    end
  end

  // INPUT GATES
  // The gates close in the cycle that enters PRESET, so the input ready registers fall at the edge that
  // resets the partition and no word is taken while it is in reset.
  logic words_open_q;
  logic frames_open_q;
  logic preset_next;

  assign preset_next = state_next == P_PRESET;
  assign words_open  = words_open_q && !preset_next;
  assign frames_open = frames_open_q && !preset_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      words_open_q      <= 1'b0;
      frames_open_q     <= 1'b0;
      status_clear_done <= 1'b0;
    end else begin
      words_open_q      <= !hold_inputs;
      frames_open_q     <= !hold_inputs && !bist_stop;
      status_clear_done <= clear_done;
    end
  end

  // STATUS
  assign bist_running = (bist_state != B_IDLE) && (bist_state != B_DONE);
  assign bist_result  = {!sw_tested && (bist_state == B_DONE), aon_fail_q[1], aon_fail_q[0], sw_fail_q};

endmodule
