// Unit testbench of the header parser: generated frames checked against a byte-level model.
module hdr_parser_tb;
  import inspect_pkg::*;

  typedef logic [7:0] bytes_t[$];

  // EXPECTED EVENTS OF ONE FRAME
  class expect_c;
    int          id;
    int          length;
    int          last_byte;       // last header byte
    int          fire_word;
    int          tcp_word;        // word with the TCP data offset
    int          tcp_cycle;
    bit          block_other;
    bit          drop_unsolicited;
    int          last_word;
    bit          short_frame;
    bit          error_flag;
    header_t     hdr;
    bit          check_ip;
    bit          check_tcp;
    bit          check_modbus;
    bit          check_encap;
    bit          check_context;
    bit          check_sequence;
    bit          check_key;
    bit          tcp_expected;
    tcp_info_t   tcp;
    bit          key_expected;
    key_info_t   key;
    int          fire_cycle = -1;
    int          end_cycle = -1;
    int          hdr_cycle = -1;
    bit          hdr_seen;
    bit          tcp_seen;
    bit          key_seen;
  endclass

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  int   cycle = 0;

  always #4 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // DEVICE UNDER TEST
  logic        in_valid = 1'b0;
  logic [31:0] in_data = '0;
  logic [3:0]  in_keep = '0;
  logic        in_last = 1'b0;
  logic        in_sof = 1'b0;
  logic        in_err = 1'b0;
  logic [1:0]  in_port = '0;
  logic [3:0]  in_frame = '0;
  logic [1:0]  in_verdict = '0;
  logic [8:0]  in_session = '0;
  logic        cfg_modbus_en = 1'b1;
  logic        cfg_cip_en = 1'b1;
  logic        cfg_block_other = 1'b0;
  logic        cfg_drop_unsolicited = 1'b0;
  logic        tcp_valid;
  tcp_info_t   tcp_info;
  logic        key_valid;
  key_info_t   key_info;
  logic        hdr_valid;
  header_t     hdr;
  logic        end_valid;
  logic        end_err;

  hdr_parser dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_keep       (in_keep),
    .in_last       (in_last),
    .in_sof        (in_sof),
    .in_err        (in_err),
    .in_port       (in_port),
    .in_frame      (in_frame),
    .in_verdict    (in_verdict),
    .in_session    (in_session),
    .cfg_modbus_en (cfg_modbus_en),
    .cfg_cip_en    (cfg_cip_en),
    .cfg_block_other      (cfg_block_other),
    .cfg_drop_unsolicited (cfg_drop_unsolicited),
    .tcp_valid     (tcp_valid),
    .tcp_info      (tcp_info),
    .key_valid     (key_valid),
    .key_info      (key_info),
    .hdr_valid     (hdr_valid),
    .hdr           (hdr),
    .end_valid     (end_valid),
    .end_err       (end_err)
  );

  // SCOREBOARD
  expect_c pending[$];
  int      errors = 0;
  int      checks = 0;
  int      frames_sent = 0;
  int      count_short = 0;
  int      count_malformed = 0;
  int      count_fragment = 0;
  int      count_tcp = 0;
  int      count_key = 0;
  int      count_learn = 0;
  int      count_modbus = 0;
  int      count_cip = 0;
  int      count_write = 0;

  function automatic void check(int id, string name, logic [63:0] got, logic [63:0] want);
    checks++;
    if (got !== want) begin
      errors++;
      $error("frame %0d: %s is %h, expected %h", id, name, got, want);
    end
  endfunction

  function automatic void fail(int id, string what);
    errors++;
    $error("frame %0d: %s", id, what);
  endfunction

  always @(negedge clk) begin
    expect_c e;
    if (rst_n && (hdr_valid || tcp_valid || key_valid || end_valid)) begin
      if (pending.size() == 0) begin
        fail(-1, "event without a frame");
      end else begin
        e = pending[0];

        if (hdr_valid) begin
          if (e.hdr_seen) begin
            fail(e.id, "second hdr_valid");
          end
          check(e.id, "hdr cycle", 64'(cycle), 64'(e.fire_cycle + 1));
          e.hdr_seen  = 1'b1;
          e.hdr_cycle = cycle;
          check(e.id, "verdict", 64'(hdr.verdict), 64'(e.hdr.verdict));
          check(e.id, "session", 64'(hdr.session), 64'(e.hdr.session));
          check(e.id, "port", 64'(hdr.port), 64'(e.hdr.port));
          check(e.id, "frame", 64'(hdr.frame), 64'(e.hdr.frame));
          check(e.id, "block_other", 64'(hdr.block_other), 64'(e.block_other));
          check(e.id, "drop_unsolicited", 64'(hdr.drop_unsolicited), 64'(e.drop_unsolicited));
          check(e.id, "short_frame", 64'(hdr.short_frame), 64'(e.short_frame));
          check(e.id, "has_tcp_info", 64'(hdr.has_tcp_info), 64'(e.tcp_expected));
          check(e.id, "has_key", 64'(hdr.has_key), 64'(e.key_expected));
          if (!e.short_frame) begin
            check(e.id, "proto", 64'(hdr.proto), 64'(e.hdr.proto));
            check(e.id, "request", 64'(hdr.request), 64'(e.hdr.request));
            check(e.id, "response", 64'(hdr.response), 64'(e.hdr.response));
            check(e.id, "fclass", 64'(hdr.fclass), 64'(e.hdr.fclass));
            check(e.id, "code", 64'(hdr.code), 64'(e.hdr.code));
            check(e.id, "fragment", 64'(hdr.fragment), 64'(e.hdr.fragment));
            check(e.id, "malformed", 64'(hdr.malformed), 64'(e.hdr.malformed));
            check(e.id, "connected", 64'(hdr.connected), 64'(e.hdr.connected));
            check(e.id, "eth_dst", 64'(hdr.eth_dst), 64'(e.hdr.eth_dst));
            check(e.id, "eth_src", 64'(hdr.eth_src), 64'(e.hdr.eth_src));
            check(e.id, "vlan", 64'(hdr.vlan), 64'(e.hdr.vlan));
            if (e.hdr.vlan) begin
              check(e.id, "vlan_tci", 64'(hdr.vlan_tci), 64'(e.hdr.vlan_tci));
            end
            if (e.check_ip) begin
              check(e.id, "ip_src", 64'(hdr.ip_src), 64'(e.hdr.ip_src));
              check(e.id, "ip_dst", 64'(hdr.ip_dst), 64'(e.hdr.ip_dst));
            end
            if (e.check_tcp) begin
              check(e.id, "tcp_src", 64'(hdr.tcp_src), 64'(e.hdr.tcp_src));
              check(e.id, "tcp_dst", 64'(hdr.tcp_dst), 64'(e.hdr.tcp_dst));
            end
            if (e.check_key) begin
              check(e.id, "key", 64'(hdr.key), 64'(e.hdr.key));
            end
            if (e.check_modbus) begin
              check(e.id, "unit_id", 64'(hdr.unit_id), 64'(e.hdr.unit_id));
            end
            if (e.check_encap) begin
              check(e.id, "encap_command", 64'(hdr.encap_command), 64'(e.hdr.encap_command));
              check(e.id, "encap_session", 64'(hdr.encap_session), 64'(e.hdr.encap_session));
            end
            if (e.check_context) begin
              check(e.id, "sender_context", hdr.sender_context, e.hdr.sender_context);
            end
            if (e.check_sequence) begin
              check(e.id, "sequence_count", 64'(hdr.sequence_count), 64'(e.hdr.sequence_count));
            end
          end
        end

        if (tcp_valid) begin
          if (!e.tcp_expected || e.tcp_seen) begin
            fail(e.id, "unexpected tcp_valid");
          end
          if (e.hdr_seen && e.hdr_cycle != cycle) begin
            fail(e.id, "tcp_valid after hdr_valid");
          end
          e.tcp_seen = 1'b1;
          check(e.id, "tcp session", 64'(tcp_info.session), 64'(e.tcp.session));
          check(e.id, "tcp seq", 64'(tcp_info.seq), 64'(e.tcp.seq));
          check(e.id, "tcp ack", 64'(tcp_info.ack), 64'(e.tcp.ack));
          check(e.id, "tcp ack_flag", 64'(tcp_info.ack_flag), 64'(e.tcp.ack_flag));
          check(e.id, "tcp_len", 64'(tcp_info.tcp_len), 64'(e.tcp.tcp_len));
          check(e.id, "tcp_offset", 64'(tcp_info.tcp_offset), 64'(e.tcp.tcp_offset));
          check(e.id, "tcp cycle", 64'(cycle), 64'(e.tcp_cycle + 1));
        end

        if (key_valid) begin
          if (!e.key_expected || e.key_seen) begin
            fail(e.id, "unexpected key_valid");
          end
          if (e.hdr_seen) begin
            fail(e.id, "key_valid not before hdr_valid");
          end
          e.key_seen = 1'b1;
          check(e.id, "key session", 64'(key_info.session), 64'(e.key.session));
          check(e.id, "key value", 64'(key_info.key), 64'(e.key.key));
          check(e.id, "key cip", 64'(key_info.cip), 64'(e.key.cip));
        end

        if (end_valid) begin
          check(e.id, "end cycle", 64'(cycle), 64'(e.end_cycle + 1));
          check(e.id, "end_err", 64'(end_err), 64'(e.error_flag));
          if (!e.hdr_seen) begin
            fail(e.id, "end_valid before hdr_valid");
          end
          check(e.id, "tcp event", 64'(e.tcp_seen), 64'(e.tcp_expected));
          check(e.id, "key event", 64'(e.key_seen), 64'(e.key_expected));
          check(e.id, "conn_learn", 64'(hdr.conn_learn), 64'(e.hdr.conn_learn));
          if (e.hdr.conn_learn) begin
            check(e.id, "conn_id", 64'(hdr.conn_id), 64'(e.hdr.conn_id));
          end
          void'(pending.pop_front());
        end
      end
    end
  end

  // REFERENCE MODEL
  function automatic logic [7:0] get(bytes_t b, int i);
    return i < b.size() ? b[i] : 8'h00;
  endfunction

  function automatic logic [15:0] be16(bytes_t b, int i);
    return {get(b, i), get(b, i + 1)};
  endfunction

  function automatic logic [15:0] le16(bytes_t b, int i);
    return {get(b, i + 1), get(b, i)};
  endfunction

  function automatic logic [31:0] le32(bytes_t b, int i);
    return {le16(b, i + 2), le16(b, i)};
  endfunction

  function automatic logic [1:0] class_of(bit cip, logic [7:0] code);
    logic [7:0] modbus_read[]  = '{1, 2, 3, 4, 7, 11, 12, 17, 20, 24, 43};
    logic [7:0] modbus_write[] = '{5, 6, 15, 16, 21, 22, 23};
    logic [7:0] cip_read[]     = '{8'h01, 8'h03, 8'h0E, 8'h4C, 8'h52, 8'h54, 8'h5B};
    logic [7:0] cip_write[]    = '{8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h10, 8'h4D, 8'h4E, 8'h53};
    if (cip) begin
      foreach (cip_read[i]) if (cip_read[i] == code) return CLASS_READ;
      foreach (cip_write[i]) if (cip_write[i] == code) return CLASS_WRITE;
    end else begin
      foreach (modbus_read[i]) if (modbus_read[i] == code) return CLASS_READ;
      foreach (modbus_write[i]) if (modbus_write[i] == code) return CLASS_WRITE;
    end
    return CLASS_OTHER;
  endfunction

  function automatic expect_c model(bytes_t b, bit modbus_on, bit cip_on, logic [1:0] verdict, logic [8:0] session,
                                    logic [1:0] port, logic [3:0] frame, bit error_flag);
    expect_c     e = new();
    int          n = b.size();
    int          l3 = 14;
    int          ihl;
    int          t;
    int          offset;
    int          p;
    int          payload;
    int          d;
    int          s;
    int          key_byte = -1;
    int          elen;
    logic [15:0] ethertype;
    logic [15:0] command;
    logic [7:0]  flags;
    bit          stopped = 1'b0;
    bit          message;
    bit          address_connected;
    bit          data_connected;

    e.length            = n;
    e.error_flag        = error_flag;
    e.hdr               = '0;
    e.hdr.verdict       = verdict;
    e.hdr.session       = session;
    e.hdr.port          = port;
    e.hdr.frame         = frame;
    e.hdr.fclass        = CLASS_READ;
    e.hdr.proto         = PROTO_OTHER;
    e.hdr.eth_dst       = {get(b, 0), get(b, 1), get(b, 2), get(b, 3), get(b, 4), get(b, 5)};
    e.hdr.eth_src       = {get(b, 6), get(b, 7), get(b, 8), get(b, 9), get(b, 10), get(b, 11)};
    ethertype           = be16(b, 12);
    if (ethertype == 16'h8100) begin
      e.hdr.vlan     = 1'b1;
      e.hdr.vlan_tci = be16(b, 14);
      ethertype      = be16(b, 16);
      l3             = 18;
    end

    // IPv4
    if (ethertype != 16'h0800) begin
      e.last_byte = l3 - 1;
      stopped     = 1'b1;
    end
    if (!stopped) begin
      ihl = int'(get(b, l3)) & 15;
      if (ihl < 5) begin
        e.last_byte     = l3;
        e.hdr.malformed = 1'b1;
        stopped         = 1'b1;
      end
    end
    if (!stopped) begin
      e.hdr.fragment = (be16(b, l3 + 6) & 16'h3FFF) != 0;
      if (e.hdr.fragment || get(b, l3 + 9) != 8'd6) begin
        e.last_byte = l3 + 9;
        stopped     = 1'b1;
      end
    end

    // TCP
    if (!stopped) begin
      t              = l3 + 4 * ihl;
      e.check_ip     = 1'b1;
      e.check_tcp    = 1'b1;
      e.hdr.ip_src   = {be16(b, l3 + 12), be16(b, l3 + 14)};
      e.hdr.ip_dst   = {be16(b, l3 + 16), be16(b, l3 + 18)};
      e.hdr.tcp_src  = be16(b, t);
      e.hdr.tcp_dst  = be16(b, t + 2);
      if (modbus_on && e.hdr.tcp_dst == 16'd502) begin
        e.hdr.proto   = PROTO_MODBUS;
        e.hdr.request = 1'b1;
      end else if (cip_on && e.hdr.tcp_dst == 16'd44818) begin
        e.hdr.proto   = PROTO_CIP;
        e.hdr.request = 1'b1;
      end else if (modbus_on && e.hdr.tcp_src == 16'd502) begin
        e.hdr.proto    = PROTO_MODBUS;
        e.hdr.response = 1'b1;
      end else if (cip_on && e.hdr.tcp_src == 16'd44818) begin
        e.hdr.proto    = PROTO_CIP;
        e.hdr.response = 1'b1;
      end else begin
        e.hdr.proto = PROTO_TCP;
      end
      offset = int'(get(b, t + 12)) >> 4;
      if (offset < 5) begin
        e.last_byte     = t + 12;
        e.hdr.malformed = 1'b1;
        stopped         = 1'b1;
      end
    end
    if (!stopped) begin
      p       = t + 4 * offset;
      payload = int'(be16(b, l3 + 2)) - 4 * ihl - 4 * offset;
      if (payload < 0) begin
        e.hdr.malformed = 1'b1;
      end else if (n >= t + 13) begin
        e.tcp_expected    = 1'b1;
        e.tcp_word        = (t + 12) / 4;
        e.tcp.session     = session;
        e.tcp.seq         = {be16(b, t + 4), be16(b, t + 6)};
        e.tcp.ack         = {be16(b, t + 8), be16(b, t + 10)};
        flags             = n >= t + 14 ? get(b, t + 13) : 8'd0;
        e.tcp.ack_flag    = flags[4];
        e.tcp.tcp_len     = 16'(payload + int'(flags[1]) + int'(flags[0]));
        e.tcp.tcp_offset  = 7'(t);
      end
      message = (e.hdr.proto == PROTO_MODBUS || e.hdr.proto == PROTO_CIP) && payload > 0;
      if (!message) begin
        e.last_byte = p - 1;
      end else if (e.hdr.proto == PROTO_MODBUS) begin
        e.last_byte      = p + 7;
        e.check_modbus   = 1'b1;
        e.check_key      = 1'b1;
        e.hdr.key        = be16(b, p);
        e.hdr.unit_id    = get(b, p + 6);
        e.hdr.code       = get(b, p + 7);
        e.hdr.fclass     = class_of(1'b0, e.hdr.code);
        key_byte         = p;
        if (be16(b, p + 2) != 0 || int'(be16(b, p + 4)) + 6 != payload || be16(b, p + 4) < 2) begin
          e.hdr.malformed = 1'b1;
        end
      end else begin
        command           = le16(b, p);
        elen              = int'(le16(b, p + 2));
        e.check_encap     = 1'b1;
        e.hdr.encap_command = command;
        e.hdr.encap_session = le32(b, p + 4);
        e.hdr.sender_context = {le32(b, p + 16), le32(b, p + 12)};
        e.hdr.connected   = command == 16'h0070;
        if (payload != 24 + elen) begin
          e.hdr.malformed = 1'b1;
        end
        if (command != 16'h006F && command != 16'h0070) begin
          e.last_byte     = p + 23;
          e.check_context = 1'b1;
          e.check_key     = 1'b1;
          e.hdr.key       = le16(b, p + 12);
          key_byte        = p + 12;
        end else begin
          address_connected = le16(b, p + 32) == 16'h00A1;
          d                 = p + 36 + (address_connected ? 4 : 0);
          data_connected    = le16(b, d) == 16'h00B1;
          if (!(address_connected || le16(b, p + 32) == 16'h0000) || le16(b, p + 34) != (address_connected ? 4 : 0) ||
              !(data_connected || le16(b, d) == 16'h00B2)) begin
            e.hdr.malformed = 1'b1;
          end
          s                 = d + 4 + (data_connected ? 2 : 0);
          e.last_byte       = s;
          e.hdr.code        = get(b, s);
          e.hdr.fclass      = class_of(1'b1, e.hdr.code);
          e.check_context   = 1'b1;
          if (command == 16'h0070 && !data_connected) begin
            e.hdr.malformed = 1'b1;
          end
          if (elen < s - p - 23) begin
            e.hdr.malformed = 1'b1;
          end
          if (command == 16'h0070 && data_connected) begin
            e.check_sequence     = 1'b1;
            e.check_key          = 1'b1;
            e.hdr.sequence_count = le16(b, d + 4);
            e.hdr.key            = le16(b, d + 4);
            key_byte             = d + 4;
          end else if (command == 16'h006F) begin
            e.check_key = 1'b1;
            e.hdr.key   = le16(b, p + 12);
            key_byte    = p + 12;
          end

          // connection ID learning
          if (command == 16'h0070 && address_connected && e.hdr.tcp_src == 16'd44818 && n >= p + 40) begin
            e.hdr.conn_learn = 1'b1;
            e.hdr.conn_id    = le32(b, p + 36);
          end
          if (!data_connected && get(b, s) == 8'hD4 && get(b, s + 2) == 8'h00 && get(b, s + 3) == 8'h00 &&
              elen >= s + 12 - p - 24 && n >= s + 12) begin
            e.hdr.conn_learn = 1'b1;
            e.hdr.conn_id    = le32(b, s + 8);
          end
        end
      end
      e.hdr.connected = e.hdr.connected && message && e.hdr.proto == PROTO_CIP;
      if (e.hdr.response && key_byte >= 0 && (n + 3) / 4 > key_byte / 4 + 1) begin
        e.key_expected = 1'b1;
        e.key.session  = session;
        e.key.key      = e.hdr.key;
        e.key.cip      = e.hdr.proto == PROTO_CIP;
      end
    end

    e.short_frame = n <= e.last_byte;
    e.last_word   = (n - 1) / 4;
    e.fire_word   = e.short_frame ? e.last_word : e.last_byte / 4;
    return e;
  endfunction

  // FRAME BUILDER
  bytes_t build;
  bytes_t payload_bytes;

  function automatic void put8(logic [7:0] value);
    build.push_back(value);
  endfunction

  function automatic void put16(logic [15:0] value);
    put8(value[15:8]);
    put8(value[7:0]);
  endfunction

  function automatic void payload8(logic [7:0] value);
    payload_bytes.push_back(value);
  endfunction

  function automatic void payload16le(logic [15:0] value);
    payload8(value[7:0]);
    payload8(value[15:8]);
  endfunction

  function automatic void payload32le(logic [31:0] value);
    payload16le(value[15:0]);
    payload16le(value[31:16]);
  endfunction

  function automatic void payload_random(int count);
    repeat (count) payload8(8'($urandom));
  endfunction

  typedef struct {
    bit          vlan;
    logic [15:0] ethertype;
    int          ihl;
    logic [7:0]  ip_protocol;
    bit          more_fragments;
    logic [12:0] fragment_offset;
    int          length_delta;
    int          data_offset;
    logic [15:0] src_port;
    logic [15:0] dst_port;
    logic [7:0]  flags;
    int          trailer;           // bytes after the IP datagram
  } shape_t;

  function automatic shape_t default_shape();
    shape_t shape;
    shape.vlan            = 1'($urandom_range(0, 2) == 0);
    shape.ethertype       = 16'h0800;
    shape.ihl             = $urandom_range(0, 1) != 0 ? 5 : $urandom_range(5, 15);
    shape.ip_protocol     = 8'd6;
    shape.more_fragments  = 1'b0;
    shape.fragment_offset = '0;
    shape.length_delta    = 0;
    shape.data_offset     = $urandom_range(0, 1) != 0 ? 5 : $urandom_range(5, 15);
    shape.src_port        = 16'($urandom_range(1024, 65535));
    shape.dst_port        = 16'($urandom_range(1024, 65535));
    shape.flags           = 8'h18;
    shape.trailer         = $urandom_range(0, 9) == 0 ? $urandom_range(1, 12) : 0;
    return shape;
  endfunction

  // Ethernet, optional VLAN tag, IPv4 and TCP around payload_bytes, padded to 60 bytes.
  function automatic void make_frame(shape_t shape);
    int total;
    build = {};
    repeat (12) put8(8'($urandom));
    if (shape.vlan) begin
      put16(16'h8100);
      put16(16'($urandom));
    end
    put16(shape.ethertype);
    total = 4 * shape.ihl + 4 * shape.data_offset + payload_bytes.size() + shape.length_delta;
    put8({4'd4, 4'(shape.ihl)});
    put8(8'($urandom));
    put16(16'(total));
    put16(16'($urandom));
    put16({1'b0, $urandom_range(0, 1) == 1, shape.more_fragments, shape.fragment_offset});
    put8(8'($urandom));
    put8(shape.ip_protocol);
    put16(16'($urandom));
    put16(16'($urandom));
    put16(16'($urandom));
    put16(16'($urandom));
    put16(16'($urandom));
    repeat (4 * (shape.ihl - 5)) put8(8'($urandom));
    put16(shape.src_port);
    put16(shape.dst_port);
    put16(16'($urandom));
    put16(16'($urandom));
    put16(16'($urandom));
    put16(16'($urandom));
    put8({4'(shape.data_offset), 4'($urandom)});
    put8(shape.flags);
    put16(16'($urandom));
    put16(16'($urandom));
    put16(16'($urandom));
    repeat (4 * (shape.data_offset - 5)) put8(8'($urandom));
    foreach (payload_bytes[i]) put8(payload_bytes[i]);
    repeat (shape.trailer) put8(8'($urandom));
    while (build.size() < 60) put8($urandom_range(0, 1) != 0 ? 8'h00 : 8'($urandom));
  endfunction

  // PAYLOADS
  logic [7:0] modbus_codes[] = '{1, 2, 3, 4, 5, 6, 7, 8, 11, 12, 15, 16, 17, 20, 21, 22, 23, 24, 43, 0, 9, 99, 127};
  logic [7:0] cip_services[] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h0A, 8'h0E,
                                 8'h10, 8'h4C, 8'h4D, 8'h4E, 8'h52, 8'h53, 8'h54, 8'h5B, 8'h4B, 8'h00, 8'hFF};

  function automatic void modbus_adu(logic [7:0] code, int data_count, int length_delta, logic [15:0] protocol);
    payload_bytes = {};
    payload8(8'($urandom));
    payload8(8'($urandom));
    payload8(protocol[15:8]);
    payload8(protocol[7:0]);
    payload8(8'((data_count + 2 + length_delta) >> 8));
    payload8(8'(data_count + 2 + length_delta));
    payload8(8'($urandom));
    payload8(code);
    payload_random(data_count);
  endfunction

  function automatic void encap_header(logic [15:0] command, int length);
    payload_bytes = {};
    payload16le(command);
    payload16le(16'(length));
    payload32le($urandom);
    payload32le(0);
    payload32le($urandom);
    payload32le($urandom);
    payload32le(0);
  endfunction

  // CPF with two items around a CIP message; the encapsulation length is fixed up afterwards.
  function automatic void cip_message(logic [15:0] command, bit address_connected, bit data_connected,
                                      logic [31:0] connection, logic [7:0] service, int data_count, int length_delta,
                                      bit odd_items = 1'b0);
    int data_length;
    encap_header(command, 0);
    payload32le(0);
    payload16le(16'($urandom));
    payload16le(16'd2);
    if (odd_items && $urandom_range(0, 2) == 0) begin
      payload16le($urandom_range(0, 1) != 0 ? 16'h8002 : 16'($urandom));
    end else begin
      payload16le(address_connected ? 16'h00A1 : 16'h0000);
    end
    if (odd_items && $urandom_range(0, 2) == 0) begin
      payload16le(16'($urandom_range(0, 8)));
    end else begin
      payload16le(address_connected ? 16'd4 : 16'd0);
    end
    if (address_connected) begin
      payload32le(connection);
    end
    data_length = 1 + data_count + (data_connected ? 2 : 0);
    if (odd_items && $urandom_range(0, 2) == 0) begin
      payload16le($urandom_range(0, 1) != 0 ? 16'h00B3 : 16'($urandom));
    end else begin
      payload16le(data_connected ? 16'h00B1 : 16'h00B2);
    end
    payload16le(16'(data_length));
    if (data_connected) begin
      payload16le(16'($urandom));
    end
    payload8(service);
    payload_random(data_count);
    payload_bytes[2] = 8'(payload_bytes.size() - 24 + length_delta);
    payload_bytes[3] = 8'((payload_bytes.size() - 24 + length_delta) >> 8);
  endfunction

  function automatic void forward_open_reply(bit address_connected, logic [7:0] status, logic [7:0] extra,
                                             logic [31:0] t_to_o);
    cip_message(16'h006F, address_connected, 1'b0, $urandom, 8'hD4, 0, 0);
    payload8(8'h00);
    payload8(status);
    payload8(extra);
    payload32le($urandom);
    payload32le(t_to_o);
    payload_random(18);
    payload_bytes[2] = 8'(payload_bytes.size() - 24);
    payload_bytes[3] = 8'((payload_bytes.size() - 24) >> 8);
  endfunction

  // DRIVER
  bit   gaps = 1'b1;
  int   frame_number = 0;

  task automatic idle();
    @(negedge clk);
    in_valid = 1'b0;
    in_sof   = 1'b0;
    in_last  = 1'b0;
    in_data  = $urandom;
    in_keep  = 4'($urandom);
    if ($urandom_range(0, 20) == 0) begin
      cfg_modbus_en = 1'($urandom);
      cfg_cip_en    = 1'($urandom);
    end
  endtask

  task automatic send(bytes_t b, bit modbus_on, bit cip_on);
    expect_c     e;
    int          words = (b.size() + 3) / 4;
    logic [1:0]  verdict = 2'($urandom_range(2, 3));
    logic [8:0]  session = 9'($urandom);
    logic [1:0]  port = 2'($urandom);
    bit          error_flag = $urandom_range(0, 9) == 0;

    e    = model(b, modbus_on, cip_on, verdict, session, port, 4'(frame_number), error_flag);
    e.id = frames_sent;
    frames_sent++;
    frame_number++;
    count_short     += e.short_frame;
    count_malformed += !e.short_frame && e.hdr.malformed;
    count_fragment  += !e.short_frame && e.hdr.fragment;
    count_tcp       += e.tcp_expected;
    count_key       += e.key_expected;
    count_learn     += e.hdr.conn_learn;
    count_modbus    += !e.short_frame && e.hdr.proto == PROTO_MODBUS && e.check_modbus;
    count_cip       += !e.short_frame && e.hdr.proto == PROTO_CIP && e.check_encap;
    count_write     += !e.short_frame && (e.check_modbus || e.check_encap) && e.hdr.fclass == CLASS_WRITE;

    for (int w = 0; w < words; w++) begin
      if (gaps) begin
        while ($urandom_range(0, 3) == 0) idle();
      end
      @(negedge clk);
      in_valid   = 1'b1;
      in_sof     = w == 0;
      in_last    = w == words - 1;
      in_err     = w == words - 1 ? error_flag : 1'($urandom);
      in_port    = port;
      in_frame   = 4'(e.hdr.frame);
      in_verdict = w == 0 ? verdict : 2'($urandom);
      in_session = w == 0 ? session : 9'($urandom);
      in_keep    = 4'hF;
      for (int lane = 0; lane < 4; lane++) begin
        if (4 * w + lane < b.size()) begin
          in_data[8*lane +: 8] = b[4*w + lane];
        end else begin
          in_data[8*lane +: 8] = 8'($urandom);
          in_keep[lane]        = 1'b0;
        end
      end
      if (w == 0) begin
        cfg_modbus_en        = modbus_on;
        cfg_cip_en           = cip_on;
        cfg_block_other      = 1'($urandom);
        cfg_drop_unsolicited = 1'($urandom);
        e.block_other        = cfg_block_other;
        e.drop_unsolicited   = cfg_drop_unsolicited;
        pending.push_back(e);
      end else if ($urandom_range(0, 7) == 0) begin
        cfg_modbus_en        = 1'($urandom);
        cfg_cip_en           = 1'($urandom);
        cfg_block_other      = 1'($urandom);
        cfg_drop_unsolicited = 1'($urandom);
      end
      if (e.tcp_expected && w == e.tcp_word) begin
        e.tcp_cycle = cycle;
      end
      if (w == e.fire_word) begin
        e.fire_cycle = cycle;
      end
      if (w == words - 1) begin
        e.end_cycle = cycle;
      end
    end
  endtask

  // Sends build, or a cut copy ending near its last header byte.
  task automatic send_built(bit cut, bit modbus_on, bit cip_on);
    expect_c probe;
    bytes_t  b = build;
    int      keep_bytes;
    if (cut) begin
      probe      = model(b, modbus_on, cip_on, 0, 0, 0, 0, 0);
      keep_bytes = $urandom_range(probe.last_byte > 8 ? probe.last_byte - 8 : 1, probe.last_byte + 1);
      if (keep_bytes < 1) begin
        keep_bytes = 1;
      end
      while (b.size() > keep_bytes) void'(b.pop_back());
    end
    send(b, modbus_on, cip_on);
  endtask

  // SCENARIOS
  task automatic random_frame();
    shape_t shape = default_shape();
    int     kind = $urandom_range(0, 21);
    bit     cut = $urandom_range(0, 9) == 0;
    bit     modbus_on = $urandom_range(0, 9) != 0;
    bit     cip_on = $urandom_range(0, 9) != 0;
    bit     to_server = 1'($urandom_range(0, 1));
    bit     address_connected;
    bit     data_connected;
    int     message_end;
    logic [7:0] code;

    payload_bytes = {};
    case (kind)
      0, 1, 2: begin
        code = modbus_codes[$urandom_range(0, modbus_codes.size() - 1)];
        if (!to_server && $urandom_range(0, 2) == 0) begin
          code = code | 8'h80;
        end
        modbus_adu(code, $urandom_range(0, 40), 0, 16'h0000);
      end
      3: begin
        modbus_adu(modbus_codes[$urandom_range(0, modbus_codes.size() - 1)], $urandom_range(0, 12),
                   $urandom_range(0, 1) != 0 ? 1 : -1, 16'h0000);
      end
      4: begin
        modbus_adu(8'd6, 4, 0, 16'($urandom_range(1, 65535)));
      end
      5: begin
        modbus_adu(8'd3, 4, 0, 16'h0000);
        shape.length_delta = $urandom_range(0, 1) != 0 ? 2 : -2;
      end
      6: begin
        modbus_adu(8'd3, 0, $urandom_range(0, 1) != 0 ? -1 : -2, 16'h0000);
        void'(payload_bytes.pop_back());
        if ($urandom_range(0, 1) != 0) begin
          void'(payload_bytes.pop_back());
        end
      end
      7, 8: begin
        cip_message(16'h006F, 1'b0, 1'b0, 0, cip_services[$urandom_range(0, cip_services.size() - 1)],
                    $urandom_range(0, 30), 0);
      end
      9, 10: begin
        cip_message(16'h0070, 1'b1, 1'b1, $urandom, cip_services[$urandom_range(0, cip_services.size() - 1)],
                    $urandom_range(0, 30), 0);
      end
      11: begin
        address_connected = 1'($urandom);
        data_connected    = 1'($urandom);
        cip_message($urandom_range(0, 1) != 0 ? 16'h006F : 16'h0070, address_connected, data_connected, $urandom,
                    cip_services[$urandom_range(0, cip_services.size() - 1)], $urandom_range(0, 8),
                    $urandom_range(0, 3) == 0 ? -int'($urandom_range(1, 30)) : 0, 1'b1);
        // a consistent message that ends around its service byte
        if ($urandom_range(0, 1) != 0) begin
          message_end = 24 + 17 + (address_connected ? 4 : 0) + (data_connected ? 2 : 0) + $urandom_range(0, 3) - 2;
          while (payload_bytes.size() > message_end) void'(payload_bytes.pop_back());
          payload_bytes[2] = 8'(payload_bytes.size() - 24);
          payload_bytes[3] = 8'((payload_bytes.size() - 24) >> 8);
          shape.trailer = $urandom_range(1, 8);
        end
      end
      12: begin
        encap_header(16'($urandom_range(0, 3) == 0 ? $urandom : 16'h0065), 4);
        payload_random(4);
        if ($urandom_range(0, 3) == 0) begin
          payload_bytes[2] = 8'($urandom);
        end
      end
      13: begin
        address_connected = $urandom_range(0, 3) == 0;
        forward_open_reply(address_connected, $urandom_range(0, 3) == 0 ? 8'h01 : 8'h00,
                           $urandom_range(0, 3) == 0 ? 8'h01 : 8'h00, $urandom);
        to_server = 1'b0;
        // a consistent reply that ends inside its T-to-O ID, with bytes after the datagram
        if ($urandom_range(0, 2) == 0) begin
          message_end = 24 + 28 + (address_connected ? 4 : 0) + $urandom_range(0, 3) - 3;
          while (payload_bytes.size() > message_end) void'(payload_bytes.pop_back());
          payload_bytes[2] = 8'(payload_bytes.size() - 24);
          payload_bytes[3] = 8'((payload_bytes.size() - 24) >> 8);
          shape.trailer = $urandom_range(4, 12);
        end
      end
      14: begin
        payload_random($urandom_range(0, 30));
      end
      15: begin
        shape.ethertype = $urandom_range(0, 1) != 0 ? 16'h0806 : 16'h86DD;
        payload_random(20);
      end
      16: begin
        shape.ip_protocol = $urandom_range(0, 1) != 0 ? 8'd17 : 8'd1;
        payload_random(20);
      end
      17: begin
        shape.more_fragments  = 1'($urandom_range(0, 1));
        case ($urandom_range(0, 2))
          0:       shape.fragment_offset = shape.more_fragments ? 13'd0 : 13'($urandom_range(1, 255));
          1:       shape.fragment_offset = 13'($urandom_range(1, 255));
          default: shape.fragment_offset = 13'($urandom_range(1, 8191));
        endcase
        modbus_adu(8'd6, 4, 0, 16'h0000);
      end
      18: begin
        if ($urandom_range(0, 1) != 0) begin
          shape.ihl = $urandom_range(0, 4);
        end else begin
          shape.data_offset = $urandom_range(0, 4);
        end
        modbus_adu(8'd16, 8, 0, 16'h0000);
      end
      19: begin
        shape.length_delta = -int'($urandom_range(1, 200));
        modbus_adu(8'd3, 4, 0, 16'h0000);
      end
      20: begin
        shape.flags = 8'($urandom);
      end
      default: begin
        shape.ethertype = $urandom_range(0, 1) != 0 ? 16'h8100 : 16'($urandom);
        payload_random(10);
      end
    endcase

    if (kind <= 6 || kind == 17 || kind == 18 || kind == 19) begin
      if (to_server) begin
        shape.dst_port = 16'd502;
      end else begin
        shape.src_port = 16'd502;
      end
    end else if (kind <= 13) begin
      if (to_server) begin
        shape.dst_port = 16'd44818;
      end else begin
        shape.src_port = 16'd44818;
      end
    end else if (kind == 20) begin
      if ($urandom_range(0, 1) != 0) begin
        shape.src_port = $urandom_range(0, 1) != 0 ? 16'd502 : 16'd44818;
      end else begin
        shape.dst_port = $urandom_range(0, 1) != 0 ? 16'd502 : 16'd44818;
      end
    end
    if ($urandom_range(0, 19) == 0) begin
      shape.src_port = $urandom_range(0, 1) != 0 ? 16'd502 : 16'd44818;
      shape.dst_port = $urandom_range(0, 1) != 0 ? 16'd502 : 16'd44818;
    end

    make_frame(shape);
    send_built(cut, modbus_on, cip_on);
  endtask

  // Each malformed case followed at once by a normal request.
  task automatic directed_frames();
    shape_t shape;

    // Modbus read and write requests, no VLAN, minimum headers
    shape           = default_shape();
    shape.vlan      = 1'b0;
    shape.ihl       = 5;
    shape.data_offset = 5;
    shape.dst_port  = 16'd502;
    modbus_adu(8'd3, 4, 0, 16'h0000);
    make_frame(shape);
    send_built(1'b0, 1'b1, 1'b1);
    modbus_adu(8'd16, 9, 0, 16'h0000);
    make_frame(shape);
    send_built(1'b0, 1'b1, 1'b1);

    // exception-carrying response, VLAN, options
    shape             = default_shape();
    shape.vlan        = 1'b1;
    shape.ihl         = 15;
    shape.data_offset = 15;
    shape.src_port    = 16'd502;
    modbus_adu(8'h86, 1, 0, 16'h0000);
    make_frame(shape);
    send_built(1'b0, 1'b1, 1'b1);

    // SendRRData and SendUnitData requests, Forward_Open reply, SendUnitData from the target
    shape          = default_shape();
    shape.dst_port = 16'd44818;
    cip_message(16'h006F, 1'b0, 1'b0, 0, 8'h4D, 12, 0);
    make_frame(shape);
    send_built(1'b0, 1'b1, 1'b1);
    cip_message(16'h0070, 1'b1, 1'b1, 32'h1A2B3C4D, 8'h4C, 6, 0);
    make_frame(shape);
    send_built(1'b0, 1'b1, 1'b1);
    shape          = default_shape();
    shape.src_port = 16'd44818;
    forward_open_reply(1'b0, 8'h00, 8'h00, 32'h00FF0102);
    make_frame(shape);
    send_built(1'b0, 1'b1, 1'b1);
    cip_message(16'h0070, 1'b1, 1'b1, 32'h00FF0102, 8'hCC, 4, 0);
    make_frame(shape);
    send_built(1'b0, 1'b1, 1'b1);

    // a 60-byte frame to port 502 that ends before its function code, then a normal request
    shape             = default_shape();
    shape.vlan        = 1'b0;
    shape.ihl         = 5;
    shape.data_offset = 8;
    shape.dst_port    = 16'd502;
    modbus_adu(8'd6, 4, 0, 16'h0000);
    make_frame(shape);
    while (build.size() > 60) void'(build.pop_back());
    send_built(1'b0, 1'b1, 1'b1);
    shape.data_offset = 5;
    make_frame(shape);
    send_built(1'b0, 1'b1, 1'b1);

    // one word frame, then back to back
    build = {8'h01, 8'h02, 8'h03};
    send_built(1'b0, 1'b1, 1'b1);
    make_frame(shape);
    send_built(1'b0, 1'b1, 1'b1);
  endtask

  // SEQUENCE
  initial begin
    automatic int frames = 3000;
    void'($value$plusargs("frames=%d", frames));
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (2) @(negedge clk);

    gaps = 1'b0;
    directed_frames();
    gaps = 1'b1;
    directed_frames();

    for (int i = 0; i < frames; i++) begin
      gaps = i % 400 >= 200;
      random_frame();
      if ($urandom_range(0, 3) == 0) begin
        repeat ($urandom_range(1, 4)) idle();
      end
    end

    repeat (20) idle();
    if (pending.size() != 0) begin
      fail(-1, $sformatf("%0d frames without end_valid", pending.size()));
    end
    $display("hdr_parser_tb: %0d frames, %0d short, %0d malformed, %0d fragments, %0d modbus, %0d cip, %0d writes",
             frames_sent, count_short, count_malformed, count_fragment, count_modbus, count_cip, count_write);
    $display("hdr_parser_tb: %0d tcp events, %0d key events, %0d connection IDs learnt", count_tcp, count_key,
             count_learn);
    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "hdr_parser_tb FAIL");
    end
    $display("hdr_parser_tb PASS");
    $finish;
  end

endmodule
