Protocol and pipeline models
============================

The session store and the pending table keep state that frames of both
directions read and write, and the block rewrites TCP numbers on the strength
of it. That protocol was checked with two explicit-state models in Murphi
before the RTL of both units was written. ``make -f model/model.mk model``
generates each verifier with Rumur, compiles it and runs it into
``build/model/``. It is not part of CI.

Message model
-------------

``model/messages.m`` follows one session between a client TCP endpoint on the
rx side and a server on the tx side. The endpoints are abstract: each keeps
its send and receive pointers, acknowledges what it takes in order, drops a
segment that starts beyond its next expected byte, and retransmits its first
unacknowledged segment on a timeout that fires only when nothing is in flight.
The client keeps one out-of-order segment, as most stacks do, and so does the
server. The server answers the requests it has taken, in any order.

Between them the block holds both session records exactly as the
specification defines them (``nxt``, ``shift``, ``edge``, ``prev``, modulo the
sequence space), a row of two pending-table ways with 2-bit keys, and one
frame in progress per direction. A frame is taken in two steps, so that the
other direction can come in between: pass 1 and the table operation at the
header, then pass 2 at ``tlast``. Write requests are blocked and answered
with a reply; reads are forwarded and inserted.

The faults are a budget of one of each: a segment lost beyond the block (a
request, a response or an acknowledgment), a frame with the error flag (whose
decision may also be wrong, as for a corrupted function code), and an early
retransmission by the client. Timeout retransmissions and the age sweep are
unbounded.

The checks are:

- a message that the receiving state does not expect is an error: a response
  or reply that the client does not wait for, a reply to a read, a blocked
  write taken by the server;
- data: each endpoint takes the other's stream without a gap, overlap or
  repeat, and a segment before its next byte must be one it already took;
- acknowledgments: no endpoint is told that data arrived which the peer never
  took and which is not on its way;
- ownership: a response may take another request's table entry only when its
  own entry is gone;
- deadlock: a state without a move that is not the end of the run;
- progress: from every state the run can still end with every request
  answered.

====================== ============================================================
Parameter              Value
====================== ============================================================
Sessions               1, client on rx
Requests per run       2, at most 2 outstanding, 2 bytes each
Responses, replies     1 and 2 bytes
Sequence space         32, both streams cross its wrap
Table                  2 ways, 2-bit keys, ages 0 and 1, expiry at 2
Links                  4, two segments each, in order
====================== ============================================================

Pipeline model
--------------

``model/pipeline.m`` is cycle by cycle. It is checked twice, once for the
table and once for the store, because the product of both did not finish in
five minutes. Data are abstract: every cell of a macro (a way of a row, or a
direction's record of a session) holds a count of the writes it took, and a
serial reference counts the writes in the order the operations reach their
compare stage. An operation whose read data, after forwarding, differ from the
reference has missed an earlier write.

The table has two rows and two ways. An operation reads all ways, the read
registers take the data a cycle later, the compare stage forwards the write of
the last cycle and of this cycle, two selection stages follow and the write
comes in the sixth cycle. No read issues in a cycle that writes, nor behind an
operation of the same row issued in either of the last two cycles. rx and tx
operations issue in arrival order and a sweep step takes priority after it has
waited two cycles.

The store has two sessions and both record macros. A pass reads both macros,
the compare stage forwards as above, an update stage follows and both macros
are written in the fifth cycle. A pass does not issue behind a pass of the
same session issued in the last cycle. The passes of one direction keep their
order, the directions are served oldest first, and a blocked request's pass 2
waits while the other direction's frame of the same session, whose pass 1 came
first, has not had its pass 2.

Results
-------

==================== ============ ========= ==============================
Run                  States       Time      Result
==================== ============ ========= ==============================
messages             2,113,754    60 s      no error
messages, pipelined  1,738,281    39 s      no error
pipeline, table      69,767       2 s       no error
pipeline, store      1,929,969    96 s      no error
==================== ============ ========= ==============================

Times are the verifiers' own, with two threads, and include the progress
check. ``make -f model/model.mk model`` takes about four minutes in all. The
pipelined run has three requests, all of them outstanding at once, and no
faults: the same run with the fault budgets of the first had explored 20
million states after two and a half minutes and was stopped.

Decisions
---------

The models were first run with the rules of the specification. Each rule
below was changed after a counterexample, and the models pass with all of
them. Each constant in ``model/messages.m`` switches one rule back, so the
counterexample can be seen again.

- The blocked request's own acknowledgment settles the server's record
  (``SETTLE_ON_BLOCKED``). Without it, a client whose next segment after a
  reply is another blocked write never settles that record, and the write is
  deferred on every retransmission.
- While a record is settled, its ``edge`` holds the latest acknowledgment that
  the other side has sent for it, in the sender's numbering. A blocked request
  gets a new reply only if it starts exactly there, and the removal settles
  the client's record at once (``ACKED_EDGE``). The rule of "both records
  settled" let a reply acknowledge client data that the server never took (a
  deferred write, or a request lost beyond the block), and left a second
  blocked write deferred for ever when the server sent nothing after the
  first.
- A reply is sent again while the server's record is unsettled, that is, until
  the client has acknowledged the reply, and the request ends at ``edge``.
- A record settles only on an acknowledgment past the whole change
  (``SETTLE_ON_SHIFT_SIDE``). The rule of the specification also settled the
  server's record on an acknowledgment of the reply's first byte, before the
  client had the reply.
- ``nxt`` moves only for a segment that starts at or before it, and a data
  segment that starts after it is dropped (``CONTIGUOUS_NXT``). A pure
  acknowledgment that followed a frame with the error flag moved ``nxt`` past
  the missing bytes, and the next reply was placed after the gap.
- A blocked request's pass 2 waited for the pass 2 of the other direction's
  frame of the same session whose pass 1 came first (``BLOCK_WAITS_OTHER``).
  A reply placed after a frame that was then undone, or that had not left
  yet, reached the client out of order. Since release 1.3 the pass 2 no
  longer waits and only the reply is held, so the constant is false; in the
  model the reply is sent at once.
- A deferred blocked request takes back its advance of ``nxt``
  (``TAKE_BACK_NXT``). Without it, the pipelined run finds in 117,579 states
  a read behind a deferred write that the server holds out of order and then
  takes a second time, 12 bytes lower, once the write has been answered
  (design review R13-1). This needs the server to keep an out-of-order
  segment, which the model did not do before release 1.4.
- A request is inserted at its ``tlast`` without the error flag
  (``INSERT_AT_COMMIT``), and an insert takes the way that already holds the
  same key, protocol and direction (``INSERT_REPLACES_KEY``). A retransmitted
  request, or a corrupted frame, left a second entry with the key, and a later
  request that reused the key had its response matched to the stale entry.

Counterexamples and tests
-------------------------

Each counterexample below is reproduced by the top-level testbench (runs tcp
and pending), with TCP endpoint models on both sides checking both byte
streams. Numbers are
the low 16 bits of the sequence numbers. Sizes are those of minimum Modbus
frames: a 12-byte request and a 9-byte exception.

#. Back-to-back blocked writes to an idle server. The client sends write A at
   1000, receives its reply, and at once sends write B at 1012 whose
   acknowledgment covers the reply; the server sends nothing more. B must be
   answered by its own reply, not deferred on each retransmission.
#. Pipelined blocked writes. The client sends write A at 1000 and write B at
   1012 before A's reply arrives, then read C at 1024 after it. B is deferred.
   No reply may acknowledge past 1012 until B has been answered, and every
   request must end answered.
#. Request lost beyond the block. Read A at 1000 is forwarded and dropped
   between the block and the server, then write B at 1012 is blocked. B's reply
   must not acknowledge A, so the client retransmits A, A reaches the server at
   1000, and B is answered after that.
#. Reply acknowledged only as a whole. A reply is inserted at server sequence
   5000. The client acknowledges 5000 (not the reply). The server's record
   must stay unsettled, and a retransmission of B must bring the reply again
   at 5000.
#. Error frame followed by a pure acknowledgment. A 12-byte server response at
   5000 has the error flag on its last word, the server then sends a pure
   acknowledgment with sequence 5012, and then a client write is blocked. The
   reply must take sequence 5000, and the server's retransmission of the
   response must leave at 5009.
#. Reply against a frame in flight. A 12-byte server response at 5000 takes
   its pass 1, then a blocked client write on the same session reaches
   ``tlast`` before the response's ``tlast``; the response is then marked with
   the error flag. The reply must be placed at 5000 and leave after the
   response on ``mac_tx``. Run it also without the error flag: the reply then
   takes 5012.
#. Transaction ID reused after a retransmission. Read A with ID 7 and code 3
   is forwarded twice (a retransmission), answered once, then read B with ID 7
   and code 4 is sent. B's response must be solicited, and no entry of the
   session may expire later. Repeat with A's first copy carrying the error flag.

The pipeline model shows that each stall and forwarding path that the design
states is needed, because the check fails at once without it: the table's
same-row stall and its forwarding of the last cycle's write, and the store's
same-session stall. The hold of a blocked request's pass 2 was removed in
release 1.3 together with its assertion, and the store's run passes without
it. The unit
testbenches in ``tb/unit`` reproduce these cases with both directions on one
row or session in the same cycle, back to back, and were seen to fail on RTL
with each path removed. The store's testbench also found that a direction's
pass 2 can arrive while its pass 1 still waits, which the first version of the
model did not allow; the model now does.

What the models leave out
-------------------------

- A reply lost beyond the block. The server's acknowledgment of the removal
  point then acknowledges the blocked request to the client, so the client
  never sends it again and the reply is never repeated (``REPLY_LOSS``). This
  case is open; it needs the block to keep a reply until the client has
  acknowledged it.
- More than one session, a client on the tx side, and both sides sending
  requests on one session. The RTL treats both directions alike.
- Three requests with faults. The counterexamples of
  ``BLOCK_WAITS_OTHER``, ``CONTIGUOUS_NXT`` and ``INSERT_AT_COMMIT`` were
  found with three requests, whose full run took over five minutes, so the
  run with faults has two requests and the run with three has none.
- A client that merges segments when it sends them again (design review
  R14-1).
- The clear. Both records start at the first numbers of their streams, so no
  record is ever fresh and no acknowledgment lies past ``nxt``. The model
  holds the rule that such an acknowledgment moves ``nxt``, which its runs
  never reach. The take-back of a record that pass 1 took from fresh, and
  acknowledgments past ``nxt`` after a clear, are covered by the store's unit
  testbench and by runs tcp and resets_power.
- Loss before the block, reordering on a link, window limits, the shift limit,
  the 32-bit extension of numbers, the comparison of response codes, and
  CIP.
- In the pipeline model, the contents of an entry or record, the clear, BIST,
  and the pacing of sweep steps; the data that the stages compute are covered
  by the unit testbenches.
