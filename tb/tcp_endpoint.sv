package tcp_endpoint_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import frame_pkg::*;
  import frame_builder_pkg::*;

  class tcp_endpoint;
    string name;
    flow_t flow;
    bit is_client;
    bit [31:0] send_next;
    bit [31:0] send_acked;
    bit [31:0] receive_next;
    byte unsigned received[bit [31:0]];
    int errors;
    int segments;
    int duplicates;        // segments wholly before receive_next
    bit drop_beyond;       // discard a segment that starts beyond receive_next, as a stack without reordering
    int dropped;
    bytes_t payloads[$];   // new data received, one entry a segment
    string last_error;

    function new(string name, flow_t flow, bit is_client, bit [31:0] initial_send, bit [31:0] initial_receive);
      this.name = name;
      this.flow = flow;
      this.is_client = is_client;
      send_next = initial_send;
      send_acked = initial_send;
      receive_next = initial_receive;
    endfunction

    // Segment with new data at the end of the stream
    function frame send(bytes_t payload, bit [7:0] flags = TCP_ACK | TCP_PSH);
      frame f;
      f = frame_builder::build_tcp(flow, is_client, send_next, receive_next, payload, flags);
      send_next += payload.size();
      return f;
    endfunction

    // Segment that repeats data from an earlier position
    function frame resend(bit [31:0] seq, bytes_t payload, bit [31:0] ack);
      return frame_builder::build_tcp(flow, is_client, seq, ack, payload, TCP_ACK | TCP_PSH);
    endfunction

    function frame acknowledge(bit [31:0] ack);
      bytes_t empty;
      return frame_builder::build_tcp(flow, is_client, send_next, ack, empty, TCP_ACK);
    endfunction

    function void error(string text);
      errors++;
      last_error = $sformatf("%s: %s", name, text);
    endfunction

    // Segment from the peer; the byte stream must stay contiguous and consistent
    function bit receive(frame f);
      layout_t layout;
      bit [31:0] seq;
      int length;
      layout = frame_builder::parse(f);
      if (!layout.tcp) begin
        error("received a frame that is not TCP");
        return 0;
      end
      if (!frame_builder::tcp_checksum_valid(f, layout) || !frame_builder::ip_checksum_valid(f, layout)) begin
        error($sformatf("bad checksum in segment seq %08x", layout.seq));
        return 0;
      end
      seq = layout.seq;
      length = layout.payload_length;
      segments++;
      if ($signed(layout.ack - send_next) > 0) begin
        error($sformatf("ack %08x beyond the data sent (%08x)", layout.ack, send_next));
        return 0;
      end
      if ($signed(layout.ack - send_acked) > 0)
        send_acked = layout.ack;

      // An old segment sent again may carry any shift, so only its position is checked
      if (length > 0 && $signed(seq + length - receive_next) <= 0) begin
        duplicates++;
        return 1;
      end
      if (drop_beyond && length > 0 && $signed(seq - receive_next) > 0) begin
        dropped++;
        return 1;
      end
      for (int index = 0; index < length; index++) begin
        bit [31:0] position;
        position = seq + index;
        if (received.exists(position) && received[position] != f.at(layout.payload_offset + index)) begin
          error($sformatf("byte at %08x received twice with different values", position));
          return 0;
        end
      end
      if (length > 0 && !received.exists(seq + length - 1)) begin
        bytes_t payload;
        for (int index = 0; index < length; index++)
          payload.push_back(f.at(layout.payload_offset + index));
        payloads.push_back(payload);
      end
      for (int index = 0; index < length; index++)
        received[seq + index] = f.at(layout.payload_offset + index);
      while (received.exists(receive_next))
        receive_next++;
      return 1;
    endfunction
    // Bytes held beyond a hole in the stream
    function bit has_hole();
      foreach (received[position]) begin
        if ($signed(position - receive_next) >= 0)
          return 1;
      end
      return 0;
    endfunction
  endclass
endpackage
