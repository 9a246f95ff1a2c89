Design review
=============

Each finding below is a failing case worked through the plan step by step.
R1 to R11 come from the design review of the first plan, S1 to S6 from a
second review of the same plan, and M1 to M7 from the model check
(doc/model.rst), C1 to C10 from a reading of the routed layout and the RTL
after the freeze, R12-1 to R12-9 from a review of release 1.2's change to
the connection store's read, worked from the requirements, doc/interface.rst,
doc/plan.rst and the planned change alone, R12-10 and R12-11 from the
bench runs that order two requests behind a waiting blocked write, and R13-1
to R13-10 from a review of release 1.3's change (a blocked request no longer
holds its direction), worked the same way. R14-1 to R14-8 come from a review
of release 1.4's change (a dropped request takes back its advance of ``nxt``,
and the session store forms every sum before its update stage), worked from
the requirements, doc/interface.rst, doc/plan.rst and the planned change alone,
before the RTL was written, and R14-9 and R14-10 from the TCP stream check's
runs on release 1.3's RTL (``make bench-release-1.3-case``). R15-1 and R15-2
come from a review of release 1.5's change (fourteen repairs at the ports,
runs/release_1.5.rst), worked from the requirements, doc/interface.rst,
doc/plan.rst and the change, after its RTL was written, with a probe run of
the bench for each, R15-3 from the probe sweeps that bound the order of the
two directions' passes (runs/runs.rst, run 124), R15-4 from the bench's
directed run of R15-3, and R15-5 from a bench run of a frame right behind a
frame cut at its data-offset word, on release 1.5's signed-off RTL. Every fix
made is in doc/plan.rst or doc/interface.rst, and no requirement was eased; R13-3, R14-1 and R14-2
are open, and R14-9 for unsettled records. A status of "passes" means that the named run passes
in the ``make signoff`` of commit 1117b43 from an empty build folder
(runs/release_1.1.rst), for R12-1 to R12-4, R12-7 and R12-10 in release 1.2's
release run, ``make signoff`` of commit 63e5de0 from an empty build folder (run
65, runs/release_1.2.rst), and for R12-5, R12-6, R12-8, R12-9, R12-11 and the
R13 rows in release 1.3's release run, ``make signoff`` of commit 590d124
from an empty build folder (run 80, runs/release_1.3.rst), and for R13-1,
R13-7, R13-8 and the R14 rows in release 1.4's runs, ``make signoff`` of
commit faca68c (run 104) and its release run of commit ad9b074 from an empty
build folder (run 107, runs/release_1.4.rst; both signed off), and for the
R15-1, R15-2 and R14-6 in release 1.5's record run, ``make signoff`` of commit
f581c68 from an empty build folder (run 132, runs/release_1.5.rst), and for
R15-3 to R15-5 in release 1.6's record run, ``make signoff`` of commit aea642c
from an empty build folder (run 138, runs/release_1.6.rst), with the case
written into the testbench as a directed test or an assertion where it is a
bench run.

Budgets recomputed and found sound: macro areas from the LEF files, the
utilization of both regions, the table block and the channel between the
session stores, the pin counts on every edge, the SRAM read paths (7.21 ns
worst with the 5% derate against 7.42 ns) and the scaling of the IR-drop limit.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 34 10 7

   * - ID
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - Tags were taken in the switched domain, so their ready was clamped low
       while off and the rule engine kept the tags of passed frames. After
       power-up each inspected frame took an older frame's tag, so a blocked
       write could pass and an allowed one be dropped.
     - high
     - Tags are taken in the always-on region, one per frame in every mode, and
       discarded for frames that pass through.
     - test=power
     - passes
   * - R2
     - A segment with two Modbus ADUs passed as the first one's class, an IP
       fragment holding the MBAP header passed as non-Modbus, and a frame that
       ended before its last header word got no decision and stalled its
       direction.
     - high
     - A payload that is not exactly one ADU or encapsulation message, a
       fragment to port 502 or 44818, and a short frame are malformed, dropped
       and counted. A short frame is decided at ``tlast``.
     - test=malformed
     - passes
   * - R3
     - After ``rst_n`` alone, the input registers took words a few cycles after
       release while the partition was still clearing its 512 rows, so about
       23 frames, forbidden writes among them, passed uninspected.
     - high
     - Unless pass-through is requested, input ``tready`` and tag ``ready``
       stay low until the partition reports its clear done.
     - test=resets
     - passes
   * - R4
     - Entering BIST broke the macros' rule of no access one cycle either side
       of a BIST enable change, the descriptors still described old frames
       after the test, the tables held test patterns, and a clamped fail bit
       read as a pass with the domain off.
     - medium
     - ``pwr_ctrl`` synchronizes ``mbist_en``, stops the inputs, drains, keeps
       the guard cycles, resets the buffers and reruns the clear on exit.
       Switched memories read as untested while off.
     - test=mbist
     - passes
   * - R5
     - A scan chain could end on a way read register, which is unknown while
       the domain is off and for 512 cycles after power-up, and the open
       clamp passed it to ``scan_out`` in functional mode.
     - medium
     - Every ``scan_out`` bit is ANDed with ``test_mode`` in the always-on
       region.
     - every run (scan_out outside test mode), ``make scan-shift``
     - passes
   * - R6
     - After a 12-byte write was dropped and answered with a 9-byte exception,
       the client's next request passed with its old numbers. The server saw
       data it had never acknowledged and the session looped on duplicate
       acknowledgments.
     - high
     - The session store keeps per session and direction the sender's next
       number and the shift, and the egress rewrites sequence and
       acknowledgment numbers with an incremental checksum update. A
       retransmitted blocked write does not shift twice.
     - test=tcp
     - passes
   * - R7
     - A session record read at the first word missed the update of the frame
       ahead, written seven cycles later, and a reply took a sequence number
       that a server segment in flight was also using.
     - high
     - One read-modify-write pipeline over both macros serves both
       directions, forwards every update in flight, and allocates the reply's
       range. It is model-checked with the table pipeline.
     - test=tcp, model check
     - passes
   * - R8
     - A CIP error reply to a connected request needs the target-to-originator
       connection ID, which the request does not carry and the plan stored
       nowhere, so the originator discarded the reply and timed out.
     - high
     - ``conn_store`` (``u_conn``, one more 512x32) keeps the latest ID of
       each session. Several connections on one session is a listed
       limitation.
     - test=cip
     - passes
   * - R9
     - The descriptor kept no port number, so a held frame left on no
       particular port, and in the off mode nothing could supply it.
     - high
     - The descriptor carries the port, and a reply carries its request's
       port.
     - every run (four-port scoreboard), test=mix
     - passes
   * - R10
     - The top grid could not be drawn on TopMetal1 alone. The north VDD_SW
       bus shut in the north VSS taps and the AON straps crossed it, so the
       grid shorted or left taps unconnected.
     - medium
     - A planar grid with two full-height VSS trunks, bus segments that each
       have a tap, straps that stop at the domain boundary and VSS spread on
       Metal5. The partition reaches the north edge, and the north bus is
       also cut where the verdict nets come down.
     - layout sign-off run, floorplan check
     - grid passes at both levels
   * - R11
     - A minimum Modbus write is 17 words, so the back-to-back workload asked
       the table for an operation every 17 cycles, and a table that needed 17
       cycles still met the frame-rate goal.
     - medium
     - A phase of back-to-back 16-word requests and responses measures inserts
       and matches per 1,000 cycles, and every run reports the longest
       decision latency.
     - test=table_rate, test=workload
     - passes
   * - S1
     - A forwarded read was lost beyond the block, and a later write was
       blocked. The read's retransmission was shifted back by 12 bytes and
       discarded as old data, and an old server acknowledgment was shifted
       forward, so the client believed the read delivered.
     - high
     - Each record also holds ``edge`` and ``prev``, and a number is
       translated by its side of ``edge``. A further blocked request waits,
       unanswered, until the last change is acknowledged.
     - test=tcp
     - passes
   * - S2
     - ``rst_n`` alone in the middle of a frame lost the frame state, so the
       remaining words were taken as a new frame with the next tag, and every
       later frame carried its successor's verdict and session.
     - high
     - A start flag and a 4-bit frame number in ``tuser`` and the tags. After
       a reset, words are discarded until a start flag, and tags pair with
       frames by number.
     - test=resets
     - passes
   * - S3
     - A server segment read its record at the first word, and a reply
       allocated on the other direction three cycles later moved the shift.
       The segment left with the old shift over the reply's bytes, and its
       later write erased the new shift.
     - high
     - Pass 1 reads and updates the record in one indivisible pass once the
       sequence number and length are known, and its deltas come from that
       pass. The reply is placed at ``nxt`` of the other sender in the same
       pipeline.
     - test=tcp
     - passes
   * - S4
     - A read with a bit error arrived as a forbidden write. It was blocked at
       its function code, answered and counted in the shift before its bad
       FCS was flagged at ``tlast``, so TCP never resent the read.
     - high
     - Settling, blocked-request effects and replies are committed by pass 2
       only at a ``tlast`` without the error flag, and pass 1's advance is
       undone. The drop keeps its timing.
     - test=malformed, test=tcp
     - passes
   * - S5
     - A response cleared its pending entry and was then lost beyond the
       block. The server's retransmission missed the table and, with
       unsolicited responses dropped, was discarded each time, so the
       connection hung.
     - medium
     - A forwarded response that hit marks the entry answered (reserved age
       31) at its ``tlast`` without the error flag, instead of clearing it. A
       retransmission hits it again, inserts reuse answered entries after free
       ones, and a response that is dropped or ends with the error flag leaves
       its entry as it was.
     - test=pending (bad_response)
     - passes
   * - S6
     - The sweep ran in idle cycles with no timer, so an entry expired after
       about 2 ms under load, or sooner when idle, and a device answering in
       20 ms had its response marked unsolicited.
     - medium
     - A sweep pass starts every ``AGE_TICK`` cycles (at least 8,192), so the
       timeout is 29 to 30 times ``AGE_TICK`` whatever the traffic.
     - test=pending
     - passes
   * - M1
     - Back-to-back blocked writes to an idle server: the second write, whose
       acknowledgment covers the first reply, was deferred on every
       retransmission because the server's record never settled.
     - high
     - The blocked request's own acknowledgment settles the server's record.
     - test=tcp
     - passes
   * - M2
     - Pipelined blocked writes: a reply acknowledged past a write that was
       still deferred.
     - high
     - A write is answered only when its ``seq`` equals ``edge_d`` with both
       records settled, so no reply acknowledges past an unanswered request.
     - test=tcp
     - passes
   * - M3
     - A read lost beyond the block was acknowledged to the client by the next
       write's reply.
     - high
     - The same rule: the write is deferred until the server has the read.
     - test=tcp
     - passes
   * - M4
     - An acknowledgment of the reply's first byte settled the server's record
       before the client had the reply, so a retransmitted write got no reply
       again.
     - medium
     - A record settles only on an acknowledgment at or after ``edge``, and a
       retransmission of the last blocked request brings its reply again.
     - test=tcp
     - passes
   * - M5
     - A pure acknowledgment after a server response with the error flag moved
       ``nxt`` past the missing bytes, and the next reply was placed after the
       gap.
     - high
     - ``nxt`` moves only for a segment that starts at or before it, and a data
       segment that starts after it is dropped (``DEFERRED``).
     - test=tcp
     - passes
   * - M6
     - A blocked write's pass 2 overtook a server response in flight on the same
       session and placed the reply over the response's bytes.
     - high
     - A blocked request's pass 2 waits for the other direction's frame whose
       pass 1 came first, and the reply leaves after that frame.
     - test=tcp
     - passes
   * - M7
     - A retransmitted or corrupted request left a second entry with its key,
       and a later request that reused the key had its response matched to
       the stale entry.
     - medium
     - An insert replaces the entry with the same key, and inserts happen at a
       ``tlast`` without the error flag.
     - test=pending
     - passes
   * - C1
     - The outline solved the core for 1.5:1 and then added the margins, so
       the die was 1.461:1.
     - medium
     - The die's height is solved with the margins in the equation, and the
       width follows the rounded rows (plan, Outline).
     - make check-outline
     - passes
   * - C2
     - The top's check against the RTL read the hold buffers' descriptor
       arrays as memories and paired none of their registers, so none was
       proved.
     - medium
     - Each descriptor entry and decision-order slot is a register of its own
       with its own write enable; nothing is listed as retimed.
     - sign-off rtl, top
     - passes
   * - C3
     - A target's frame that taught a new connection ID and closed in the same
       cycle as a blocked connected write, or one cycle either side, left the
       reply with the old ID.
     - medium
     - The policy takes the learn in the close cycle, and the connection store
       orders a learn before a read of the same cycle, rx first.
     - test=cip, inspect_tb
     - passes; a target frame that starts first and closes after the write
       still gives the old ID (README, Open)
   * - C4
     - The session store's gap output, its acknowledgment outputs and its
       close-only pass 2 served nothing.
     - low
     - Removed from the RTL and the plan.
     - sess_store_tb, bench
     - passes
   * - C5
     - ``mbist_done`` rose one cycle after the rerun of the clear began, about
       520 cycles before the clear was done.
     - low
     - The BIST sequencer waits for the partition to leave and re-enter the
       active state.
     - test=mbist
     - passes
   * - C6
     - Hold, wire-length and timing repair put always-on buffers between 74
       partition outputs and their clamps, and their inputs float while the
       domain is off.
     - high
     - The 234 nets from the partition to the clamps are kept free of buffers
       from the clock-tree stage on.
     - make clamp-off
     - passes
   * - C7
     - The off mode's constraints stopped every clock gate of the kit's type,
       so an always-on gate added later would go untimed.
     - low
     - The switched domain's gate is found by its instance, and the
       constraints stop without it.
     - sign-off sdc, off mode
     - passes
   * - C8
     - The partition's table channel overflowed global routing by 5,241
       tracks.
     - medium
     - Channel 220 um and passage 420 um took it to 4 tracks. The last ones
       lay under the partition's Metal5 straps: Metal3 adjustment 0.3, and
       after timing repair every net is routed again, timed and repaired once
       more. The global-route stage fails on any gcell over its adjusted
       capacity.
     - runs 21 to 25 and 31 to 43
     - passes: both levels start detailed routing with none over
   * - C9
     - Timing was repaired in the on mode alone, and the top missed hold in
       shift and setup in mbist after routing.
     - medium
     - A last stage times every mode at both corners on extracted wires and
       repairs what remains.
     - run 26
     - passes
   * - C10
     - The kit's extra rules flagged 6,656 Metal1 pin vertices off the 5 nm
       grid in the top's GDS.
     - low
     - None in the design: every marker is a vertex of the kit's cell
       RM_IHPSG13_1P_BLDRV inside the partition's SRAM macros, which the
       kit's own DRC runner flags on each macro alone. A grid check of both
       levels' GDS judges every own shape and placement.
     - make grid-check, make drc-extra-enforcer
     - grid check passes; the top's extra-rules run stays open (README, Open)
   * - R12-1
     - The first form of the change read the connection ID after the
       write's pass 2, which kept the block open for the read's cycles
       after its pass 2. A second blocked write of the same direction,
       whose pass 1 had waited behind the first one's pass 2, could close in
       those cycles and take the block registers: the first write's slot was
       never committed and its reply never sent.
     - high
     - The store is read at the close, as in release 1.1, and again only
       after the learn of the frame that the write's pass 2 waits for; that
       read ends by the pass 2 result, so the block completes when it did in
       1.1 (doc/plan.rst, Connection store).
     - test=cip (block_pair, both sides); block_pair fails on the first form
       (the first reply never comes)
     - passes
   * - R12-2
     - A write whose pass 2 is refused (deferred) still reads its ID, and the
       ID might come back after its slot is free and be taken by the next
       write.
     - low
     - None needed: the block completes only once its read is done and its
       pass 2 result is in, and a refused block then frees its slot.
     - read of the RTL (policy unit, block completion)
     - fine by reading; no directed test
   * - R12-3
     - A slot filled later than the pass 2 might let a frame whose pass 1
       follows the write's pass 2 be counted ahead of the reply.
     - low
     - None needed: the count of frames ahead of the reply is taken when the
       session store accepts the write's pass 2, and the slot is filled when
       it was in release 1.1.
     - read of the RTL (block_mark at the pass 2's acceptance)
     - fine by reading; no directed test
   * - R12-4
     - The drain before power-down might close the clamps while a reply's
       read is pending.
     - medium
     - None needed: the partition is idle only with both reply slots free,
       and a slot is taken from its request's last header word until its
       reply leaves.
     - test=power; read of the RTL (idle)
     - passes; no run puts the bypass request inside a read
   * - R12-5
     - The text did not say what a partition reset or power-up does to the
       stored IDs or to a learn on its way.
     - medium
     - The interface states that the reset and the clear set every ID to 0
       and that a learn not yet in the store is lost.
     - test=cip (cip_learns: rst_n one cycle after a learning frame's
       ``tlast``, then a blocked connected write whose reply carries ID 0)
     - passes
   * - R12-6
     - The 32-cycle free window had no derivation, and its reason misused the
       decision latency, which is defined for forwarded frames.
     - medium
     - The reason now names the write's close and its two reads, and
       doc/plan.rst has the cycle table; the model accepts a learn in the
       window and fails a reply that takes a learn after it.
     - test=cip (cip_learn_race at 4 and 44 bytes, 14 learns in the window);
       every run prints ``conn_read_delay_max``, the latest learn after C that
       a reply carried, and fails above 32
     - passes; 0 in every run (no reply took a learn after its C)
   * - R12-7
     - C was undefined where the write waits for a frame that does not
       learn, and the first sentence contradicted the free row.
     - medium
     - C is the later of the write's tlast and that of the frame that it
       waits for, learning or not; the first sentence refers to the table.
     - text
     - text fixed
   * - R12-8
     - Two learns of one session in one cycle (both ports 44818) had no
       stated outcome.
     - medium
     - The interface states rx first, so the tx frame's ID stands, as the
       store takes its learn slots.
     - test=cip (cip_learns: both ports 44818, one connected frame from each
       side ending in the same cycle, then a blocked connected write)
     - passes
   * - R12-9
     - Which dropped target frames learn is not stated. The store learns at
       every good tlast of a frame that carries an ID, whatever its
       decision, while the reference model learns at forwarded frames
       alone.
     - low
     - The interface states that every inspected frame that is not malformed
       learns at a good ``tlast``, whatever its decision. The RTL no longer
       learns from a malformed frame, and the model learns ahead of the drop
       decisions, from frames of source port 44818 whether request or
       response.
     - test=cip (cip_learns: a target frame that starts after ``nxt`` is
       dropped, and the next blocked connected write carries its ID); fails
       with the model learning at forwarded frames alone
     - passes
   * - R12-10
     - Two replies of one output had no stated order. With a connected write
       waiting for a long target frame and a second blocked request of
       another session (or a Modbus write) behind it, the reference model
       sent the second reply first, since that request need not wait, and
       the RTL the first, since a direction takes its passes in order
       (``test=block_pair_other`` failed).
     - medium
     - The interface states that a direction takes its passes in the order
       of its frames, and that replies of one output leave in the order of
       their requests at the input. The model holds every later frame of the
       direction, and its passes, behind the waiting request; the test
       asserts that the second request was held. The model takes a held
       frame's learn when it is let go, not at its ``tlast``; no run holds a
       learning frame.
     - test=cip (block_pair, kinds 0 to 2, both sides); fails with the hold
       taken out of the model
     - passes
   * - R12-11
     - A forwarded frame whose pass 1 comes while a blocked request of its
       direction waits for the other direction's frame waits with it, so
       its first word leaves when that frame has ended: 234 cycles after its
       last header word behind a 1,000-byte target frame, against the 10
       cycles of Decision latency. The hold keeps the frame's translation
       right, since the write's bytes leave the stream at its pass 2. It was
       so in release 1.1.
     - high
     - Fixed in release 1.3: no pass waits in the session store. The blocked
       request is decided and both records are updated at its own close, and
       only its reply waits for the other direction's pass 2, held in its
       slot (doc/interface.rst, Commit point and Exception replies).
     - test=cip (block_pair kind 3, both sides; +test=block_pair_read alone);
       make bench-release-1.2-case shows the run failing on release 1.2's
       RTL (234 cycles)
     - passes: decision latency 9 cycles
   * - R13-1
     - A client pipelines R0, then a blocked write W, then a read R, and the
       server's acknowledgment of R0 rides on its response F, whose pass 1
       came before W's. W is decided at its close without F's
       acknowledgment, so ``edge_d`` still lies before W and W is deferred,
       where release 1.2 waited for F and answered it. W's advance of
       ``nxt`` stands, so R is forwarded with a 12-byte gap before it; once W
       is sent again and answered, R's copy sent again lands 12 bytes lower,
       and a stack that held the first copy takes R twice. The gap itself is
       older: any deferred block with a segment right behind it (test=tcp,
       session 21) forwards that segment so.
     - high
     - A deferred block takes back its advance of ``nxt`` as an undo does,
       for every cause of deferral, so R is dropped as ``DEFERRED`` and sent
       again after W (interface, Sequence rewrite). The session store's
       update stage was restructured for it (plan, Session store pipeline).
       The message model finds the double delivery with the release 1.3 rule
       and a server that holds one segment out of order, and passes with the
       take-back (doc/model.rst).
     - TCP stream check in every run; +test=deferred_read, also within
       test=tcp (Modbus) and test=cip (CIP), client on either side; test=tcp
       (session 21); ``make bench-release-1.3-case`` fails release 1.3's RTL
       on both
     - passes
   * - R13-2
     - A hold flag kept per direction would hold, and write a learn of the
       waited-for frame into, the reply of another session's blocked request
       committed while the flag is set.
     - high
     - The hold is the block's own: the session store returns with each
       pass 2 result whether that block issued while its direction waited,
       and only such a slot is held. A learn of the other direction while a
       slot is held can only be the waited-for frame's, of the same session.
     - test=cip (block_pair kind 1, another CIP session behind the waiting
       write, both sides)
     - passes
   * - R13-3
     - With both ports of a session 502 or 44818, blocked requests of both
       directions: the first decided places its reply after the other's
       bytes, which never reach its peer, so the other record never settles
       and the other request is deferred every time it is sent again.
     - medium
     - Open; release 1.2 behaves the same. A block could be deferred while
       the other direction has a request of the session between its passes.
     - +test=both_ports (``make bench-both-ports``) fails: the second request
       is never answered; a listed miss in CI
     - open
   * - R13-4
     - A waited-for frame that ends with the error flag, after its pass 1 took
       its record from fresh, might return that record to fresh after the
       reply's insertion and lose it.
     - medium
     - None needed in the RTL: the undo returns ``nxt`` alone, to the frame's
       own number where its pass 1 took the record from fresh, and leaves the
       insertion's shift and edge.
     - read of the RTL (undo_to_fresh); test=tcp (session 25, a response with
       the error flag in flight, the reply placed beyond it)
     - passes
   * - R13-5
     - The hold could fall in the cycle in which the waited-for frame's learn
       is written, and the reply leave with the old ID, or the ID be summed
       before it changes.
     - medium
     - None needed: the learn is registered at e+1 and the other direction's
       pass 2 issues at e+1 at the earliest, so the hold falls at e+2; the
       engine waits at the sequence number of a held slot, and the ID is
       summed two steps later.
     - test=cip (block_pair, every kind, both sides); with the slot's learn
       write taken out, block_pair fails on the reply's ID
     - passes
   * - R13-6
     - An unsolicited Forward_Open reply dropped under
       ``DROP_UNSOLICITED`` installs an ID that the originator never saw.
     - low
     - Accepted and stated: a frame learns whatever its decision, since the
       learn is taken at ``tlast``, before a short frame's decision is known.
     - test=cip (cip_learns, a frame dropped after ``nxt``)
     - stated
   * - R13-7
     - The client's duplicate acknowledgment of the reply's start, sent when
       a later frame of its session overtakes a waiting reply, settles the
       server's record before the reply is acknowledged.
     - low
     - None needed: the settle rule takes ``t = ack - shift_o``, and an
       acknowledgment of the reply's start gives ``t = edge_o`` minus the
       reply's length, before ``edge_o``, so the record stays unsettled and
       the write sent again gets its reply again.
     - test=tcp and +test=held_reply_ack (sessions 56 and 57, the reply held
       and overtaken on both sides, the duplicate acknowledgment, the write
       sent again); with the store settling on that acknowledgment the run
       fails
     - passes
   * - R13-8
     - A reset while a reply is held, after later frames of its direction
       have left with the block's shift.
     - low
     - None needed: the session then breaks as the plan's limitation on a
       record with a nonzero shift states; the drain before power-down counts
       a held slot as busy, since a slot is busy until its reply leaves.
     - test=resets_power and +test=held_reply_reset (sessions 320 and 321:
       the partition reset while the reply is held and the read behind the
       write has left with the shift; no output unknown, the reply never
       sent, its slot free for two later blocked writes); test=power (drain)
     - passes
   * - R13-9
     - A reply can now be allocated before the waited-for frame is decided,
       so ``*_rep_behind`` might have no decided frame to count from.
     - low
     - None needed: the mark counts a frame whose pass 1 is taken and whose
       decision is not, as the next decision, and the first word waits until
       that frame is decided.
     - test=cip (block_pair, every kind)
     - passes
   * - R13-10
     - A held reply holds back later replies of any session, since slots are
       sent in reservation order, so more blocked requests find both slots
       full under load.
     - low
     - Accepted and stated in the interface (Exception replies).
     - test=cip (block_pair kinds 1 and 2)
     - stated
   * - R14-1
     - After a deferral, a client stack that merges its retransmissions
       (Linux with ``tcp_retrans_collapse`` at its default) sends W and R
       again as one 24-byte segment. That payload is not one ADU, so it is
       malformed and dropped on every retransmission, and its advance of
       ``nxt`` opened the gap again.
     - high
     - A malformed frame and a response dropped as unsolicited now take back
       their advance of ``nxt`` as a deferred block does, so no gap opens.
       The stall of such a session remains. Deciding a payload of several
       requests by its first would need the parser and the reply builder to
       handle partial payloads; it is not in release 1.4, and the interface
       states the case and the client setting that avoids it.
     - test=malformed (the model takes back ``nxt`` for a malformed frame);
       none for the merged retransmission
     - open
   * - R14-2
     - Both ports of a session 502 or 44818: B's blocked write is answered
       while A's blocked write is between its passes, and the reply is placed
       after A's bytes. A's write is then deferred and takes back ``nxt``, so
       the reply stands past a gap and the session stops.
     - medium
     - Open with R13-3. A reply placed at a frame of the other direction that
       is still between its passes would have to wait for that frame's pass 2
       and move back with its take-back.
     - +test=both_ports (make bench-both-ports, a listed miss in CI)
     - open
   * - R14-3
     - A partition reset or power-down between a deferral and its resend: the
       client's pure acknowledgment at 1036 took the cleared record from fresh
       past the deferred write at 1012, which was then deferred on every
       resend, although the session had no shift.
     - medium
     - A pure acknowledgment leaves a fresh record fresh. The record is
       taken from the client's next data segment or from the server's
       acknowledgment, which gives the receiver's true position (interface,
       Sequence rewrite).
     - sess_store_tb (pure acknowledgments on fresh records); no run of the
       design's bench resets between a deferral and its resend
     - passes in the unit bench
   * - R14-4
     - A deferral for a shift out of range is permanent, and with the
       take-back the client's direction of that session then carries no
       further data: after about 2,700 Modbus single writes blocked in one
       session.
     - medium
     - Stated in the interface (Sequence rewrite) as the life of a session's
       shift. Wider records would cost partition outputs and macro width.
     - sess_store_tb (shift limit)
     - stated
   * - R14-5
     - The plan gave the segment without payload 9 cycles and one of margin,
       but the store's result leaves from S4, which makes 10 behind the other
       direction's pass, exactly the limit.
     - low
     - The plan now gives 10 and states that the pass-1 path may gain no
       cycle; the restructured stage keeps the depth.
     - ``decision_latency_max`` in every run (10 at most)
     - passes
   * - R14-6
     - A blocked write with the error flag that is the first frame of its
       sender after a clear returns its record to fresh, and the segment
       behind it then takes the record past the gap.
     - low
     - The undo keeps the frame's place: ``nxt`` returns to its ``seq``, so
       the segment behind it is dropped until the write is sent again.
     - test=tcp (first_write_err)
     - passes
   * - R14-7
     - A blocked write sent right behind an allowed write of the same session
       is always deferred, since the server's acknowledgment of that write
       cannot arrive before the blocked write's pass 2, and with the
       take-back every segment behind it waits for the client's
       retransmission.
     - medium
     - Accepted and stated in the plan's limitations. The peak workload is
       not affected: each of its blocked writes is the first segment of its
       own session.
     - test=workload (no deferral)
     - stated
   * - R14-8
     - A frame of an inspected session that the rule engine tags
       ``FORWARD`` is not inspected, so it is neither rewritten nor held
       back by a gap.
     - low
     - Stated in the interface: the block takes the verdict of every frame
       of a session to be the same.
     - none
     - stated
   * - R14-9
     - After a blocked write, the client sends again an older read that the
       server has taken and acknowledged (test=tcp, session 27). The read lies
       before ``edge``, gets ``prev``, which a block sets to the new shift,
       and reaches the server 12 bytes lower, over bytes that the server took
       with other values. A TCP receiver discards it, but the block has put
       other data at those places.
     - medium
     - A data segment of a settled record with a nonzero shift that ends
       before ``edge`` is dropped as ``DEFERRED``, since its receiver has
       acknowledged all of it (interface, Sequence rewrite). A segment ending
       exactly at ``edge``, such as a one-byte keep-alive probe, still
       passes. An unsettled record (a server's record between a reply and its
       acknowledgment) keeps no bound for data before its earlier change, so
       that case stays open; no run sends it.
     - test=tcp (session 27); sess_store_tb (stale segments)
     - passes; open for unsettled records
   * - R14-10
     - A response dropped for a table miss under ``DROP_UNSOLICITED`` (test=pending,
       sessions 30 to 32: an unknown transaction, an evicted and an expired
       entry) misses again each time the server sends it again, so the
       client's stream keeps a hole for good, and release 1.3 forwarded the
       server's later data past it.
     - medium
     - The dropped response takes back its advance of ``nxt``, so no later
       server data passes the hole, and the interface states that the
       server's stream ends there under ``DROP_UNSOLICITED`` (Decisions). The
       stream check ends such a stream at the dropped response and requires
       that nothing after it is delivered.
     - test=pending
     - passes; stated
   * - R15-1
     - An ``axil_rst_n`` pulse between two ``axil_clk`` edges reset the
       AXI4-Lite slave at once but never reached the configuration
       registers' clocked reset, which sampled the pin, so the registers
       kept their values and a held write response came back after the
       reset.
     - medium
     - The clocked copy follows the synchronizer's asynchronously asserted
       output, so every pulse reaches it at the next edge, and the slave
       leaves reset with the registers (plan, Clocks and resets).
     - test=resets_power (axil_short_reset, pulses between and across
       edges, a held write response); enforcer_unit_tb
     - passes
   * - R15-2
     - ``CTRL.INSPECT_RESET`` written within about four cycles of
       ``mbist_en`` rising took the power sequence to PRESET before BIST's
       GUARD state, so the switched memories were left untested and
       ``mbist_fail`` rose with the domain on and no memory under test.
     - low
     - BIST's stop state waits out a partition reset and its clear (plan,
       Memory BIST).
     - test=mbist (bist_reset_in_stop, the reset 0 to 8 cycles before
       ``mbist_en``)
     - passes
   * - R15-3
     - A pure acknowledgment on rx cut short at its data-offset word, and a
       full pure acknowledgment of the same session entering tx one cycle
       later: the tx pass 1 waited behind both rx passes of the session, three
       cycles in all, and the tx frame left 11 cycles after its last header
       word, one over Decision latency.
     - medium
     - The policy decided and closed a frame cut at its data-offset word in the
       cycle of its tcp event, before its pass 1 result, and its pass 2 reached
       the store with its pass 1; a pass waits behind a pass of its own session
       issued in the cycle before. A pass 2 now waits in the policy for its
       frame's pass 1 result, so it follows its pass 1 by the store's depth and
       a pass 1 meets at most one pass of its session from the other direction
       (plan, Malformed frames).
     - test=tcp (cut_ack: the two ACKs 4 cycles apart either way, client on
       either input, the cut one from either end); fails on release 1.5's
       first RTL, commit 32779de (``make bench-release-1.5-case``)
     - passes
   * - R15-4
     - The same cut frame's pass 1 result came after its close and stayed as
       the registered result of the next frame of its input: a response of
       another session skipped its table lookup as if past ``nxt`` (counted
       ``UNSOLICITED``, and dropped under ``DROP_UNSOLICITED``), and a pure
       acknowledgment decided in the cycle of its own result took the cut
       frame's deltas.
     - high
     - A pass 1 result that comes after its frame has closed only gives that
       frame's waiting pass 2 its ``nxt`` values, and is never registered for
       the frame behind (plan, Malformed frames).
     - test=tcp (cut_ack: a response under ``DROP_UNSOLICITED`` and a pure
       acknowledgment of a shifted session right behind a cut ACK on either
       input; the counters after the sweep)
     - passes
   * - R15-5
     - R15-3's first mend held the cut frame's decision until its pass 1
       result was back. The egress skips a dropped frame only once its
       decision has come, so an 80-byte 0x88B5 frame under MONITOR right
       behind the cut frame on the same input left 12 cycles after its last
       header word, and 14 where a whole acknowledgment of the session on the
       other input made the cut frame's pass 1 wait in the store. A frame cut
       one word after its data-offset word waited for its result the same way
       (11 cycles on commit 32779de).
     - medium
     - A flagged frame or a blocked request, dropped whatever its pass 1
       result gives, is decided without that result, and its pass 2 waits for
       it (plan, Malformed frames and Decision latency). An assertion in the
       policy states that such a result is back before the next tcp event and
       the next close.
     - test=tcp (cut_behind: a pure ACK cut on its data-offset word or one
       word later, or a Modbus write that ends on its function code, then the
       0x88B5 frame after 0 to 3 idle cycles, with and without a whole ACK on
       the other input, client on either input); fails on release 1.5's
       signed-off RTL, commit 09c47ed (``make bench-release-1.5-signed-case``)
     - passes
