Enforcement engine interface
============================

The enforcement engine (top level ``enforcer``) sits between the four port MACs
and the switch core. It takes each frame with a tag from the rule engine, holds
the frame, inspects Modbus/TCP and EtherNet/IP headers when the tag asks for it,
and then forwards the frame, forwards it with rewritten TCP numbers, or drops it.
A blocked request is answered with an exception reply in the reverse direction.
This note gives everything that can be seen at the ports and registers, and is
the reference for the testbench and its model.

All synchronous ports are sampled and driven on the rising edge of ``clk``
(125 MHz), except the AXI4-Lite ports, which use ``axil_clk`` (62.5 MHz, rising
edges aligned with every other rising edge of ``clk``).

Ports
-----

Clocks, resets and test
~~~~~~~~~~~~~~~~~~~~~~~

================== ===== ===== =====================================================
Port               Dir   Width Description
================== ===== ===== =====================================================
``clk``            in    1     core clock, 8.0 ns
``axil_clk``       in    1     AXI4-Lite clock, 16.0 ns, ``clk`` divided by two
``rst_n``          in    1     reset of the ``clk`` domain, asserted low, asynchronous
``axil_rst_n``     in    1     reset of the ``axil_clk`` domain, asserted low, asynchronous
``test_mode``      in    1     static; 1 selects scan, forces clock gates open
``scan_en``        in    1     scan shift enable
``scan_in``        in    8     chain inputs; [3:0] always-on chains, [7:4] switched chains
``scan_out``       out   8     chain outputs, 0 whenever ``test_mode`` is 0
``mbist_en``       in    1     asynchronous; 1 requests memory BIST
``mbist_done``     out   1     BIST finished (``clk`` domain, level)
``mbist_fail``     out   1     BIST found a fault or a memory was not tested
================== ===== ===== =====================================================

Board power handshake
~~~~~~~~~~~~~~~~~~~~~

All four are asynchronous. Inputs pass two-stage synchronizers, outputs come
from registers.

====================== ===== =========================================================
Port                   Dir   Description
====================== ===== =========================================================
``pwr_bypass_req``     in    1 requests pass-through; 0 requests inspection
``pwr_rail_good``      in    1 while VDD_SW is within its limits
``pwr_rail_release``   out   1 when VDD_SW may be cut (domain clamped, clock stopped,
                             partition in reset)
``pwr_inspect_active`` out   1 while frames are inspected (domain on and cleared)
====================== ===== =========================================================

Streams
~~~~~~~

There are four AXI4-Stream interfaces of the same shape. ``mac_rx`` and
``core_tx`` are inputs to the block, ``core_rx`` and ``mac_tx`` are outputs.
Frames received on the ports (rx) enter at ``mac_rx`` and leave at ``core_rx``.
Frames for the ports (tx) enter at ``core_tx`` and leave at ``mac_tx``.

================ ===== ============================================================
Signal           Width Description
================ ===== ============================================================
``*_tdata``      32    frame bytes, first byte in [7:0]
``*_tkeep``      4     byte enables, all ones except on the last word, contiguous
                       from bit 0
``*_tlast``      1     last word of a frame
``*_tuser``      8     [1:0] port number, [2] error flag (meaningful on the last
                       word only), [3] start of frame (first word only), [7:4]
                       frame number
``*_tvalid``     1
``*_tready``     1
================ ===== ============================================================

A frame is an Ethernet II frame without FCS, 60 to 1518 bytes (1522 with a
VLAN tag). Every word of a frame carries the same port and frame number. The
source increments the frame number by one (modulo 16) for each frame of its
direction. The error flag on the last word marks a frame that the MAC or the
switch core found bad (FCS or length).

On the output streams the port, frame number, start flag and error flag of a
forwarded frame are those it arrived with. An exception reply carries the port
and frame number of the request that caused it, the start flag on its first
word and a clear error flag.

Verdict tags
~~~~~~~~~~~~

One tag interface per direction (``vd_rx_`` for frames at ``mac_rx``,
``vd_tx_`` for frames at ``core_tx``).

================== ===== =====================================================
Signal             Width Description
================== ===== =====================================================
``vd_*_valid``     1     in
``vd_*_ready``     1     out
``vd_*_session``   9     in, session index (0 to 511)
``vd_*_verdict``   2     in, see below
``vd_*_frame``     4     in, frame number of the frame that the tag belongs to
================== ===== =====================================================

The rule engine sends exactly one tag per frame, in frame order, no later than
the frame's first word. While the block holds no tag, a tag offered in the
cycle of its frame's first word is taken in that cycle, and the word one cycle
later. A frame whose tag was lost is held until the next tag comes, so the rule
engine sends each tag without waiting for its frame's first word to be taken.

======= ============ ==============================================================
Verdict Name         Action
======= ============ ==============================================================
0       ``FORWARD``  forwarded unchanged, not inspected
1       ``DROP``     dropped and counted
2       ``ENFORCE``  inspected; requests of the write class are blocked
3       ``MONITOR``  inspected; every request is forwarded, writes are counted
======= ============ ==============================================================

AXI4-Lite
~~~~~~~~~

A standard AXI4-Lite slave without ``*prot`` signals: ``axil_awaddr[11:0]``,
``axil_awvalid``, ``axil_awready``, ``axil_wdata[31:0]``, ``axil_wstrb[3:0]``,
``axil_wvalid``, ``axil_wready``, ``axil_bresp[1:0]``, ``axil_bvalid``,
``axil_bready``, ``axil_araddr[11:0]``, ``axil_arvalid``, ``axil_arready``,
``axil_rdata[31:0]``, ``axil_rresp[1:0]``, ``axil_rvalid``, ``axil_rready``.

The slave handles one write and one read at a time. Write address and write
data may arrive in either order or together. Addresses are byte addresses of
32-bit registers; bits [1:0] are ignored. A write with some ``wstrb`` bits
clear updates only the enabled bytes. An access to an address outside the map
completes with SLVERR (2) and reads as 0. All other accesses complete with
OKAY.

Frame handling
--------------

Pairing tags with frames
~~~~~~~~~~~~~~~~~~~~~~~~

The block holds a frame's first word (``mac_rx_tready`` or ``core_tx_tready``
low) until it holds a tag. With a stale tag in hand it may take the first word
and the next, and holds them in its input register until the frame's own tag
comes. At the first word it compares the tag's frame number with the word's:

- equal: the tag belongs to the frame;
- tag ahead by 1 to 7 (modulo 16): the frame's tag was lost, so the frame is
  discarded and counted (``ORPHAN_FRAMES``), and the tag is kept;
- otherwise the tag is stale; it is discarded and counted (``STALE_TAGS``), and
  the next tag is compared.

After ``rst_n`` the block discards words until a word with the start flag, so
the rest of a frame cut by the reset is never forwarded. In normal operation
no frame or tag is discarded. Tags are taken in every mode, including
pass-through, so tags and frames stay paired across power cycles.

Inspection
~~~~~~~~~~

A frame is inspected when its verdict is ``ENFORCE`` or ``MONITOR`` and the
switched domain is active (``pwr_inspect_active`` = 1 in the cycle in which its
first word leaves the input register). Whether a frame is inspected, forwarded
in pass-through or handled by its verdict is decided in that cycle, which is the
one after the word is taken, or later while the word waits for room or for its
tag. Only inspected frames are passed to the switched domain, and each gets
exactly one decision. A frame with verdict ``FORWARD`` or ``DROP`` is handled by its verdict
alone, in every mode except pass-through. In pass-through every frame is forwarded unchanged,
``DROP`` verdicts included. Pass-through lasts while ``pwr_bypass_req``, after
its two-stage synchronizer, is 1, and from a rail fault until the bypass
request. The sequence rewrite assumes that every frame of a
session gets the same verdict: a ``FORWARD`` frame of an inspected session is
neither rewritten nor held back by a gap.

The parser reads: Ethernet II with at most one VLAN tag (0x8100); IPv4
(EtherType 0x0800) with options; TCP with options. A frame is Modbus/TCP when
the TCP destination or source port is 502, and EtherNet/IP when it is 44818.
Destination port 502 or 44818 marks a request, source port a response. Other
frames, including non-IPv4 and non-TCP frames, are forwarded unchanged.

The last header word is the word that holds:

=========================================== ==================================
Frame                                       Last header word
=========================================== ==================================
Modbus/TCP with payload                     function code
EtherNet/IP SendRRData or SendUnitData      CIP service code
EtherNet/IP, other commands                 last byte of the encapsulation header
TCP 502 or 44818 without payload            last byte of the TCP header
other IPv4/TCP                              last byte of the TCP header
IPv4 that is not TCP, or a fragment         IP protocol byte (word 5, or 6
                                            with a VLAN tag)
IHL below 5                                 the IHL byte
TCP data offset below 5                     the data offset byte
other frames                                EtherType (word 3, or 4 with a
                                            VLAN tag)
verdict ``FORWARD`` or ``DROP``             first word
=========================================== ==================================

A frame whose ``tlast`` comes before its last header word is decided at
``tlast``, whatever its pass 1 (Commit point) gives, and is ``SHORT`` even
where a missing byte, such as the TCP data offset, would have decided which
word that is. Where it took pass 1, its pass 2 follows that pass's result.

Malformed frames
~~~~~~~~~~~~~~~~

An inspected frame is dropped and counted as malformed, without a reply, when:

- it ends before its last header word (``SHORT``);
- it is an IPv4 fragment (MF set or a nonzero fragment offset) (``FRAGMENT``);
- IHL is below 5 or the TCP data offset is below 5 (``MALFORMED``);
- it is Modbus/TCP with a TCP payload that is not exactly one ADU, that is, the
  payload length (IP total length minus both header lengths) is nonzero and
  differs from the MBAP length field plus 6, or the protocol identifier is not
  0 (``MALFORMED``);
- it is EtherNet/IP with a TCP payload that is nonzero and differs from 24
  plus the encapsulation length field (``MALFORMED``);
- the IP total length is below the sum of both header lengths, the MBAP length
  is below 2, or a SendRRData or SendUnitData message ends before its service
  byte (``MALFORMED``);
- its CPF holds an address item other than null (0x0000, length 0) or
  connected (0x00A1, length 4), a data item other than 0x00B1 or 0x00B2, or a
  SendUnitData without a connected data item (``MALFORMED``).

Without the last three rules the function code or service would be read from
the wrong byte. Every IPv4 fragment is malformed, whatever its ports, because
the ports of a later fragment are not in it.

Function classes
~~~~~~~~~~~~~~~~

A request's class comes from its Modbus function code or CIP service code.

=========== ============================================= ===============================
Class       Modbus function codes                          CIP service codes (requests)
=========== ============================================= ===============================
read        1 2 3 4 7 11 12 17 20 24 43                    0x01 0x03 0x0E 0x4C 0x52 0x54
                                                           0x5B
write       5 6 15 16 21 22 23                             0x02 0x04 0x05 0x06 0x07 0x08
                                                           0x09 0x10 0x4D 0x4E 0x53
other       all other codes                                all other codes
=========== ============================================= ===============================

EtherNet/IP commands other than SendRRData (0x006F) and SendUnitData (0x0070)
carry no service and are of the read class. The CPF layout follows the item
types: 0x00A1 adds a 4-byte connection ID, 0x00B1 a 2-byte sequence count
ahead of the service. When both TCP ports are 502 or 44818, the destination
port decides, and the frame is a request. ``MODBUS_EN`` and ``CIP_EN`` are
sampled at a frame's first word.

Decisions
~~~~~~~~~

For an inspected request, in this order:

1. malformed: drop, no reply;
2. class write, or class other with ``CTRL.BLOCK_OTHER`` = 1, and verdict
   ``ENFORCE``: blocked (drop, and a reply as described below);
3. a data segment that starts after the sender's next sequence number (see
   Sequence rewrite): drop, counted as ``DEFERRED``;
4. otherwise forward, and insert the request into the pending table.

For an inspected response: a lookup in the pending table gives a hit or a
miss. A miss is counted as unsolicited, and the response is dropped if
``CTRL.DROP_UNSOLICITED`` = 1, else forwarded. A response that passes its
entry's age limit is a miss. A dropped response misses again each time the
server sends it again, so with ``CTRL.DROP_UNSOLICITED`` = 1 the server's
stream of that session ends there, and its later data is dropped as
``DEFERRED`` (Sequence rewrite).

Every forwarded TCP segment of an inspected session (any payload, pure
acknowledgments included) is rewritten as described under Sequence rewrite.

A frame with the error flag on its last word is forwarded or dropped as
decided, with the error flag passed on, but it settles no record, allocates no
reply, inserts no pending entry and marks none answered.

Decision latency
~~~~~~~~~~~~~~~~

With the output idle and ready, the first word of a forwarded inspected frame
leaves the block at most 10 cycles after its last header word was taken at
the input. Both instants are rising edges of ``clk`` at which a transfer
completes: the edge that takes the last header word at the input, and the edge
that takes the first word at the output. The testbench reports the largest such delay as
``decision_latency_max``. Frames that are not inspected have no figure of their
own, and leave in order behind the frames ahead of them.

Pending table
~~~~~~~~~~~~~

The table has 512 rows (one per session) of NUM_WAYS entries (8). An entry
holds a 16-bit key, the function code or CIP service, a 5-bit age, the
direction and protocol of the request, and whether it has been answered.

========== ====================================================================
Protocol   Key
========== ====================================================================
Modbus     MBAP transaction identifier
CIP        SendUnitData: the sequence count of the connected data item; every
           other command: bytes 0 and 1 of the sender context (little-endian)
========== ====================================================================

A forwarded request inserts an entry into its session's row at its ``tlast``
without the error flag: into the way that holds an entry with the same key,
protocol and direction, else into a free way, else into an answered entry, else
into the entry with the highest age (an eviction, counted). The lowest such way
is taken. Replacing an entry of the same key is not an eviction.
A response's lookup hits an entry of the same session with the same key and
protocol, of the opposite direction, that is not expired. The response then
counts as solicited only if its code matches the entry's: the same Modbus
function code, or that code with bit 7 set (an exception); for CIP the
request's service with bit 7 set, or any response to a command that carries no
service. Any other response is unsolicited. The lookup changes no entry. At
the ``tlast`` without the error flag of a forwarded response that hit, the
entry that its key then matches is marked answered. A response that is dropped
or ends with the error flag leaves its entry as it was, so the entry ages on,
is not reused as an answered one, and a good copy of the response sent later
hits it. A retransmitted response hits the answered entry again. A segment
without payload is neither inserted nor looked up. Whether a response that is
already known to be malformed when its key completes is looked up is free.

Ageing: a sweep pass starts every ``AGE_TICK`` cycles and steps through the
512 rows, adding one to the age of every valid entry that is not answered. An
entry whose age reaches 30 is expired and freed (counted). The response timeout
is therefore between 29 and 30 times ``AGE_TICK`` cycles. After a write of
``AGE_TICK`` the next pass starts at most ``AGE_TICK`` cycles later, or when the
pass in progress ends if that is later, and the timeout holds for entries
inserted after that pass has started. ``AGE_TICK`` below
8192 is treated as 8192, the time of one pass. An answered entry holds the
reserved age 31, does not age, and stays until an insert reuses it.

Order: the table takes operations in the order they arrive; of two that arrive
in one cycle, rx goes first, then tx, then a sweep step. Every operation sees
the effects of all earlier ones on its row. The table sustains two operations
per direction (a response's lookup and its answer) and one sweep step every 16
cycles.

Sequence rewrite
~~~~~~~~~~~~~~~~

For each session and each direction the block keeps a record of the sender's
stream. All fields are 16 bits, modulo 2^16, and compared as serial numbers
(the signed 16-bit difference):

========== ========================================================================
Field      Meaning
========== ========================================================================
``nxt``    sender's next sequence number (low 16 bits), in the sender's numbering
``shift``  signed number of bytes that the block has added to the stream (replies)
           or removed from it (blocked requests), for bytes at or after ``edge``
``edge``   while the record is unsettled, the sender's number at which ``shift``
           last changed; while it is settled, the latest acknowledgment of this
           stream that the other side has sent, in the sender's numbering
``prev``   the shift for bytes before ``edge``
========== ========================================================================

A record with ``prev`` = ``shift`` is settled. After a clear every field is 0,
and a record that is all zero is fresh. A fresh record's first update sets
``edge`` and ``nxt`` to the number that updates it: the sender's own data
segment (``L`` above 0) sets ``edge`` to ``seq`` and ``nxt`` to ``seq + L``, and
an acknowledgment from the other side sets both to that acknowledgment. This
lets a session that began before a clear be tracked again. A pure
acknowledgment leaves a fresh record fresh, because its ``seq`` may lie past
data that the block dropped before the clear, and the other side's
acknowledgment gives the receiver's true position.

In the sender's numbering ``s``, the receiver sees ``s + shift`` where ``s`` is
at or after ``edge``, and ``s + prev`` before it. A forwarded segment of
direction d gets:

- ``seq' = seq + shift_d(seq)``;
- ``ack' = ack - shift_o(ack)``, where o is the other direction and the side of
  ``edge_o`` is chosen with ``ack - shift_o`` (``ack`` is in the receiver's
  numbering of o);
- the TCP checksum updated as in RFC 1624 for the changed words.

Record updates of a segment with TCP length ``L`` (payload plus SYN and FIN):

- at pass 1, for every inspected segment: ``nxt_d`` advances to ``seq + L`` if
  ``seq`` is at or before ``nxt_d`` and ``seq + L`` is after it. A data segment
  that starts after ``nxt_d`` is dropped (the sender's TCP sends it again once
  the gap is filled);
- at pass 2, for a forwarded segment with ACK: let ``t = ack - shift_o``. If
  ``t`` is at or after ``edge_o``, an unsettled record o becomes settled
  (``prev_o`` takes ``shift_o``) and ``edge_o`` takes ``t``; a settled record o
  takes ``t`` into ``edge_o`` if ``t`` is later. If ``t`` is after ``nxt_o``,
  ``nxt_o`` takes ``t`` as well. The receiver then holds bytes that the block
  never saw, such as those sent before a clear, and the sender goes on from
  there.

A blocked request of direction d (client d, server o), at its commit point,
first updates record o with its acknowledgment as above. It is then decided
from the records as they stand. The acknowledgment of a frame of o whose
pass 1 has been taken but whose pass 2 has not yet come is not counted, since
that frame may still end with the error flag. Then:

- if both records are settled and ``seq`` equals ``edge_d`` (the server has
  acknowledged every byte before the request): ``shift_d`` falls by ``L``,
  ``prev_d`` takes the new ``shift_d``, and ``edge_d`` becomes ``seq + L``. The
  reply is inserted at ``P = nxt_o``: ``prev_o`` takes ``shift_o``, ``shift_o``
  grows by the reply's payload length, and ``edge_o`` becomes ``P``. The reply is
  sent with ``seq = P + prev_o`` and ``ack = seq + L``. ``P`` counts the bytes
  of every frame of o whose pass 1 came before the request's pass 2, a frame
  still in progress included. If that frame ends with the error flag, its
  undo returns ``nxt_o`` alone, and the server's copy of its bytes sent again
  lies before ``edge_o``, takes ``prev_o`` and so reaches the client ahead of
  the reply;
- if record o is unsettled and the request ends exactly at ``edge_d``, it is a
  retransmission of the last blocked request: it is dropped, its reply is sent
  again with ``seq = edge_o + prev_o``, and no record changes;
- otherwise the request is dropped without a reply (``DEFERRED``). The client's
  TCP sends it again, and it is answered once the server has acknowledged the
  bytes before it.

A deferred request takes back its own advance of ``nxt_d``, so that no later
segment of the direction is forwarded past the gap that the drop leaves. If no
other frame has moved ``nxt_d`` since the request's pass 1, ``nxt_d`` returns to
its value before that pass, as an undo does. Where that pass took record d from
fresh, ``nxt_d`` takes the request's ``seq`` instead, so the record keeps the
position of the dropped request even where an acknowledgment has moved
``edge_d`` since (a ``seq`` whose low 16 bits are 0 can leave the record
fresh). Whether the pass took the record from fresh is known from that pass
itself, not from the record at pass 2. Every later data segment of
the direction then starts after ``nxt_d`` and is dropped as ``DEFERRED`` until
the client's TCP sends the request again. This holds for each way in which a
blocked request can be deferred: unsettled records, a shift out of range (below)
and both reply slots full (Exception replies). The deferred request's
acknowledgment update of record o stands, except where both slots were full,
which changes record o not at all.

Every other data segment that the block drops at a ``tlast`` without the error
flag takes back its advance of ``nxt`` by the same rule, and updates no record
with its acknowledgment: a malformed frame and a response dropped as
unsolicited. A frame with the error flag takes back its advance in the same
way (Commit point).

A client stack that sends a deferred request again merged with the segments
behind it into one segment sends a payload that is not exactly one ADU or
encapsulation message. That segment is malformed and dropped each time it is
sent again, so the session stalls. Linux merges so on retransmission unless
``net.ipv4.tcp_retrans_collapse`` is 0.

Because record d stays settled after a block and the server had acknowledged
every byte before the request, an older client segment sent again later is
only ever a duplicate to the server. Its bytes lie before the block, where the
record no longer knows their shift, so forwarded with ``prev`` they would land
at other places than the bytes that the server took there. A data segment of a
settled record with a nonzero ``shift`` that ends before ``edge`` is therefore
dropped and counted as ``DEFERRED``: its receiver has acknowledged all of it. A
segment that ends exactly at ``edge``, such as a keep-alive probe with one byte,
is forwarded as before. An unsettled record keeps no such bound, so an older
segment of its sender from before the change ahead of the last one still gets
``prev`` (design review R14-9).

The upper 16 bits of a number taken from a record come from the frame's own
32-bit number nearest to it (for a reply's sequence number, the request's
acknowledgment number). Sequence numbers are therefore correct while the
sender's stream stays within 32 KiB of ``edge``, which holds for Modbus/TCP and
EtherNet/IP windows. If a shift would leave the range -32768 to 32767, the
request is deferred as above, and it is deferred again each time it is sent
again, so that direction of the session carries no further data. The shift of
a session therefore bounds what the block can remove and add in the session's
life: 32 KiB of blocked requests (about 2,700 Modbus single writes) or 32 KiB
of replies.

A reply lost between the block and the client is not sent again: the server's
acknowledgment tells the client that its request arrived, so the client does not
send it again. The client's transaction then times out. This is a limitation.

Commit point
~~~~~~~~~~~~

The record read, the translation and the advance of ``nxt`` for a frame are
one indivisible pass, taken once the frame's TCP sequence number and length
are known. Pass 1 is taken by every inspected TCP segment whose data offset
byte is received and whose IP total length covers both headers, malformed ones
included. It is taken once the word that holds the data offset has entered the
hold buffer, so while the buffer is full it waits with that word in the input
register, and a reply allocated meanwhile may leave ahead of the frame. An
IPv4 fragment takes no pass. Settling and the effects of a blocked
request are taken at the frame's ``tlast`` without the error flag, in a second
pass. Each pass 1 is followed by exactly one pass 2 of the same direction
(settle, block or undo). A frame with the error flag takes back its advance of
``nxt`` as a dropped segment does (Sequence rewrite): if no other frame has
moved ``nxt`` since, it returns to its value before pass 1, or to the frame's
``seq`` where pass 1 took the record from fresh. The record thus keeps the
place of the lost bytes, and the segments behind them are dropped until the
sender sends them again. A segment whose
data offset is below 5 takes no pass. A direction takes its passes in the
order of its frames, and no pass waits for the other direction, so the later
frames of a direction are decided within the decision latency whatever a
blocked request ahead of them does. A blocked request whose pass 1 came while
the other direction's frame of the same session had taken pass 1 but not pass 2
(the frame that it waits for) takes its pass 2 at its own ``tlast`` like any
other request, and only its reply waits: the reply is filled in and held in its
slot, and leaves once that frame's pass 2 has been taken (Exception replies).
Later frames of the direction take the shift that the block left, or, where
the block was deferred, find ``nxt`` taken back and are dropped if they carry
data.

Between the two directions, passes follow the order in which the words that
bring them enter the hold buffers: the word that holds the data offset for
pass 1 and ``tlast`` for pass 2. Passes whose words enter within 4 cycles of
each other are taken in either order. A pass 2 is taken once its frame is
decided and its pass 1 result is back, so it can wait for the frame's own pass
1 or its pending-table lookup, and 4 cycles cover that wait under full table
load.

The pending table's insert and a response's answer are taken at ``tlast``
without the error flag, and a response's lookup at the word that completes its
key, one or two words before its last header word. The lookup only reads, so a
response that later proves malformed, short or bad changes no entry.

Exception replies
~~~~~~~~~~~~~~~~~

A reply leaves on the reverse direction's output (a blocked request from
``mac_rx`` is answered on ``mac_tx``), between two frames of that output, with
the request's port. The reply swaps the Ethernet addresses, keeps the VLAN tag
if the request had one, swaps the IPv4 addresses and the TCP ports, and has:

============= ===================================================================
Field         Value
============= ===================================================================
IPv4          version 4, IHL 5, DSCP 0, total length, identification 0, DF set,
              TTL 64, protocol 6, header checksum
TCP           seq and ack as above, data offset 5, flags ACK and PSH, window
              ``TCP_WINDOW``, urgent pointer 0, checksum
Modbus        MBAP with the request's transaction and unit identifiers, protocol
              0, length 3; function code with bit 7 set; exception code
              ``MB_EXC_CODE``
CIP           encapsulation header with the request's command, session handle and
              sender context, status 0, options 0. CPF with two items. For
              SendRRData: interface handle 0, timeout 0, null address item, and
              an unconnected data item. For SendUnitData: interface handle 0,
              timeout 0, a connected address item with the session's stored
              T-to-O connection ID, and a connected data item with the request's
              sequence count. The data is the service with bit 7 set, a reserved
              byte 0, general status ``CIP_STATUS`` and additional status size 0
============= ===================================================================

Replies are 63 bytes for Modbus, 98 bytes for unconnected and 104 bytes for
connected CIP (4 bytes more with a VLAN tag). A reply is allocated at its
request's pass 2, and leaves after every frame of its output whose pass 1 was
taken before that. A reply whose request waits for a frame of the other
direction (Commit point) leaves once that frame's pass 2 has been taken. Frames
of its output whose pass 1 comes later carry numbers after the reply's bytes,
and may leave before it while it waits, so that the client holds them as
out-of-order data until the reply arrives. Two replies of one output leave in
the order of their requests at the input, so a reply behind a waiting reply
waits with it, whatever its session. A reply that waits for no frame, and is
not behind one that does, goes ahead of every frame of its output whose first
word is taken after the reply's allocation and whose pass 1 comes more than
64 cycles after the allocation. Against a frame whose pass 1 comes after the
allocation, the order is free where that pass comes within 64 cycles of it or
the frame's first word was taken before it. A reply
that is being sent when a rail fault or a partition reset cuts it off ends at
once with a word that carries ``tlast`` and the error flag. That closing word
holds at least one byte, and its bytes are not specified.

``MB_EXC_CODE``, ``CIP_STATUS`` and ``TCP_WINDOW`` are taken once for each
reply, at its request's last header word, and all its fields and checksums use
those values. The block holds up to two replies per output (those of requests
from ``mac_rx`` leave on ``mac_tx``). A reply holds its slot from its request's
last header word until
its last word leaves the block, and a slot may free up to 8 cycles earlier. A
blocked request that finds both slots full is deferred (Sequence rewrite): it is
dropped without a reply, record o does not change, and ``nxt`` of its own
direction is taken back.

The T-to-O connection ID of a session is learnt, at a good ``tlast``, from
every Forward_Open reply (service 0xD4, general status 0, additional status
size 0, in an unconnected data item long enough to hold the ID) and every
SendUnitData frame sent by the target (the source of port 44818). A session with several CIP connections at once keeps only
the latest ID. Every inspected frame that is not malformed (``SHORT``,
``FRAGMENT`` or ``MALFORMED``) learns, whatever its decision: a target frame
dropped as unsolicited or because it starts after ``nxt`` learns too. The
learn is taken at ``tlast``, before the decision of a short frame is known, and
a frame dropped for its sequence number is sent again with the same ID.

Connection ID of a connected reply
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A connected reply carries the session's ID that the table below gives. In this
section the write is the blocked connected request and a target frame is a
learning frame of the same session from the other side; the rules are the same
in both directions, with the client on either side. A learn takes effect at the
target frame's good ``tlast``; a target frame that ends with the error flag
learns nothing. C is the later of the write's own ``tlast`` and, where its
reply waits (see Commit point), the ``tlast`` of the frame that it waits for,
whether or not that frame learns. For every order of the frames' first words,
last words and passes:

=================================================== ============================
Target frame                                        Its ID in the reply
=================================================== ============================
good ``tlast`` in a cycle before the write's        yes, whatever the order of
``tlast``                                           their first words and passes
pass 1 before the write's pass 1, good ``tlast``    yes: the write's reply waits
at or after the write's ``tlast``                   for this frame's pass 2
pass 1 after the write's pass 1, good ``tlast`` 0   free: either this ID or the
to 32 cycles after C                                one in force before it
good ``tlast`` more than 32 cycles after C          no
``tlast`` with the error flag                       no
=================================================== ============================

Where several target frames take effect, the reply carries the ID of the last
one that it takes; within the free window that may be any of them, or the ID in
force at C. Where both ports of a session are 44818, so that frames of both
directions learn, two learns in one cycle are taken rx first, and the tx
frame's ID stands. The store is read at the write's close, which follows its
decision. A learn of the frame that the reply waits for reads it again while
the reply is being filled in, and is written into the reply once it is held;
the 32 cycles hold the close and the read, which waits behind at most one
learn of each direction. The partition's reset and its clear after
power-up set every session's ID to 0, and a learn that has not reached the
store when the reset comes is lost.

Buffering and flow control
~~~~~~~~~~~~~~~~~~~~~~~~~~

Each direction's hold buffer holds up to 16 frames or 512 words, whichever
fills first, and up to 7 more words wait in the output stage and 2 in the input
register. When they are full, the input ``tready`` falls. The order of frames
is kept.
Replies are inserted only between frames. A frame never waits longer than its
header plus the decision latency for its own decision, so frames leave at the
input rate whenever the output is ready.

Modes and resets
----------------

Power sequence
~~~~~~~~~~~~~~

============================ ===================================================
Event                        Behaviour
============================ ===================================================
``pwr_bypass_req`` rises     frames whose first word comes later are not
                             inspected; waiting frames get their decisions and
                             replies in progress complete; then the clamps close,
                             the switched clock stops, the partition's reset is
                             asserted and ``pwr_rail_release`` rises
``pwr_bypass_req`` falls     ``pwr_rail_release`` falls; once ``pwr_rail_good``
                             is 1, the clock starts, the partition leaves reset,
                             the clamps open and the partition clears its 512
                             rows; then ``pwr_inspect_active`` rises
``pwr_rail_good`` falls      a rail fault from 2 cycles after the power-up begins
                             (``pwr_bypass_req`` low with the rail good) until
                             ``pwr_rail_release`` rises, give or take the 2
                             cycles of the synchronizers at either end. The
                             clamps close at once; frames waiting for a decision
                             are dropped and counted (``LOST_DECISIONS``); the
                             block then acts as in pass-through until the board
                             requests bypass and inspection again. A fall before
                             that leaves the sequence waiting for the rail
============================ ===================================================

While the domain is off or clearing, frames that would be inspected are
forwarded unchanged. In pass-through and after a rail fault every frame is,
``DROP`` verdicts included.
Records are lost at power-down: a session that had a nonzero shift breaks at
the next power cycle.

Resets
~~~~~~

================= ==============================================================
Reset             Effect
================= ==============================================================
``rst_n``         every register of the ``clk`` domain: buffers emptied, frames
                  in flight lost, counters cleared, partition reset and cleared
                  again. Input ``tready`` and tag ``ready`` stay low until the
                  clear is done, unless pass-through is requested
``axil_rst_n``    the AXI4-Lite slave and the configuration registers return to
                  their reset values; frame handling continues with those values
partition reset   (asserted by ``CTRL.INSPECT_RESET`` or the power sequence)
                  clears the records and the pending table; frames waiting for a
                  decision are dropped and counted as ``LOST_DECISIONS``; inputs
                  wait as after ``rst_n``. It cuts no frame. A frame that it
                  meets part way in is dropped whole if it waits for a decision,
                  and otherwise handled whole as decided
================= ==============================================================

No port accepts a transfer while the logic behind it is in reset: stream inputs
and tags while the ``clk`` domain is in reset or (outside pass-through) until the
clear is done; the AXI4-Lite slave while either domain is in reset. A response that
the slave holds when ``rst_n`` comes waits for its handshake.

Memory BIST
~~~~~~~~~~~

A rising ``mbist_en`` stops the inputs, lets both buffers drain, runs a March
C- test of every memory whose domain is on, then resets the buffer pointers,
reruns the clear and raises ``mbist_done``. ``mbist_fail`` is 1 if any memory
failed, or if the switched domain was off, lost its rail during the test or was
reset while its memories were tested (they are then untested).
``mbist_en`` falling clears both outputs and resumes traffic. The inputs stop
at a frame boundary, so no frame is cut, and frames taken before they stop are
inspected as usual (``pwr_inspect_active`` stays 1 until then).

In scan shift (``test_mode`` = 1) the clamps are open, the switched clock runs
and the partition's reset follows ``rst_n``.

Registers
---------

============ ================== ==== ==========================================
Offset       Name               Type Description
============ ================== ==== ==========================================
0x000        ``ID``             RO   0x454E_0100
0x004        ``CTRL``           RW   [0] ``MODBUS_EN`` (1), [1] ``CIP_EN`` (1),
                                     [2] ``BLOCK_OTHER`` (0), [3]
                                     ``DROP_UNSOLICITED`` (0), [4]
                                     ``INSPECT_RESET`` (0)
0x008        ``STATUS``         RO   [0] inspect active, [1] clear done, [2]
                                     pass-through, [3] BIST running, [4] BIST
                                     done, [5] BIST fail, [6] rail fault
                                     (sticky, cleared by writing 1 to
                                     ``FAULT_CLEAR``)
0x00C        ``FAULT_CLEAR``    WO   [0] clears the rail fault, reads 0
0x010        ``MB_EXC_CODE``    RW   [7:0] Modbus exception code (0x01)
0x014        ``CIP_STATUS``     RW   [7:0] CIP general status (0x0F)
0x018        ``TCP_WINDOW``     RW   [15:0] reply window (0x2000)
0x01C        ``AGE_TICK``       RW   [23:0] cycles between sweep passes
                                     (0x0F_4240, 1,000,000 cycles)
0x020        ``BIST_RESULT``    RO   [7:0] ``u_way``, [8] ``u_conn``, [9]
                                     ``u_sess_rx``, [10] ``u_sess_tx``, [11]
                                     ``u_hold_rx``, [12] ``u_hold_tx``, [13]
                                     switched memories untested (all 0 after
                                     ``rst_n`` until a BIST ends)
0x100-0x13C  rx counters        WC   16 counters, see below
0x180-0x1BC  tx counters        WC   16 counters
============ ================== ==== ==========================================

Unused bits read 0.

With ``MODBUS_EN`` = 0 (or ``CIP_EN`` = 0) frames of that protocol are
forwarded as other TCP, with the sequence rewrite. Writes to ``CTRL`` take
effect for frames whose first word comes later.

Counters (type WC) are 32 bits, count in the ``clk`` domain and wrap. A read
does not change them, and a write of any value clears one. When an event falls in the same ``clk`` cycle as that
write, the event is counted after the clear (the counter reads 1).

====== ===================== ===========================================
Index  Name                  Counts
====== ===================== ===========================================
0      ``FRAMES``            frames taken at the input, orphans included
1      ``INSPECTED``         frames inspected
2      ``VERDICT_DROPS``     frames dropped by a ``DROP`` verdict
3      ``BLOCKED``           blocked requests, and under ``MONITOR`` the
                             requests that ``ENFORCE`` would block, with
                             or without the error flag
4      ``REPLIES``           replies sent (on this direction's output)
5      ``MALFORMED``         malformed frames (all reasons)
6      ``SHORT``             frames ending before their last header word
7      ``FRAGMENTS``         IPv4 fragments
8      ``UNSOLICITED``       responses that missed the pending table (a
                             response dropped because it starts after
                             ``nxt`` counts as ``DEFERRED`` alone)
9      ``EVICTIONS``         pending entries replaced while valid
10     ``EXPIRED``           pending entries expired
11     ``DEFERRED``          blocked requests dropped without a reply
                             (unsettled record, no free reply slot, or a
                             shift out of range), and data segments dropped
                             because they start after ``nxt``
12     ``ERROR_FRAMES``      frames with the error flag
13     ``LOST_DECISIONS``    frames dropped by a rail fault or reset
14     ``ORPHAN_FRAMES``     frames discarded for a missing tag
15     ``STALE_TAGS``        tags discarded
====== ===================== ===========================================

Counters 9 and 10 count entries inserted by requests of the counter's
direction. A frame decided in the 12 cycles before a rail fault or partition
reset may be counted as ``LOST_DECISIONS`` instead of by its decision, and its
reply is then cut or not sent. Counter 4 counts replies leaving on this
direction's output. A
clear takes effect in the first ``clk`` cycle after the ``axil_clk`` edge that
completes the write. A read returns the counter as it stood at the ``axil_clk``
edge after the read address was taken.

Where requests meet
-------------------

================================ ==============================================
Case                             Outcome
================================ ==============================================
AXI4-Lite write and an event on  event counted after the clear (reads 1)
one counter in one cycle
AXI4-Lite read and an event      read returns the value before the event
Write of ``CTRL`` during a frame applies from the next frame's first word
Both directions on one session   passes are taken in the order in which
record                           their words enter the hold buffers, and in
                                 either order within 4 cycles (Commit point);
                                 each pass sees the effects of every earlier
                                 one, except as stated for a blocked request
                                 under Sequence rewrite
Two operations and a sweep step  arrival order, and rx, tx, sweep within one
on one table row                 cycle, each seeing the earlier ones; a sweep
                                 step that has waited 3 cycles goes before
                                 waiting operations
A reply and held frames at one   the reply goes out after every frame whose
output                           pass 1 came before the reply was allocated,
                                 and ahead of those whose first word is taken
                                 after it and whose pass 1 comes more than 64
                                 cycles after it (a waiting reply, and one
                                 behind it, may be overtaken, see Exception
                                 replies)
Tag and frame                    see Pairing tags with frames
================================ ==============================================
