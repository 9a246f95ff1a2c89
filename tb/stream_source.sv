module stream_source (
  input  logic        clk,
  output logic [31:0] tdata,
  output logic [3:0]  tkeep,
  output logic        tlast,
  output logic [7:0]  tuser,
  output logic        tvalid,
  input  logic        tready
);
  timeunit 1ns;
  timeprecision 1ps;
  import frame_pkg::*;

  typedef struct {
    bit [31:0] data;
    bit [3:0] keep;
    bit last;
    bit [7:0] user;
    int gap;
  } beat_t;

  beat_t beats[$];
  int idle_percent = 0;     // chance of an idle cycle before a word
  int words_sent = 0;

  initial begin
    tdata = '0;
    tkeep = '0;
    tlast = 1'b0;
    tuser = '0;
    tvalid = 1'b0;
  end

  function automatic void push(frame f, int gap = 0);
    for (int index = 0; index < f.words(); index++) begin
      beat_t beat;
      beat.data = f.word(index);
      beat.keep = f.keep(index);
      beat.last = index == f.words() - 1;
      beat.user = f.user(index);
      beat.gap = index == 0 ? gap : 0;
      beats.push_back(beat);
    end
  endfunction

  // Words of a frame cut short, or words without a frame start
  function automatic void push_words(frame f, int first, int count, bit last_at_end);
    for (int index = first; index < first + count; index++) begin
      beat_t beat;
      beat.data = f.word(index);
      beat.keep = f.keep(index);
      beat.last = last_at_end && index == first + count - 1;
      beat.user = f.user(index);
      beat.gap = 0;
      beats.push_back(beat);
    end
  endfunction

  function automatic bit idle();
    return beats.size() == 0 && !tvalid;
  endfunction

  function automatic int pending_words();
    return beats.size();
  endfunction

  always @(posedge clk) begin
    bit advance;
    advance = !tvalid || tready;
    if (tvalid && tready) begin
      void'(beats.pop_front());
      words_sent++;
    end
    if (advance) begin
      if (beats.size() == 0) begin
        tvalid <= 1'b0;
      end else if (beats[0].gap > 0) begin
        beats[0].gap--;
        tvalid <= 1'b0;
      end else if (idle_percent > 0 && $urandom_range(99) < idle_percent) begin
        tvalid <= 1'b0;
      end else begin
        tvalid <= 1'b1;
        tdata <= beats[0].data;
        tkeep <= beats[0].keep;
        tlast <= beats[0].last;
        tuser <= beats[0].user;
      end
    end
  end
endmodule
