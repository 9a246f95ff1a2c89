Release 1.5
===========

Release 1.5 mends fourteen faults that release 1.4 (commit ad9b074) showed at
its ports in simulation of its RTL with legal input, and lays both levels out
again from their RTL by the full flow on release 1.3's floorplan. The top is no
longer release 1.3's layout: its RTL changes too, so it is placed, clock-tree
built and routed anew, with its die, pins, partition and hold buffers where the
chip has them.

Release 1.5 is not signed off. ``make signoff SIGNOFF_ARGS="--record -j 12"``
laid both levels out from an empty build folder (run 120), and the
partition's layout, timing and logic checks passed, but neither whole sign-off
run ended: the first was killed for memory with other runs beside it (run
120), and the second was stopped after the bench's build had taken 81 minutes
(run 123). The bench now builds from less than release 1.4's code (run 125).
The checks that do not build the bench were run on run 120's layout at both
levels (run 126), with the own checks (run 127). What each gave is below.

The faults and their repairs
----------------------------

Each fault has a run of the design's bench that fails on release 1.4's RTL and
passes on this one. ``make bench-release-1.4-case`` runs each of them on
release 1.4's RTL and requires the failure listed in
``tests/cases/release_1.4_fails.txt``; it is a CI step.

======================== ============ ==============================================================
Run (group)              Fault        Repair
======================== ============ ==============================================================
``held_conn_id`` (cip)   connected    The policy counts its connection reads in flight and takes
                         reply with   only the result of the last one issued, so a learn that races
                         the old ID   the close is not overwritten by the read issued before it.
``errored_block``        next reply's The reply engine never starts on a slot whose release arrives
(malformed)              checksums    in the same cycle.
                         spoiled
``bist_rail_fault``      BIST wedged  A rail fault or partition reset while the switched engine is
(mbist)                  by a rail    launched or running ends BIST with the switched memories
                         fault        untested (``mbist_fail`` 1, BIST_RESULT[13] 1); traffic resumes
                                      in pass-through. The single-port SRAM wrappers' BIST guard is
                                      reset with the domain.
``bist_frame_start``     frame cut as BIST's stop state waits three cycles before it judges the buffers,
(mbist)                  BIST starts  so a first word taken at the last ready edge has reached one.
``first_write_err``      errored      A take-back returns ``nxt`` to the point that its own pass 1
(tcp)                    first write  gave (the segment's seq where it took the record from fresh);
                         never        no record goes back to fresh.
                         answered
``clear_ack``            after a      An acknowledgment past a record's ``nxt`` moves ``nxt`` with it,
(resets_power)           clear, every so a record set from a lagging acknowledgment is tracked again.
                         answer
                         dropped
``fresh_ack`` (tcp)      take-back    As for ``first_write_err``: the pass, not the record, tells
                         returns nxt  whether pass 1 took the record from fresh.
                         to 0
``bad_response``         bad response A lookup only reads; a fourth table operation, the answer, marks
(pending)                loses its    the entry answered at a forwarded response's ``tlast`` without
                         entry        the error flag.
``drop_latency`` (tcp)   latency 12   A response dropped whatever its lookup gives is decided without
                         behind a     waiting for the lookup; a late result is discarded.
                         dropped
                         response
``drops_queued``         latency 11   The hold buffer skips a dropped frame in its read-issue cycle,
(malformed)              to 17 behind and one skip slot covers two queued dropped frames, whose
                         queued drops leaving the egress counts together, so 15 queued drops cost at
                                      most 8 cycles.
``reply_stall`` (tcp)    ready reply  The egress holds decided frames at a boundary for four cycles
                         overtaken    after its reply queue was short of room.
``axil_reset_edges``     config       The configuration registers and the held write take
(resets_power)           registers    ``axil_rst_n`` through its synchronizer on both edges.
                         reset        AXIL_PULSE
                         between
                         axil_clk
                         edges
``axil_held_response``   response     ``rst_n`` drops only the slave's readies; a raised ``rvalid`` or
(resets_power)           withdrawn by ``bvalid`` stays until its handshake.
                         ``rst_n``
``bypass_in_clear``      one-cycle    The clear goes to drain when bypass is asked for.
(resets_power)           inspect
                         pulse
======================== ============ ==============================================================

Where a rule of doc/interface.rst or doc/plan.rst led to the fault, the rule
changed with the RTL and the reference model: the Commit point and Sequence
rewrite rules (take-back, acknowledgment past ``nxt``), the Pending table and
Decisions (the answer operation), and the plan's Limitations, which no longer
say that a session without a shift breaks at a power cycle or that a response
with the error flag only stops its entry's ageing. The message model
(doc/model.rst) takes the acknowledgment rule; it never meets the case, since
it has no clear, and has no fresh records, so the take-back rule is outside it.

Review
------

After the RTL was written, the change was reviewed from the requirements,
doc/interface.rst, doc/plan.rst and the change alone, with a probe run of the
bench for each case. It gave two faults, both repaired with a test of their
own in the design's bench (doc/design_review.rst):

- R15-1: an ``axil_rst_n`` pulse between two ``axil_clk`` edges reset the
  slave but never reached the configuration registers' first clocked copy,
  which sampled the pin, so a held write response came back after the reset
  (``axil_short_reset``; release 1.4, whose registers reset asynchronously,
  passes it, so it is not in the release 1.4 list).
- R15-2: a partition reset written within four cycles of ``mbist_en`` rising
  reached BIST's guard state with the power sequence in PRESET, so the
  switched memories were left untested; BIST's stop state now waits it out
  (``bist_reset_in_stop``; release 1.4 never finishes BIST there).

The review found the answer operation, the stale-lookup count, the read count,
the hold buffer's skip with wrap-around and a full buffer, the egress hold, the
power sequencer's new transitions and the sequence-rewrite rules sound in the
cases it worked.

Bench
-----

On release 1.4's RTL every listed run fails with its listed line
(``make bench-release-1.4-case``, simulator, seed 1):

::

    bad_response         BENCH FAIL copies of response 9 after a bad one (kind 0 side 0) is 0, expected 3
    axil_reset_edges     BENCH FAIL axil_rst_n 15.9 ns after an axil_clk edge: inspection resumed 520 clk cycles after that edge, 519 for 0.1 ns
    axil_held_response   BENCH FAIL rvalid fell before its handshake
    drop_latency         BENCH FAIL decision latency 12 cycles on core_rx (last header word at 727, first word out at 739)
    drops_queued         BENCH FAIL decision latency 11 cycles on core_rx (last header word at 12647, first word out at 12658)
    held_conn_id         BENCH FAIL unexpected frame on mac_tx at cycle 1329: port 1 number 3 error 0 bytes 104:
    errored_block        BENCH FAIL unexpected frame on mac_tx at cycle 897: port 1 number 3 error 0 bytes 63:
    reply_stall          BENCH FAIL reply stall: side 0, stall with 7 words of A left: ports in the order 1 3 2, expected 1 2 3 (A, B, F)
    bist_rail_fault      BENCH FAIL mbist_done did not rise within 20000 cycles of a rail fault 3 cycles into BIST
    bist_frame_start     BENCH FAIL a 200-byte frame offered 2 cycles after mbist_en rose, domain on, never left whole
    bypass_in_clear      BENCH FAIL pwr_inspect_active rose with bypass requested 60 cycles into the clear
    first_write_err      BENCH FAIL unexpected frame on core_rx at cycle 753: port 0 number 2 error 0 bytes 66:
    clear_ack            BENCH FAIL traffic did not drain within 4000 cycles (0 and 3 frames outstanding, 0 and 0 words unsent)
    fresh_ack            BENCH FAIL traffic did not drain within 4000 cycles (3 and 0 frames outstanding, 0 and 0 words unsent)
    bist_reset_in_stop   BENCH FAIL mbist_done did not rise within 20000 cycles of a partition reset written 0 cycles before mbist_en rose

On this release's RTL every run of the sign-off's list passes, with the
longest decision latency of each (simulator, seed 1):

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

New tests share the groups' runs, so their session numbers must not meet
those of the other tests of the run. ``fresh_ack`` first took sessions that
``drop_latency`` and ``deferred_read`` use in test=tcp, and the run failed
until it moved to sessions 224 to 281.

Layout
------

``make`` rebuilds release 1.3 from commit 590d124 in ``build/start/src``
(run 110) and checks it against ``flow/release_1.3.sha256``. Both levels now
read their floorplan from that database: the die, rows, tracks, pins, macros
and keep-outs, and at the top the partition's and hold buffers' places and the
layers closed over the partition. The grid stages build the supply grids again,
and ``make floorplan-start`` finds every macro of both levels at release 1.3's
place and both grids equal to release 1.3's line for line. The sign-off's
``frozen`` keeps ports, pins, pin order and outline at both levels against
release 1.3.

The top had kept release 1.1's layout through four releases. Its first full
flow on release 1.3's floorplan (run 112) routed with 0 markers, but its supply
grid stopped below the partition: the DEF reader takes the core from the rows,
which end below the partition, and the straps follow the core. The floorplan
stage now sets the core to the die less its margins, as release 1.1's script
did, and the grid equals release 1.3's (run 113). On the placed partition's
views, as CI builds it, the top's global route failed (run 111); the top is
judged on the routed partition's views alone.

The partition's obstructions of the old top's wires (release 1.4's top
landing) are no longer built, since the top is routed against the partition's
abstract. ``eco/release_1.4/top_landing.tcl`` keeps that script, and
``eco/release_1.3/`` the functional ECO scripts of release 1.3, outside the
build; they run at commits ad9b074 and 590d124.

On the repaired RTL, release 1.4's routing settings left 9 to 20 gcell edges
over the adjusted capacity by a track at the partition's global route (run
115): upright in the south row's 20 um gap between ways 4 and 5, which no cell
can stand in, and along the table channel at the passage's corners. A density
cap on a band above the south row, and a region adjustment in the gaps (which
can only take capacity away), made it worse (run 116); capping the channel above
the passage pushed the table's logic west and overflowed 1,161 edges, and a
global route without timing left one edge but lost 0.4 ns (run 117). The
adjustments are there to save the detailed router time, and it routes either
level in about a minute, so Metal2 went from 0.65 to 0.55, Metal3 from 0.25 to
0.15, and the placer's density target from 0.60 to 0.57 (runs 118 and 119).
The partition's global routes then end with no edge over, and detailed routing
with 0 markers. The margin is thin: with placement seed 2 and the same
settings two edges remain over by one track each.

Run 120 laid both levels out from an empty build folder. Synthesis gives
44,908 cells in the partition (42,453 logic cells and 9,850 registers at
sign-off), against 44,705 in release 1.4. The partition ends with setup
+0.724 ns and hold +0.131 ns at sign-off (run 126), against +0.538 and
+0.135 ns in release 1.4, and 56.6% utilization; the top with +0.533 ns and +0.137 ns.
Flat timing across both levels gives +0.519 ns and +0.131 ns over every mode
and corner (run 127).

======================== ======================= =========================
Figure                   Release 1.4 (run 104)   Release 1.5 (runs 126, 127)
======================== ======================= =========================
partition setup / hold   +0.538 / +0.135 ns      +0.724 / +0.131 ns
top setup / hold         +0.576 / +0.143 ns      +0.533 / +0.137 ns
flat setup / hold        +0.534 / +0.125 ns      +0.519 / +0.131 ns
clk insertion / skew     2.009 / 0.326 ns        1.719 / 0.257 ns
axil_clk insertion/skew  1.558 / 0.013 ns        1.579 / 0.026 ns
routed utilization       57.5%                   56.9%
starting utilization     51.95% / 51.94%         51.94% / 52.13%
clamps, slow corner      0.17 uA                 0.16 uA
======================== ======================= =========================

The top's new clock tree is shorter than release 1.1's: the switched clock's
gate now drives the partition's clock pin with no buffer between.

Sign-off
--------

Neither whole sign-off run ended (runs 120 and 123), so release 1.5 is not
signed off. On run 120's layout, every check that builds no bench passed at
the partition (21 checks, run 126): placement, macros, grid, routing,
antenna, drc and lvs, equivalence of the final netlist to the synthesized one,
structure, crossings, ``frozen`` (ports, pins, pin order and outline against
release 1.3), and setup and hold in every mode at both corners with the
constraint checks. At the top the same checks passed but two: lvs passed 11 of its 12 items, the twelfth needing the partition's whole run, and drc 3 of 4, its rule ``metal1_pin_Offgrid`` finding the 6,656 vertices of the kit's cell ``RM_IHPSG13_1P_BLDRV`` inside the partition's SRAM macros that the ``tool:`` row ``enforcer-extra`` names: without the partition's whole run, the top's drc checks inside the partition. The own checks passed (run 127), the views read-back among them on run 126's reports (within 0.018 ns in every mode of both levels).
The bench, coverage, mutants, gate-level runs, power, IR drop, ``rtl``,
``levels``, ``goals`` and ``record`` were not judged on this layout. The bench
itself passes in the sign-off's simulator with the repaired RTL (run 125).

::

    PASS  slack        63 of 63 items passed
    PASS  frozen       4 of 4 items passed
    figures: synth_cells=44908 ... setup_slack_ns=0.72401 hold_slack_ns=0.13091
    SIGNOFF PARTIAL inspect (not signed off): 21 passed; not run: design, bench,
      coverage, mutants, gatesim, rtl, power, ir, rebuilt, levels, goals, faults, record

Not done and open
-----------------

- The release run (``make signoff SIGNOFF_ARGS="--release -j 12"`` from an
  empty build folder) was not made for this release; the record run is the
  sign-off of record.
- R15-3 (a cut pure acknowledgment followed one cycle later by one of the same
  session on the other input: 11 cycles of decision latency), found by a
  probe sweep after the record run, is open; no run of the design's bench
  sends that pair.
- A directed check of the reply order against later frames (``late_frame``,
  which fails on release 1.4) was written after the record run and is not in
  the bench; the rule rests on the probe sweeps of run 124.
- The reference model may predict a deferral where the RTL answers, in a form
  of ``drops_queued`` with three or more blocked writes back to back; the
  committed test spaces its writes, and the model's case is not traced.
- The kit's extra DRC rules on the new top were started beside run 120 and
  stopped with it for memory, without a verdict; the ``tool:`` row
  ``enforcer-extra`` stands as on release 1.4's top, whose markers lie inside
  the kit's SRAM cells. They were not run on the new partition either.
- The partition's global route has a margin of about a track (run 119).
- R13-3, R14-1, R14-2 and R14-9 for unsettled records stay open
  (doc/design_review.rst).
