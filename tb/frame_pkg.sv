package frame_pkg;
  timeunit 1ns;
  timeprecision 1ps;

  // PORTS AND CODES
  localparam bit [15:0] MODBUS_PORT = 16'd502;
  localparam bit [15:0] CIP_PORT = 16'd44818;
  localparam bit [15:0] CMD_SEND_RR_DATA = 16'h006F;
  localparam bit [15:0] CMD_SEND_UNIT_DATA = 16'h0070;
  localparam bit [15:0] CMD_REGISTER_SESSION = 16'h0065;
  localparam bit [7:0] TCP_FIN = 8'h01;
  localparam bit [7:0] TCP_SYN = 8'h02;
  localparam bit [7:0] TCP_PSH = 8'h08;
  localparam bit [7:0] TCP_ACK = 8'h10;

  typedef byte unsigned bytes_t[$];

  // FRAME ON A STREAM
  class frame;
    byte unsigned data[$];
    bit [1:0] port;
    bit [3:0] number;
    bit error;
    int id;
    longint cycles[$];   // handshake cycle of each word
    int tags_before;     // tags taken up to the first word
    int epoch;           // clk-domain resets seen before the first word
    bit active;          // inspection active at the first word
    bit pass_through;    // pass-through requested, or a rail fault, at the first word
    bit uncertain;       // inspection changed near the first word
    bit complete;        // tlast taken

    function int words();
      return (data.size() + 3) / 4;
    endfunction

    function bit [31:0] word(int index);
      bit [31:0] value;
      value = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * index + lane < data.size())
          value[8 * lane +: 8] = data[4 * index + lane];
      end
      return value;
    endfunction

    function bit [3:0] keep(int index);
      bit [3:0] value;
      value = 0;
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * index + lane < data.size())
          value[lane] = 1'b1;
      end
      return value;
    endfunction

    function bit [7:0] user(int index);
      bit [7:0] value;
      value = {number, 2'b00, port};
      value[3] = (index == 0);
      value[2] = error && (index == words() - 1);
      return value;
    endfunction

    function frame copy();
      frame other;
      other = new();
      other.data = data;
      other.port = port;
      other.number = number;
      other.error = error;
      other.id = id;
      return other;
    endfunction

    function byte unsigned at(int offset);
      if (offset >= 0 && offset < data.size())
        return data[offset];
      return 8'h00;
    endfunction

    function bit [15:0] get16(int offset);
      return {at(offset), at(offset + 1)};
    endfunction

    function bit [31:0] get32(int offset);
      return {at(offset), at(offset + 1), at(offset + 2), at(offset + 3)};
    endfunction

    function bit [15:0] get16le(int offset);
      return {at(offset + 1), at(offset)};
    endfunction

    function bit [31:0] get32le(int offset);
      return {at(offset + 3), at(offset + 2), at(offset + 1), at(offset)};
    endfunction

    function void put16(int offset, bit [15:0] value);
      data[offset] = value[15:8];
      data[offset + 1] = value[7:0];
    endfunction

    function void put32(int offset, bit [31:0] value);
      put16(offset, value[31:16]);
      put16(offset + 2, value[15:0]);
    endfunction

    function string describe();
      string text;
      text = $sformatf("port %0d number %0d error %0d bytes %0d:", port, number, error, data.size());
      for (int index = 0; index < data.size(); index++) begin
        if (index % 16 == 0)
          text = {text, $sformatf("\n    %04x:", index)};
        text = {text, $sformatf(" %02x", data[index])};
      end
      return text;
    endfunction
  endclass

  // FLOW BETWEEN A CLIENT AND A SERVER
  typedef struct {
    bit [47:0] client_mac;
    bit [47:0] server_mac;
    bit [31:0] client_ip;
    bit [31:0] server_ip;
    bit [15:0] client_port;
    bit [15:0] server_port;
    bit vlan;
    bit [15:0] vlan_tci;
  } flow_t;

  // FIELD OFFSETS OF A PARSED FRAME
  typedef struct {
    bit ipv4;
    bit tcp;
    int ip_offset;
    int ihl;
    int total_length;
    int tcp_offset;
    int data_offset;
    int payload_offset;
    int payload_length;
    bit [15:0] source_port;
    bit [15:0] destination_port;
    bit [31:0] seq;
    bit [31:0] ack;
    bit [7:0] flags;
    bit fragment;
  } layout_t;

endpackage
