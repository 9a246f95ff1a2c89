package enforcer_model_pkg;
  timeunit 1ns;
  timeprecision 1ps;
  import frame_pkg::*;
  import frame_builder_pkg::*;

  // SIZES
  localparam int NUM_WAYS = 8;
  localparam int SESSIONS = 512;
  localparam int CONN_WINDOW = 32;   // cycles after a connected request's commit in which a learn is free
  localparam int AGE_PASS = 8192;

  // VERDICTS
  localparam bit [1:0] VERDICT_FORWARD = 2'd0;
  localparam bit [1:0] VERDICT_DROP = 2'd1;
  localparam bit [1:0] VERDICT_ENFORCE = 2'd2;
  localparam bit [1:0] VERDICT_MONITOR = 2'd3;

  // COUNTER INDICES
  localparam int FRAMES = 0;
  localparam int INSPECTED = 1;
  localparam int VERDICT_DROPS = 2;
  localparam int BLOCKED = 3;
  localparam int REPLIES = 4;
  localparam int MALFORMED = 5;
  localparam int SHORT = 6;
  localparam int FRAGMENTS = 7;
  localparam int UNSOLICITED = 8;
  localparam int EVICTIONS = 9;
  localparam int EXPIRED = 10;
  localparam int DEFERRED = 11;
  localparam int ERROR_FRAMES = 12;
  localparam int LOST_DECISIONS = 13;
  localparam int ORPHAN_FRAMES = 14;
  localparam int STALE_TAGS = 15;

  // MALFORMED REASONS
  localparam int WELL_FORMED = 0;
  localparam int REASON_SHORT = 1;
  localparam int REASON_FRAGMENT = 2;
  localparam int REASON_MALFORMED = 3;

  // FUNCTION CLASSES
  localparam int CLASS_READ = 0;
  localparam int CLASS_WRITE = 1;
  localparam int CLASS_OTHER = 2;

  typedef struct packed {
    bit [15:0] nxt;
    bit [15:0] shift;
    bit [15:0] edge_seq;
    bit [15:0] prev;
  } record_t;

  typedef struct {
    bit valid;
    bit [15:0] key;
    bit [7:0] code;
    bit direction;
    bit cip;
    bit serviceless;
    bit answered;
    longint inserted;
    bit counted_high;
  } entry_t;

  typedef struct {
    bit [8:0] session;
    bit [1:0] verdict;
    bit [3:0] number;
    int index;
    int epoch;
  } tag_t;

  typedef struct {
    frame expected;
    frame alternate;
    bit optional;
    bit cuttable;     // a reply that a rail fault or partition reset may cut short
    bit recompute;
    bit loose;
    int group;
    longint header_cycle;
    bit deferrable;
    longint created;
    int undo_session;       // a deferrable reply whose record changes stand only if it leaves
    int undo_direction;
    record_t undo_records[2];
    int serial;             // pass 1 of a forwarded inspected frame, else -1
    int bound;              // a reply leaves after every frame whose pass 1 is below this
    int session;
    int reply_id;           // a reply's number, else -1
    frame conn_alternate0;  // a connected reply with the ID of a learn in its free window
    frame conn_alternate1;
    int conn_delay0;        // that learn's cycle after the reply's C
    int conn_delay1;
  } expectation_t;

  typedef struct {
    layout_t layout;
    bit tcp;
    bit modbus;
    bit cip;
    bit request;
    bit response;
    bit message;
    int header_byte;
    int malformed;
    int function_class;
    bit [15:0] key;
    bit [7:0] code;
    bit [15:0] command;
    bit connected;
    int service_offset;
    int length;
    bit learn;
    bit [31:0] learnt_id;
    bit serviceless;
  } info_t;

  function automatic bit later(bit [15:0] a, bit [15:0] b);
    return $signed(a - b) > 0;
  endfunction

  function automatic bit at_or_after(bit [15:0] a, bit [15:0] b);
    return $signed(a - b) >= 0;
  endfunction

  function automatic bit [31:0] extend(bit [15:0] value);
    return {{16{value[15]}}, value};
  endfunction

  function automatic bit [31:0] nearest(bit [31:0] reference, bit [15:0] value);
    return reference + extend(value - reference[15:0]);
  endfunction

  function automatic bit settled(record_t record);
    return record.prev == record.shift;
  endfunction

  function automatic int modbus_class(bit [7:0] code);
    case (code)
      1, 2, 3, 4, 7, 11, 12, 17, 20, 24, 43: return CLASS_READ;
      5, 6, 15, 16, 21, 22, 23: return CLASS_WRITE;
      default: return CLASS_OTHER;
    endcase
  endfunction

  function automatic int cip_class(bit [7:0] code);
    case (code)
      8'h01, 8'h03, 8'h0e, 8'h4c, 8'h52, 8'h54, 8'h5b: return CLASS_READ;
      8'h02, 8'h04, 8'h05, 8'h06, 8'h07, 8'h08, 8'h09, 8'h10, 8'h4d, 8'h4e, 8'h53: return CLASS_WRITE;
      default: return CLASS_OTHER;
    endcase
  endfunction

  // FRAME IN PROGRESS AT AN INPUT
  class frame_context;
    frame taken;
    int direction;
    tag_t tag;
    bit lost;
    bit orphan;
    bit inspected;
    bit uncertain;
    bit modbus_enable;
    bit cip_enable;
    bit pass1_done;
    bit pass1_refused;
    int serial;
    longint pass1_cycle;
    record_t earlier;
    record_t updated;
    bit moved;
    bit after_nxt;
    bit dropped_unsolicited;  // dropped for a table miss, and so again each time it is sent
    bit [31:0] new_seq;
    bit [31:0] new_ack;
    int key_byte;
    bit lookup_done;
    bit looked_up;
    int hit_way;
    entry_t hit_entry;
    info_t info;
    longint header_cycle;
    bit blocked;
    bit ended;
    int held_reply = -1;    // reply that waits for the other direction's frame, by number
  endclass

  class enforcer_model;
    // CONFIGURATION
    bit modbus_enable = 1;
    bit cip_enable = 1;
    bit block_other = 0;
    bit drop_unsolicited = 0;
    bit [7:0] exception_code = 8'h01;
    bit [7:0] cip_status = 8'h0f;
    bit [15:0] tcp_window = 16'h2000;
    longint age_tick = 1000000;
    bit config_uncertain;       // a reply may carry either these or the alternate reply fields
    bit [7:0] alternate_exception_code;
    bit [7:0] alternate_cip_status;
    bit [15:0] alternate_tcp_window;

    // STATE
    record_t records[SESSIONS][2];
    int mover[SESSIONS][2];            // pass 1 serial of the frame that last moved nxt
    bit [31:0] connection[SESSIONS];
    entry_t table_rows[SESSIONS][NUM_WAYS];
    frame_context contexts[2];
    frame_context waiting_block[2][$]; // blocked requests whose replies wait for this direction's frame, oldest first
    int next_serial;
    int reply_bound_seen[2];
    int waits;                         // blocked requests whose replies waited
    tag_t tags[2][$];
    expectation_t forward_queue[2][$];
    expectation_t reply_queue[2][$];
    longint counter_low[2][16];
    longint counter_high[2][16];
    int group_matched[int];
    int group_required[int];
    int next_group = 1;
    int current_group;
    bit uncertain_mode;
    bit lost_mode;
    bit slot_busy;              // the reply being expected found both reply slots possibly taken
    longint reply_left[2][$];   // cycle of the last word of each reply seen on an output
    bit racing[SESSIONS];
    // Free window of a connected reply: a learn of its session whose good tlast comes up to
    // CONN_WINDOW cycles after the request's commit may or may not be in the reply
    int next_reply_id;
    int window_reply[SESSIONS];
    int window_direction[SESSIONS];
    longint window_end[SESSIONS];
    longint window_start[SESSIONS];             // C of that reply
    int dropped_learns;                         // learns of frames that the block dropped
    longint last_learn_cycle[2];
    bit [31:0] previous_connection[SESSIONS];   // the ID before the last learn, and the learn's cycle
    longint learn_cycle[SESSIONS];
    bit waited_block;                           // block() runs for a request whose reply waits
    int conn_delay_max;                         // latest learn taken by a reply, cycles after its C
    int errors;
    int matched_frames[2];
    int matched_replies[2];
    int missing_optional[2];
    int missing_deferrable[2];
    longint now;
    bit trace = $test$plusargs("trace_frames");

    function new();
      clear_state();
      clear_counters(0);
      clear_counters(1);
    endfunction

    function void fail(string text);
      errors++;
      $display("BENCH FAIL %s", text);
    endfunction

    function void clear_state();
      for (int session = 0; session < SESSIONS; session++) begin
        records[session][0] = '0;
        records[session][1] = '0;
        mover[session][0] = -1;
        mover[session][1] = -1;
        connection[session] = 0;
        window_reply[session] = -1;
        learn_cycle[session] = -1;
        for (int way = 0; way < NUM_WAYS; way++)
          table_rows[session][way] = '{default: 0};
      end
    endfunction

    function void clear_counters(int direction);
      for (int index = 0; index < 16; index++) begin
        counter_low[direction][index] = 0;
        counter_high[direction][index] = 0;
      end
    endfunction

    function void set_defaults();
      modbus_enable = 1;
      cip_enable = 1;
      block_other = 0;
      drop_unsolicited = 0;
      exception_code = 8'h01;
      cip_status = 8'h0f;
      tcp_window = 16'h2000;
      age_tick = 1000000;
    endfunction

    function void bump(int direction, int index);
      counter_high[direction][index]++;
      if (!uncertain_mode)
        counter_low[direction][index]++;
    endfunction

    function void add_tag(int direction, tag_t tag);
      tags[direction].push_back(tag);
    endfunction

    // EXPECTATIONS
    function void expect_frame(int direction, frame expected, bit recompute, longint header_cycle, bit reply);
      expectation_t item;
      item.expected = expected;
      item.alternate = null;
      item.optional = uncertain_mode || lost_mode || (reply && slot_busy);
      item.cuttable = reply && lost_mode;
      item.recompute = recompute;
      item.loose = 0;
      item.group = current_group;
      item.header_cycle = header_cycle;
      item.deferrable = reply && slot_busy;
      item.created = now;
      item.undo_session = -1;
      item.serial = -1;
      item.bound = -1;
      item.session = -1;
      item.reply_id = -1;
      if (reply) begin
        item.reply_id = next_reply_id;
        next_reply_id++;
      end
      item.conn_alternate0 = null;
      item.conn_alternate1 = null;
      item.conn_delay0 = 0;
      item.conn_delay1 = 0;
      if (lost_mode && !reply)
        counter_high[direction][LOST_DECISIONS]++;
      if (reply)
        reply_queue[direction].push_back(item);
      else
        forward_queue[direction].push_back(item);
    endfunction

    // Every expectation still waiting may now be lost
    function void make_pending_optional(int direction, bit forwarded, bit replies, int lost_direction);
      if (forwarded) begin
        foreach (forward_queue[direction][index]) begin
          if (!forward_queue[direction][index].optional && forward_queue[direction][index].header_cycle >= 0)
            counter_high[lost_direction][LOST_DECISIONS]++;
          forward_queue[direction][index].optional = 1;
        end
      end
      if (replies) begin
        foreach (reply_queue[direction][index]) begin
          reply_queue[direction][index].optional = 1;
          reply_queue[direction][index].cuttable = 1;
        end
      end
    endfunction

    function void drop_all_expectations();
      for (int direction = 0; direction < 2; direction++) begin
        forward_queue[direction].delete();
        reply_queue[direction].delete();
        tags[direction].delete();
        contexts[direction] = null;
        waiting_block[direction].delete();
      end
    endfunction

    function bit same_frame(frame expected, frame got, bit recompute, bit loose);
      layout_t layout;
      int checksum_offset;
      int numbers_offset;
      if (expected == null)
        return 0;
      if (expected.data.size() != got.data.size() || expected.port != got.port
          || expected.number != got.number || expected.error != got.error)
        return 0;
      checksum_offset = -10;
      numbers_offset = -20;
      if (recompute || loose) begin
        layout = frame_builder::parse(expected);
        checksum_offset = layout.tcp_offset + 16;
        if (loose)
          numbers_offset = layout.tcp_offset + 4;
      end
      foreach (expected.data[index]) begin
        if (index != checksum_offset && index != checksum_offset + 1
            && (index < numbers_offset || index >= numbers_offset + 8)
            && expected.data[index] != got.data[index])
          return 0;
      end
      if (recompute || loose) begin
        layout = frame_builder::parse(got);
        if (!frame_builder::tcp_checksum_valid(got, layout))
          return 0;
      end
      return 1;
    endfunction

    function bit match_queue(ref expectation_t queue[$], frame got, output longint header_cycle, input int direction,
                             output expectation_t matched);
      int found;
      found = -1;
      foreach (queue[index]) begin
        if (same_frame(queue[index].expected, got, queue[index].recompute, queue[index].loose)
            || same_frame(queue[index].alternate, got, queue[index].recompute, queue[index].loose)
            || (queue[index].cuttable && cut_frame(queue[index].expected, got))) begin
          found = index;
          break;
        end
        if (same_frame(queue[index].conn_alternate0, got, 1, queue[index].loose)) begin
          found = index;
          if (queue[index].conn_delay0 > conn_delay_max)
            conn_delay_max = queue[index].conn_delay0;
          break;
        end
        if (same_frame(queue[index].conn_alternate1, got, 1, queue[index].loose)) begin
          found = index;
          if (queue[index].conn_delay1 > conn_delay_max)
            conn_delay_max = queue[index].conn_delay1;
          break;
        end
        if (!queue[index].optional)
          break;
      end
      if (found < 0)
        return 0;
      for (int index = 0; index < found; index++)
        note_missing(direction, queue[index]);
      header_cycle = queue[found].header_cycle;
      matched = queue[found];
      if (queue[found].group != 0)
        group_matched[queue[found].group]++;
      for (int index = 0; index <= found; index++)
        void'(queue.pop_front());
      return 1;
    endfunction

    // A deferred reply changed no record, so the changes made in its name are taken back
    function void note_missing(int direction, expectation_t item);
      missing_optional[direction]++;
      if (item.deferrable)
        missing_deferrable[direction]++;
      if (item.undo_session >= 0) begin
        records[item.undo_session][item.undo_direction] = item.undo_records[0];
        records[item.undo_session][1 - item.undo_direction] = item.undo_records[1];
      end
    endfunction

    // Deferrable replies of a session still unseen long after their request are taken as deferred
    function void settle_deferred(int direction, int session);
      for (int index = reply_queue[direction].size() - 1; index >= 0; index--) begin
        if (reply_queue[direction][index].undo_session == session && now - reply_queue[direction][index].created > 2000) begin
          note_missing(direction, reply_queue[direction][index]);
          reply_queue[direction].delete(index);
        end
      end
    endfunction

    // Output frame against the model; returns the header cycle of an inspected forwarded frame, else -1
    function longint check_output(int direction, frame got);
      longint header_cycle;
      string name;
      expectation_t matched;
      name = direction == 0 ? "core_rx" : "mac_tx";
      header_cycle = -1;
      if (match_queue(forward_queue[direction], got, header_cycle, direction, matched)) begin
        matched_frames[direction]++;
        return header_cycle;
      end
      if (match_queue(reply_queue[direction], got, header_cycle, direction, matched)) begin
        matched_replies[direction]++;
        check_reply_order(direction, matched);
        reply_left[direction].push_back(got.cycles[got.cycles.size() - 1]);
        while (reply_left[direction].size() > 8)
          void'(reply_left[direction].pop_front());
        return -1;
      end
      fail($sformatf("unexpected frame on %s at cycle %0d: %s", name, now, got.describe()));
      if (forward_queue[direction].size() > 0)
        $display("  next forwarded frame expected: %s%s", forward_queue[direction][0].expected.describe(),
                 difference(forward_queue[direction][0].expected, got));
      if (reply_queue[direction].size() > 0)
        $display("  next reply expected: %s%s", reply_queue[direction][0].expected.describe(),
                 difference(reply_queue[direction][0].expected, got));
      if (reply_queue[direction].size() > 0 && reply_queue[direction][0].alternate != null)
        $display("  or else: %s", difference(reply_queue[direction][0].alternate, got));
      return -1;
    endfunction

    // A reply cut short ends with one closing word that carries tlast and the error flag; the
    // words before it are the reply's own
    function bit cut_frame(frame expected, frame got);
      int whole;
      if (expected == null || !got.error || got.port != expected.port || got.number != expected.number)
        return 0;
      whole = 4 * ((got.data.size() - 1) / 4);
      if (whole >= expected.data.size())
        return 0;
      for (int index = 0; index < whole; index++) begin
        if (got.data[index] != expected.data[index])
          return 0;
      end
      return 1;
    endfunction

    // Differing bytes of two frames of one length
    function string difference(frame expected, frame got);
      string text;
      int count;
      if (expected == null || expected.data.size() != got.data.size())
        return "";
      text = "\n  differs at";
      count = 0;
      foreach (expected.data[index]) begin
        if (expected.data[index] != got.data[index] && count < 16) begin
          text = {text, $sformatf(" %0d (%02x, got %02x)", index, expected.data[index], got.data[index])};
          count++;
        end
      end
      return count > 0 ? text : "\n  same bytes";
    endfunction

    function int outstanding(int direction);
      int count;
      count = 0;
      foreach (forward_queue[direction][index])
        count += !forward_queue[direction][index].optional;
      foreach (reply_queue[direction][index])
        count += !reply_queue[direction][index].optional;
      return count;
    endfunction

    // Every required frame seen, optional ones settled, groups consistent
    function void final_check();
      for (int direction = 0; direction < 2; direction++) begin
        string name;
        name = direction == 0 ? "core_rx" : "mac_tx";
        foreach (forward_queue[direction][index]) begin
          if (!forward_queue[direction][index].optional)
            fail($sformatf("frame never left %s: %s", name, forward_queue[direction][index].expected.describe()));
          else
            note_missing(direction, forward_queue[direction][index]);
        end
        foreach (reply_queue[direction][index]) begin
          if (!reply_queue[direction][index].optional)
            fail($sformatf("reply never left %s: %s", name, reply_queue[direction][index].expected.describe()));
          else
            note_missing(direction, reply_queue[direction][index]);
        end
        forward_queue[direction].delete();
        reply_queue[direction].delete();
      end
      foreach (group_required[group]) begin
        int matched;
        matched = group_matched.exists(group) ? group_matched[group] : 0;
        if (matched > 1 || matched < group_required[group])
          fail($sformatf("frame %0d left in %0d forms where one was due", group, matched));
      end
      group_required.delete();
      group_matched.delete();
    endfunction

    // CLASSIFICATION
    function info_t classify(frame f, bit modbus_on, bit cip_on);
      info_t info;
      layout_t layout;
      int payload;
      info = '{default: 0};
      layout = frame_builder::parse(f);
      info.layout = layout;
      // Each early outcome stands only if the frame holds its last header word
      info.header_byte = layout.ip_offset - 2;
      if (!layout.ipv4)
        return short_check(f, info);
      if (layout.ihl < 5) begin
        info.malformed = REASON_MALFORMED;
        info.header_byte = layout.ip_offset;
        return short_check(f, info);
      end
      info.header_byte = layout.ip_offset + 9;
      if (layout.fragment) begin
        info.malformed = REASON_FRAGMENT;
        return short_check(f, info);
      end
      if (!layout.tcp)
        return short_check(f, info);
      info.header_byte = layout.tcp_offset + 12;
      if (f.data.size() <= info.header_byte)
        return short_check(f, info);
      if (layout.data_offset < 5) begin
        info.malformed = REASON_MALFORMED;
        return info;
      end
      info.tcp = 1;
      info.header_byte = layout.payload_offset - 1;
      if (layout.total_length < 4 * layout.ihl + 4 * layout.data_offset)
        info.malformed = REASON_MALFORMED;
      info.length = layout.payload_length + ((layout.flags & TCP_SYN) != 0) + ((layout.flags & TCP_FIN) != 0);
      payload = layout.payload_offset;
      if (modbus_on && (layout.destination_port == MODBUS_PORT || layout.source_port == MODBUS_PORT)) begin
        info.modbus = 1;
        info.request = layout.destination_port == MODBUS_PORT;
        info.response = !info.request;
        if (layout.payload_length > 0) begin
          info.message = 1;
          info.header_byte = payload + 7;
          info.key = f.get16(payload);
          info.code = f.at(payload + 7);
          info.function_class = modbus_class(info.code);
          if (f.data.size() > info.header_byte
              && (layout.payload_length != f.get16(payload + 4) + 6 || f.get16(payload + 2) != 0
                  || f.get16(payload + 4) < 2))
            info.malformed = REASON_MALFORMED;
        end
      end else if (cip_on && (layout.destination_port == CIP_PORT || layout.source_port == CIP_PORT)) begin
        info.cip = 1;
        info.request = layout.destination_port == CIP_PORT;
        info.response = !info.request;
        if (layout.payload_length > 0) begin
          info.message = 1;
          info.command = f.get16le(payload);
          info.key = f.get16le(payload + 12);
          info.serviceless = 1;
          info.header_byte = payload + 23;
          info.function_class = CLASS_READ;
          if (info.command == CMD_SEND_RR_DATA || info.command == CMD_SEND_UNIT_DATA) begin
            int item;
            int first_length;
            int second;
            item = payload + 24 + 8;
            first_length = f.get16le(item + 2);
            second = item + 4 + first_length;
            info.connected = info.command == CMD_SEND_UNIT_DATA;
            info.serviceless = 0;
            info.service_offset = second + 4 + (info.connected ? 2 : 0);
            info.header_byte = info.service_offset;
            info.code = f.at(info.service_offset);
            info.function_class = cip_class(info.code);
            if (info.connected)
              info.key = f.get16le(second + 4);
            if (layout.source_port == CIP_PORT && info.connected) begin
              info.learn = 1;
              info.learnt_id = f.get32le(item + 4);
            end
            if (info.response && !info.connected && info.code == 8'hd4 && f.at(info.service_offset + 2) == 0) begin
              info.learn = 1;
              info.learnt_id = f.get32le(info.service_offset + 8);
            end
          end
          if (f.data.size() > info.header_byte && layout.payload_length != 24 + f.get16le(payload + 2))
            info.malformed = REASON_MALFORMED;
        end
      end
      if (f.data.size() <= info.header_byte)
        info.malformed = REASON_SHORT;
      return info;
    endfunction

    function info_t short_check(frame f, info_t info);
      if (f.data.size() <= info.header_byte)
        info.malformed = REASON_SHORT;
      return info;
    endfunction

    // PENDING TABLE
    function longint effective_tick();
      return age_tick < AGE_PASS ? AGE_PASS : age_tick;
    endfunction

    // 0 live, 1 inside the window where the sweep may expire it, 2 expired
    function int age_state(entry_t entry, longint at);
      longint tick;
      longint elapsed;
      tick = effective_tick();
      elapsed = at - entry.inserted;
      if (!entry.valid || entry.answered)
        return 0;
      if (elapsed >= 30 * tick + 64)
        return 2;
      if (elapsed > 29 * tick - 64)
        return 1;
      return 0;
    endfunction

    function void age_row(int session, longint at);
      for (int way = 0; way < NUM_WAYS; way++) begin
        int state;
        state = age_state(table_rows[session][way], at);
        if (state == 2) begin
          counter_low[table_rows[session][way].direction][EXPIRED]++;
          if (!table_rows[session][way].counted_high)
            counter_high[table_rows[session][way].direction][EXPIRED]++;
          table_rows[session][way].valid = 0;
        end else if (state == 1 && !table_rows[session][way].counted_high) begin
          counter_high[table_rows[session][way].direction][EXPIRED]++;
          table_rows[session][way].counted_high = 1;
        end
      end
    endfunction

    function void age_all(longint at);
      for (int session = 0; session < SESSIONS; session++)
        age_row(session, at);
    endfunction

    // Insert at a good tlast: same key, else free, else answered, else the oldest (lowest way on a tie)
    function void table_insert(int session, info_t info, int direction, longint at);
      entry_t entry;
      int victim;
      age_row(session, at);
      entry = '{valid: 1, key: info.key, code: info.code, direction: direction[0], cip: info.cip,
                serviceless: info.serviceless, answered: 0, inserted: at, counted_high: 0};
      victim = -1;
      for (int way = 0; way < NUM_WAYS && victim < 0; way++) begin
        if (table_rows[session][way].valid && table_rows[session][way].key == info.key
            && table_rows[session][way].cip == info.cip && table_rows[session][way].direction == direction[0])
          victim = way;
      end
      for (int way = 0; way < NUM_WAYS && victim < 0; way++) begin
        if (!table_rows[session][way].valid)
          victim = way;
      end
      for (int way = 0; way < NUM_WAYS && victim < 0; way++) begin
        if (table_rows[session][way].answered)
          victim = way;
      end
      if (victim < 0) begin
        longint oldest;
        oldest = -1;
        for (int way = 0; way < NUM_WAYS; way++) begin
          longint age;
          age = (at - table_rows[session][way].inserted) / effective_tick();
          if (age > oldest) begin
            oldest = age;
            victim = way;
          end
        end
        bump(table_rows[session][victim].direction, EVICTIONS);
      end
      if (trace)
        $display("%0d model: insert session %0d key %04x into way %0d", now, session, info.key, victim);
      table_rows[session][victim] = entry;
    endfunction

    // Way that the response hits, -1 on a miss, -2 inside the expiry window
    function int table_lookup(int session, info_t info, int direction, longint at, output entry_t hit);
      age_row(session, at);
      for (int way = 0; way < NUM_WAYS; way++) begin
        entry_t entry;
        entry = table_rows[session][way];
        if (entry.valid && entry.key == info.key && entry.cip == info.cip && entry.direction != direction[0]) begin
          if (age_state(entry, at) == 1)
            return -2;
          hit = entry;
          if (trace)
            $display("%0d model: lookup session %0d key %04x hits way %0d", now, session, info.key, way);
          return way;
        end
      end
      if (trace)
        $display("%0d model: lookup session %0d key %04x misses", now, session, info.key);
      return -1;
    endfunction

    // A forwarded response marks the entry that its key matches at its good tlast
    function void table_answer(int session, info_t info, int direction, longint at);
      age_row(session, at);
      for (int way = 0; way < NUM_WAYS; way++) begin
        entry_t entry;
        entry = table_rows[session][way];
        if (entry.valid && entry.key == info.key && entry.cip == info.cip && entry.direction != direction[0]) begin
          if (age_state(entry, at) == 1)
            fail("a response ended inside the expiry window, which the test should avoid");
          table_rows[session][way].answered = 1;
          if (trace)
            $display("%0d model: response session %0d key %04x marks way %0d answered", now, session, info.key, way);
          return;
        end
      end
    endfunction

    function bit code_matches(entry_t entry, info_t info);
      if (info.cip)
        return entry.serviceless || info.code == (entry.code | 8'h80);
      return info.code == entry.code || info.code == (entry.code | 8'h80);
    endfunction

    // A reply leaves after every frame of its output whose pass 1 came before its allocation
    function void check_reply_order(int direction, expectation_t reply);
      if (reply.loose || reply.bound < 0)
        return;
      foreach (forward_queue[direction][index]) begin
        if (!forward_queue[direction][index].optional && !forward_queue[direction][index].loose
            && forward_queue[direction][index].serial >= 0 && forward_queue[direction][index].serial < reply.bound)
          fail($sformatf("reply of session %0d left %s at cycle %0d ahead of a frame of session %0d whose pass 1 came first",
                         reply.session, direction == 0 ? "core_rx" : "mac_tx", now,
                         forward_queue[direction][index].session));
      end
      if (reply.bound > reply_bound_seen[direction])
        reply_bound_seen[direction] = reply.bound;
    endfunction

    // REPLY FRAME
    function frame build_reply(frame request, info_t info, int session, bit [31:0] seq, bit [31:0] ack);
      frame reply;
      bytes_t buffer;
      layout_t layout;
      int payload;
      int ip_offset;
      int tcp_offset;
      layout = info.layout;
      payload = layout.payload_offset;
      for (int index = 6; index < 12; index++)
        buffer.push_back(request.at(index));
      for (int index = 0; index < 6; index++)
        buffer.push_back(request.at(index));
      if (request.get16(12) == 16'h8100) begin
        for (int index = 12; index < 16; index++)
          buffer.push_back(request.at(index));
      end
      frame_builder::append16(buffer, 16'h0800);
      ip_offset = buffer.size();
      buffer.push_back(8'h45);
      buffer.push_back(8'h00);
      frame_builder::append16(buffer, 16'h0000);
      frame_builder::append16(buffer, 16'h0000);
      frame_builder::append16(buffer, 16'h4000);
      buffer.push_back(8'd64);
      buffer.push_back(8'd6);
      frame_builder::append16(buffer, 16'h0000);
      frame_builder::append32(buffer, request.get32(layout.ip_offset + 16));
      frame_builder::append32(buffer, request.get32(layout.ip_offset + 12));
      tcp_offset = buffer.size();
      frame_builder::append16(buffer, layout.destination_port);
      frame_builder::append16(buffer, layout.source_port);
      frame_builder::append32(buffer, seq);
      frame_builder::append32(buffer, ack);
      buffer.push_back(8'h50);
      buffer.push_back(TCP_ACK | TCP_PSH);
      frame_builder::append16(buffer, tcp_window);
      frame_builder::append16(buffer, 16'h0000);
      frame_builder::append16(buffer, 16'h0000);
      if (info.modbus) begin
        frame_builder::append16(buffer, request.get16(payload));
        frame_builder::append16(buffer, 16'h0000);
        frame_builder::append16(buffer, 16'd3);
        buffer.push_back(request.at(payload + 6));
        buffer.push_back(info.code | 8'h80);
        buffer.push_back(exception_code);
      end else begin
        frame_builder::append16le(buffer, info.command);
        frame_builder::append16le(buffer, info.connected ? 16'd26 : 16'd20);
        for (int index = 4; index < 8; index++)
          buffer.push_back(request.at(payload + index));
        frame_builder::append32le(buffer, 32'h0);
        for (int index = 12; index < 20; index++)
          buffer.push_back(request.at(payload + index));
        frame_builder::append32le(buffer, 32'h0);
        frame_builder::append32le(buffer, 32'h0);
        frame_builder::append16le(buffer, 16'd0);
        frame_builder::append16le(buffer, 16'd2);
        if (info.connected) begin
          frame_builder::append16le(buffer, 16'h00a1);
          frame_builder::append16le(buffer, 16'd4);
          frame_builder::append32le(buffer, connection[session]);
          frame_builder::append16le(buffer, 16'h00b1);
          frame_builder::append16le(buffer, 16'd6);
          frame_builder::append16le(buffer, info.key);
        end else begin
          frame_builder::append16le(buffer, 16'h0000);
          frame_builder::append16le(buffer, 16'd0);
          frame_builder::append16le(buffer, 16'h00b2);
          frame_builder::append16le(buffer, 16'd4);
        end
        buffer.push_back(info.code | 8'h80);
        buffer.push_back(8'h00);
        buffer.push_back(cip_status);
        buffer.push_back(8'h00);
      end
      reply = new();
      reply.data = buffer;
      reply.put16(ip_offset + 2, 16'(buffer.size() - ip_offset));
      reply.put16(ip_offset + 10, frame_builder::ip_checksum(reply, ip_offset, 5));
      reply.put16(tcp_offset + 16, frame_builder::tcp_checksum(reply, ip_offset, tcp_offset, buffer.size() - tcp_offset));
      reply.port = request.port;
      reply.number = request.number;
      reply.error = 0;
      return reply;
    endfunction

    // Replies that may hold a slot at a request's last header word: those not yet seen, and those whose
    // last word left less than a few cycles before, since a slot frees as its last word enters the egress
    function int slots_taken(int direction, longint header_cycle);
      int count;
      count = reply_queue[direction].size();
      foreach (reply_left[direction][index])
        count += reply_left[direction][index] >= header_cycle - 8;
      return count;
    endfunction

    function void swap_reply_fields();
      bit [7:0] code;
      bit [7:0] status;
      bit [15:0] window;
      code = exception_code;
      status = cip_status;
      window = tcp_window;
      exception_code = alternate_exception_code;
      cip_status = alternate_cip_status;
      tcp_window = alternate_tcp_window;
      alternate_exception_code = code;
      alternate_cip_status = status;
      alternate_tcp_window = window;
    endfunction

    function int reply_payload(info_t info);
      if (info.modbus)
        return 9;
      return info.connected ? 50 : 44;
    endfunction

    // FRAME TAKEN AT AN INPUT
    function bit pair(int direction, frame taken, output tag_t tag);
      while (tags[direction].size() > 0) begin
        tag_t head;
        bit [3:0] ahead;
        head = tags[direction][0];
        if (head.epoch != taken.epoch) begin
          void'(tags[direction].pop_front());
          continue;
        end
        if (head.index >= taken.tags_before)
          break;
        ahead = head.number - taken.number;
        if (ahead == 0) begin
          tag = tags[direction].pop_front();
          return 1;
        end
        if (ahead <= 7)
          return 0;
        void'(tags[direction].pop_front());
        bump(direction, STALE_TAGS);
      end
      fail($sformatf("%s frame %0d taken at cycle %0d without its tag", direction == 0 ? "rx" : "tx",
                     taken.number, taken.cycles[0]));
      return 0;
    endfunction

    // First word: pairing and the path the frame takes
    function void start_frame(int direction, frame taken, bit lost);
      frame_context progress;
      tag_t tag;
      progress = new();
      progress.taken = taken;
      progress.direction = direction;
      progress.lost = lost;
      progress.serial = -1;
      progress.key_byte = -1;
      contexts[direction] = progress;
      bump(direction, FRAMES);
      if (!pair(direction, taken, tag)) begin
        progress.orphan = 1;
        bump(direction, ORPHAN_FRAMES);
        return;
      end
      progress.tag = tag;
      progress.modbus_enable = modbus_enable;
      progress.cip_enable = cip_enable;
      if (trace)
        $display("%0d model: %s frame %0d taken at %0d, session %0d verdict %0d active %0d pass-through %0d uncertain %0d",
                 now, direction == 0 ? "rx" : "tx", taken.number, taken.cycles[0], tag.session, tag.verdict,
                 taken.active, taken.pass_through, taken.uncertain);
      if (tag.verdict == VERDICT_FORWARD)
        return;
      if (taken.uncertain) begin
        progress.uncertain = 1;
        progress.inspected = tag.verdict != VERDICT_DROP;
        return;
      end
      if (tag.verdict == VERDICT_DROP)
        return;
      progress.inspected = taken.active && !taken.pass_through;
    endfunction

    // An edge of inspection seen just after the first word
    function void make_uncertain(int direction);
      frame_context progress;
      progress = contexts[direction];
      if (progress.orphan || progress.uncertain || progress.tag.verdict == VERDICT_FORWARD || progress.pass1_done)
        return;
      progress.uncertain = 1;
      progress.taken.uncertain = 1;
      progress.inspected = progress.tag.verdict != VERDICT_DROP;
    endfunction

    // Words taken since the last call: pass 1, the response's lookup and the frame's end
    function void advance(int direction);
      frame_context progress;
      progress = contexts[direction];
      if (progress == null || progress.ended)
        return;
      if (progress.inspected && !progress.pass1_done && !progress.pass1_refused)
        try_pass1(progress);
      if (progress.inspected && progress.pass1_done && !progress.lookup_done)
        try_lookup(progress);
      if (progress.taken.complete) begin
        progress.ended = 1;
        end_frame(progress);
      end
    endfunction

    function bit [15:0] segment_length(layout_t layout);
      return 16'(layout.payload_length + ((layout.flags & TCP_SYN) != 0) + ((layout.flags & TCP_FIN) != 0));
    endfunction

    // Pass 1 once the data offset byte is in and the IP total length covers both headers
    function void try_pass1(frame_context progress);
      layout_t layout;
      frame taken;
      int session;
      int direction;
      int other;
      record_t mine;
      record_t theirs;
      bit [15:0] seq16;
      bit [15:0] end16;
      taken = progress.taken;
      layout = frame_builder::parse(taken);
      if (taken.data.size() <= layout.ip_offset)
        return;
      if (!layout.ipv4 || (taken.at(layout.ip_offset) & 8'h0f) < 5) begin
        progress.pass1_refused = 1;
        return;
      end
      if (taken.data.size() <= layout.ip_offset + 9)
        return;
      if (layout.fragment || !layout.tcp) begin
        progress.pass1_refused = 1;
        return;
      end
      if (taken.data.size() <= layout.tcp_offset + 12)
        return;
      if (layout.data_offset < 5 || layout.total_length < 4 * layout.ihl + 4 * layout.data_offset) begin
        progress.pass1_refused = 1;
        return;
      end
      direction = progress.direction;
      other = 1 - direction;
      session = progress.tag.session;
      progress.pass1_done = 1;
      progress.serial = next_serial++;
      progress.pass1_cycle = now;
      mine = records[session][direction];
      theirs = records[session][other];
      seq16 = layout.seq[15:0];
      end16 = seq16 + segment_length(layout);
      progress.earlier = mine;
      progress.new_seq = layout.seq + extend(at_or_after(seq16, mine.edge_seq) ? mine.shift : mine.prev);
      if (at_or_after(layout.ack[15:0] - theirs.shift, theirs.edge_seq))
        progress.new_ack = layout.ack - extend(theirs.shift);
      else
        progress.new_ack = layout.ack - extend(theirs.prev);
      if (mine == '0) begin
        // A fresh record's first update sets edge and nxt from the sender's own data segment
        if (segment_length(layout) > 0) begin
          mine.edge_seq = seq16;
          mine.nxt = end16;
          progress.moved = 1;
        end
      end else begin
        if (layout.payload_length > 0 && later(seq16, mine.nxt))
          progress.after_nxt = 1;
        // acknowledged data from before the last change of a settled record's shift is dropped too
        if (layout.payload_length > 0 && settled(mine) && mine.shift != 0 && later(mine.edge_seq, end16))
          progress.after_nxt = 1;
        if (at_or_after(mine.nxt, seq16) && later(end16, mine.nxt)) begin
          mine.nxt = end16;
          progress.moved = 1;
        end
      end
      if (progress.moved) begin
        records[session][direction] = mine;
        mover[session][direction] = progress.serial;
      end
      progress.updated = mine;
      if (trace)
        $display("%0d model: pass 1 %s session %0d seq %08x ack %08x to %08x %08x, record %04x %04x %04x %04x",
                 now, direction == 0 ? "rx" : "tx", session, layout.seq, layout.ack, progress.new_seq,
                 progress.new_ack, mine.nxt, mine.shift, mine.edge_seq, mine.prev);
    endfunction

    // A response's table lookup at the word that completes its key
    function void try_lookup(frame_context progress);
      layout_t layout;
      frame taken;
      bit modbus;
      bit cip;
      int payload;
      int key_byte;
      info_t info;
      taken = progress.taken;
      layout = frame_builder::parse(taken);
      modbus = progress.modbus_enable && (layout.destination_port == MODBUS_PORT || layout.source_port == MODBUS_PORT);
      cip = !modbus && progress.cip_enable && (layout.destination_port == CIP_PORT || layout.source_port == CIP_PORT);
      if ((!modbus && !cip) || layout.payload_length <= 0
          || (modbus && layout.destination_port == MODBUS_PORT) || (cip && layout.destination_port == CIP_PORT)) begin
        progress.lookup_done = 1;
        return;
      end
      payload = layout.payload_offset;
      if (modbus) begin
        key_byte = payload + 1;
      end else begin
        if (taken.data.size() <= payload + 1)
          return;
        if (taken.get16le(payload) == CMD_SEND_UNIT_DATA) begin
          if (taken.data.size() <= payload + 35)
            return;
          key_byte = payload + 36 + taken.get16le(payload + 34) + 5;
        end else begin
          key_byte = payload + 13;
        end
      end
      if (taken.data.size() <= key_byte)
        return;
      progress.lookup_done = 1;
      info = '{default: 0};
      info.cip = cip;
      if (modbus)
        info.key = taken.get16(payload);
      else if (key_byte == payload + 13)
        info.key = taken.get16le(payload + 12);
      else
        info.key = taken.get16le(key_byte - 1);
      progress.looked_up = 1;
      progress.hit_way = table_lookup(progress.tag.session, info, progress.direction, now, progress.hit_entry);
    endfunction

    // The frame's end: decision, pass 2 and the table insert
    function void end_frame(frame_context progress);
      frame taken;
      frame unchanged;
      int direction;
      direction = progress.direction;
      taken = progress.taken;
      unchanged = taken.copy();
      current_group = 0;
      uncertain_mode = 0;
      if (taken.error)
        bump(direction, ERROR_FRAMES);
      if (progress.orphan)
        return;
      lost_mode = progress.lost;
      if (progress.tag.verdict == VERDICT_FORWARD) begin
        expect_frame(direction, unchanged, 0, -1, 0);
      end else if (progress.uncertain) begin
        current_group = next_group++;
        uncertain_mode = 1;
        expect_frame(direction, unchanged, 0, -1, 0);
        group_required[current_group] = 0;
        if (progress.tag.verdict == VERDICT_DROP)
          bump(direction, VERDICT_DROPS);
        else
          inspect_frame(progress);
        uncertain_mode = 0;
        current_group = 0;
      end else if (progress.tag.verdict == VERDICT_DROP && !taken.pass_through) begin
        bump(direction, VERDICT_DROPS);
      end else if (!progress.inspected) begin
        expect_frame(direction, unchanged, 0, -1, 0);
      end else begin
        inspect_frame(progress);
      end
      lost_mode = 0;
      run_waiting(progress);
    endfunction

    // Replies of the other direction's blocked requests that waited for this frame: a connected one takes the
    // ID in force now, after this frame's learn, and its free window runs from here (C)
    function void run_waiting(frame_context progress);
      frame_context waiting;
      int other;
      int session;
      bit found;
      other = progress.direction;
      while (waiting_block[other].size() > 0) begin
        waiting = waiting_block[other].pop_front();
        session = waiting.tag.session;
        if (trace)
          $display("%0d model: reply for session %0d goes on after the other direction's frame", now, session);
        if (waiting.held_reply < 0 || !waiting.info.connected)
          continue;
        found = 0;
        foreach (reply_queue[other][index]) begin
          if (reply_queue[other][index].reply_id == waiting.held_reply) begin
            bit [31:0] id;
            id = connection[session];
            reply_queue[other][index].expected.put32(reply_queue[other][index].expected.data.size() - 14,
                                                     {id[7:0], id[15:8], id[23:16], id[31:24]});
            if (reply_queue[other][index].alternate != null)
              reply_queue[other][index].alternate.put32(reply_queue[other][index].alternate.data.size() - 14,
                                                        {id[7:0], id[15:8], id[23:16], id[31:24]});
            reply_queue[other][index].conn_alternate0 = null;
            reply_queue[other][index].conn_alternate1 = null;
            reply_queue[other][index].recompute = 1;
            found = 1;
          end
        end
        if (!found) begin
          fail($sformatf("model: the held reply of session %0d left before the frame that it waits for ended", session));
          continue;
        end
        window_reply[session] = waiting.held_reply;
        window_direction[session] = other;
        window_end[session] = now + CONN_WINDOW;
        window_start[session] = now;
      end
    endfunction

    function void inspect_frame(frame_context progress);
      info_t info;
      frame taken;
      frame forwarded;
      int direction;
      int session;
      longint header_cycle;
      taken = progress.taken;
      direction = progress.direction;
      session = progress.tag.session;
      bump(direction, INSPECTED);
      // A decision that a rail fault or partition reset may have lost counts only at the upper bound
      uncertain_mode = uncertain_mode || lost_mode;
      info = classify(taken, progress.modbus_enable, progress.cip_enable);
      progress.info = info;
      settle_deferred(0, session);
      settle_deferred(1, session);
      header_cycle = taken.cycles[taken.cycles.size() - 1];
      if (info.header_byte / 4 < taken.cycles.size())
        header_cycle = taken.cycles[info.header_byte / 4];
      progress.header_cycle = header_cycle;

      // Malformed frames settle nothing and take back their advance of nxt
      if (info.malformed != WELL_FORMED) begin
        bump(direction, MALFORMED);
        if (info.malformed == REASON_SHORT)
          bump(direction, SHORT);
        if (info.malformed == REASON_FRAGMENT)
          bump(direction, FRAGMENTS);
        if (taken.error)
          undo_pass1(progress);
        else
          take_back_nxt(progress);
        return;
      end
      if (!info.tcp) begin
        expect_frame(direction, taken.copy(), 0, header_cycle, 0);
        return;
      end
      if (!progress.pass1_done) begin
        fail($sformatf("model: well-formed TCP frame of session %0d without pass 1", session));
        return;
      end
      // A target frame learns at a good tlast whatever its decision
      if (info.learn && !taken.error) begin
        last_learn_cycle[direction] = now;
        previous_connection[session] = connection[session];
        learn_cycle[session] = now;
        connection[session] = info.learnt_id;
        learn_in_window(session, info.learnt_id);
      end
      forwarded = taken.copy();
      forwarded.put32(info.layout.tcp_offset + 4, progress.new_seq);
      forwarded.put32(info.layout.tcp_offset + 8, progress.new_ack);
      forwarded.put16(info.layout.tcp_offset + 16,
                      frame_builder::tcp_checksum(forwarded, info.layout.ip_offset, info.layout.tcp_offset,
                                                  info.layout.total_length - 4 * info.layout.ihl));

      // Requests of the write class: blocked under ENFORCE, counted under MONITOR
      if (info.request && info.message
          && (info.function_class == CLASS_WRITE || (info.function_class == CLASS_OTHER && block_other))) begin
        bump(direction, BLOCKED);
        if (progress.tag.verdict == VERDICT_ENFORCE) begin
          if (taken.error) begin
            undo_pass1(progress);
            return;
          end
          progress.blocked = 1;
          waited_block = must_wait(progress);
          block(progress);
          if (waited_block) begin
            waiting_block[1 - direction].push_back(progress);
            waits++;
            if (trace)
              $display("%0d model: reply of session %0d waits for the other direction's frame", now, session);
          end
          waited_block = 0;
          return;
        end
      end

      // Data beyond nxt
      if (progress.after_nxt) begin
        bump(direction, DEFERRED);
        if (info.learn && !taken.error)
          dropped_learns++;
        if (taken.error)
          undo_pass1(progress);
        return;
      end

      // Responses, looked up at their key word
      if (info.response && info.message) begin
        if (!progress.looked_up) begin
          fail($sformatf("model: response of session %0d reached its end without a lookup", session));
          return;
        end
        if (progress.hit_way == -2) begin
          fail("a response fell inside the expiry window, which the test should avoid");
          return;
        end
        if (progress.hit_way < 0 || !code_matches(progress.hit_entry, info)) begin
          bump(direction, UNSOLICITED);
          if (drop_unsolicited) begin
            progress.dropped_unsolicited = !uncertain_mode;
            if (info.learn && !taken.error)
              dropped_learns++;
            if (taken.error)
              undo_pass1(progress);
            else
              take_back_nxt(progress);
            return;
          end
        end
      end

      // Forward: pass 2 settles, or undoes nxt for a frame with the error flag
      expect_frame(direction, forwarded, progress.new_seq != info.layout.seq || progress.new_ack != info.layout.ack,
                   header_cycle, 0);
      forward_queue[direction][forward_queue[direction].size() - 1].serial = progress.serial;
      forward_queue[direction][forward_queue[direction].size() - 1].session = session;
      if (!racing[session] && !uncertain_mode && progress.serial < reply_bound_seen[direction])
        fail($sformatf("a reply on %s left ahead of a frame of session %0d whose pass 1 came before its allocation",
                       direction == 0 ? "core_rx" : "mac_tx", session));
      if (racing[session])
        forward_queue[direction][forward_queue[direction].size() - 1].loose = 1;
      if (taken.error) begin
        undo_pass1(progress);
        return;
      end
      if ((info.layout.flags & TCP_ACK) != 0)
        acknowledge(session, 1 - direction, info.layout.ack[15:0]);
      if (info.request && info.message)
        table_insert(session, info, direction, now);
      else if (info.response && info.message && progress.hit_way >= 0)
        table_answer(session, info, direction, now);
    endfunction

    // A learn in the free window of a connected reply of its session adds a reply with its ID to
    // those that may come: the expected one with the ID patched, its TCP checksum checked afresh
    function void learn_in_window(int session, bit [31:0] id);
      int direction;
      frame patched;
      if (window_reply[session] < 0 || now > window_end[session])
        return;
      direction = window_direction[session];
      foreach (reply_queue[direction][index]) begin
        if (reply_queue[direction][index].reply_id == window_reply[session]) begin
          patched = reply_queue[direction][index].expected.copy();
          patched.put32(patched.data.size() - 14, {id[7:0], id[15:8], id[23:16], id[31:24]});
          if (reply_queue[direction][index].conn_alternate0 == null) begin
            reply_queue[direction][index].conn_alternate0 = patched;
            reply_queue[direction][index].conn_delay0 = int'(now - window_start[session]);
          end else if (reply_queue[direction][index].conn_alternate1 == null) begin
            reply_queue[direction][index].conn_alternate1 = patched;
            reply_queue[direction][index].conn_delay1 = int'(now - window_start[session]);
          end
          else
            fail($sformatf("model: a third learn of session %0d within one reply's free window", session));
          if (trace)
            $display("%0d model: learn of session %0d in the free window of its reply, %08x allowed too", now,
                     session, id);
          return;
        end
      end
    endfunction

    // A frame with the error flag takes back its advance of nxt as a dropped segment does
    function void undo_pass1(frame_context progress);
      take_back_nxt(progress);
    endfunction

    // A dropped data segment, a deferred blocked request among them, takes back its advance of nxt if no
    // other frame has moved nxt since; a record that its pass 1 took from fresh keeps the segment's position
    function record_t taken_back(frame_context progress, record_t record);
      int session;
      int direction;
      session = progress.tag.session;
      direction = progress.direction;
      if (!progress.pass1_done || !progress.moved || mover[session][direction] != progress.serial)
        return record;
      if (progress.earlier == '0)
        record.nxt = progress.info.layout.seq[15:0];
      else
        record.nxt = progress.earlier.nxt;
      return record;
    endfunction

    function void take_back_nxt(frame_context progress);
      int session;
      int direction;
      session = progress.tag.session;
      direction = progress.direction;
      if (!progress.pass1_done || !progress.moved || mover[session][direction] != progress.serial)
        return;
      records[session][direction] = taken_back(progress, records[session][direction]);
      mover[session][direction] = -1;
    endfunction

    // Pass 2 update of the record of direction o by an acknowledgment from the other side. An acknowledgment
    // past nxt moves nxt too.
    function void acknowledge(int session, int o, bit [15:0] ack16);
      record_t record;
      bit [15:0] target;
      record = records[session][o];
      if (record == '0) begin
        record.edge_seq = ack16;
        record.nxt = ack16;
      end else begin
        target = ack16 - record.shift;
        if (!settled(record)) begin
          if (at_or_after(target, record.edge_seq)) begin
            record.prev = record.shift;
            record.edge_seq = target;
          end
        end else if (later(target, record.edge_seq)) begin
          record.edge_seq = target;
        end
        if (later(target, record.nxt)) begin
          record.nxt = target;
          mover[session][o] = -1;
        end
      end
      records[session][o] = record;
    endfunction

    // A blocked request's pass 2 waits for the other direction's frame of its session whose pass 1 came first
    function bit must_wait(frame_context progress);
      frame_context other;
      other = contexts[1 - progress.direction];
      return other != null && !other.ended && !other.orphan && other.inspected && other.pass1_done
             && other.tag.session == progress.tag.session && other.serial < progress.serial;
    endfunction

    function void block(frame_context progress);
      int direction;
      int other;
      int session;
      int length;
      int reply_length;
      int new_shift;
      int new_other_shift;
      info_t info;
      frame taken;
      bit [15:0] seq16;
      bit [15:0] end16;
      bit [15:0] position;
      bit [31:0] reply_seq;
      record_t mine;
      record_t theirs;
      frame reply;
      bit busy;
      record_t before_ack;
      info = progress.info;
      taken = progress.taken;
      direction = progress.direction;
      session = progress.tag.session;
      other = 1 - direction;
      before_ack = records[session][other];
      if ((info.layout.flags & TCP_ACK) != 0)
        acknowledge(session, other, info.layout.ack[15:0]);
      mine = records[session][direction];
      theirs = records[session][other];
      length = segment_length(info.layout);
      reply_length = reply_payload(info);
      seq16 = info.layout.seq[15:0];
      end16 = seq16 + 16'(length);
      if (settled(mine) && settled(theirs) && seq16 == mine.edge_seq) begin
        new_shift = $signed(mine.shift) - length;
        new_other_shift = $signed(theirs.shift) + reply_length;
        if (new_shift < -32768 || new_other_shift > 32767) begin
          bump(direction, DEFERRED);
          take_back_nxt(progress);
          return;
        end
        position = theirs.nxt;
        records[session][direction].shift = 16'(new_shift);
        records[session][direction].prev = 16'(new_shift);
        records[session][direction].edge_seq = end16;
        records[session][other].prev = theirs.shift;
        records[session][other].shift = 16'(new_other_shift);
        records[session][other].edge_seq = position;
        reply_seq = nearest(info.layout.ack, position + theirs.shift);
      end else if (!settled(theirs) && end16 == mine.edge_seq) begin
        reply_seq = nearest(info.layout.ack, theirs.edge_seq + theirs.prev);
      end else begin
        if (trace)
          $display("%0d model: blocked request of session %0d at %04x deferred, records %04x %04x %04x %04x and %04x %04x %04x %04x",
                   now, session, seq16, mine.nxt, mine.shift, mine.edge_seq, mine.prev, theirs.nxt, theirs.shift,
                   theirs.edge_seq, theirs.prev);
        bump(direction, DEFERRED);
        take_back_nxt(progress);
        return;
      end
      reply = build_reply(taken, info, session, reply_seq, info.layout.seq + length);
      busy = slots_taken(other, progress.header_cycle) >= 2;
      slot_busy = busy;
      if (trace)
        $display("%0d model: reply for session %0d at %08x, header word at %0d, %0d slots possibly taken", now, session,
                 reply_seq, progress.header_cycle, slots_taken(other, progress.header_cycle));
      if (busy)
        counter_high[direction][DEFERRED]++;
      expect_frame(other, reply, 0, -1, 1);
      slot_busy = 0;
      reply_queue[other][reply_queue[other].size() - 1].bound = next_serial;
      progress.held_reply = reply_queue[other][reply_queue[other].size() - 1].reply_id;
      reply_queue[other][reply_queue[other].size() - 1].session = session;
      if (config_uncertain) begin
        swap_reply_fields();
        reply_queue[other][reply_queue[other].size() - 1].alternate = build_reply(taken, info, session, reply_seq,
                                                                                  info.layout.seq + length);
        swap_reply_fields();
      end
      // A request that finds both slots full leaves record o as it was and takes back its nxt
      if (busy) begin
        reply_queue[other][reply_queue[other].size() - 1].undo_session = session;
        reply_queue[other][reply_queue[other].size() - 1].undo_direction = direction;
        reply_queue[other][reply_queue[other].size() - 1].undo_records[0] = taken_back(progress, mine);
        reply_queue[other][reply_queue[other].size() - 1].undo_records[1] = before_ack;
      end
      if (busy)
        counter_high[other][REPLIES]++;
      else
        bump(other, REPLIES);
      if (racing[session])
        reply_queue[other][reply_queue[other].size() - 1].loose = 1;
      // A learn whose tlast came in the request's own cycle is free too, unless the request waited for it
      if (info.connected && !waited_block && learn_cycle[session] == now) begin
        frame patched;
        bit [31:0] id;
        id = previous_connection[session];
        patched = reply_queue[other][reply_queue[other].size() - 1].expected.copy();
        patched.put32(patched.data.size() - 14, {id[7:0], id[15:8], id[23:16], id[31:24]});
        reply_queue[other][reply_queue[other].size() - 1].conn_alternate1 = patched;
      end
      if (info.connected) begin
        window_reply[session] = reply_queue[other][reply_queue[other].size() - 1].reply_id;
        window_direction[session] = other;
        window_end[session] = now + CONN_WINDOW;
        window_start[session] = now;
      end
    endfunction

    // COUNTERS
    function void compare_counter(int direction, int index, bit [31:0] value, string name);
      if (value < counter_low[direction][index] || value > counter_high[direction][index])
        fail($sformatf("%s counter %0d (%s) reads %0d, expected %0d to %0d", direction == 0 ? "rx" : "tx",
                       index, name, value, counter_low[direction][index], counter_high[direction][index]));
    endfunction
  endclass
endpackage
