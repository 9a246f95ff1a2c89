// Types shared by the units of the switched inspection partition.
package inspect_pkg;

  localparam int NUM_WAYS = 8;
  localparam int SESSIONS = 512;

  // VERDICTS
  localparam logic [1:0] VERDICT_FORWARD = 2'd0;
  localparam logic [1:0] VERDICT_DROP    = 2'd1;
  localparam logic [1:0] VERDICT_ENFORCE = 2'd2;
  localparam logic [1:0] VERDICT_MONITOR = 2'd3;

  // PROTOCOLS
  localparam logic [1:0] PROTO_OTHER  = 2'd0;  // not IPv4/TCP, or TCP on other ports
  localparam logic [1:0] PROTO_TCP    = 2'd1;  // IPv4/TCP, not on 502 or 44818
  localparam logic [1:0] PROTO_MODBUS = 2'd2;
  localparam logic [1:0] PROTO_CIP    = 2'd3;

  // FUNCTION CLASSES
  localparam logic [1:0] CLASS_READ  = 2'd0;
  localparam logic [1:0] CLASS_WRITE = 2'd1;
  localparam logic [1:0] CLASS_OTHER = 2'd2;

  // DECISION ACTIONS
  localparam logic [1:0] ACTION_FORWARD = 2'd0;
  localparam logic [1:0] ACTION_DROP    = 2'd1;
  localparam logic [1:0] ACTION_REWRITE = 2'd2;  // forward with new seq, ack and checksum

  // Sent by the parser when the TCP sequence number and length are known.
  typedef struct packed {
    logic [8:0]  session;
    logic [31:0] seq;
    logic [31:0] ack;
    logic        ack_flag;
    logic [15:0] tcp_len;     // payload bytes plus SYN plus FIN
    logic [6:0]  tcp_offset;  // byte offset of the TCP header in the frame
  } tcp_info_t;

  // Sent by the parser when a response's table key is known.
  typedef struct packed {
    logic [8:0]  session;
    logic [15:0] key;
    logic        cip;         // 0 Modbus, 1 CIP
  } key_info_t;

  // Sent by the parser at the last header word, or at tlast if that comes first.
  typedef struct packed {
    // tag
    logic [1:0]  verdict;
    logic        block_other;      // CTRL bits taken at the first word
    logic        drop_unsolicited;
    logic [8:0]  session;
    logic [1:0]  port;
    logic [3:0]  frame;
    // outcome of parsing
    logic [1:0]  proto;
    logic        request;        // destination port 502 or 44818
    logic        response;       // source port 502 or 44818
    logic [1:0]  fclass;
    logic        short_frame;    // tlast before the last header word
    logic        fragment;
    logic        malformed;      // header lengths, ADU or encapsulation length
    logic        has_tcp_info;   // a tcp_info_t event was sent for this frame
    logic        has_key;        // a key_info_t event was sent for this frame
    // fields for the reply and the table
    logic [47:0] eth_dst;
    logic [47:0] eth_src;
    logic        vlan;
    logic [15:0] vlan_tci;
    logic [31:0] ip_src;
    logic [31:0] ip_dst;
    logic [15:0] tcp_src;
    logic [15:0] tcp_dst;
    logic [15:0] key;            // MBAP transaction ID, sender context [15:0] or sequence count
    logic [7:0]  code;           // Modbus function code or CIP service
    logic [7:0]  unit_id;        // Modbus unit identifier
    logic [15:0] encap_command;  // EtherNet/IP
    logic [31:0] encap_session;
    logic [63:0] sender_context;
    logic        connected;      // SendUnitData
    logic [15:0] sequence_count; // connected data item
    logic        conn_learn;     // a T-to-O connection ID was seen in this frame
    logic [31:0] conn_id;        // that ID
  } header_t;

endpackage
