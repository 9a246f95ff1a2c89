// Header parser of one direction: Ethernet, IPv4, TCP, Modbus MBAP and EtherNet/IP fields.
module hdr_parser
  import inspect_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  // WORDS, ONE PER CYCLE AT MOST, NO BACKPRESSURE
  input  logic        in_valid,
  input  logic [31:0] in_data,
  input  logic [3:0]  in_keep,
  input  logic        in_last,
  input  logic        in_sof,
  input  logic        in_err,
  input  logic [1:0]  in_port,
  input  logic [3:0]  in_frame,
  input  logic [1:0]  in_verdict,          // valid with in_sof
  input  logic [8:0]  in_session,          // valid with in_sof

  input  logic        cfg_modbus_en,
  input  logic        cfg_cip_en,

  // EVENTS, EACH REGISTERED
  output logic        tcp_valid,           // at most one per frame, not after hdr_valid
  output tcp_info_t   tcp_info,
  output logic        key_valid,           // responses only, at most one per frame, before hdr_valid
  output key_info_t   key_info,
  output logic        hdr_valid,           // exactly one per frame, the cycle after the last header word
  output header_t     hdr,
  output logic        end_valid,           // exactly one per frame, the cycle after tlast, not before hdr_valid
  output logic        end_err
);

endmodule
