module tag_source (
  input  logic       clk,
  output logic       valid,
  input  logic       ready,
  output logic [8:0] session,
  output logic [1:0] verdict,
  output logic [3:0] number
);
  timeunit 1ns;
  timeprecision 1ps;

  typedef struct {
    bit [8:0] session;
    bit [1:0] verdict;
    bit [3:0] number;
  } pending_tag_t;

  pending_tag_t queue[$];
  int taken = 0;

  initial begin
    valid = 1'b0;
    session = '0;
    verdict = '0;
    number = '0;
  end

  function automatic void push(bit [8:0] tag_session, bit [1:0] tag_verdict, bit [3:0] tag_number);
    pending_tag_t tag;
    tag.session = tag_session;
    tag.verdict = tag_verdict;
    tag.number = tag_number;
    queue.push_back(tag);
  endfunction

  always @(posedge clk) begin
    if (valid && ready) begin
      void'(queue.pop_front());
      taken++;
    end
    if (!valid || ready) begin
      if (queue.size() > 0) begin
        valid <= 1'b1;
        session <= queue[0].session;
        verdict <= queue[0].verdict;
        number <= queue[0].number;
      end else begin
        valid <= 1'b0;
      end
    end
  end
endmodule
