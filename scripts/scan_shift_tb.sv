module scan_shift_tb;
  timeunit 1ns;
  timeprecision 1ps;

  `include "chains.svh"

  localparam int PATTERN_BITS = 128;

  logic                   clk = 1'b0;
  logic                   test_mode = 1'b1;
  logic                   scan_en = 1'b1;
  logic [CHAIN_COUNT-1:0] scan_in = '0;
  wire  [CHAIN_COUNT-1:0] scan_out;

  `include "dut.svh"

  // SHIFT CLOCK
  always #20 clk = ~clk;

  int longest;
  logic stream [CHAIN_COUNT][];
  int mismatches [CHAIN_COUNT];
  int first_mismatch [CHAIN_COUNT];
  int failed_chains;

  initial begin
    longest = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
    end

    // PATTERN
    // Each chain gets its own stretch of a 31-bit LFSR, so a chain that is longer or shorter than its
    // record can't give the same bits at the same clocks.
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      logic [30:0] state;
      state = 31'h1234567 + 31'(chain) * 31'h0abcdef;
      stream[chain] = new[longest + PATTERN_BITS];
      for (int index = 0; index < longest + PATTERN_BITS; index++) begin
        state = {state[29:0], state[30] ^ state[27]};
        stream[chain][index] = state[0];
      end
    end

    // SHIFT
    // The bit driven ahead of clock k + 1 must reach scan_out after clock k + 1 + length, and not before:
    // the flops start unknown, so a shorter chain shows other bits, and a longer one still shows X.
    for (int clock = 0; clock < longest + PATTERN_BITS; clock++) begin
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        scan_in[chain] = stream[chain][clock];
      end
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
        int delay;
        delay = clock + 1 - CHAIN_LENGTH[chain];
        if (delay >= 0 && delay < PATTERN_BITS && scan_out[chain] !== stream[chain][delay]) begin
          if (mismatches[chain] == 0) begin
            first_mismatch[chain] = clock + 1;
          end
          mismatches[chain]++;
        end
      end
    end

    // RESULT
    failed_chains = 0;
    for (int chain = 0; chain < CHAIN_COUNT; chain++) begin
      if (mismatches[chain] == 0) begin
        $display("scan_shift: chain %0d: %0d bits out after exactly %0d clocks", chain, PATTERN_BITS,
                 CHAIN_LENGTH[chain]);
      end else begin
        $display("scan_shift: FAIL chain %0d: %0d of %0d bits wrong for a length of %0d, the first at clock %0d",
                 chain, mismatches[chain], PATTERN_BITS, CHAIN_LENGTH[chain], first_mismatch[chain]);
        failed_chains++;
      end
    end
    if (failed_chains != 0) begin
      $error("scan_shift: %0d of %0d chains failed", failed_chains, CHAIN_COUNT);
    end else begin
      $display("scan_shift: PASS, %0d chains", CHAIN_COUNT);
    end
    $finish;
  end

endmodule
