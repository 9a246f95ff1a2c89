module ingress_monitor (
  input logic        clk,
  input logic        rst_n,
  input longint      cycle,
  input logic        active,
  input logic        pass_through,
  input logic [31:0] tdata,
  input logic [3:0]  tkeep,
  input logic        tlast,
  input logic [7:0]  tuser,
  input logic        tvalid,
  input logic        tready,
  input logic        tag_valid,
  input logic        tag_ready,
  input logic [8:0]  tag_session,
  input logic [1:0]  tag_verdict,
  input logic [3:0]  tag_number
);
  timeunit 1ns;
  timeprecision 1ps;
  import frame_pkg::*;
  import enforcer_model_pkg::*;

  frame current;
  frame started[$];     // frames whose first word was taken, growing word by word
  tag_t tags[$];
  bit in_frame = 0;
  int tag_count = 0;
  int epoch = 0;
  int frames_taken = 0;
  int stray_words = 0;
  longint last_first_cycle = 0;
  longint last_stray_cycle = 0;

  always @(negedge rst_n) begin
    epoch++;
    in_frame = 0;
  end

  always @(posedge clk) begin
    if (rst_n) begin
      if (tag_valid && tag_ready) begin
        tag_t tag;
        tag.session = tag_session;
        tag.verdict = tag_verdict;
        tag.number = tag_number;
        tag.index = tag_count;
        tag.epoch = epoch;
        tags.push_back(tag);
        tag_count++;
      end
      if (tvalid && tready) begin
        if (!in_frame && tuser[3]) begin
          current = new();
          current.port = tuser[1:0];
          current.number = tuser[7:4];
          current.tags_before = tag_count;
          current.epoch = epoch;
          current.active = active;
          current.pass_through = pass_through;
          in_frame = 1;
          started.push_back(current);
          frames_taken++;
          last_first_cycle = cycle;
        end
        if (in_frame) begin
          for (int lane = 0; lane < 4; lane++) begin
            if (tkeep[lane])
              current.data.push_back(tdata[8 * lane +: 8]);
          end
          current.cycles.push_back(cycle);
          if (tlast) begin
            current.error = tuser[2];
            current.complete = 1;
            in_frame = 0;
          end
        end else begin
          stray_words++;
          last_stray_cycle = cycle;
        end
      end
    end
  end
endmodule
