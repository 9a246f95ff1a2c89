Release 1.3
===========

Release 1.3 is commit 590d124. One ``make signoff SIGNOFF_ARGS="--release -j 12"``
of that commit from an empty build folder gave SIGNOFF PASS inspect (30
passed) and SIGNOFF PASS enforcer (32 passed) and passed every own check (run
80, below). Its design, flow and bench are those of commit 540c62f; the commit
adds the top's recorded figures (run 78).

The change alters one behaviour of the partition: a blocked request no longer
holds the later frames of its direction while its reply waits for the other
direction's frame, so that those frames meet the decision latency
(doc/design_review.rst, R12-11). The change reaches the layout as a functional
ECO on release 1.2's routed partition (commit 63e5de0); the top's layout is
release 1.2's, which is release 1.1's.

The change
----------

In release 1.2 a blocked request whose pass 1 came while the other
direction's frame of its session was between its passes waited in the session
store for that frame's pass 2, and a direction takes its passes in order, so
every later frame of the direction waited with it. Behind a 1,000-byte target
frame a forwarded read left 234 cycles after its last header word, against 10.

Now no pass waits in the store. The blocked request takes its pass 2 at its own
close: it is decided from the records as they stand, without the waited-for
frame's acknowledgment, and both records are updated at once, so the later
frames of its direction take the shift that the block left. Only the reply
waits. The store returns with each pass 2 result whether that block issued
while its direction waited, and such a reply fills its slot held; the checksum
engine stops at its sequence number until the other direction's pass 2 issues,
and a learn of that direction while the slot is held, which can only be the
waited-for frame's, is written into the slot's connection ID. Before the slot
is filled, such a learn makes the policy read the connection store again, as in
release 1.2. The reply is placed after the waited-for frame's bytes
(``P = nxt_o``) and leaves after it.

Two smaller rules changed with it. A malformed frame learns no connection ID,
and every other inspected frame learns at a good ``tlast`` whatever its
decision (R12-9). A reply placed behind a frame that ends with the error flag
now lies beyond that frame's bytes, and the client holds it until the server
sends them again (test=tcp, session 25).

Twelve registers are added: a wait flag per direction and the waited bit of
each stage of the session store's pipeline, the hold of each policy unit's
block, and a held flag for each reply slot.

Review
------

Before the RTL was written, the planned change went to a review that had only
the requirements, doc/interface.rst, doc/plan.rst and the plan of the change.
It worked the cases of the job commonest first and found ten items
(doc/design_review.rst, R13-1 to R13-10). R13-2 (a hold kept per direction
would have held and mislabelled another session's reply) shaped the design:
the hold is the block's own bit. R13-1 is open: a pipelined write that the
waited-for frame's acknowledgment would have made answerable is now deferred,
and its advance of ``nxt`` lets the segment behind it through with a gap. The
fix that returns ``nxt`` for a refused block was built and laid out (run 68)
and is not in this release, below.

Bench
-----

``test=cip`` now runs ``block_pair`` kinds 0 to 3 on both sides, kind 3 being
``block_pair_read``, and a new ``cip_learns``: a target frame that starts after
``nxt`` is dropped and still learns, both ports 44818 with one connected frame
from each side ending in the same cycle (the tx frame's ID stands), and
``rst_n`` one cycle after a learning frame's ``tlast`` (the ID is 0 after the
clear); a blocked connected write after each shows the ID. Every run prints
``decision_latency_max`` and ``conn_read_delay_max``, the latest learn after a
reply's C that the reply carried, and fails above 32.

In the simulator, every run of the design's bench passes on the RTL of
24f2801. ``decision_latency_max`` per run: workload 6, table_rate 8,
resets 9, power 9, malformed 8, mbist 9, tcp 10, pending 9, cip 9 (with
``block_pair_read`` inside), mix 8, 8 and 8; ``block_pair_read`` alone 9 and
``block_pair_other`` 9. ``conn_read_delay_max`` is 0 in every run. The
throughput figures of the partition's sign-off run hold (rx 58.82 frames and
62.5 table inserts and matches per kcycle).

``make bench-release-1.2-case`` runs ``+test=block_pair_read`` on release
1.2's RTL with this bench: it fails, 234 cycles on ``core_rx``. With the held
slot's learn write taken out of the reply builder, ``+test=block_pair`` fails
on the reply's ID; with the model learning at forwarded frames alone,
``+test=cip_learns`` fails at the dropped target frame.

The session store's unit bench follows the new rule (commit cd6e8cd): no pass
waits for the other direction, and the bench checks the store's waited bit of
every block against the rule (69 waited blocks in its run); counterexample 6
expects the reply after the response's bytes whether the response settles or
is undone. It passes, and fails with 39 errors when rx's waited bit is forced
low in a copy of the bench. CI's list of known misses is empty (runs 75 and
81).

Mutants and coverage ran again on the new RTL and bench in run 70: 96.7% of
all mutants and 85.0% of the control mutants caught in the partition by the
design's bench alone. Release 1.2's survivors: ``end_to_current`` is now killed
by ``insert_race`` (run pending), the inverted ``B_STOP`` term by ``bist_hold``
(run mbist), the rx policy's deferral term and ``head_load`` by the moved runs
``defer_rx`` (tcp) and ``hold_full`` (malformed); each test failed with the
mutation made by hand and passed without it. Equivalent at the ports, by
reading: ``out_connected`` and ``total_length`` of the tx parser without
reset (each is loaded in every frame before it is read), ``modbus_message``
in ``code_modbus`` (a later header word reloads the code, or the frame is
short and dropped), and ``hit_way[1]`` of the table's write-back (the write
buffer's second slot is never written in function: a push into it needs slot
0 full and unwritten, which the issue rule forbids; a probe saw no such write
in any run). Not killed: ``mbist_fail[7]`` stuck at 0 needs a memory fault,
which only the extra run ``mbist_faults`` plants (it kills it); ``clear_wait``
(two mutants), ``older`` in the reply engine's pick and the bypass
synchronizer's first stage without reset change only times that the interface
leaves free (BIST duration, a second reply's start, the cycle after reset);
``op_pending`` of the tx policy needs an insert held behind a waiting block,
which release 1.3 no longer has. The top's mutants ran again in the release
run (run 80): 86.7% of all and 90% of the control mutants caught by the
design's bench alone, the survivors being ``hit_way[1]``, ``op_pending``,
``total_length`` and the bypass synchronizer's first stage, each treated
above. The partition's figures in run 80 are those of run 70.

The ECO
-------

``make`` extracts commit 63e5de0 into ``build/start/src`` and runs its own
Makefile, which in turn rebuilds release 1.1 from commit 5719343 and makes
release 1.2's ECO (6 minutes, run 67). Release 1.2's build folders were not
kept, so the comparison with the release is by figures and by a second build:
the rebuilt ECO's own report gives release 1.2's 36 gates added, 4 removed,
102 nets routed and 9 hold buffers, the top's DEF equals release 1.1's byte for
byte, and the checksums of both levels' DEF, netlist and parasitics are
committed in ``flow/release_1.2.sha256``, which every later build, the release
run's included, must match.

``scripts/eco_diff.py`` now adds registers. A flip-flop that the start lacks
is added under its own name as its scan twin, with its inputs built like any
changed point; the layout connects its clock to the clock net of the start's
nearest register on the same branch of the tree (through the tree's buffers and
inverters back to the clock port or a gate), and splices it into that
register's scan chain just ahead of it, with the same scan enable. The chain
record is release 1.1's with the added registers counted. Two terms of the
session store's issue logic lose the wait flag: the script holds each load pin
of the flags' outputs at 0 and at 1 and keeps the two ties that leave fewer
points changed (923 to 569, then a cut to 463 on the first form). Where the only
start net that carries a wanted function is at the fanout limit, it is taken
with one load more, and the repair buffers it, rather than its whole cone built
again.

The first form, with ``nxt`` returned by a refused block (run 68), changed 923
compare points and took 1,748 gates added and 1,351 removed: the store's update
stage is rebuilt from the block's result onward. After the repair the on mode
was at -0.42 ns and the mbist mode at -0.35 ns, on the paths from the update
stage's registers through the rebuilt result logic into the write buffer. The
form released (run 69) changes 956 points before the ties and cut, adds 798
gates, 12 registers and 2 ties, and removes 513; the repair took the on mode
from -4.51 to -0.064 ns, the mbist round to +0.095 ns, and a second on round
found nothing left.

The top's first whole run on that layout failed its slack check in two items,
``min_period`` at ``u_inspect/clk`` in the on and mbist modes at the slow
corner (-0.129 ns). The partition's slow Liberty view carried a minimum period
of 8.129 ns at its clock pin: the views are written from the flow's own timing
of the on mode with scan_en free, and there three of the ECO's paths missed by
up to 0.129 ns, while the repair rounds had timed each mode with scan_en held
(+0.053 ns); the sign-off's own timing, with its own extraction and delay
calculation, read the path through ``eco13_5`` at +1.84 ns. The
worst went through ``eco13_5``, an ``sg13g2_o21ai_1`` (the kit has no larger
o21ai) that took 2.0 ns into 0.07 pF. A last repair round in that timing
alone (``free``) reached -0.051 ns, at high effort too; with ``eco13_5``'s net
buffered first, +0.046 ns, and the view's minimum period fell to 7.950 ns
(run 72, commit 540c62f). The top's slack then passed 90 of 90 items (run 73),
and the top's views are now written again whenever the partition's views change.

=========================== ================== ================== =====================
Figure                      release 1.2        release 1.3        run
=========================== ================== ================== =====================
cells added / removed       45 / 4             1,511 / 586        run 80, ``frozen``
cells resized / moved       0 / 0              0 / 0              run 80, ``frozen``
nets routed again           176                3,332              run 80, ``frozen``
setup slack, partition      +0.396 ns          +0.397 ns          run 80
hold slack, partition       +0.142 ns          +0.142 ns          run 80
setup / hold slack, top     +0.576 / +0.143    +0.576 / +0.143    run 80
power, partition / block    76.71 / 127.3 mW   76.87 / 127.5 mW   run 80
IR drop, partition          0.348%             0.349%             run 80
wire, partition             4.611 m            4.769 m            run 80
decision latency, worst     234 in             10 (tcp); 9 in     bench, simulator
                            block_pair_read    block_pair_read
=========================== ================== ================== =====================

Release 1.2's figures are those of its release run (run 65). The cells added
are the ECO's 834 gates, 12 registers and 2 ties and the buffers of the repair
rounds; 586 gates of the start are removed, and no start cell is resized or
moved.

The release run
---------------

One ``make signoff SIGNOFF_ARGS="--release -j 12"`` of commit 590d124, in a
clean clone beside the specification's folder and with an empty build folder,
ran from 05:11 to 06:15 (1 h 4 min 16 s; run 80). In that one command it:

- rebuilt release 1.2 from commit 63e5de0 in ``build/start/src`` (which
  rebuilt release 1.1 in turn) and matched its DEF, netlist and parasitics at
  both levels against ``flow/release_1.2.sha256``;
- synthesized the new RTL, found 1,099 of 21,890 compare points changed (463
  after the ties and the cut), made the ECO (834 gates, 12 registers and 2 ties
  added, 586 gates removed, 296 pins reconnected), ran the repair rounds (on
  -4.318 to -0.017 ns, mbist to +0.053 ns, on again clean, free -0.129 to
  +0.046 ns with ``eco13_5`` buffered), and wrote both levels' GDS and views;
- gave ``SIGNOFF PASS inspect`` (30 passed) and then ``SIGNOFF PASS
  enforcer`` (32 passed), with ``frozen``, ``equiv``, ``rtl``, ``lock`` and
  ``record`` passing at both levels and ``levels`` at the top;
- passed every own check, each case failing on its bad input:
  ``check-outline`` (1.5000:1; 52.03% in the partition and 52.00% at the top
  with the new cells), the unit benches, ``upf-check`` (22 commands, 0
  faults), ``clamp-off`` (234 outputs, 0.17 uA at the slow corner),
  ``grid-check`` (0 own vertices and placements off the grid at both levels),
  ``scan-shift`` (chains 4 to 7 of 2,457, 2,468, 2,458 and 2,456 flops in the
  partition, 8 chains at the top, each out after exactly its length),
  ``xsim`` on the ECO's final netlists (no unknown output in 2,763 cycles),
  ``flat-timing`` (worst setup +0.415 ns, hold +0.132 ns, every mode and
  corner), ``clock-tree`` (clk 1.967 / 0.410 ns, switched branch 9,867 sinks
  at 1.872 / 0.315 ns, axil_clk 1.558 / 0.013 ns, slow), ``flat-utilization``
  (57.4%), ``top-unchanged``, ``eco-compare`` (0 of 21,914 points differ),
  ``frozen-except-check`` (586 removed cells and 12 added registers) and
  ``views-readback`` (within 0.025 ns of the two sign-off runs in every mode);
- ended with exit status 0.

The partition's DEF equals by checksum that of the build on which the extra
rules ran (run 76). CI on the same commit in a clean
clone with an empty HOME passed all 11 steps in 1,370 s (run 81).

The run before it (run 77, commit 540c62f) gave the same layouts, SIGNOFF PASS
inspect (30 passed) and every own check, but failed the top's ``record``:
``bench_conn_read_delay_max``, new in this release, had been recorded for the
partition (run 70) and not for the top. A ``--record`` run of the top on that
build (run 78, SIGNOFF PASS enforcer, 31 passed) wrote it, with the top's power
of 127.45 mW against release 1.1's 127.29 mW, and the release run was made
again on the commit that holds the record.

Excerpts of the release run (folders build/signoff/inspect and
build/signoff/enforcer)::

    PASS  frozen       7 of 7 items passed, 292 s
            note: placement: frozen.except allows 586 changes
            note: clock_tree: frozen.except allows 12 changes
    PASS  equiv        6 of 6 items passed, 464 s
    PASS  slack        63 of 63 items passed, 584 s
    PASS  rtl          6 of 6 items passed, 1165 s
    PASS  mutants      2 of 2 items passed, 1198 s
    PASS  record       19 of 19 items passed, 0 s
    figures: ... power_mw=76.871 period_ns=8 setup_slack_ns=0.39705 hold_slack_ns=0.14173 ...
    SIGNOFF PASS inspect: 30 passed; not applicable: rebuilt, levels, goals, faults

    PASS  frozen       3 of 3 items passed, 77 s
    PASS  equiv        6 of 6 items passed, 201 s
    PASS  slack        90 of 90 items passed, 237 s
    PASS  rtl          6 of 6 items passed, 656 s
    PASS  mutants      2 of 2 items passed, 1230 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  record       20 of 20 items passed, 0 s
    figures: ... power_mw=127.45 period_ns=8 setup_slack_ns=0.57609 hold_slack_ns=0.14271 ...
    SIGNOFF PASS enforcer: 32 passed; not applicable: rebuilt, faults

The ``frozen`` figures of the partition's run: 1,511 cells added, 586 removed,
0 resized, 0 moved, 3,332 nets routed again.

An earlier whole run on the first build of this form failed ``equiv`` and
``rtl`` (19 registers of the tx policy's reply commit), ``gatesim`` (tcp),
``parasitics`` (30 clock leaves with open wires) and ``power``/``ir`` (a name
mismatch): the change had been built on one uniform pattern set, which missed
a rare enable, the touched clock nets were not routed again, and the added
registers' bracket names were not escaped. All three are fixed in 843bf09.

A full run of the flow from the new RTL was not made: the ECO closed at the
sign-off, and release 1.2's comparison run of the full flow (run 58) had left
23 gcell edges over capacity at the partition's global route.

Extra rules
-----------

``make drc-extra-inspect`` ran the kit's extra DRC rules on the partition's
release 1.3 layout (the build of 540c62f, whose DEF equals the release run's
by checksum): drc 3 of 3 items passed in 2,514 s (run 76). The top's run with
the extra rules was started again on release 1.3's GDS, whose top differs from
release 1.2's only in the partition: as on release 1.2's layout, one rule,
``metal1_pin_Offgrid``, fails with 6,656 markers on vertices of the kit's
SRAM macros inside the partition, and every other rule passes (5,581 s, run
82); the ``tool:`` row ``enforcer-extra`` stays open and ``make grid-check``
stands in. The stricter form of the kit's antenna deck found no marker in the
top's GDS (run 83).

Not done and open
-----------------

- R13-1 (high): a pipelined blocked write that the waited-for frame's
  acknowledgment would have made answerable is deferred, and its advance of
  ``nxt`` lets the segment behind it through with a gap. The fix that returns
  ``nxt`` for a refused block cost 1,748 ECO gates and -0.42 ns (run 68) and
  is not in this release. R13-3 and R13-7 stay open.
- A full run of the flow from the new RTL was not made (above); so the table
  ways' read registers stay where the placer put them.
- The kit's extra rules at the top: ``metal1_pin_Offgrid`` inside the kit's
  SRAM macros, a ``tool:`` row (run 82).
- ``make frozen-layout-enforcer`` stops as before on a start equal to the
  final layout (run 79); ``make top-unchanged`` stands in.
