module stream_sink (
  input  logic        clk,
  input  logic        rst_n,
  input  longint      cycle,
  input  logic [31:0] tdata,
  input  logic [3:0]  tkeep,
  input  logic        tlast,
  input  logic [7:0]  tuser,
  input  logic        tvalid,
  output logic        tready
);
  timeunit 1ns;
  timeprecision 1ps;
  import frame_pkg::*;

  localparam int RING = 4096;

  string name;
  frame current;
  frame done[$];
  longint first_cycle[$];
  bit in_frame = 0;
  int ready_percent = 100;   // chance of tready in a cycle
  bit hold = 0;              // tready low while set
  longint clean_total = 0;
  longint clean_ring[RING] = '{default: 0};
  bit stalled = 0;
  logic [31:0] stalled_data;
  logic [3:0] stalled_keep;
  logic stalled_last;
  logic [7:0] stalled_user;
  longint frame_first = 0;
  int errors = 0;

  initial begin
    tready = 1'b0;
    name = "stream";
  end

  always @(negedge rst_n) begin
    in_frame = 0;
    stalled = 0;
  end

  function automatic void protocol_error(string text);
    errors++;
    $display("BENCH FAIL %s at cycle %0d: %s", name, cycle, text);
  endfunction

  // Cycles in [first, last) with the output idle and ready
  function automatic bit clean_between(longint first, longint last);
    if (last - first >= RING || last < first)
      return 0;
    return clean_ring[last % RING] - clean_ring[first % RING] == last - first;
  endfunction

  always @(posedge clk) begin
    clean_ring[cycle % RING] = clean_total;
    if (rst_n) begin
      if ($isunknown(tvalid))
        protocol_error("tvalid is unknown");
      if (tready && !tvalid && !in_frame)
        clean_total++;
      if (stalled && !(tvalid && tdata == stalled_data && tkeep == stalled_keep && tlast == stalled_last
                       && tuser == stalled_user))
        protocol_error("word changed or withdrawn while stalled");
      stalled = tvalid && !tready;
      stalled_data = tdata;
      stalled_keep = tkeep;
      stalled_last = tlast;
      stalled_user = tuser;
      if (tvalid && tready) begin
        if ($isunknown({tdata & {{8{tkeep[3]}}, {8{tkeep[2]}}, {8{tkeep[1]}}, {8{tkeep[0]}}}, tkeep, tlast, tuser}))
          protocol_error("unknown bits in a word");
        if (!in_frame) begin
          current = new();
          current.port = tuser[1:0];
          current.number = tuser[7:4];
          frame_first = cycle;
          in_frame = 1;
          if (!tuser[3])
            protocol_error("first word without the start flag");
        end else begin
          if (tuser[3])
            protocol_error("start flag inside a frame");
          if (tuser[1:0] != current.port || tuser[7:4] != current.number)
            protocol_error("port or frame number changed inside a frame");
        end
        if (!tlast && tkeep != 4'hf)
          protocol_error($sformatf("tkeep %b before the last word", tkeep));
        if (!(tkeep inside {4'b0001, 4'b0011, 4'b0111, 4'b1111}))
          protocol_error($sformatf("tkeep %b not contiguous", tkeep));
        for (int lane = 0; lane < 4; lane++) begin
          if (tkeep[lane])
            current.data.push_back(tdata[8 * lane +: 8]);
        end
        current.cycles.push_back(cycle);
        if (tlast) begin
          current.error = tuser[2];
          done.push_back(current);
          first_cycle.push_back(frame_first);
          in_frame = 0;
        end
      end
    end
    tready <= !hold && (ready_percent >= 100 || $urandom_range(99) < ready_percent);
  end
endmodule
