const
  -- sizes
  M: 32;                  -- sequence space, numbers are taken modulo M
  HALF: 16;
  NREQ: 2;                -- requests the client sends in a run
  WINDOW: 2;              -- requests outstanding at once
  WAYS: 2;
  AGE_LIMIT: 2;           -- an entry that reaches this age expires
  CAP: 2;                 -- segments in flight on one link
  REQ_LEN: 2;
  RSP_LEN: 1;
  REPLY_LEN: 2;
  ISN_C: 28;              -- both streams cross the wrap of the sequence space
  ISN_S: 30;

  -- budgets of faults
  LOSSES: 1;              -- segments lost beyond the block
  ERRORS: 1;              -- frames with the error flag
  CLIENT_DUPLICATES: 1;   -- early retransmissions
  SERVER_DUPLICATES: 0;

  -- rules under decision, true where the specification is to change
  SETTLE_ON_SHIFT_SIDE: true;     -- settle only on an ack past the whole change
  SETTLE_ON_BLOCKED: true;        -- a blocked request's ack settles the server's record too
  ACKED_EDGE: true;               -- a settled record's edge holds the other side's latest ack, a new
                                  -- reply needs the request to start there, and a removal settles at once
  BLOCK_WAITS_OTHER: false;       -- a block's pass 2 waits for the pass 2 of the other direction's
                                  -- frame whose pass 1 came first, and the reply follows that frame
  CONTIGUOUS_NXT: true;           -- nxt moves only for a segment that starts at or before it, and a
                                  -- data segment that starts after it is dropped
  TAKE_BACK_NXT: true;            -- a deferred blocked request returns nxt as an undo does, so that the
                                  -- data behind it is dropped and sent again
  INSERT_AT_COMMIT: true;         -- a request is inserted at its tlast without the error flag
  INSERT_REPLACES_KEY: true;      -- an insert takes the way that holds its key already

  -- faults left out, see the note
  REPLY_LOSS: false;              -- a reply lost beyond the block

type
  seq_t: 0..M-1;
  req_t: 0..NREQ-1;
  count_t: 0..NREQ;
  key_t: scalarset(4);
  way_t: 0..WAYS-1;
  dir_t: 0..1;            -- 0 rx (client to server), 1 tx
  kind_t: enum { K_ACK, K_REQ, K_RSP, K_REPLY };
  app_t: enum { A_IDLE, A_OUT, A_DONE };
  action_t: enum { FWD, BLK, GAP };

  segment_t: record
    kind: kind_t;
    seq: seq_t;
    ack: seq_t;
    id: req_t;            -- request index, or the server's response ordinal for K_RSP
  end;

  link_t: record
    n: 0..CAP;
    q: array [0..CAP-1] of segment_t;
  end;

  record_t: record
    nxt: seq_t;
    shift: seq_t;         -- signed, modulo M
    edge: seq_t;
    prev: seq_t;
  end;

  entry_t: record
    valid: boolean;
    answered: boolean;
    key: key_t;
    age: 0..AGE_LIMIT;
    owner: req_t;         -- request that inserted it, for the checks only
  end;

  frame_t: record
    busy: boolean;
    err: boolean;
    action: action_t;
    seq: seq_t;           -- translated
    ack: seq_t;           -- translated
    old_nxt: seq_t;
    new_nxt: seq_t;
  end;

var
  -- links
  c2b: link_t;
  b2s: link_t;
  s2b: link_t;
  b2c: link_t;

  -- client
  c_sent: count_t;
  c_una: seq_t;
  c_rcv: seq_t;
  c_ack_due: boolean;
  c_dup: 0..CLIENT_DUPLICATES;
  c_write: array [req_t] of boolean;
  c_key: array [req_t] of key_t;
  c_app: array [req_t] of app_t;
  c_held: segment_t;      -- one segment kept out of order, as most stacks do
  c_held_valid: boolean;

  -- server
  s_sent: count_t;
  s_una: seq_t;
  s_rcv: seq_t;
  s_ack_due: boolean;
  s_dup: 0..SERVER_DUPLICATES;
  s_held: segment_t;      -- one request kept out of order
  s_held_valid: boolean;
  s_todo: array [req_t] of boolean;
  s_resp: array [req_t] of req_t;   -- request answered by response ordinal k

  -- block
  rec: array [dir_t] of record_t;
  way: array [way_t] of entry_t;
  frame: array [dir_t] of frame_t;

  -- fault budgets
  losses: 0..LOSSES;
  errors: 0..ERRORS;

  -- observers
  g_consumed: array [req_t] of boolean;   -- taken by the server, or answered by the block
  g_srv_took: array [req_t] of boolean;   -- the server took request i
  g_rsp_took: array [req_t] of boolean;   -- the client took response k
  g_rep_took: array [req_t] of boolean;   -- the client took the reply to request i
  g_rsp_taken: count_t;

-- SEQUENCE ARITHMETIC

function add(a: seq_t; b: seq_t): seq_t;
begin
  return (a + b) % M;
end;

function sub(a: seq_t; b: seq_t): seq_t;
begin
  return (a - b + M) % M;
end;

function sd(a: seq_t; b: seq_t): -HALF..HALF-1;
var x: 0..M-1;
begin
  x := (a - b + M) % M;
  if x >= HALF then
    return x - M;
  end;
  return x;
end;

function len_of(k: kind_t): 0..REPLY_LEN;
begin
  switch k
    case K_REQ: return REQ_LEN;
    case K_RSP: return RSP_LEN;
    case K_REPLY: return REPLY_LEN;
  else
    return 0;
  end;
end;

-- LINKS

procedure push(var l: link_t; s: segment_t);
begin
  assert l.n < CAP "link overflow";
  l.q[l.n] := s;
  l.n := l.n + 1;
end;

procedure pop(var l: link_t);
begin
  for i: 0..CAP-2 do
    l.q[i] := l.q[i+1];
  end;
  undefine l.q[CAP-1];
  l.n := l.n - 1;
end;

function quiet(): boolean;
begin
  return c2b.n = 0 & b2s.n = 0 & s2b.n = 0 & b2c.n = 0 & !frame[0].busy & !frame[1].busy;
end;

function outstanding(): 0..NREQ;
var n: 0..NREQ;
begin
  n := 0;
  for i: req_t do
    if c_app[i] = A_OUT then
      n := n + 1;
    end;
  end;
  return n;
end;

-- SESSION RECORDS

function settled(d: dir_t): boolean;
begin
  return rec[d].prev = rec[d].shift;
end;

-- shift that the receiver sees for sender number s
function shift_at(d: dir_t; s: seq_t): seq_t;
begin
  if sd(s, rec[d].edge) >= 0 then
    return rec[d].shift;
  end;
  return rec[d].prev;
end;

-- true where an ack in the receiver's numbering lies past the edge
function ack_past(d: dir_t; a: seq_t): boolean;
begin
  return sd(sub(a, rec[d].shift), rec[d].edge) >= 0;
end;

function ack_back(d: dir_t; a: seq_t): seq_t;
begin
  if ack_past(d, a) then
    return sub(a, rec[d].shift);
  end;
  return sub(a, rec[d].prev);
end;

-- settling of record d by an ack of the other side, raw and translated
procedure settle(d: dir_t; a: seq_t; translated: seq_t);
begin
  if SETTLE_ON_SHIFT_SIDE ? ack_past(d, a) : sd(translated, rec[d].edge) >= 0 then
    if !settled(d) then
      rec[d].prev := rec[d].shift;
      if ACKED_EDGE then
        rec[d].edge := translated;
      end;
    elsif ACKED_EDGE & sd(translated, rec[d].edge) > 0 then
      rec[d].edge := translated;
    end;
  end;
  -- an acknowledgment past nxt moves nxt, for bytes that the block never saw
  if sd(sub(a, rec[d].shift), rec[d].nxt) > 0 then
    rec[d].nxt := sub(a, rec[d].shift);
  end;
end;

-- PENDING TABLE

procedure insert(k: key_t; owner: req_t);
var w: way_t;
var found: boolean;
begin
  found := false;
  if INSERT_REPLACES_KEY then
    for i: way_t do
      if !found & way[i].valid & way[i].key = k then
        w := i;
        found := true;
      end;
    end;
  end;
  for i: way_t do
    if !found & !way[i].valid then
      w := i;
      found := true;
    end;
  end;
  for i: way_t do
    if !found & way[i].answered then
      w := i;
      found := true;
    end;
  end;
  if !found then
    w := 0;
    for i: way_t do
      if way[i].age > way[w].age then
        w := i;
      end;
    end;
  end;
  way[w].valid := true;
  way[w].answered := false;
  way[w].key := k;
  way[w].age := 0;
  way[w].owner := owner;
end;

procedure lookup(k: key_t; owner: req_t);
var w: way_t;
var found: boolean;
begin
  found := false;
  for i: way_t do
    if !found & way[i].valid & way[i].key = k then
      w := i;
      found := true;
    end;
  end;
  if found then
    -- a response may take another request's entry only when its own is gone
    assert way[w].owner = owner | !exists i: way_t do way[i].valid & way[i].owner = owner end
      "response took another request's entry";
    way[w].answered := true;
    undefine way[w].age;
  end;
end;

-- ENDPOINT CHECKS

function to_server(i: req_t): boolean;
begin
  return exists n: 0..CAP-1 do n < b2s.n & b2s.q[n].kind = K_REQ & b2s.q[n].id = i end;
end;

procedure client_ack(a: seq_t);
var n: 0..NREQ;
var old: 0..NREQ;
begin
  if sd(a, c_una) > 0 then
    assert sd(a, add(ISN_C, c_sent * REQ_LEN)) <= 0 "client acknowledged beyond what it sent";
    assert sub(a, ISN_C) % REQ_LEN = 0 "client acknowledged part of a request";
    old := sub(c_una, ISN_C) / REQ_LEN;
    n := sub(a, ISN_C) / REQ_LEN;
    for i: req_t do
      if i >= old & i < n then
        assert g_consumed[i] | to_server(i) "client told that a request arrived that the server never took";
      end;
    end;
    c_una := a;
  end;
end;

procedure server_ack(a: seq_t);
var old: 0..NREQ;
var n: 0..NREQ;
begin
  if sd(a, s_una) > 0 then
    assert sd(a, add(ISN_S, s_sent * RSP_LEN)) <= 0 "server acknowledged beyond what it sent";
    old := sub(s_una, ISN_S) / RSP_LEN;
    n := sub(a, ISN_S) / RSP_LEN;
    for k: req_t do
      if k >= old & k < n then
        assert g_rsp_took[k] "server told that a response arrived that the client never took";
      end;
    end;
    s_una := a;
  end;
end;

-- START

startstate
begin
  undefine c2b;
  undefine b2s;
  undefine s2b;
  undefine b2c;
  c2b.n := 0;
  b2s.n := 0;
  s2b.n := 0;
  b2c.n := 0;

  c_sent := 0;
  c_una := ISN_C;
  c_rcv := ISN_S;
  c_ack_due := false;
  c_dup := CLIENT_DUPLICATES;
  undefine c_write;
  undefine c_key;
  for i: req_t do
    c_app[i] := A_IDLE;
  end;
  undefine c_held;
  c_held_valid := false;

  s_sent := 0;
  s_una := ISN_S;
  s_rcv := ISN_C;
  s_ack_due := false;
  s_dup := SERVER_DUPLICATES;
  undefine s_held;
  s_held_valid := false;
  for i: req_t do
    s_todo[i] := false;
  end;
  undefine s_resp;

  -- the records start at the first numbers of both streams, as after the handshake
  rec[0].nxt := ISN_C;
  rec[0].shift := 0;
  rec[0].edge := ISN_C;
  rec[0].prev := 0;
  rec[1].nxt := ISN_S;
  rec[1].shift := 0;
  rec[1].edge := ISN_S;
  rec[1].prev := 0;

  undefine way;
  for i: way_t do
    way[i].valid := false;
  end;
  undefine frame;
  frame[0].busy := false;
  frame[1].busy := false;

  losses := LOSSES;
  errors := ERRORS;

  for i: req_t do
    g_consumed[i] := false;
  end;
  for i: req_t do
    g_srv_took[i] := false;
    g_rsp_took[i] := false;
    g_rep_took[i] := false;
  end;
  g_rsp_taken := 0;
end;

-- CLIENT

ruleset k: key_t; w: boolean do
  rule "client sends a request"
    c_sent < NREQ
    & c2b.n < CAP
    & outstanding() < WINDOW
    & !exists i: req_t do c_app[i] = A_OUT & c_key[i] = k end
  ==>
  var s: segment_t;
  begin
    c_write[c_sent] := w;
    c_key[c_sent] := k;
    c_app[c_sent] := A_OUT;
    s.kind := K_REQ;
    s.seq := add(ISN_C, c_sent * REQ_LEN);
    s.ack := c_rcv;
    s.id := c_sent;
    push(c2b, s);
    c_sent := c_sent + 1;
    c_ack_due := false;
  end;
end;

rule "client acknowledges"
  c_ack_due & c2b.n < CAP
==>
var s: segment_t;
begin
  s.kind := K_ACK;
  s.seq := add(ISN_C, c_sent * REQ_LEN);
  s.ack := c_rcv;
  undefine s.id;
  push(c2b, s);
  c_ack_due := false;
end;

-- A timeout fires only when nothing is in flight; an early one only within the budget.
ruleset early: boolean do
  rule "client retransmits"
    c_una != add(ISN_C, c_sent * REQ_LEN)
    & c2b.n < CAP
    & (early ? c_dup > 0 : quiet())
  ==>
  var s: segment_t;
  begin
    s.kind := K_REQ;
    s.seq := c_una;
    s.ack := c_rcv;
    s.id := sub(c_una, ISN_C) / REQ_LEN;
    push(c2b, s);
    c_ack_due := false;
    if early then
      c_dup := c_dup - 1;
    end;
  end;
end;

procedure client_take(s: segment_t);
var j: req_t;
begin
  if s.seq = c_rcv then
    if s.kind = K_RSP then
      assert s.id = g_rsp_taken "server data skipped or out of order at the client";
      j := s_resp[s.id];
      assert c_app[j] = A_OUT "response the client does not wait for";
      c_app[j] := A_DONE;
      g_rsp_took[s.id] := true;
      g_rsp_taken := g_rsp_taken + 1;
    else
      assert c_app[s.id] = A_OUT "reply the client does not wait for";
      assert c_write[s.id] "reply to a read";
      c_app[s.id] := A_DONE;
      g_rep_took[s.id] := true;
    end;
    c_rcv := add(c_rcv, len_of(s.kind));
  elsif sd(s.seq, c_rcv) < 0 then
    assert sd(add(s.seq, len_of(s.kind)), c_rcv) <= 0 "segment overlaps the client's next byte";
    if s.kind = K_RSP then
      assert g_rsp_took[s.id] "response lost at the client";
    else
      assert g_rep_took[s.id] "reply lost at the client";
    end;
  elsif !c_held_valid then
    c_held := s;
    c_held_valid := true;
  end;
end;

rule "client receives"
  b2c.n > 0
==>
var s: segment_t;
begin
  s := b2c.q[0];
  pop(b2c);
  client_ack(s.ack);
  if s.kind != K_ACK then
    c_ack_due := true;
    client_take(s);
    if c_held_valid & sd(c_held.seq, c_rcv) <= 0 then
      s := c_held;
      undefine c_held;
      c_held_valid := false;
      client_take(s);
    end;
  end;
end;

-- SERVER

ruleset i: req_t do
  rule "server responds"
    s_todo[i] & s2b.n < CAP
  ==>
  var s: segment_t;
  begin
    s.kind := K_RSP;
    s.seq := add(ISN_S, s_sent * RSP_LEN);
    s.ack := s_rcv;
    s.id := s_sent;
    s_resp[s_sent] := i;
    s_sent := s_sent + 1;
    s_todo[i] := false;
    s_ack_due := false;
    push(s2b, s);
  end;
end;

rule "server acknowledges"
  s_ack_due & s2b.n < CAP
==>
var s: segment_t;
begin
  s.kind := K_ACK;
  s.seq := add(ISN_S, s_sent * RSP_LEN);
  s.ack := s_rcv;
  undefine s.id;
  push(s2b, s);
  s_ack_due := false;
end;

ruleset early: boolean do
  rule "server retransmits"
    s_una != add(ISN_S, s_sent * RSP_LEN)
    & s2b.n < CAP
    & (early ? s_dup > 0 : quiet())
  ==>
  var s: segment_t;
  begin
    s.kind := K_RSP;
    s.seq := s_una;
    s.ack := s_rcv;
    s.id := sub(s_una, ISN_S) / RSP_LEN;
    push(s2b, s);
    s_ack_due := false;
    if early then
      s_dup := s_dup - 1;
    end;
  end;
end;

procedure server_take(s: segment_t);
begin
  if s.seq = s_rcv then
    assert !c_write[s.id] "write passed the block";
    assert !g_consumed[s.id] "request taken twice";
    assert forall j: req_t do j >= s.id | g_consumed[j] end "client data skipped at the server";
    g_consumed[s.id] := true;
    g_srv_took[s.id] := true;
    s_todo[s.id] := true;
    s_rcv := add(s_rcv, REQ_LEN);
  elsif sd(s.seq, s_rcv) < 0 then
    assert sd(add(s.seq, REQ_LEN), s_rcv) <= 0 "segment overlaps the server's next byte";
    assert g_srv_took[s.id] "request lost at the server";
  elsif !s_held_valid then
    s_held := s;
    s_held_valid := true;
  end;
end;

rule "server receives"
  b2s.n > 0
==>
var s: segment_t;
begin
  s := b2s.q[0];
  pop(b2s);
  server_ack(s.ack);
  if s.kind = K_REQ then
    s_ack_due := true;
    server_take(s);
    if s_held_valid & sd(s_held.seq, s_rcv) <= 0 then
      s := s_held;
      undefine s_held;
      s_held_valid := false;
      server_take(s);
    end;
  end;
end;

-- LOSS BEYOND THE BLOCK

rule "segment lost before the server"
  losses > 0 & b2s.n > 0
==>
begin
  pop(b2s);
  losses := losses - 1;
end;

rule "segment lost before the client"
  losses > 0 & b2c.n > 0 & (REPLY_LOSS | b2c.q[0].kind != K_REPLY)
==>
begin
  pop(b2c);
  losses := losses - 1;
end;

-- BLOCK: PASS 1 AND THE TABLE AT THE HEADER

ruleset d: dir_t; err: boolean; flip: boolean do
  rule "block takes a header"
    !frame[d].busy
    & (d = 0 ? c2b.n > 0 : s2b.n > 0)
    & (err ? errors > 0 : !flip)
  ==>
  var s: segment_t;
  var o: dir_t;
  var a: action_t;
  var l: 0..REPLY_LEN;
  begin
    o := 1 - d;
    if d = 0 then
      s := c2b.q[0];
    else
      s := s2b.q[0];
    end;
    l := len_of(s.kind);

    -- decision, which a corrupted frame may get wrong
    a := FWD;
    if s.kind = K_REQ & c_write[s.id] then
      a := BLK;
    end;
    if flip & s.kind = K_REQ then
      a := (a = FWD ? BLK : FWD);
    end;
    if CONTIGUOUS_NXT & l > 0 & sd(s.seq, rec[d].nxt) > 0 then
      a := GAP;
    end;

    -- pass 1
    frame[d].busy := true;
    frame[d].err := err;
    frame[d].action := a;
    frame[d].seq := add(s.seq, shift_at(d, s.seq));
    frame[d].ack := ack_back(o, s.ack);
    frame[d].old_nxt := rec[d].nxt;
    if sd(add(s.seq, l), rec[d].nxt) > 0 & (!CONTIGUOUS_NXT | sd(s.seq, rec[d].nxt) <= 0) then
      rec[d].nxt := add(s.seq, l);
    end;
    frame[d].new_nxt := rec[d].nxt;

    -- table operation at the last header word
    if s.kind = K_REQ & a = FWD & !INSERT_AT_COMMIT then
      insert(c_key[s.id], s.id);
    elsif s.kind = K_RSP & a = FWD then
      lookup(c_key[s_resp[s.id]], s_resp[s.id]);
    end;

    if err then
      errors := errors - 1;
    end;
  end;
end;

-- BLOCK: PASS 2 AT TLAST

ruleset d: dir_t do
  rule "block takes a tlast"
    frame[d].busy & b2s.n < CAP & b2c.n < CAP
    & !(BLOCK_WAITS_OTHER & frame[d].action = BLK & !frame[d].err & frame[1 - d].busy)
  ==>
  var s: segment_t;
  var o: dir_t;
  var r: segment_t;
  var l: 0..REPLY_LEN;
  var end_seq: seq_t;
  var p: seq_t;
  var new_reply: boolean;
  var again: boolean;
  begin
    o := 1 - d;
    if d = 0 then
      s := c2b.q[0];
      pop(c2b);
    else
      s := s2b.q[0];
      pop(s2b);
    end;
    l := len_of(s.kind);
    end_seq := add(s.seq, l);

    if frame[d].action = GAP then
      -- dropped, TCP sends it again

    elsif frame[d].err then
      -- undo, and the frame dies at the next MAC
      if rec[d].nxt = frame[d].new_nxt then
        rec[d].nxt := frame[d].old_nxt;
      end;

    elsif frame[d].action = FWD then
      settle(o, s.ack, frame[d].ack);
      if s.kind = K_REQ & INSERT_AT_COMMIT then
        insert(c_key[s.id], s.id);
      end;
      s.seq := frame[d].seq;
      s.ack := frame[d].ack;
      if d = 0 then
        push(b2s, s);
      else
        push(b2c, s);
      end;

    else
      -- blocked request of the client
      if SETTLE_ON_BLOCKED then
        settle(o, s.ack, frame[d].ack);
      end;
      if ACKED_EDGE then
        new_reply := settled(o) & settled(d) & s.seq = rec[d].edge;
        again := !settled(o) & end_seq = rec[d].edge;
      else
        new_reply := settled(d) & settled(o) & sd(end_seq, rec[d].edge) > 0;
        again := !settled(d) & end_seq = rec[d].edge;
      end;
      r.kind := K_REPLY;
      r.ack := end_seq;
      r.id := s.id;
      if new_reply then
        rec[d].prev := rec[d].shift;
        rec[d].shift := sub(rec[d].shift, l);
        rec[d].edge := end_seq;
        if ACKED_EDGE then
          rec[d].prev := rec[d].shift;
        end;
        p := rec[o].nxt;
        rec[o].prev := rec[o].shift;
        rec[o].shift := add(rec[o].shift, REPLY_LEN);
        rec[o].edge := p;
        r.seq := add(p, rec[o].prev);
        g_consumed[s.id] := true;
        push(b2c, r);
      elsif again then
        r.seq := add(rec[o].edge, rec[o].prev);
        push(b2c, r);
      elsif TAKE_BACK_NXT & rec[d].nxt = frame[d].new_nxt then
        rec[d].nxt := frame[d].old_nxt;
      end;
    end;

    undefine frame[d];
    frame[d].busy := false;
  end;
end;

-- AGEING

ruleset w: way_t do
  rule "sweep step"
    way[w].valid & !way[w].answered
  ==>
  begin
    way[w].age := way[w].age + 1;
    if way[w].age = AGE_LIMIT then
      undefine way[w];
      way[w].valid := false;
    end;
  end;
end;

-- END OF A RUN

rule "run complete"
  c_sent = NREQ & quiet() & forall i: req_t do c_app[i] = A_DONE end
  & c_una = add(ISN_C, NREQ * REQ_LEN) & s_una = add(ISN_S, s_sent * RSP_LEN)
==>
begin
end;

liveness "every request is answered"
  c_sent = NREQ & forall i: req_t do c_app[i] = A_DONE end;
