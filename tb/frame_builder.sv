package frame_builder_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import frame_pkg::*;

  class frame_builder;
    static function flow_t make_flow(int index, bit [15:0] server_port, bit vlan = 0);
      flow_t flow;
      flow.client_mac = 48'h02_00_00_c1_00_00 | 48'(index);
      flow.server_mac = 48'h02_00_00_5e_00_00 | 48'(index);
      flow.client_ip = 32'h0a_01_00_00 | 32'(index);
      flow.server_ip = 32'h0a_02_00_00 | 32'(index);
      flow.client_port = 16'd40000 + 16'(index);
      flow.server_port = server_port;
      flow.vlan = vlan;
      flow.vlan_tci = 16'h0064 + 16'(index % 16);
      return flow;
    endfunction

    // CHECKSUMS
    static function bit [15:0] ones_sum(bit [31:0] sum);
      while (sum[31:16] != 0)
        sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
      return sum[15:0];
    endfunction

    static function bit [31:0] add_bytes(bit [31:0] sum, frame f, int offset, int count);
      for (int index = 0; index < count; index += 2) begin
        bit [15:0] value;
        value = {f.at(offset + index), (index + 1 < count) ? f.at(offset + index + 1) : 8'h00};
        sum += value;
      end
      return sum;
    endfunction

    static function bit [15:0] ip_checksum(frame f, int ip_offset, int ihl);
      bit [31:0] sum;
      sum = add_bytes(0, f, ip_offset, 4 * ihl);
      sum -= f.get16(ip_offset + 10);
      return ~ones_sum(sum);
    endfunction

    static function bit [31:0] tcp_pseudo_sum(frame f, int ip_offset, int tcp_offset, int tcp_length);
      bit [31:0] sum;
      sum = add_bytes(0, f, ip_offset + 12, 8);
      sum += 16'd6;
      sum += 16'(tcp_length);
      sum = add_bytes(sum, f, tcp_offset, tcp_length);
      return sum;
    endfunction

    static function bit [15:0] tcp_checksum(frame f, int ip_offset, int tcp_offset, int tcp_length);
      bit [31:0] sum;
      sum = tcp_pseudo_sum(f, ip_offset, tcp_offset, tcp_length);
      sum -= f.get16(tcp_offset + 16);
      return ~ones_sum(sum);
    endfunction

    static function bit tcp_checksum_valid(frame f, layout_t layout);
      bit [15:0] sum;
      sum = ones_sum(tcp_pseudo_sum(f, layout.ip_offset, layout.tcp_offset, layout.total_length - 4 * layout.ihl));
      return sum == 16'hffff;
    endfunction

    static function bit ip_checksum_valid(frame f, layout_t layout);
      return ones_sum(add_bytes(0, f, layout.ip_offset, 4 * layout.ihl)) == 16'hffff;
    endfunction

    // PARSING
    static function layout_t parse(frame f);
      layout_t layout;
      int ethertype_offset;
      layout = '{default: 0};
      ethertype_offset = 12;
      if (f.get16(12) == 16'h8100)
        ethertype_offset = 16;
      layout.ip_offset = ethertype_offset + 2;
      if (f.get16(ethertype_offset) != 16'h0800)
        return layout;
      if (f.at(layout.ip_offset) >> 4 != 4)
        return layout;
      layout.ipv4 = 1;
      layout.ihl = f.at(layout.ip_offset) & 8'h0f;
      layout.total_length = f.get16(layout.ip_offset + 2);
      layout.fragment = (f.get16(layout.ip_offset + 6) & 16'h3fff) != 0;
      if (f.at(layout.ip_offset + 9) != 8'd6)
        return layout;
      layout.tcp = 1;
      layout.tcp_offset = layout.ip_offset + 4 * layout.ihl;
      layout.source_port = f.get16(layout.tcp_offset);
      layout.destination_port = f.get16(layout.tcp_offset + 2);
      layout.seq = f.get32(layout.tcp_offset + 4);
      layout.ack = f.get32(layout.tcp_offset + 8);
      layout.data_offset = f.at(layout.tcp_offset + 12) >> 4;
      layout.flags = f.at(layout.tcp_offset + 13);
      layout.payload_offset = layout.tcp_offset + 4 * layout.data_offset;
      layout.payload_length = layout.total_length - 4 * layout.ihl - 4 * layout.data_offset;
      return layout;
    endfunction

    // BUILDERS
    static function void append16(ref bytes_t buffer, input bit [15:0] value);
      buffer.push_back(value[15:8]);
      buffer.push_back(value[7:0]);
    endfunction

    static function void append32(ref bytes_t buffer, input bit [31:0] value);
      append16(buffer, value[31:16]);
      append16(buffer, value[15:0]);
    endfunction

    static function void append16le(ref bytes_t buffer, input bit [15:0] value);
      buffer.push_back(value[7:0]);
      buffer.push_back(value[15:8]);
    endfunction

    static function void append32le(ref bytes_t buffer, input bit [31:0] value);
      append16le(buffer, value[15:0]);
      append16le(buffer, value[31:16]);
    endfunction

    // TCP segment of a flow, with both checksums; pads to the 60-byte minimum
    static function frame build_tcp(flow_t flow, bit to_server, bit [31:0] seq, bit [31:0] ack,
                                       bytes_t payload, bit [7:0] flags = 8'h18,
                                       int ip_option_words = 0, int tcp_option_words = 0,
                                       bit [15:0] fragment_field = 16'h4000, int ihl_field = -1,
                                       int data_offset_field = -1, int total_length_adjust = 0,
                                       bit [15:0] window = 16'hfaf0, int pad_to = 60);
      frame f;
      bytes_t buffer;
      int ip_offset;
      int tcp_offset;
      int ihl;
      int data_offset;
      int total_length;
      f = new();
      append32(buffer, to_server ? flow.server_mac[47:16] : flow.client_mac[47:16]);
      append16(buffer, to_server ? flow.server_mac[15:0] : flow.client_mac[15:0]);
      append32(buffer, to_server ? flow.client_mac[47:16] : flow.server_mac[47:16]);
      append16(buffer, to_server ? flow.client_mac[15:0] : flow.server_mac[15:0]);
      if (flow.vlan) begin
        append16(buffer, 16'h8100);
        append16(buffer, flow.vlan_tci);
      end
      append16(buffer, 16'h0800);
      ip_offset = buffer.size();
      ihl = 5 + ip_option_words;
      data_offset = 5 + tcp_option_words;
      total_length = 4 * ihl + 4 * data_offset + payload.size() + total_length_adjust;
      buffer.push_back(8'h40 | 8'(ihl_field >= 0 ? ihl_field : ihl));
      buffer.push_back(8'h00);
      append16(buffer, 16'(total_length));
      append16(buffer, 16'h1c46);
      append16(buffer, fragment_field);
      buffer.push_back(8'd64);
      buffer.push_back(8'd6);
      append16(buffer, 16'h0000);
      append32(buffer, to_server ? flow.client_ip : flow.server_ip);
      append32(buffer, to_server ? flow.server_ip : flow.client_ip);
      for (int index = 0; index < ip_option_words; index++)
        append32(buffer, 32'h01010101);
      tcp_offset = buffer.size();
      append16(buffer, to_server ? flow.client_port : flow.server_port);
      append16(buffer, to_server ? flow.server_port : flow.client_port);
      append32(buffer, seq);
      append32(buffer, ack);
      buffer.push_back(8'((data_offset_field >= 0 ? data_offset_field : data_offset) << 4));
      buffer.push_back(flags);
      append16(buffer, window);
      append16(buffer, 16'h0000);
      append16(buffer, 16'h0000);
      for (int index = 0; index < tcp_option_words; index++)
        append32(buffer, 32'h01010101);
      foreach (payload[index])
        buffer.push_back(payload[index]);
      while (buffer.size() < pad_to)
        buffer.push_back(8'h00);
      f.data = buffer;
      f.put16(ip_offset + 10, ip_checksum(f, ip_offset, ihl));
      if (total_length_adjust == 0)
        f.put16(tcp_offset + 16, tcp_checksum(f, ip_offset, tcp_offset, total_length - 4 * ihl));
      return f;
    endfunction

    // Frame of another EtherType, or an IPv4 frame of another protocol
    static function frame build_other(int index, bit [15:0] ethertype, int length);
      frame f;
      f = new();
      for (int position = 0; position < length; position++)
        f.data.push_back(8'(position * 7 + index));
      f.put16(12, ethertype);
      if (ethertype == 16'h0800) begin
        f.data[14] = 8'h45;
        f.put16(16, 16'(length - 14));
        f.put16(20, 16'h0000);
        f.data[23] = 8'd17;
        f.put16(24, 16'h0000);
        f.put16(24, ip_checksum(f, 14, 5));
      end
      return f;
    endfunction

    // MODBUS APPLICATION DATA UNITS
    static function bytes_t modbus_adu(bit [15:0] transaction, bit [7:0] unit, bit [7:0] function_code,
                                          bytes_t pdu_data, bit [15:0] protocol = 0, int length_adjust = 0);
      bytes_t adu;
      append16(adu, transaction);
      append16(adu, protocol);
      append16(adu, 16'(2 + pdu_data.size() + length_adjust));
      adu.push_back(unit);
      adu.push_back(function_code);
      foreach (pdu_data[index])
        adu.push_back(pdu_data[index]);
      return adu;
    endfunction

    static function bytes_t modbus_write_single(bit [15:0] transaction, bit [15:0] address, bit [15:0] value);
      bytes_t pdu_data;
      append16(pdu_data, address);
      append16(pdu_data, value);
      return modbus_adu(transaction, 8'h01, 8'd6, pdu_data);
    endfunction

    static function bytes_t modbus_read_holding(bit [15:0] transaction, bit [15:0] address, bit [15:0] count);
      bytes_t pdu_data;
      append16(pdu_data, address);
      append16(pdu_data, count);
      return modbus_adu(transaction, 8'h01, 8'd3, pdu_data);
    endfunction

    static function bytes_t modbus_read_response(bit [15:0] transaction, int count, int seed);
      bytes_t pdu_data;
      pdu_data.push_back(8'(2 * count));
      for (int index = 0; index < count; index++)
        append16(pdu_data, 16'(seed * 31 + index));
      return modbus_adu(transaction, 8'h01, 8'd3, pdu_data);
    endfunction

    // ETHERNET/IP ENCAPSULATION AND CIP
    static function bytes_t cip_encapsulation(bit [15:0] command, bit [31:0] session_handle, bit [63:0] sender_context,
                                                 bytes_t command_data, int length_adjust = 0);
      bytes_t message;
      append16le(message, command);
      append16le(message, 16'(command_data.size() + length_adjust));
      append32le(message, session_handle);
      append32le(message, 32'h0);
      for (int index = 0; index < 8; index++)
        message.push_back(sender_context[8 * index +: 8]);
      append32le(message, 32'h0);
      foreach (command_data[index])
        message.push_back(command_data[index]);
      return message;
    endfunction

    // Request or reply body: service, then path or status, then data
    static function bytes_t cip_request_body(bit [7:0] service, int data_length, int seed);
      bytes_t body;
      body.push_back(service);
      body.push_back(8'd3);
      body.push_back(8'h91);
      body.push_back(8'd4);
      append32(body, 32'h54414731 + 32'(seed));
      for (int index = 0; index < data_length; index++)
        body.push_back(8'(seed + index));
      return body;
    endfunction

    static function bytes_t cip_reply_body(bit [7:0] service, bit [7:0] status, bytes_t reply_data);
      bytes_t body;
      body.push_back(service | 8'h80);
      body.push_back(8'h00);
      body.push_back(status);
      body.push_back(8'h00);
      foreach (reply_data[index])
        body.push_back(reply_data[index]);
      return body;
    endfunction

    static function bytes_t cip_unconnected(bit [31:0] session_handle, bit [63:0] sender_context, bytes_t body,
                                               int length_adjust = 0);
      bytes_t command_data;
      append32le(command_data, 32'h0);
      append16le(command_data, 16'd0);
      append16le(command_data, 16'd2);
      append16le(command_data, 16'h0000);
      append16le(command_data, 16'd0);
      append16le(command_data, 16'h00b2);
      append16le(command_data, 16'(body.size()));
      foreach (body[index])
        command_data.push_back(body[index]);
      return cip_encapsulation(CMD_SEND_RR_DATA, session_handle, sender_context, command_data, length_adjust);
    endfunction

    static function bytes_t cip_connected(bit [31:0] session_handle, bit [31:0] connection_id,
                                             bit [15:0] sequence_count, bytes_t body);
      bytes_t command_data;
      append32le(command_data, 32'h0);
      append16le(command_data, 16'd0);
      append16le(command_data, 16'd2);
      append16le(command_data, 16'h00a1);
      append16le(command_data, 16'd4);
      append32le(command_data, connection_id);
      append16le(command_data, 16'h00b1);
      append16le(command_data, 16'(body.size() + 2));
      append16le(command_data, sequence_count);
      foreach (body[index])
        command_data.push_back(body[index]);
      return cip_encapsulation(CMD_SEND_UNIT_DATA, session_handle, 64'h0, command_data);
    endfunction

    // Forward_Open reply data after the status: both connection IDs, serials, intervals
    static function bytes_t forward_open_reply_data(bit [31:0] o_to_t, bit [31:0] t_to_o);
      bytes_t reply_data;
      append32le(reply_data, o_to_t);
      append32le(reply_data, t_to_o);
      append16le(reply_data, 16'h0101);
      append16le(reply_data, 16'h0001);
      append32le(reply_data, 32'h00c0ffee);
      append32le(reply_data, 32'd10000);
      append32le(reply_data, 32'd10000);
      reply_data.push_back(8'h00);
      reply_data.push_back(8'h00);
      return reply_data;
    endfunction
  endclass
endpackage
