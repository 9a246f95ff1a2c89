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

endmodule
