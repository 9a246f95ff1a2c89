Release 1.6
===========

Release 1.6 mends R15-5, a decision latency of up to 14 cycles that release
1.5's mend of R15-3 and R15-4 left for the frame right behind a frame cut at
its data-offset word, and lays both levels out again from their RTL by the
full flow on release 1.3's floorplan, with the settings of release 1.5. Its
first layout run (run 136, commit 3e9759b) routed both levels clean, but the
partition's own timing view missed its minimum period at the top; the early
decision's terms were then taken off the table lookup's path (commit
aea642c, run 137). The layout of that RTL, run 138 from an empty build
folder, signed off at both levels with every own check passing, and its
figures are in ``runs/signoff.csv`` (commit d0c94ae). Release 1.6 is commit
ebcbcd5, which adds a bench test (commit db02b79), the record and a comment
in the policy's RTL; its release run passed at both levels (run 142).

The fault (R15-5)
-----------------

Release 1.5 mended R15-3 and R15-4 by holding the decision of a frame cut at
the word with its TCP data offset until its own pass 1 result was back, four
cycles or more after its ``tlast``. The egress skips a dropped frame only once
its decision has come, and reads the next frame's words only after that skip.
So an 80-byte frame of EtherType 0x88B5 under ``MONITOR`` right behind a cut
pure acknowledgment on the same input left 12 cycles after its last header
word, and 14 where a whole acknowledgment of the session on the other input
made the cut frame's pass 1 wait in the session store. A frame cut one word
after its data-offset word waited for its result the same way, and gave 11
cycles on commit 32779de's RTL already.

A flagged frame (``SHORT``, ``FRAGMENT``, ``MALFORMED``) or a blocked request is
dropped whatever its pass 1 result gives, so the policy now decides it without
that result: a short frame at ``tlast``, any other at its last header word.
Where such a frame closes before its result, its pass 2 waits in the policy's
pass 2 register and takes the result's ``nxt`` values when it comes. Pass 2
therefore still follows pass 1 by the store's depth (R15-3 stays mended), the
result is never registered for the frame behind (R15-4 stays mended), and the
frame behind is decided on its own result alone. The pass 2 fields come from
the frame's own tcp event where that is in the cycle of its close, the pass 1
of a frame decided before the store took it does not count in the reply order
(the frame is dropped), and a waiting pass 2 does not count toward the input
hold. An assertion in the policy (``late_result_first``, checked in every bench
run) states that such a result is back before the next tcp event and the next
close; with the flag never cleared, made by hand in the simulator, it fails in
``cut_behind``.

doc/interface.rst (Inspection, Commit point) and doc/plan.rst (Decision
latency, Malformed frames, Egress and replies) state the rule, and
doc/design_review.rst has the row R15-5 with R15-3's and R15-4's fixes in their
present form.

The bench's ``cut_behind`` (in test=tcp) sends, on either input, a pure
acknowledgment with 16 bytes of IP options cut on its data-offset word or one
word later, or a Modbus write that ends on its function code, then the 0x88B5
frame after 0 to 3 idle cycles, each with and without a whole acknowledgment
of its session on the other input in the same cycle, client on either input:
48 cases, the frame behind measured within the decision latency in each. Where
the write's pass 2 and the acknowledgment's pass 1 enter in the same cycle,
the interface lets the store take them in either order (Commit point); the
design takes the acknowledgment's pass 1 first, and the bench's model, which
takes the write's end first, accepts that order only with the session marked
as racing, as the bench's other race runs do. The run fails on release 1.5's
signed-off RTL (``make bench-release-1.5-signed-case``, a CI step, with
``tests/cases/release_1.5_signed_fails.txt``) and on commit 32779de's, and
passes on this one::

    cut_behind           BENCH FAIL decision latency 12 cycles on core_rx (last header word at 765, first word out at 777)

``cut_ack`` (R15-3 and R15-4) passes, and ``make bench-release-1.5-case`` still
finds it failing on commit 32779de's RTL.

Bench
-----

On this release's RTL every run of the sign-off's list passes in the simulator
(seed 1), with the longest decision latency of each:

============================ ======================== ==========
Run                          ``decision_latency_max`` Result
============================ ======================== ==========
workload                     6                        pass
table_rate                   8                        pass
resets_power                 9                        pass
malformed                    8                        pass
mbist                        9                        pass
tcp                          10                       pass
pending                      10                       pass
cip                          10                       pass
deferred_read                8                        pass
mix, seed 1                  8                        pass
mix, seed 2, backpressure 30 8                        pass
mix, seed 3, backpressure 15 8                        pass
============================ ======================== ==========

Layout
------

Run 136 laid commit 3e9759b out from an empty build folder with release
1.5's settings: 45,617 cells in the partition at synthesis, no gcell over the
adjusted capacity in any global route, 0 markers at both levels. The
sign-off's slack check passed the partition (+0.458 / +0.141 ns), but failed
the top: the partition view's minimum period at its clock pin, which comes
from the flow's own timing in the free mode (``scan_en`` free), read 8.086 ns.
The flow's timing, which aims at the sign-off's with its derates and coupling,
read -0.086 ns on the path from the table's T2 registers through the lookup
result, the policy's decision and close and the table's operation queue into
its write buffer, and the ECO rounds found no repair worth its area. The late
flag of commit 3e9759b took the decision itself, and with it the lookup
result, into the pass 1 accept count and the orphaned close, which loaded the
decision and close with new fan-out. A flagged or blocked frame needs no
lookup, so commit aea642c has these terms take the frame's own state alone,
with the same values for every frame that the policy can hold. In two trial
builds from run 136's rebuilt release 1.3 (run 137), release 1.5's RTL read
+0.119 ns in the free mode and the new RTL +0.132 ns.

Run 138 laid commit aea642c out from an empty build folder: 45,574 cells in
the partition at synthesis (43,155 without buffers and ties at sign-off, 9,856
registers) and 28,067 at the top (26,491); in the partition's global-route
stage the first two routes left one gcell edge over the adjusted capacity by a
track and the final route none, and the top's none; 0 markers after detailed
routing at both levels. The partition's ECO rounds found nothing to repair
(free mode +0.132 ns in the flow's own timing); the top's repaired the shift
mode's hold (-0.057 to +0.125 ns) and the mbist mode's setup (-0.790 to
+0.243 ns). A second build of the same commit in a clean clone (run 139)
gave routed DEFs byte-identical to run 138's at both levels.

======================== ======================= =========================
Figure                   Release 1.5 (run 132)   Release 1.6 (run 138)
======================== ======================= =========================
partition setup / hold   +0.440 / +0.139 ns      +0.540 / +0.143 ns
top setup / hold         +0.371 / +0.131 ns      +0.368 / +0.149 ns
flat setup / hold        +0.376 / +0.116 ns      +0.388 / +0.121 ns
clk insertion / skew     2.013 / 0.299 ns        2.021 / 0.364 ns
axil_clk insertion/skew  1.618 / 0.014 ns        1.567 / 0.015 ns
routed utilization       58.3%                   57.6%
starting utilization     52.15% / 52.27%         52.10% / 52.24%
cell area, partition     1.179 mm2               1.139 mm2
power, workload          95.63 / 146.37 mW       76.04 / 126.57 mW
IR drop on VSS, added    0.954%                  0.826%
clamps, slow corner      0.17 uA                 0.16 uA
======================== ======================= =========================

The figures are partition / top where two are given. The partition's power
fell by 19.6 mW on the same workload of 4,316 cycles, of which the bench runs
the same frames on both RTLs; the top's own share is about the same. The fall
was not broken down by cause: the sign-off gives 17.46 mW of clock power and
52.20 mW of sequential power in the partition this time, and run 132's
breakdown was not kept.

Sign-off
--------

Run 138 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` of commit aea642c
in a clean clone beside the specification's folder, whose build folder began
empty. It rebuilt release 1.3, laid both levels out (21:05 to 21:16) and ran
the two whole sign-off runs and the own checks:

::

    SIGNOFF PASS inspect: 29 passed; not applicable: rebuilt, levels, goals, faults, record
    figures: ... synth_cells=45563 ... power_mw=76.039 period_ns=8 setup_slack_ns=0.53986 hold_slack_ns=0.14263
    SIGNOFF PASS enforcer: 31 passed; not applicable: rebuilt, faults, record
    figures: ... synth_cells=28064 ... power_mw=126.57 period_ns=8 setup_slack_ns=0.36784 hold_slack_ns=0.14887

Coverage by the design's bench alone: lines 96.4% and branches 95.8% in the
partition, 96.6% and 96.1% at the top. Mutants by the design's bench alone:
96.7% (all) and 85% (control) in the partition, with the survivors of release
1.5 (29, 91, 105 and 107; the last two were 104 and 106, the draw having
moved by one with the new code), and 86.7% and 90% at the top, where the planted memory faults' extra
bench caught mutant 13 (``mbist_fail[7]``). The top's control survivor 95 was
new: the rx policy's waiting pass 2 never took its pass 1 result's ``nxt``
(``p1_done`` stuck at 0 where ``p2_new_nxt`` is loaded). No run had cut a
frame that carries data at its data-offset word, so no waiting pass 2 had an
advance of ``nxt`` to take back. Commit db02b79 adds ``cut_data`` (test=tcp):
a read request cut on that word and the next request right behind it, which
must then be dropped as past ``nxt``, both sent again and answered. It fails
with that fault, and with the same fault of the old ``nxt``, each made by hand
in both policies in the simulator, and passes on the design. The other survivors are listed in
the README.

Every own check passed: outline, scan shift (every chain after exactly its
stitched length), the four-state run, flat timing (+0.388 / +0.121 ns over
every mode and corner), the clock tree, utilization, floorplan-start, unit
benches, UPF names (22 commands, 0 faults), clamps (0.16 uA for all 234 at
the slow corner), views read-back (within 0.052 ns in every mode of both
levels) and the drawing grid, each with its failing case. The stricter form
of the kit's antenna deck, which stands in for the antennas of nets across the
partition's edge, found no marker in 31 rule categories on the top's GDS (run
140, 1,412 s). The kit's extra DRC rules passed on the partition's GDS, its
SRAMs taken as black boxes (``make drc-extra-inspect``, run 141, 2,029 s).

The release run
---------------

Run 142 is ``make signoff SIGNOFF_ARGS="--release -j 12"`` of commit ebcbcd5
in a clean clone beside the specification's folder, whose build folder began
empty. Its RTL differs from commit aea642c's by a comment in the policy, so it
synthesized and laid both levels out again (23:10 to 23:22), with routed DEFs
byte-identical to run 138's at both levels, and then ran the two sign-off runs
and the own checks, to 00:41:

::

    SIGNOFF PASS inspect: 30 passed; not applicable: rebuilt, levels, goals, faults
    SIGNOFF PASS enforcer: 32 passed; not applicable: rebuilt, faults

Both ``record`` checks passed (19 and 20 figures within 2% of
``runs/signoff.csv``). The release bars count the design's bench alone:
coverage 96.4% / 95.8% (partition) and 96.6% / 96.1% (top); mutants 96.7% /
85% and 86.7% / 95%, the top's survivor 95 of run 138 now caught by
``cut_data`` and its survivor 13 (``mbist_fail[7]``), which the extra bench of
planted memory faults kills, not counted. Every own check passed with run
138's figures.

CI ran on commit ebcbcd5 in a clean clone with an empty HOME beside the
release run (run 143, 2,655 s): 15 steps passed, ``bench-release-1.5-signed-case``
among them, and ``bench-both-ports`` failed as listed in ``.ci/known_misses``.

Not done and open
-----------------

- The kit's extra DRC rules passed on the partition (run 141) but were not
  run on the top; the ``tool:`` row ``enforcer-extra`` stands as on release
  1.4's top, whose markers lie inside the kit's SRAM cells.
- The partition's global route ends clean only in the stage's final route:
  its first two routes left one gcell edge over the adjusted capacity by a
  track.
- The partition's own timing, from which its view's minimum period at the
  clock pin comes, had +0.132 ns in hand in run 138 against the sign-off's
  +0.540 ns; the top's slack check holds the top's clock against it, so a
  change that costs the partition's flow timing more than 0.13 ns fails the
  top, as in run 136.
- The bench's reference model takes a blocked request's end before a pass 1
  of the other direction entering in the same cycle; a run that sends such
  frames together marks the session as racing.
- The power fall on the workload (partition 95.63 to 76.04 mW) was not broken
  down by cause.
- As for release 1.5: the directed check of the reply order against later
  frames (``late_frame``) is not in the bench; the reference model's possible
  deferral in a form of ``drops_queued`` is not traced; the partition's
  survivor 29 (``slot_ok`` of the second frame record) has no test; R13-3,
  R14-1, R14-2 and R14-9 for unsettled records stay open
  (doc/design_review.rst).
