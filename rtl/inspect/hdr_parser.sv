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
  input  logic        cfg_block_other,
  input  logic        cfg_drop_unsolicited,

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

  // Every header after the Ethernet addresses and type starts at byte 2 of an input word, whatever the VLAN tag
  // and the header lengths. We therefore walk the headers in rows of four bytes: a row is the upper half of one
  // input word and the lower half of the next, so no byte shifter is needed.
  typedef enum logic [2:0] {
    SECTION_ETHERNET,
    SECTION_IP,
    SECTION_TCP,
    SECTION_PAYLOAD,
    SECTION_END
  } section_t;

  localparam logic [15:0] ETHERTYPE_IPV4         = 16'h0800;
  localparam logic [15:0] ETHERTYPE_VLAN         = 16'h8100;
  localparam logic [15:0] PORT_MODBUS            = 16'd502;
  localparam logic [15:0] PORT_CIP               = 16'd44818;
  localparam logic [15:0] SEND_RR_DATA           = 16'h006F;
  localparam logic [15:0] SEND_UNIT_DATA         = 16'h0070;
  localparam logic [15:0] ITEM_CONNECTED_ADDRESS = 16'h00A1;
  localparam logic [15:0] ITEM_NULL_ADDRESS      = 16'h0000;
  localparam logic [15:0] ITEM_CONNECTED_DATA    = 16'h00B1;
  localparam logic [15:0] ITEM_UNCONNECTED_DATA  = 16'h00B2;
  localparam logic [7:0]  FORWARD_OPEN_REPLY     = 8'hD4;

  // BYTE LANES
  logic [7:0] lane0;
  logic [7:0] lane1;
  logic [7:0] lane2;
  logic [7:0] lane3;

  assign lane0 = in_data[7:0];
  assign lane1 = in_data[15:8];
  assign lane2 = in_data[23:16];
  assign lane3 = in_data[31:24];

  // FRAME STATE, CLEARED AFTER TLAST
  logic [2:0]  word_count;          // input words, saturating
  section_t    section;             // header of the row that starts in the upper half
  logic [3:0]  row;                 // that row's number within its header
  logic [3:0]  rows_left;           // rows of that header after it
  logic        last_row;
  section_t    lower_section;       // header of the row that ends in the lower half
  logic [3:0]  lower_row;
  logic        done;                // hdr_valid sent
  logic        malformed_seen;
  logic        tcp_sent;
  logic        key_sent;
  logic        modbus_message;      // Modbus/TCP with payload
  logic        cip_message;         // EtherNet/IP with payload
  logic        command_has_cpf;     // SendRRData or SendUnitData
  logic        unit_data;           // SendUnitData
  logic        connected_address;
  logic        address_known;       // null or connected address item
  logic        service_upper_next;  // next word holds the service in lane 2
  logic        sequence_next;       // next word holds the sequence count in lanes 2 and 3
  logic        service_lower_next;  // next word holds the service in lane 0
  logic        open_reply;          // Forward_Open reply service seen
  logic        open_success;        // and its general status 0
  logic        open_id_upper;       // T-to-O ID bytes 0 and 1 taken

  // TAG AND CONFIGURATION OF THE FRAME
  logic [1:0]  verdict;
  logic [8:0]  session;
  logic [1:0]  port;
  logic [3:0]  frame;
  logic        modbus_enable;
  logic        cip_enable;
  logic        block_other;
  logic        drop_unsolicited;

  // FIELDS
  logic [47:0] eth_dst;
  logic [47:0] eth_src;
  logic        vlan;
  logic [15:0] vlan_tci;
  logic [3:0]  ihl;
  logic [15:0] total_length;
  logic [31:0] ip_src;
  logic [31:0] ip_dst;
  logic [15:0] tcp_src;
  logic [15:0] tcp_dst;
  logic [31:0] seq;
  logic [31:0] ack;
  logic        ack_flag;
  logic [15:0] key;
  logic [7:0]  unit_id;
  logic [15:0] encap_command;
  logic [15:0] encap_length;
  logic [31:0] encap_session;
  logic [63:0] sender_context;
  logic [15:0] sequence_count;
  logic [31:0] conn_id;

  // FLAGS OF THE FRAME, CLEARED AT ITS FIRST WORD
  logic        fragment;
  logic        ip_tcp;              // IPv4, TCP, not a fragment, IHL 5 or more
  logic        src_modbus;
  logic        src_cip;
  logic        dst_modbus;
  logic        dst_cip;
  logic        conn_learn;

  // PROTOCOL OF THE FRAME, ONE CYCLE AFTER ITS PORTS
  logic [1:0]  proto;
  logic        request;
  logic        response;

  // LENGTHS, SIGNED 17 BITS
  logic [16:0] ip_payload;          // IP total length minus the IP header
  logic [16:0] tcp_payload;         // minus the TCP header as well
  logic [16:0] modbus_target;       // MBAP length field of exactly one ADU
  logic [16:0] encap_target;        // encapsulation length field of exactly one message
  logic        payload_present;
  logic        encap_fits_17;
  logic        encap_fits_19;
  logic        encap_fits_21;
  logic        encap_fits_23;
  logic        encap_fits_28;
  logic        encap_fits_32;
  logic [15:0] tcp_length;
  logic [6:0]  tcp_offset;

  // OUTPUTS TAKEN AT THE LAST HEADER WORD
  logic [1:0]  out_fclass;
  logic [7:0]  out_code;
  logic        out_short;
  logic        out_malformed;
  logic        out_has_tcp;
  logic        out_has_key;
  logic        out_connected;

  // ROW POSITIONS OF THE CURRENT WORD
  logic        upper_ip2;
  logic        upper_ip3;
  logic        upper_ip4;
  logic        lower_ip0;
  logic        lower_ip3;
  logic        lower_ip4;
  logic        upper_tcp0;
  logic        upper_tcp1;
  logic        upper_tcp2;
  logic        upper_tcp3;
  logic        lower_tcp0;
  logic        lower_tcp1;
  logic        lower_tcp2;
  logic        upper_payload0;
  logic        upper_payload1;
  logic        upper_payload3;
  logic        upper_payload4;
  logic        upper_payload8;
  logic        upper_payload9;
  logic        upper_payload10;
  logic        lower_payload0;
  logic        lower_payload1;
  logic        lower_payload3;
  logic        lower_payload4;
  logic        lower_payload5;
  logic        lower_payload8;
  logic        lower_payload9;

  assign upper_ip2        = in_valid && section == SECTION_IP && row == 4'd2;
  assign upper_ip3        = in_valid && section == SECTION_IP && row == 4'd3;
  assign upper_ip4        = in_valid && section == SECTION_IP && row == 4'd4;
  assign lower_ip0        = in_valid && lower_section == SECTION_IP && lower_row == 4'd0;
  assign lower_ip3        = in_valid && lower_section == SECTION_IP && lower_row == 4'd3;
  assign lower_ip4        = in_valid && lower_section == SECTION_IP && lower_row == 4'd4;
  assign upper_tcp0       = in_valid && section == SECTION_TCP && row == 4'd0;
  assign upper_tcp1       = in_valid && section == SECTION_TCP && row == 4'd1;
  assign upper_tcp2       = in_valid && section == SECTION_TCP && row == 4'd2;
  assign upper_tcp3       = in_valid && section == SECTION_TCP && row == 4'd3;
  assign lower_tcp0       = in_valid && lower_section == SECTION_TCP && lower_row == 4'd0;
  assign lower_tcp1       = in_valid && lower_section == SECTION_TCP && lower_row == 4'd1;
  assign lower_tcp2       = in_valid && lower_section == SECTION_TCP && lower_row == 4'd2;
  assign upper_payload0   = in_valid && section == SECTION_PAYLOAD && row == 4'd0;
  assign upper_payload1   = in_valid && section == SECTION_PAYLOAD && row == 4'd1;
  assign upper_payload3   = in_valid && section == SECTION_PAYLOAD && row == 4'd3;
  assign upper_payload4   = in_valid && section == SECTION_PAYLOAD && row == 4'd4;
  assign upper_payload8   = in_valid && section == SECTION_PAYLOAD && row == 4'd8;
  assign upper_payload9   = in_valid && section == SECTION_PAYLOAD && row == 4'd9;
  assign upper_payload10  = in_valid && section == SECTION_PAYLOAD && row == 4'd10;
  assign lower_payload0   = in_valid && lower_section == SECTION_PAYLOAD && lower_row == 4'd0;
  assign lower_payload1   = in_valid && lower_section == SECTION_PAYLOAD && lower_row == 4'd1;
  assign lower_payload3   = in_valid && lower_section == SECTION_PAYLOAD && lower_row == 4'd3;
  assign lower_payload4   = in_valid && lower_section == SECTION_PAYLOAD && lower_row == 4'd4;
  assign lower_payload5   = in_valid && lower_section == SECTION_PAYLOAD && lower_row == 4'd5;
  assign lower_payload8   = in_valid && lower_section == SECTION_PAYLOAD && lower_row == 4'd8;
  assign lower_payload9   = in_valid && lower_section == SECTION_PAYLOAD && lower_row == 4'd9;

  // ETHERNET AND IP START
  logic        first_word;
  logic        vlan_tag;
  logic        ipv4_type;
  logic [3:0]  ihl_now;
  logic        ihl_bad;
  logic        ip_start;            // word 3, or word 4 after a VLAN tag
  logic        ip_begin;

  assign first_word = in_valid && word_count == 3'd0;
  assign vlan_tag   = {lane0, lane1} == ETHERTYPE_VLAN;
  assign ipv4_type  = {lane0, lane1} == ETHERTYPE_IPV4;
  assign ihl_now    = lane2[3:0];
  assign ihl_bad    = ihl_now < 4'd5;
  assign ip_start   = in_valid && ((word_count == 3'd3 && !vlan_tag) || (word_count == 3'd4 && vlan));
  assign ip_begin   = ip_start && ipv4_type && !ihl_bad;

  // IP ROW 2: FRAGMENT AND PROTOCOL
  logic        fragment_now;
  logic        tcp_now;

  assign fragment_now = lane0[5] || lane0[4:0] != 5'd0 || lane1 != 8'd0;
  assign tcp_now      = lane3 == 8'd6;

  // TCP ROW 3: DATA OFFSET AND FLAGS
  logic [3:0]  offset_now;
  logic        offset_bad;
  logic [16:0] tcp_payload_now;
  logic        flags_present;
  logic        syn_now;
  logic        fin_now;

  assign offset_now      = lane2[7:4];
  assign offset_bad      = offset_now < 4'd5;
  assign tcp_payload_now = ip_payload - {11'd0, offset_now, 2'b00};
  assign flags_present   = !(in_last && !in_keep[3]);
  assign syn_now         = flags_present && lane3[1];
  assign fin_now         = flags_present && lane3[0];

  // PAYLOAD ROW 0: MESSAGE PRESENT
  logic        message_now;

  assign message_now = (proto == PROTO_MODBUS || proto == PROTO_CIP) && payload_present;

  // CPF DATA ITEM ROW
  logic        data_row;
  logic        connected_data_now;
  logic        service_fits;

  assign data_row           = cip_message && command_has_cpf && (connected_address ? upper_payload10 : upper_payload9);
  assign connected_data_now = {lane3, lane2} == ITEM_CONNECTED_DATA;

  always_comb begin
    case ({connected_address, connected_data_now})
      2'b00:   service_fits = encap_fits_17;
      2'b01:   service_fits = encap_fits_19;
      2'b10:   service_fits = encap_fits_21;
      default: service_fits = encap_fits_23;
    endcase
  end

  // LAST HEADER WORD, BY THE LANE OF ITS LAST BYTE
  logic        stop_lane0;
  logic        stop_lane1;
  logic        stop_lane2;
  logic        stop_lane3;
  logic        stop;
  logic        stop_complete;
  logic        fire;
  logic        short_now;

  assign stop_lane0 = in_valid && service_lower_next;
  assign stop_lane1 = (ip_start && !ipv4_type) ||
                      (upper_payload0 && !message_now) ||
                      (lower_payload1 && modbus_message) ||
                      (lower_payload5 && cip_message && !command_has_cpf);
  assign stop_lane2 = (ip_start && ipv4_type && ihl_bad) ||
                      (upper_tcp3 && offset_bad) ||
                      (in_valid && service_upper_next);
  assign stop_lane3 = upper_ip2 && (fragment_now || !tcp_now);

  assign stop          = stop_lane0 || stop_lane1 || stop_lane2 || stop_lane3;
  assign stop_complete = (stop_lane0 && in_keep[0]) || (stop_lane1 && in_keep[1]) ||
                         (stop_lane2 && in_keep[2]) || (stop_lane3 && in_keep[3]);
  assign fire          = in_valid && !done && (stop || in_last);
  assign short_now     = in_last && !stop_complete;

  // TCP EVENT, AT THE DATA OFFSET
  // The acknowledgment number ends in the lower half of this word, so the pass-1 request can
  // leave with it.
  logic        tcp_fire;

  assign tcp_fire = upper_tcp3 && !offset_bad && !tcp_payload_now[16] && !(in_last && !in_keep[2]);

  // KEY EVENT
  logic        key_modbus;
  logic        key_context;
  logic        key_sequence;
  logic        key_fire;

  assign key_modbus   = upper_payload0 && message_now && proto == PROTO_MODBUS;
  assign key_context  = upper_payload3 && cip_message && !unit_data;
  assign key_sequence = in_valid && sequence_next && unit_data;
  assign key_fire     = (key_modbus || key_context || key_sequence) && response && !in_last && !done;

  // FUNCTION CODE OR SERVICE
  logic        code_modbus;
  logic [7:0]  service_now;
  logic [1:0]  class_modbus;
  logic [1:0]  class_cip;
  logic [1:0]  fclass_now;
  logic [7:0]  code_now;

  assign code_modbus = lower_payload1 && modbus_message;
  assign service_now = service_upper_next ? lane2 : lane0;

  code_classifier u_class_modbus (
    .cip    (1'b0),
    .code   (lane1),
    .fclass (class_modbus)
  );

  code_classifier u_class_cip (
    .cip    (1'b1),
    .code   (service_now),
    .fclass (class_cip)
  );

  always_comb begin
    fclass_now = CLASS_READ;
    code_now   = 8'd0;
    if (code_modbus) begin
      fclass_now = class_modbus;
      code_now   = lane1;
    end else if (service_upper_next || service_lower_next) begin
      fclass_now = class_cip;
      code_now   = service_now;
    end
  end

  // NEXT POSITION
  section_t    section_next;
  logic [3:0]  row_next;
  logic [3:0]  rows_left_next;
  logic        last_row_next;

  always_comb begin
    section_next   = section;
    row_next       = row;
    rows_left_next = rows_left;
    last_row_next  = last_row;

    case (section)
      SECTION_IP, SECTION_TCP: begin
        if (last_row) begin
          section_next   = section == SECTION_IP ? SECTION_TCP : SECTION_PAYLOAD;
          row_next       = 4'd0;
          rows_left_next = 4'd15;  // TCP length unknown until row 3
          last_row_next  = 1'b0;
        end else begin
          row_next       = row + 4'd1;
          rows_left_next = rows_left - 4'd1;
          last_row_next  = rows_left == 4'd1;
        end
      end
      SECTION_PAYLOAD: begin
        if (row != 4'd15) begin
          row_next = row + 4'd1;
        end
      end
      default: ;
    endcase

    if (ip_start) begin
      section_next   = ip_begin ? SECTION_IP : SECTION_END;
      row_next       = 4'd1;
      rows_left_next = ihl_now - 4'd2;
      last_row_next  = 1'b0;
    end

    if (upper_ip2 && (fragment_now || !tcp_now)) begin
      section_next = SECTION_END;
    end

    if (upper_tcp3) begin
      if (offset_bad) begin
        section_next = SECTION_END;
      end
      rows_left_next = offset_now - 4'd5;
      last_row_next  = offset_now == 4'd5;
    end
  end

  // MALFORMED CHECKS
  logic [15:0] mbap_length_now;
  logic [15:0] encap_length_now;
  logic        modbus_bad;
  logic        cip_length_bad;
  logic        address_bad;
  logic        cpf_bad;

  assign mbap_length_now  = {lane2, lane3};
  assign encap_length_now = {lane1, lane0};
  assign modbus_bad       = lower_payload0 && modbus_message &&
                            ({lane0, lane1} != 16'd0 || {1'b0, mbap_length_now} != modbus_target || mbap_length_now < 16'd2);
  assign cip_length_bad   = lower_payload0 && cip_message && {1'b0, encap_length_now} != encap_target;
  assign address_bad      = lower_payload8 && cip_message && command_has_cpf &&
                            (!address_known || {lane1, lane0} != (connected_address ? 16'd4 : 16'd0));
  assign cpf_bad          = data_row && ((unit_data && !connected_data_now) || !service_fits ||
                                         !(connected_data_now || {lane3, lane2} == ITEM_UNCONNECTED_DATA));

  // POSITION REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count    <= '0;
      section       <= SECTION_ETHERNET;
      row           <= '0;
      rows_left     <= '0;
      last_row      <= 1'b0;
      lower_section <= SECTION_ETHERNET;
      lower_row     <= '0;
    end else if (in_valid) begin
      if (in_last) begin
        word_count    <= '0;
        section       <= SECTION_ETHERNET;
        row           <= '0;
        rows_left     <= '0;
        last_row      <= 1'b0;
        lower_section <= SECTION_ETHERNET;
        lower_row     <= '0;
      end else begin
        if (word_count != 3'd7) begin
          word_count <= word_count + 3'd1;
        end
        section       <= section_next;
        row           <= row_next;
        rows_left     <= rows_left_next;
        last_row      <= last_row_next;
        lower_section <= ip_begin ? SECTION_IP : section;
        lower_row     <= ip_begin ? 4'd0 : row;
      end
    end
  end

  // FRAME STATE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      done               <= 1'b0;
      malformed_seen     <= 1'b0;
      tcp_sent           <= 1'b0;
      key_sent           <= 1'b0;
      modbus_message     <= 1'b0;
      cip_message        <= 1'b0;
      command_has_cpf    <= 1'b0;
      unit_data          <= 1'b0;
      connected_address  <= 1'b0;
      address_known      <= 1'b0;
      service_upper_next <= 1'b0;
      sequence_next      <= 1'b0;
      service_lower_next <= 1'b0;
      open_reply         <= 1'b0;
      open_success       <= 1'b0;
      open_id_upper      <= 1'b0;
    end else if (in_valid) begin
      if (in_last) begin
        done               <= 1'b0;
        malformed_seen     <= 1'b0;
        tcp_sent           <= 1'b0;
        key_sent           <= 1'b0;
        modbus_message     <= 1'b0;
        cip_message        <= 1'b0;
        command_has_cpf    <= 1'b0;
        unit_data          <= 1'b0;
        connected_address  <= 1'b0;
        address_known      <= 1'b0;
        service_upper_next <= 1'b0;
        sequence_next      <= 1'b0;
        service_lower_next <= 1'b0;
        open_reply         <= 1'b0;
        open_success       <= 1'b0;
        open_id_upper      <= 1'b0;
      end else begin
        if (fire) begin
          done <= 1'b1;
        end
        if ((upper_tcp3 && !offset_bad && tcp_payload_now[16]) || modbus_bad || cip_length_bad || address_bad || cpf_bad) begin
          malformed_seen <= 1'b1;
        end
        if (tcp_fire) begin
          tcp_sent <= 1'b1;
        end
        if (key_fire) begin
          key_sent <= 1'b1;
        end

        // message type
        if (upper_payload0) begin
          modbus_message  <= message_now && proto == PROTO_MODBUS;
          cip_message     <= message_now && proto == PROTO_CIP;
          command_has_cpf <= {lane3, lane2} == SEND_RR_DATA || {lane3, lane2} == SEND_UNIT_DATA;
          unit_data       <= {lane3, lane2} == SEND_UNIT_DATA;
        end
        if (upper_payload8) begin
          connected_address <= cip_message && command_has_cpf && {lane3, lane2} == ITEM_CONNECTED_ADDRESS;
          address_known     <= {lane3, lane2} == ITEM_CONNECTED_ADDRESS || {lane3, lane2} == ITEM_NULL_ADDRESS;
        end

        // service position
        service_upper_next <= data_row && !connected_data_now;
        sequence_next      <= data_row && connected_data_now;
        service_lower_next <= sequence_next;

        // Forward_Open reply: service, status row, then the T-to-O ID after the O-to-T ID
        open_reply    <= service_upper_next && lane2 == FORWARD_OPEN_REPLY &&
                         (connected_address ? encap_fits_32 : encap_fits_28);
        open_success  <= open_reply && lane0 == 8'd0 && lane1 == 8'd0;
        open_id_upper <= open_success;
      end
    end
  end

  // TAG AND CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      verdict       <= VERDICT_FORWARD;
      session       <= '0;
      port          <= '0;
      frame         <= '0;
      modbus_enable <= 1'b0;
      cip_enable    <= 1'b0;
      block_other      <= 1'b0;
      drop_unsolicited <= 1'b0;
    end else if (in_valid && in_sof) begin
      verdict       <= in_verdict;
      session       <= in_session;
      port          <= in_port;
      frame         <= in_frame;
      modbus_enable <= cfg_modbus_en;
      cip_enable    <= cfg_cip_en;
      block_other      <= cfg_block_other;
      drop_unsolicited <= cfg_drop_unsolicited;
    end
  end

  // ETHERNET AND IP FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      eth_dst      <= '0;
      eth_src      <= '0;
      vlan         <= 1'b0;
      vlan_tci     <= '0;
      ihl          <= '0;
      total_length <= '0;
      ip_src       <= '0;
      ip_dst       <= '0;
    end else begin
      if (first_word) begin
        eth_dst[47:16] <= {lane0, lane1, lane2, lane3};
      end
      if (in_valid && word_count == 3'd1) begin
        eth_dst[15:0]  <= {lane0, lane1};
        eth_src[47:32] <= {lane2, lane3};
      end
      if (in_valid && word_count == 3'd2) begin
        eth_src[31:0] <= {lane0, lane1, lane2, lane3};
      end
      if (in_valid && word_count == 3'd3) begin
        vlan     <= vlan_tag;
        vlan_tci <= {lane2, lane3};
      end
      if (ip_start) begin
        ihl <= ihl_now;
      end
      if (lower_ip0) begin
        total_length <= {lane0, lane1};
      end
      if (upper_ip3) begin
        ip_src[31:16] <= {lane2, lane3};
      end
      if (lower_ip3) begin
        ip_src[15:0] <= {lane0, lane1};
      end
      if (upper_ip4) begin
        ip_dst[31:16] <= {lane2, lane3};
      end
      if (lower_ip4) begin
        ip_dst[15:0] <= {lane0, lane1};
      end
    end
  end

  // TCP FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tcp_src   <= '0;
      tcp_dst   <= '0;
      seq       <= '0;
      ack       <= '0;
      ack_flag  <= 1'b0;
    end else begin
      if (upper_tcp0) begin
        tcp_src <= {lane2, lane3};
      end
      if (lower_tcp0) begin
        tcp_dst <= {lane0, lane1};
      end
      if (upper_tcp1) begin
        seq[31:16] <= {lane2, lane3};
      end
      if (lower_tcp1) begin
        seq[15:0] <= {lane0, lane1};
      end
      if (upper_tcp2) begin
        ack[31:16] <= {lane2, lane3};
      end
      if (lower_tcp2) begin
        ack[15:0] <= {lane0, lane1};
      end
      if (upper_tcp3) begin
        ack_flag <= flags_present && lane3[4];
      end
    end
  end

  // MBAP AND ENCAPSULATION FIELDS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      key            <= '0;
      unit_id        <= '0;
      encap_command  <= '0;
      encap_length   <= '0;
      encap_session  <= '0;
      sender_context <= '0;
      sequence_count <= '0;
      conn_id        <= '0;
    end else begin
      if (key_modbus) begin
        key <= {lane2, lane3};
      end
      if (key_context || key_sequence) begin
        key <= {lane3, lane2};
      end
      if (lower_payload1) begin
        unit_id <= lane0;
      end
      if (upper_payload0) begin
        encap_command <= {lane3, lane2};
      end
      if (lower_payload0) begin
        encap_length <= encap_length_now;
      end
      if (upper_payload1) begin
        encap_session[15:0] <= {lane3, lane2};
      end
      if (lower_payload1) begin
        encap_session[31:16] <= {lane1, lane0};
      end
      if (upper_payload3) begin
        sender_context[15:0] <= {lane3, lane2};
      end
      if (lower_payload3) begin
        sender_context[31:16] <= {lane1, lane0};
      end
      if (upper_payload4) begin
        sender_context[47:32] <= {lane3, lane2};
      end
      if (lower_payload4) begin
        sender_context[63:48] <= {lane1, lane0};
      end
      if (in_valid && sequence_next) begin
        sequence_count <= {lane3, lane2};
      end
      if ((upper_payload9 && connected_address) || (in_valid && open_success)) begin
        conn_id[15:0] <= {lane3, lane2};
      end
      if ((lower_payload9 && connected_address) || (in_valid && open_id_upper)) begin
        conn_id[31:16] <= {lane1, lane0};
      end
    end
  end

  // FLAGS OF THE FRAME
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fragment   <= 1'b0;
      ip_tcp     <= 1'b0;
      src_modbus <= 1'b0;
      src_cip    <= 1'b0;
      dst_modbus <= 1'b0;
      dst_cip    <= 1'b0;
      conn_learn <= 1'b0;
    end else if (first_word) begin
      fragment   <= 1'b0;
      ip_tcp     <= 1'b0;
      src_modbus <= 1'b0;
      src_cip    <= 1'b0;
      dst_modbus <= 1'b0;
      dst_cip    <= 1'b0;
      conn_learn <= 1'b0;
    end else begin
      if (upper_ip2) begin
        fragment <= fragment_now;
        ip_tcp   <= tcp_now && !fragment_now;
      end
      if (upper_tcp0) begin
        src_modbus <= {lane2, lane3} == PORT_MODBUS;
        src_cip    <= {lane2, lane3} == PORT_CIP;
      end
      if (lower_tcp0) begin
        dst_modbus <= {lane0, lane1} == PORT_MODBUS;
        dst_cip    <= {lane0, lane1} == PORT_CIP;
      end
      if (lower_payload9 && connected_address && unit_data && cip_message && src_cip && (!in_last || in_keep[1])) begin
        conn_learn <= 1'b1;
      end
      if (in_valid && open_id_upper && (!in_last || in_keep[1])) begin
        conn_learn <= 1'b1;
      end
    end
  end

  // PROTOCOL
  // A destination port of an enabled protocol makes a request, even if the source port is one as well.
  logic        dst_modbus_on;
  logic        dst_cip_on;
  logic        src_modbus_on;
  logic        src_cip_on;

  assign dst_modbus_on = dst_modbus && modbus_enable;
  assign dst_cip_on    = dst_cip && cip_enable;
  assign src_modbus_on = src_modbus && modbus_enable;
  assign src_cip_on    = src_cip && cip_enable;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      proto    <= PROTO_OTHER;
      request  <= 1'b0;
      response <= 1'b0;
    end else begin
      request  <= ip_tcp && (dst_modbus_on || dst_cip_on);
      response <= ip_tcp && !(dst_modbus_on || dst_cip_on) && (src_modbus_on || src_cip_on);
      if (!ip_tcp) begin
        proto <= PROTO_OTHER;
      end else if (dst_modbus_on) begin
        proto <= PROTO_MODBUS;
      end else if (dst_cip_on) begin
        proto <= PROTO_CIP;
      end else if (src_modbus_on) begin
        proto <= PROTO_MODBUS;
      end else if (src_cip_on) begin
        proto <= PROTO_CIP;
      end else begin
        proto <= PROTO_TCP;
      end
    end
  end

  // LENGTHS
  // The IP payload, the length targets and the length flags run free from registered fields, because each is
  // needed at least two words after its inputs were taken. The TCP payload is taken straight at the data offset
  // word, because the TCP event may follow in the next word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ip_payload      <= '0;
      tcp_payload     <= '0;
      modbus_target   <= '0;
      encap_target    <= '0;
      payload_present <= 1'b0;
      encap_fits_17   <= 1'b0;
      encap_fits_19   <= 1'b0;
      encap_fits_21   <= 1'b0;
      encap_fits_23   <= 1'b0;
      encap_fits_28   <= 1'b0;
      encap_fits_32   <= 1'b0;
      tcp_length      <= '0;
      tcp_offset      <= '0;
    end else begin
      ip_payload      <= {1'b0, total_length} - {11'd0, ihl, 2'b00};
      modbus_target   <= tcp_payload - 17'd6;
      encap_target    <= tcp_payload - 17'd24;
      payload_present <= !tcp_payload[16] && tcp_payload[15:0] != 16'd0;
      encap_fits_17   <= encap_length >= 16'd17;
      encap_fits_19   <= encap_length >= 16'd19;
      encap_fits_21   <= encap_length >= 16'd21;
      encap_fits_23   <= encap_length >= 16'd23;
      encap_fits_28   <= encap_length >= 16'd28;
      encap_fits_32   <= encap_length >= 16'd32;
      if (upper_tcp3) begin
        tcp_payload <= tcp_payload_now;
      end
      if (tcp_fire) begin
        tcp_length <= tcp_payload_now[15:0] + {15'd0, syn_now} + {15'd0, fin_now};
        tcp_offset <= {1'b0, ihl, 2'b00} + (vlan ? 7'd18 : 7'd14);
      end
    end
  end

  // EVENTS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tcp_valid <= 1'b0;
      key_valid <= 1'b0;
      hdr_valid <= 1'b0;
      end_valid <= 1'b0;
      end_err   <= 1'b0;
    end else begin
      tcp_valid <= tcp_fire;
      key_valid <= key_fire;
      hdr_valid <= fire;
      end_valid <= in_valid && in_last;
      end_err   <= in_valid && in_last && in_err;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_fclass    <= CLASS_READ;
      out_code      <= '0;
      out_short     <= 1'b0;
      out_malformed <= 1'b0;
      out_has_tcp   <= 1'b0;
      out_has_key   <= 1'b0;
      out_connected <= 1'b0;
    end else if (in_valid && !done) begin
      out_fclass    <= fclass_now;
      out_code      <= code_now;
      out_short     <= short_now;
      out_malformed <= malformed_seen || (ip_start && ipv4_type && ihl_bad) || (upper_tcp3 && offset_bad);
      out_has_tcp   <= tcp_sent || tcp_fire;
      out_has_key   <= key_sent;
      out_connected <= cip_message && unit_data;
    end
  end

  // OUTPUTS
  assign tcp_info.session    = session;
  assign tcp_info.seq        = seq;
  assign tcp_info.ack        = ack;
  assign tcp_info.ack_flag   = ack_flag;
  assign tcp_info.tcp_len    = tcp_length;
  assign tcp_info.tcp_offset = tcp_offset;

  assign key_info.session = session;
  assign key_info.key     = key;
  assign key_info.cip     = proto == PROTO_CIP;

  assign hdr.verdict        = verdict;
  assign hdr.block_other    = block_other;
  assign hdr.drop_unsolicited = drop_unsolicited;
  assign hdr.session        = session;
  assign hdr.port           = port;
  assign hdr.frame          = frame;
  assign hdr.proto          = proto;
  assign hdr.request        = request;
  assign hdr.response       = response;
  assign hdr.fclass         = out_fclass;
  assign hdr.short_frame    = out_short;
  assign hdr.fragment       = fragment;
  assign hdr.malformed      = out_malformed;
  assign hdr.has_tcp_info   = out_has_tcp;
  assign hdr.has_key        = out_has_key;
  assign hdr.eth_dst        = eth_dst;
  assign hdr.eth_src        = eth_src;
  assign hdr.vlan           = vlan;
  assign hdr.vlan_tci       = vlan_tci;
  assign hdr.ip_src         = ip_src;
  assign hdr.ip_dst         = ip_dst;
  assign hdr.tcp_src        = tcp_src;
  assign hdr.tcp_dst        = tcp_dst;
  assign hdr.key            = key;
  assign hdr.code           = out_code;
  assign hdr.unit_id        = unit_id;
  assign hdr.encap_command  = encap_command;
  assign hdr.encap_session  = encap_session;
  assign hdr.sender_context = sender_context;
  assign hdr.connected      = out_connected;
  assign hdr.sequence_count = sequence_count;
  assign hdr.conn_learn     = conn_learn;
  assign hdr.conn_id        = conn_id;

endmodule
