Enforcement engine plan
=======================

The enforcement engine (``enforcer``) sits between the four port MACs on the
west edge and the switch core on the east edge. Every frame arrives with a
verdict tag from the chip's rule engine. The block holds the frame in an always-on
buffer, pass it to the inspection partition (``inspect``) when its tag asks for
inspection and the partition is powered, and then release, rewrite or drop it
on the partition's decision. A blocked request is answered in the reverse
direction with a Modbus exception or a CIP error reply.

The partition sits on the switched rail VDD_SW, which the board cuts in
pass-through mode. Frames then pass through the always-on hold buffers
unchanged. Both rails are 1.2 V, so no level shifter is needed, and ordinary
AND gates in the always-on region clamp every partition output.

What is seen at the ports and registers is specified in doc/interface.rst and
is not repeated here. This note covers how the block does it, its budgets and
its layout. Every figure marked as an estimate rests on the kit's data and
arithmetic, not on a run.

Design
------

Directions and frame flow
~~~~~~~~~~~~~~~~~~~~~~~~~

The two directions are rx (``mac_rx`` to ``core_rx``) and tx (``core_tx``
to ``mac_tx``). Each carries one 32-bit word per cycle at 125 MHz, which is the
4 Gb/s of the four ports together. Frames on the streams carry no FCS, so a
minimum frame is 60 bytes or 15 words.

For each direction (rx shown, tx is its mirror image):

1. The always-on input register takes the word at the west pins. At a word
   with the start flag it pairs the frame with the head of a two-entry tag
   queue as doc/interface.rst, section Pairing tags with frames, states.
   Every word is written into ``u_hold_rx``, and the frame's descriptor
   (length, last ``tkeep``, port, frame number, error flag, verdict, inspected
   or not) is completed at ``tlast``.
2. A frame is inspected when its verdict is ``ENFORCE`` or ``MONITOR`` and
   ``pwr_inspect_active`` was 1 at its first word. Only inspected frames are
   passed to ``inspect`` (``rx_in_*``), with the verdict and session index on
   the first word.
3. ``hdr_parser`` sends four events per frame: a pass-1 request once the TCP
   sequence number, acknowledgment number and TCP length are known, the table
   key of a response, the header record at the last header word (or at
   ``tlast`` if that comes first), and the end of the frame.
4. ``policy`` combines the verdict, the function class, the session store's
   pass and the pending table's result into one decision per inspected frame,
   in frame order: forward, drop, or forward with rewrite. The decision carries
   16-bit sequence and acknowledgment deltas and the TCP header's byte offset.
5. The decision crosses ``iso_clamp`` into the always-on decision register and
   is written into the oldest inspected descriptor that has none. The head
   frame uses its decision in the cycle it arrives.
6. ``egress_merge`` releases the head frame: it forwards it, skips its words,
   or adds the deltas to the sequence and acknowledgment numbers and updates
   the TCP checksum itself (RFC 1624, equation 3) as the words pass.
7. A blocked request is answered by ``exc_builder``, and the egress of the
   reverse direction inserts the reply between two frames.

For tx the input register sits at the east pins and writes ``u_hold_tx``, and
the tx egress at the west pins sends the frames on ``mac_tx``, together with
the replies to blocked rx requests. The rx egress at the east pins likewise
carries the replies to blocked tx requests on ``core_rx``.

Frames with verdict ``FORWARD`` or ``DROP`` are handled in the always-on
region alone, by their verdict at the first word. Frames that would be
inspected while the domain is off or clearing are forwarded unchanged, and in
pass-through every frame is.

The TCP header always starts at byte 2 of a word, because the Ethernet header
is 14 bytes (18 with a VLAN tag) and the IPv4 header is a whole number of
words. The sequence and acknowledgment numbers are therefore split over two
words each, and the checksum lies in the upper half of one word. The egress
lets a word leave only once the word behind it has been taken in, so a split
number is complete before its first half leaves. The checksum comes after both
numbers, so one pass over the words is enough.

Units
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 6 9 30 30 8

   * - Unit
     - Count
     - Level
     - Function
     - Storage
     - Cells
   * - ``hdr_parser``
     - 2
     - inspect
     - field extraction of one direction
     - header record, about 650 flops each
     - 5,000
   * - ``sess_store``
     - 1
     - inspect
     - session records, pass 1 and pass 2, one pipeline for both directions
     - ``u_sess_rx``, ``u_sess_tx`` (512x64), about 650 flops
     - 1,500
   * - ``conn_store``
     - 1
     - inspect
     - latest T-to-O connection ID per session
     - ``u_conn`` (512x32), about 170 flops
     - 300
   * - ``pend_table``
     - 1
     - inspect
     - insert, lookup over all ways, answer, age sweep
     - ``u_way[0..7]`` (512x32), about 700 flops
     - 4,000
   * - ``policy``
     - 2
     - inspect
     - decision, table operations, passes, reply slots, event pulses
     - frame context, about 100 flops each
     - 2,000
   * - ``exc_builder``
     - 1
     - inspect
     - reply frames with IP and TCP checksums
     - 2 reply slots per direction, about 2,100 flops
     - 5,000
   * - ``mbist_sw``
     - 1
     - inspect
     - March C- of the 11 switched macros
     - about 150 flops
     - 1,200
   * - I/O registers
     -
     - inspect
     - registered partition inputs
     - about 130 flops
     - 800
   * - ``stream_in``
     - 2
     - enforcer
     - input registers, tag queues, pairing
     - about 80 flops each
     - 800
   * - ``hold_buf``
     - 2
     - enforcer
     - frame words, 16 descriptors with their decisions
     - ``u_hold_rx``, ``u_hold_tx`` (2P 512x32), about 1,000 flops each
     - 3,000
   * - ``egress_merge``
     - 2
     - enforcer
     - release, drop, rewrite, reply insertion
     - about 250 flops each
     - 2,300
   * - ``axil_regs``
     - 1
     - enforcer
     - AXI4-Lite slave, configuration, 32 counters
     - about 1,330 flops
     - 4,000
   * - ``pwr_ctrl``
     - 1
     - enforcer
     - power and BIST sequences, clock gate, partition reset, input gating
     - about 60 flops
     - 500
   * - ``iso_clamp``
     - 1
     - enforcer
     - one AND gate per partition output (234)
     -
     - 400
   * - ``mbist_aon``, resets
     -
     - enforcer
     - March C- of the hold buffers, reset and handshake synchronizers
     - about 120 flops
     - 1,700

The cells column gives the total for all instances of a unit. These counts
were estimates, about 19,800 switched and 12,700 always-on, against
the specification's 19,000 and 12,000. ``NUM_WAYS`` (6 to 10, 8 planned) adds
or removes about 400 cells per way.

Synthesis gives about twice the estimate, so the planned size is corrected to
the synthesized one. The partition has 42,400 logic cells (45,000 with buffers
and ties) and 9,900 registers, and the top level 25,800 logic cells (27,200)
and 5,600 registers, about 68,000 logic cells in all (the sign-off runs of the
layout of commit 322d7f6, figures rounded). Most of the difference is in the
registers, 15,500 against the 9,600 estimated below, and in the muxes
and comparators around them, which a register-heavy design brings at about
three cells a flop. No value of ``NUM_WAYS`` within 6 to 10 comes near 31,000
(six ways save about 1,000 cells), so the table keeps the eight ways of the
specification, and nothing is padded or cut.

The storage column gives about 5,400 flops in the partition and 4,200 at the
top (estimate). The largest shares are the four reply slots (about 480 bits
each, the request's addresses, ports, numbers and CIP fields), the 32 descriptors
with their decisions (59 bits each) and the 32 counters. Every flop is a scan
flop (``sg13g2_sdfrbpq_1``, 63.5 um2 in the kit's Liberty), and the other
cells average about 10 um2 (a NAND2 is 7.3, an AOI21 9.1, a MUX2 18.1). That
gives 0.49 mm2 of cells in the partition and 0.35 mm2 at the top (estimate),
which the outline below uses.

Records and entries
~~~~~~~~~~~~~~~~~~~

A session record holds the four 16-bit fields of doc/interface.rst, section
Sequence rewrite, so one 64-bit word per session and direction fills a
512x64 macro exactly. ``u_sess_rx`` holds the records of the rx senders and
``u_sess_tx`` those of the tx senders, both addressed by the session index.

============ ====== =====================================
Bits         Field  Meaning
============ ====== =====================================
[15:0]       nxt    sender's next sequence number
[31:16]      shift  shift for bytes at or after ``edge``
[47:32]      edge   sequence number where ``shift`` last changed
[63:48]      prev   shift for bytes before ``edge``
============ ====== =====================================

A pending entry fills a 32-bit word of one way. The row is the session index.
An answered entry holds the reserved age 31.

========== ========== =====================================
Bits       Field      Meaning
========== ========== =====================================
[0]        valid
[16:1]     key        MBAP transaction ID, or the CIP key
[24:17]    code       Modbus function code or CIP service
[29:25]    age        0 to 30, 31 answered
[30]       direction  0 rx request, 1 tx request
[31]       protocol   0 Modbus, 1 CIP
========== ========== =====================================

Session store pipeline
~~~~~~~~~~~~~~~~~~~~~~

A frame of an inspected TCP session brings two passes. Pass 1 is taken at the
TCP header. It reads both records of the session, returns the deltas and
advances ``nxt``. It returns ``nxt`` as written and the point to which a
take-back returns it: ``nxt`` as read, or the segment's ``seq`` where the pass
takes the record from fresh. The policy drops a data segment that starts after
that point when the two are equal.
Pass 2 is taken at ``tlast``. It settles a record, applies a blocked request
(with the reply's sequence range allocated at ``nxt`` of the other sender), or
undoes the ``nxt`` advance of a frame with the error flag.
The rules are those of doc/interface.rst, sections Sequence rewrite and
Commit point.

Both macros sit in one read-modify-write pipeline that serves both directions.
The store takes one pass per cycle in arrival order, rx before tx within a
cycle, and a policy holds a pass until the store takes it.

===== ===================================================================
Stage Work
===== ===================================================================
S0    the session index goes to both macros with a read
S1    both records (128 bits) enter read registers at the macros' pins
S2    each record is taken from the newest of the read register, the
      write made in the last cycle and the write buffer. Every sum and
      difference of the pass follows here: the serial-number
      differences against ``nxt`` and ``edge``, the acknowledgment
      translated and compared with ``edge`` and ``nxt`` of the other record, the
      reply's offsets from the request's acknowledgment and the new
      shifts with their range checks. Their results and sign bits are
      registered with both records.
S3    the pass is decided from those bits alone: the settle, the block's
      result, the take-back of ``nxt`` by a deferred block or an undo,
      and the new records with their write mask. The deltas, the
      result and the reply's offset are registered, and the new records
      join the write buffer.
S4    the results leave for the policy. The oldest buffer entry is
      written in the first cycle without a read.
===== ===================================================================

Reads never wait for writes, so a pass waits at most one cycle, behind a pass
of the other direction taken in the same cycle, or behind a pass of the same
session issued in the last cycle. That second rule means that a pass in S2
never needs the update of the pass in S3, and the write made in the last cycle
and the two buffer entries are the only sources that S2 selects from. A
direction brings at most two passes in any 11 cycles (pass 1 at about word 11,
pass 2 at ``tlast`` no earlier than word 14, the next pass 1 one frame later),
so the write buffer drains in the free cycles between. Because every pass sees
the effects of all passes taken before it, a pass is indivisible as seen at the
ports.

S3 holds no adder. The block's decision needs the acknowledgment of the same
pass translated and compared with ``edge`` of the other record, which is a
three-operand sum (``ack - shift_o - edge_o``), and the reply's offsets are
three-operand sums as well. All of them are formed in S2 from the selected
records, one carry-save level and one 16-bit adder each, so that S3 is only
selection and a few gates of decision ahead of the write buffer. The pass-1
path keeps its four cycles from issue to result (see Decision latency).

Pending table pipeline
~~~~~~~~~~~~~~~~~~~~~~

The table takes four kinds of operation:

- an insert of a forwarded request, at its ``tlast`` without the error flag;
- a lookup of a response, at the word that completes its key, which only
  reads the row;
- the answer of a forwarded response that hit, at its ``tlast`` without the
  error flag, which marks the entry that its key matches answered;
- a sweep step over one row.

Operations are served in arrival order, rx before tx before a sweep step
within one cycle. An operation
waits in a four-entry queue and issues at the earliest in the cycle after it
arrives, so that no decision logic reaches the macros' address pins. A sweep
step is issued only
in a cycle with no operation waiting and at most once every 16 cycles, and a
sweep pass starts every ``AGE_TICK`` cycles (at least 8,192, the time of one
pass over 512 rows).

===== ===================================================================
Stage Work
===== ===================================================================
T0    the row address (session index or sweep row) goes to every way
      with a read
T1    NUM_WAYS x 32 bits enter the way read registers at the macros'
      pins
T2    each way's entry is taken from the newest of the read register,
      the T2 result of the operation one ahead and the write buffer.
      Then come the key compare of every way (valid, key, protocol,
      opposite direction, not expired) and the hit select, for an answer
      the hit entry with age 31, for an insert the choice of way (free,
      else answered, else oldest, counted as an eviction), and for a
      sweep step the new ages and expiries. The
      result and the new entries with their way mask are registered.
T3    the changed ways of the row are written together (each way has
      its own write enable) in the first cycle without a read. A
      two-entry write buffer holds them until then, and T2 reads from it.
===== ===================================================================

The result goes to the policy at the end of T2, one per operation and in
order. The compare and hit select take exactly the cycle after the registered
read, as the specification fixes. As in the session store, reads never wait
for writes, and an operation waits at most one cycle. The table could take an
operation every cycle, so the specification's rate of two operations per
direction and one sweep step every 16 cycles holds with a wide margin.

The key precedes the last header word by at least one word in both
protocols. In Modbus/TCP the transaction ID ends at byte 3 of a word and the
function code lies two words later. In a connected CIP item the sequence count
ends one byte before the service, which, since the payload starts at byte 2 of
a word, is byte 0 of the next word. A lookup is therefore issued one or two
cycles ahead of the header record.

Decision latency
~~~~~~~~~~~~~~~~

The first word of a forwarded inspected frame must leave within 10 cycles of
its last header word (doc/interface.rst, section Decision latency). Cycle 0 is
the clock edge at which the input register takes the last header word, and
cycle n the n-th edge after it. The table shows the three kinds of frame with
a shared resource on their path, each at its tightest.

===== ============================ ============================== ==============================
Cycle Request (Modbus or CIP)      Response, key one word ahead   Segment without payload
===== ============================ ============================== ==============================
-2                                                                input register takes the word
                                                                  with the TCP data offset
-1                                 input register takes the key   partition input register
                                   word
0     input register               partition input register       pass-1 request from the parser
1     partition input register     key from the parser, lookup    session macros read (S0)
                                   issued
2     header record from the       way macros read (T0)           session read registers (S1)
      parser
3     policy decision register     way read registers (T1)        session result, deltas (S2)
4     partition output register    hit register (T2)              policy decision register
5     always-on decision register  policy decision register       partition output register
6     first word in the egress     partition output register      always-on decision register
      output register
7                                  always-on decision register    first word in the egress
                                                                  output register
8                                  first word in the egress
                                   output register
===== ============================ ============================== ==============================

A request needs no table result, and its pass 1 was taken at least four words
earlier, so it leaves after 6 cycles. A response leaves after 8 cycles, or 9
when an operation of the other direction took the table in the same cycle. A
segment without payload (a pure acknowledgment) leaves after 7, or 8 behind
the other direction's pass. The table shows the store with its result in
S2. The store as built takes two more stages (S3 decides, S4 registers the
results), which move the segment without payload to 9 cycles, or 10 behind the
other direction's pass: exactly the limit, which ``decision_latency_max`` of
test=tcp reads. The restructured update stage keeps that depth, so any further
stage on the pass-1 path would break the limit.

A response that is dropped whatever its lookup gives, because it is malformed
or its registered pass 1 result puts it past ``nxt``, is decided without the
result, which is discarded when it comes. A flagged frame or a blocked request
is likewise decided without its pass 1 result (Malformed frames). The frame
behind then waits for no table or session result but its own.

The clamp is one AND gate in the cycle from the partition output register to
the always-on decision register. Boundary cells cost delay on every crossing
path (Advanced circuit interface for systems with multiple voltage domains,
section III.A). Here the rails are equal, so a single gate is the whole cost.

Egress and replies
~~~~~~~~~~~~~~~~~~

``egress_merge`` reads the head frame's words from port B of the hold buffer
into read registers at the macro's pins and a short word queue, ahead of the
decision, so a decision only gates the output register. A dropped frame's
unread words are skipped in one read slot, whose marker word with ``tlast`` the
egress drops, and the read pointer moves past them in the same cycle. The slot
also covers the next frame if that one is complete and dropped, and both
frames leave the buffer with the marker. Queued dropped frames therefore cost
a frame behind them one cycle per pair, so the 15 that the buffer can hold
ahead of it cost at most 8. A frame counted in ``LOST_DECISIONS`` is never
the second of a pair, because the egress counts one such frame per marker.
Replies
arrive through the clamps on ``*_rep_*`` with the request's port and frame
number. A reply leaves after every frame of its output whose pass 1 came
before the reply was allocated, and never inside a frame; a frame decided
before the store took its pass 1 is dropped and does not count there. The policy counts its decisions, and the
reply's first word carries ``*_rep_behind``, the number of decisions made
since the last such frame, so the egress lets held frames go first until that
frame has left. Frames whose pass 1 came later follow a reply that is ready; a
held reply (below) is not offered yet, so they may pass it.

``exc_builder`` has two reply slots per direction. The policy reserves a slot
at the last header word of a request that will be blocked, and the slot is
filled once pass 2 has allocated the reply's numbers and, for a connected CIP
request, ``u_conn`` has been read. A block whose pass 2 issued while its
direction waited for the other direction's pass 2 (the store returns this bit
with the result) fills its slot held. The checksum engine stops at the
sequence number of a held slot, and the hold falls when the other direction's
pass 2 issues; a learn of the other direction while the slot is held is
written into the slot's ID, which is summed after the sequence number. Slots
are summed and sent in the order they were reserved, so a reply behind a held
one waits with it. A blocked request that finds both slots
taken, or whose pass 2 refuses (unsettled records, shift range), releases its
slot and is counted as ``DEFERRED``. The builder sums the fixed IP and TCP
fields from the slot, so each checksum is ready before the reply's first word
leaves.

Connection store
~~~~~~~~~~~~~~~~

``u_conn`` holds one learn slot per direction and takes learns before reads, rx
before tx, so a read never holds a learn back. A learn is registered in the
cycle after its frame's good ``tlast`` and reaches the macro one or two cycles
later. A connected blocked request reads its session's ID at its close (its
decision with ``tlast`` seen, at most 6 cycles after its last header word),
and the ID is back 3 to 5 cycles later. Where the request waits for the other
direction's frame of its session (doc/interface.rst, Commit point), its pass 2
issues at its close all the same, and the frame's learn reaches the reply in
one of two ways. Before the block is complete it reads the ID again; once the
slot is filled and held, the learn is written into the slot:

===== ================================== ==================================
Cycle Waited-for frame                   Blocked request, slot filled
===== ================================== ==================================
e     end of frame (``end_valid``)       slot held
e+1   learn registered; its pass 2 may   the learn is written into the
      issue                              held slot
e+2   hold falls at the earliest         the engine passes the sequence
                                         number from here
===== ================================== ==================================

Before the slot is filled, the learn at e+1 asks for a read again, which takes
the macro behind the learn and is back by e+7; the block completes after it,
never in a cycle that asks for one. The free window of doc/interface.rst
(32 cycles after C) holds the close, the first read and this read.

Malformed frames
~~~~~~~~~~~~~~~~

The rules are those of doc/interface.rst, sections Malformed frames and
Decisions. The parser flags ``SHORT``, ``FRAGMENT`` and ``MALFORMED`` in the
header record. Lengths are compared against the IP total length as the words
pass, so every flag is known at the last header word, or at ``tlast`` for a
frame that ends early. The policy drops a flagged frame without a reply and
counts it. Its pass 2 takes back the advance of ``nxt`` that its pass 1 made,
as for every data segment dropped at its ``tlast``, and updates no record. A
flagged frame, like a blocked request, is dropped whatever its pass 1 result
gives, so it is decided without that result: a short frame at ``tlast``, any
other at its last header word. A frame that ends on the word with the data
offset has its pass 1 asked for in the cycle of its ``tlast``, and one that ends
a word or two later may still wait for the result, so such a frame closes
before its result. Its pass 2 then waits in the policy's pass 2 register and
takes the ``nxt`` values of the result when it comes: it follows its pass 1 by
the store's depth, so a pass 1 of the other direction waits behind at most one
pass of its session (Decision latency), and the result is never registered for
the frame behind, which is decided on its own result alone. The egress skips
the dropped frame once its decision is made, so the frame behind leaves within
the decision latency. Every inspected frame gets exactly one decision, and the
direction never waits on a frame that ends early.

Memories
--------

Macro sizes are those of the kit's LEF abstracts. Every macro sits behind a
wrapper (``sram_*``), which ties the delay selects as the datasheet asks and
switches the BIST port in. Every read data bus goes straight into a register
at the macro's pins.

.. list-table::
   :header-rows: 1
   :widths: 22 32 7 16 10 10

   * - Instance
     - Macro
     - Count
     - Size (um)
     - Area (mm2)
     - Level
   * - ``u_sess_rx``, ``u_sess_tx``
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 2
     - 784.48 x 191.34
     - 0.1501
     - inspect
   * - ``u_way[0..7]``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 8
     - 416.64 x 191.34
     - 0.0797
     - inspect
   * - ``u_conn``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - 1
     - 416.64 x 191.34
     - 0.0797
     - inspect
   * - ``u_hold_rx``, ``u_hold_tx``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 2
     - 685.49 x 219.77
     - 0.1507
     - enforcer

The partition's 11 macros take 1.018 mm2 and the top's 2 take 0.301 mm2,
1.319 mm2 in all. With eight ways that is 13 SRAMs, within the accepted 10 to
14. All three macros have their signal pins on one long edge (Metal2) and
their supply pins on Metal4, and they obstruct Metal1 to Metal4.

BIST results are reported in this order (``BIST_RESULT``): bits [7:0] the
ways, [8] ``u_conn``, [9] ``u_sess_rx``, [10] ``u_sess_tx``, [11]
``u_hold_rx``, [12] ``u_hold_tx``, [13] switched memories untested.

Clocks and resets
-----------------

========== ============ ======== ====================================================
Clock      Port         Period   Source
========== ============ ======== ====================================================
clk        ``clk``      8.0 ns   the ports' byte clock
axil_clk   ``axil_clk`` 16.0 ns  clk divided by two in the chip's clock generator,
                                 rising edges aligned with clk at the block's pins
scan       both ports   40.0 ns  tester, both in phase
========== ============ ======== ====================================================

Both functional clocks are timed as one synchronous system, so a path between
them has one clk period (8 ns), and no synchronizer is needed between the
AXI4-Lite slave and the counters. The partition runs on clk alone, through
the always-on clock gate ``u_clk_gate`` in ``pwr_ctrl`` (a latch-based gate
that ``test_mode`` forces open). A counter clear is held for one ``axil_clk``
cycle, which is two clk cycles, so the clk domain takes it on its rising edge
only.

``rst_n`` and ``axil_rst_n`` assert asynchronously and are released through
two-stage reset synchronizers in their own domain. The partition's reset is a
register of ``pwr_ctrl`` (``rst_n`` directly in scan), released synchronously.
What each reset does alone is given in doc/interface.rst, section Resets. The
configuration registers take ``axil_rst_n`` through its synchronizer on both
edges, so they change only at an ``axil_clk`` edge, which the clk domain sees
as a timed path. Their copy of the reset follows the synchronizer's output
through two more stages, so a pulse shorter than a cycle reaches them too, and
the slave leaves reset with them, at the fourth ``axil_clk`` edge after the
pin rises. The slave's handshake registers assert at once, so no
AXI4-Lite transfer is taken during the reset. The held write, which decides
each write of the configuration registers, takes their reset. ``rst_n``
resets only the slave's readies, so a held transfer or response waits for its
handshake across it.

After ``rst_n`` the input stages discard words until a word with the start
flag, and the tag queues start empty, so the pairing rules realign tags and
frames at the first whole frame.

Power domains and sequences
---------------------------

PD_AON (VDD_AON, VSS) holds the top level. PD_SW (VDD_SW, VSS) is the hardened
partition ``inspect``. Both rails are 1.2 V. Partition inputs need no clamp.
Every partition output passes an AND gate of ``iso_clamp`` in the always-on
region before any always-on logic sees it, so every clamped value is 0 and a
clamped ready reads not ready. One UPF file describes both domains, the supply
ports and nets, the two power states (both on, VDD_SW off) and these clamps,
declared as the isolation of every ``inspect`` output with the enable from
``pwr_ctrl``. The clamp enable is also gated by the synchronized
``pwr_rail_good``, so a failing rail closes the clamps without waiting for the
sequence.

A clamp gate whose input floats while VDD_SW is off can draw crossover current
in its input stage. The partition's outputs all come from registers with reset,
which are held in reset before the rail is cut, so the inputs start at 0 and
decay slowly. This is accepted for 234 gates. A pull-down of the floating node
is the remedy that the literature gives (Advanced circuit interface for
systems with multiple voltage domains, section II), and the kit has no such
cell.

Power sequence
~~~~~~~~~~~~~~

The states are those of ``pwr_ctrl``. The handshake is described in
doc/interface.rst, section Power sequence.

=========== ======== ======= ========= ======== =============================================
State       Clamps   SW      Partition Inspect  Leaves when
                     clock   reset
=========== ======== ======= ========= ======== =============================================
RESET       closed   off     asserted  no       synchronizers have settled (4 cycles)
WAIT_RAIL   closed   off     asserted  no       ``pwr_rail_good`` is 1 (to CLOCK), or bypass
                                                requested (to OFF)
CLOCK       closed   on      asserted  no       3 cycles
RELEASE     closed   on      released  no       3 cycles
CLEAR       open     on      released  no       the partition reports its 512 rows cleared
                                                (to ACTIVE, or to DRAIN if bypass is
                                                requested)
ACTIVE      open     on      released  yes      bypass requested (to DRAIN), or a partition
                                                reset or a rerun of the clear after BIST
                                                (to PRESET)
DRAIN       open     on      released  no new   no frame awaits a decision and the partition
                                       frames   has been idle for 4 cycles (to CLAMP), or
                                                bypass withdrawn (to ACTIVE)
CLAMP       closed   on      released  no       next cycle
STOP        closed   off     released  no       next cycle
HALT        closed   off     asserted  no       next cycle
OFF         closed   off     asserted  no       bypass no longer requested (to WAIT_RAIL)
FAULT       closed   off     asserted  no       bypass requested (to OFF)
PRESET      closed   on      asserted  no       ``CTRL.INSPECT_RESET`` back to 0 (to
                                                RELEASE), or bypass requested (to STOP)
=========== ======== ======= ========= ======== =============================================

``pwr_rail_release`` is 1 in OFF only, and ``pwr_inspect_active`` in ACTIVE
only. A rail that fails while the domain is on sends the sequence to FAULT
from any state, and the waiting inspected frames are dropped and counted as
``LOST_DECISIONS``, as are those waiting when PRESET is entered. Inputs are
held after ``rst_n`` and in PRESET until the clear is done, unless bypass is
requested. The clear of 512 rows takes about 520 cycles (estimate), during
which held inputs wait and, after a power-up, frames pass uninspected.

Memory BIST
~~~~~~~~~~~

============= ========================================================================
State         Work
============= ========================================================================
IDLE          ``mbist_en`` (synchronized) rises in ACTIVE, OFF or FAULT
STOP          input ``tready`` and tag ``ready`` fall, the buffers drain and every
              waiting frame gets its decision. The buffers are judged from the fourth
              cycle on, when a first word taken at the last ready edge has reached one.
              A partition reset and its clear are waited out
GUARD         BIST enables change with no macro access in the cycle before
LAUNCH        the engines start: ``mbist_aon`` always, ``mbist_sw`` only in ACTIVE
RUN           March C- over 512 addresses, 10 operations each, about 5,200 cycles
              (estimate)
FLUSH         hold-buffer pointers and descriptors are reset, and the BIST enables
              change back with an idle cycle after
CLEAR         the partition clears its rows again (in ACTIVE)
DONE          ``mbist_done`` is 1, and ``mbist_fail`` is 1 on any fault or when the
              switched memories were not tested. IDLE follows when ``mbist_en`` falls.
============= ========================================================================

Power requests wait while BIST runs. A rail fault during BIST sends the power
sequence to FAULT at once, and the switched results then read as untested. A
partition reset while the engines run (LAUNCH or RUN) leaves them untested as
well.

Modes and levels
----------------

====== ========== ===========================================================
Mode   Levels     Held constant
====== ========== ===========================================================
on     both       domain on, clamps open, ``test_mode`` = 0, BIST off
off    enforcer   clamps closed, switched clock stopped at ``u_clk_gate``
shift  both       ``test_mode`` = 1, ``scan_en`` = 1, clamps open, clocks 40 ns
mbist  both       macros' BIST ports selected, clocks 8 and 16 ns
====== ========== ===========================================================

========== ========== ============================================== ===============================================
Level      Top module Contents                                       Configuration
========== ========== ============================================== ===============================================
inspect    inspect    switched domain, 11 SRAMs                      ``designs/inspect.json``,
                                                                     ``signoff/inspect.toml``
enforcer   enforcer   always-on logic, 2 SRAMs, ``inspect`` as a     ``design.json``, ``signoff/enforcer.toml``
                      hardened macro (``u_inspect``)
========== ========== ============================================== ===============================================

Scan chains stay within one domain and one clock: four in ``inspect``
(``scan_in[7:4]``) and four at the top (``scan_in[3:0]``, three on clk and one
on ``axil_clk``). No chain ends on the first stage of a synchronizer. Every
``scan_out`` bit is ANDed with ``test_mode`` in the always-on region. With
about 5,400 flops in four chains, a partition chain is about 1,350 flops long,
or 54 us of shift at 25 MHz (estimate).

Limitations
-----------

- Session records are lost at power-down. A session whose record had a
  nonzero shift breaks at the next power cycle, because its later segments
  are no longer rewritten. A session without a shift is tracked again from
  its next data segments and acknowledgments, since an acknowledgment past a
  record's ``nxt`` moves ``nxt``.
- A session that carries several CIP connections at once keeps only the
  latest T-to-O connection ID, so a reply to a request on an older connection
  carries the wrong ID.
- Record fields are 16 bits. A sender's numbers are rewritten correctly only
  while its stream stays within 32 KiB of ``edge``.
- A blocked request that arrives while the session's records are unsettled is
  dropped without a reply (``DEFERRED``) and relies on the client's TCP to
  send it again. It takes back its advance of ``nxt``, so the data segments
  that the client sent behind it are dropped too and sent again after it. Each
  deferral therefore costs the client at least one retransmission of the
  request and of everything behind it. A blocked write sent right behind an
  allowed write of the same session is always deferred, because the server's
  acknowledgment of the allowed write cannot arrive before the blocked
  write's pass 2.
- A client stack that merges a deferred request with the segments behind it
  when it sends them again sends a payload of several requests, which is
  malformed, so the session stalls (doc/design_review.rst, R14-1).
- A blocked request is decided without the acknowledgment of a frame of the
  other direction still in progress. A client that pipelines a request behind
  one whose response is still arriving sees it deferred where release 1.2
  answered it.
- With both ports of a session 502 or 44818, blocked requests of both
  directions can defer each other for good (R13-3).

Floorplan
---------

Outline
~~~~~~~

The starting utilization counts the synthesized cells, each flop at the size of
its scan twin, and the macros over the core. The die adds 30.24 um (8 rows) at
the north and south for the supply buses and 9.6 um at the west and east for
the pins. The die, not the core, is solved for at exactly 1.5:1. With the die's
height H, (1.5 H - 19.2)(H - 60.48) is the content over 0.52, and the heights
of the partition and the band then round up to whole rows and the width to
whole sites (``flow/outline.tcl``). On the netlists of the final RTL:

========================= ===================== ==========================================
Item                      Size (um)             Derivation
========================= ===================== ==========================================
die                       2,903.04 x 1,935.36   1.500:1, 5.618 mm2
core                      2,883.84 x 1,874.88   2.813 mm2 content, 52.0% utilization
partition ``inspect``     2,883.84 x 1,307.88   346 rows, 1.963 mm2 content, 52.0%
always-on band            2,883.84 x 567.00     150 rows, 0.850 mm2 content, 52.0%
========================= ===================== ==========================================

The partition spans the full core width at the north and touches the north
core edge, and no always-on cell lies north of it. Its height is what its own
content needs at 52%, plus one row. ``make check-outline`` measures the
starting utilization of both floorplans against 52% within one point and the
die against 1.5:1 within 0.5%.

Macros and channels
~~~~~~~~~~~~~~~~~~~

Every macro has a 10 um halo, and the partition a 5 um halo at the top level.

- The table block sits at the north centre of ``inspect``. Ways 0 and 1,
  ``u_conn``, and ways 2 and 3 form a row at the north edge (R0, pins facing
  south), 5 x 416.64 + 4 x 20 = 2,163.2 um wide, which leaves 360.3 um at each
  side. Ways 4 to 7 lie below them (MX, pins facing north) in two halves with
  a 420 um passage below the channel's middle, 2,126.6 um wide in all. The
  channel between the rows is 220 um. At 120 um with a 300 um passage the
  channel's registers and hit select overflowed Metal3 in the channel and the
  passage's mouth by half again (runs/runs.rst, runs 21 to 24).
- The channel holds the 256 way read registers at the pins, the compare, the
  hit select and the ways' March engine, about 40,000 um2 of cells in 209,000
  um2, 19% (estimate). It is sized for wires, not cells. Metal3 and Metal5
  give 2 x 288 horizontal tracks, about 500 after the Metal5 straps, for about
  200 nets along the channel (row address and controls, write data and way
  enables, BIST broadcast, the hit-select chain, key and code). The channel's
  ends open into the 400 um beside the lower row, because nothing crosses the
  macros below Metal5.
- The session stores take the south-west (``u_sess_rx``) and south-east
  (``u_sess_tx``) corners of ``inspect`` (MX, pins facing north). The 957.3 um
  between them carries every signal between the domains, and all 409
  partition pins lie there.
- The rx parser sits above ``u_sess_rx``, the tx parser above ``u_sess_tx``,
  the session pipeline's S2 between them, and the policies and
  ``exc_builder`` in the centre. The middle region between the session stores
  and the table block is about 447 um tall. The partition's free area is 1.866
  mm2 for 0.487 mm2 of cells, 26% (estimate).
- In the always-on band, ``u_hold_rx`` takes the south-west and ``u_hold_tx``
  the south-east corner (MX, pins facing north), with 1,155.3 um between them.
  The
  rx input register and the tx egress sit at the west pins, the tx input
  register and the rx egress at the east pins. The tag queues, the decision
  registers and ``iso_clamp`` lie in the rows along the partition's south edge,
  and ``axil_regs``, ``pwr_ctrl`` and ``mbist_aon`` at the south centre by the
  AXI4-Lite pins. The band's free area is 0.950 mm2 for 0.352 mm2 of cells,
  37% (estimate).

The longest always-on wire runs from a hold buffer's read registers to the far
egress, about 2.3 mm, and the longest into the partition from an input
register to the partition's pins, about 1.9 mm. Each has a whole cycle with
repeaters.

Pins
~~~~

Pin counts come from the port lists of ``enforcer`` and ``inspect``. Pins sit
on the die edge outside the macros' shadows, because nothing below Metal5 can
pass over a macro.

.. list-table::
   :header-rows: 1
   :widths: 12 7 33 14 22 12

   * - Edge
     - Pins
     - Ports
     - Layers
     - Span (um)
     - Pitch per layer (um)
   * - west
     - 94
     - ``mac_rx_*``, ``mac_tx_*``
     - Metal3, Metal5
     - 260, above ``u_hold_rx``
     - 5.5
   * - east
     - 94
     - ``core_rx_*``, ``core_tx_*``
     - Metal3, Metal5
     - 260, above ``u_hold_tx``
     - 5.5
   * - north
     - 34
     - ``vd_rx_*``, ``vd_tx_*``
     - TopMetal1
     - 217, centred at W/2
     - 6.56
   * - south
     - 135
     - AXI4-Lite 106, clocks and resets 4, handshake 4, test 21
     - Metal2, Metal4
     - 1,135, between the hold buffers
     - 16.7
   * - partition, south
     - 409
     - every ``inspect`` port (185 in, 234 out)
     - Metal2, Metal4
     - 937, between the session stores
     - 4.6

The verdict nets run south on TopMetal1 over the partition to the tag queues
in the band, about 1,190 um. At 15 ohm and about 0.13 pF to ground (TopMetal1
width 1.64 um, the LEF's capacitance) the wire itself adds a few picoseconds,
and the ``sg13g2_buf_4`` driver about 0.35 ns at the slow corner.

Port budgets
~~~~~~~~~~~~

Budgets count from the mean clock arrival at the registers. The time left
inside the block is the period less the external delay and the 0.25 ns setup
uncertainty, and it holds the register's clock-to-output or setup and the
wire.

=========================== ======== ========== ============ ========================
Interface                   Clock    External   Left inside  Registers
                                     (ns)       (ns)
=========================== ======== ========== ============ ========================
MAC streams, west           clk      3.0        4.75         at the west pins
switch-core streams, east   clk      3.6        4.15         at the east pins
verdict tags, north         clk      4.4        3.35         tag queues, 1,190 um
AXI4-Lite, south            axil_clk 7.0        8.75         at the south pins
partition ports, both ways  clk      4.0        3.75         at the partition's pins
=========================== ======== ========== ============ ========================

Every partition port is registered on both sides, so each level takes half the
period. The top's half covers the long wires to the west and east, and the
partition's half a short wire to its register at the pins.

Routing layers
~~~~~~~~~~~~~~

The top routes on Metal1 to TopMetal1, and the partition on Metal1 to Metal5,
leaving TopMetal1 over it to the top's grid and the verdict nets. TopMetal2
belongs to the chip.

SRAM read path
--------------

Clock-to-output at the slow corner (1.08 V, 125 C) from the kit's Liberty,
rising output, with the 5% late derate. The design point is a 0.19 ns clock
transition and a 10 fF load (a read register at the pins). The table corner is
the Liberty's largest transition (0.595 ns) and load (64 fF).

==================== =============== ======= ======== =============== ======= ========
Macro                Design point    x 1.05  Left     Table corner    x 1.05  Left
                     (ns)            (ns)    (ns)     (ns)            (ns)    (ns)
==================== =============== ======= ======== =============== ======= ========
1P 512x64            6.496           6.82    0.60     6.725           7.06    0.36
1P 512x32            6.461           6.78    0.64     6.688           7.02    0.40
2P 512x32 (port B)   6.635           6.97    0.45     6.864           7.21    0.21
==================== =============== ======= ======== =============== ======= ========

The read register may take 8.0 - 0.25 (uncertainty) - 0.33 (setup of
``sg13g2_sdfrbpq_1`` at 0.15 ns data and 0.2 ns clock transition) = 7.42 ns
after the macro's clock. What is left covers the wire from the pin and the
clock skew, including the derate on the two clock paths after they part. The
2P macro is the tightest, so its read registers sit at its pins. The macros'
clocks may arrive up to 0.3 ns before their read registers' clocks, within the
skew limit. At the fast corner the clock-to-output is at least 2.30 ns, so
hold at the read registers is safe. Hold into the macros' inputs is checked at
the fast corner with 0.1 ns of extra margin. These figures rest on the kit's
Liberty for the macros and are estimates until the extracted run.

In the layout, the read registers of the session stores and the connection
store are put beside their data outputs, outside the halo, after the first
placement, and kept there while the rest is placed again. Left to the placer,
the tx session store's had gone up to 1.8 mm away, and sign-off read that
wire 0.2 ns slower than the flow's extraction (runs/runs.rst, runs 39 and 42).
The ways' read registers are left to the placer in the table channel, with the
compare and hit select that they feed; in run 42 they lie up to 0.9 mm from
their pins, with at least 0.25 ns of slack in the flow.

Clock tree
----------

Insertion delay must stay within 3.0 ns at every corner and skew within 0.6 ns
in both domains. It is split as follows (estimate until the first tree):

- 1.0 ns from the ``clk`` pin to the partition's clock pin, through the
  clock gate, about 500 um north of the clock pin at the south centre.
- 1.8 ns inside the partition, from its pin at the centre of the south edge
  to sinks up to about 2,400 um away (11 macros and about 5,400 flops).
- The always-on tree for clk (about 4,200 flops and 2 macros) is balanced to
  the partition's mean arrival of 2.8 ns, so paths between the levels see
  little skew, and the ``axil_clk`` tree is balanced to clk at the always-on
  registers.
- 0.2 ns of margin remains under the cap.

Power grid and IR drop
----------------------

Each rail enters at four TopMetal2 taps of the chip, which land on the block's
TopMetal1. W is the die width.

- VDD_SW at W/8, 3W/8, 5W/8 and 7W/8 on the north edge (318, 955, 1,591 and
  2,227 um), VDD_AON at the same places on the south edge, VSS at W/4 and
  3W/4 (636 and 1,909 um) on both edges.
- Two full-height TopMetal1 VSS trunks (24 um) run at W/4 and 3W/4 and join
  each north tap to the south tap below it.
- The north VDD_SW bus (14 um, in the north margin) is cut by the trunks and
  also at W/2, where the verdict nets come down on TopMetal1. It therefore has
  four segments, each with its own tap. The south VDD_AON bus has three
  segments.
- VDD_SW straps (10 um at 80 um) hang south from the north segments over
  ``inspect`` and stop at its south edge. VDD_AON straps rise from the south
  segments and stop at the partition's halo.
- VSS spreads sideways on Metal5, at the top in the band and inside
  ``inspect`` on the partition's own straps (Metal5 4 um at 30 um, Metal4
  2.2 um at 60 um, Metal1 rails). The partition's supply pins are Metal5
  shapes where the top's straps and trunks cross it, joined by TopVia1. VSS
  is one net in metal at both levels.

The limit is 2% at 1.25 times the peak workload's power. Static drop is
linear in current, so that is 1.6% at the peak power, which is what the
sign-off run measures. On 1.2 V that is 19.2 mV. The drops of the two levels
add, so the 1.6% is shared as 1.0% (12.0 mV) at the top, from the taps to the
partition's pins, and 0.6% (7.2 mV) inside ``inspect``, because the top's current crosses the whole die on TopMetal1
while the partition spreads it over at most a quarter of the width.

The estimates below assume 90 mW, the top of the expected range, drawn as
37.5 mA from each VDD rail and 75 mA through VSS.

=============================== ======== ============= ===================
Path                            Budget   Estimate      Main term
                                (mV)     (mV)
=============================== ======== ============= ===================
top, VDD_SW                     12.0     2.7           straps 1.6, bus 1.1
top, VDD_AON                    12.0     1.8           bus
top, VSS                        12.0     7.0           trunks, 1.49 ohm each
partition, VSS                  7.2      2.0           Metal5 spread, 636 um
partition, VDD_SW               7.2      below 1       Metal4 and Metal5
=============================== ======== ============= ===================

Each estimate takes a uniformly loaded strap, fed at one end (at both for the
VSS trunks), with the LEF's sheet resistances (TopMetal1 0.021, Metal5 0.103 ohm per square). The VSS
trunks take the largest share, so they are the first to widen.

Power
~~~~~

The peak workload is four ports of minimum-size Modbus writes, half of them
blocked. The SRAM share follows from the typical Liberty's access energies
(512x32 read 36.0 pJ and write 42.3 pJ, 512x64 68.9 and 80.0 pJ): about 12 mW
in the hold buffers, 7 mW in the session stores and 2 mW in the ways, 21 mW in
all (estimate). With cells and clock trees 60 to 90 mW are expected (estimate),
which the power run replaces.

Throughput
----------

A minimum frame is 64 bytes with its FCS, plus 20 bytes of preamble and gap,
so a 1 Gb/s port carries one every 672 ns, and four ports one every 168 ns.
That is one frame per 21 cycles per direction, or 47.6 frames per 1,000
cycles. A frame is 15 words on the stream, so the stream is 71% busy.

The specification's table rate is one insert and one match every 16 cycles
(62.5 per 1,000 cycles each), 5 cycles faster than the 21 cycles between
minimum frames, a margin of 24%. A
minimum Modbus write is 66 bytes on the stream (17 words) and 90 bytes on the
wire, one every 22.5 cycles at line rate. Back to back it comes every 17
cycles (58.8 per 1,000 cycles), so the workload at line rate would not show a
table that needs 17 cycles. That is why the bench has a separate phase of
16-word requests and responses. With back-to-back minimum frames in both
directions the session store takes four passes, eight macro cycles, in every
15 cycles (estimate).

Verification
------------

The self-checking top-level testbench is written from doc/interface.rst with
its own reference model. Each run prints ``FIGURE decision_latency_max``
(goal 10 at most).

================== ==================================================================
Run                Covers
================== ==================================================================
+test=workload     back-to-back minimum Modbus writes, half blocked, with responses,
                   ``FIGURE rx_frames_per_kcycle`` (goal 47.6 at least) and the
                   activity for power
+test=table_rate   back-to-back 16-word requests and responses,
                   ``FIGURE table_inserts_per_kcycle`` and
                   ``FIGURE table_matches_per_kcycle`` (goal 62.5 each)
+test=resets       each reset alone, mid-frame and mid-burst, and an access in the
                   first cycle after each
+test=power        power down and up with traffic, rail fault, tags through an off
                   period
+test=malformed    every malformed class and the error flag, each followed by a
                   normal frame
+test=bist         BIST entry mid-burst, with the domain on and off
+test=tcp_rewrite  TCP endpoint models on both sides, blocked writes, loss and
                   retransmission
+test=cip          unconnected and connected CIP, Forward_Open learning
+test=ports        four-port scoreboard of ``tuser`` in both directions, on and off
+test=mix          random mix of protocols, verdicts and configurations
+test=review       directed cases of the design review not covered above
================== ==================================================================

The table pipeline and the session pipeline are model-checked at their
smallest colliding size (two sessions, both directions and a sweep step),
with only the stalls and forwarding stated above. No model or bench run has
been made yet.
