Release 1.5
===========

Release 1.5 mends fourteen faults that release 1.4 (commit ad9b074) showed at
its ports in simulation of its RTL with legal input, and lays both levels out
again from their RTL by the full flow on release 1.3's floorplan. The top is no
longer release 1.3's layout: its RTL changes too, so it is placed, clock-tree
built and routed anew, with its die, pins, partition and hold buffers where the
chip has them.

Release 1.5 also mends R15-3 and R15-4, found after its first layout run
(below). Its first layout (run 120, commit d77ab6a) never finished a whole
sign-off run: the first was killed for memory with other runs beside it, and
the second was stopped after the bench's build had taken 81 minutes (run 123);
the bench now builds from less than release 1.4's code (run 125). The layout
of the mended RTL, run 132 of commit f581c68 from an empty build folder,
signed off at both levels with every own check passing, and its figures are
in ``runs/signoff.csv``. Release 1.5 is commit 09c47ed, which adds one bench
check (commit 29d5e89) and the record; its release run passed at both levels
(run 133).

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

The cut frame (R15-3 and R15-4)
-------------------------------

A probe sweep after release 1.5's first layout run found R15-3: a pure
acknowledgment cut at its data-offset word on one input and a whole one of the
same session on the other input, one cycle later, left the second 11 cycles
after its last header word. The policy decided a frame cut at that word in the
cycle of its tcp event, before its pass 1 result, so the frame's pass 2
reached the session store together with its pass 1, and the other input's
pass 1 waited behind both. The bench's directed run of the case
(``cut_ack``, in test=tcp) found a second effect of the same cause (R15-4): the
cut frame's pass 1 result came after its close and stood as the registered
result of the next frame of that input, which then skipped its table lookup
(a good response counted ``UNSOLICITED``, and dropped under
``DROP_UNSOLICITED``), or, decided in the cycle of its own result, took the
cut frame's deltas. The policy now waits for a frame's own pass 1 result in
that cycle too, so every frame that takes pass 1 is decided on it, and its
pass 2 follows by the store's depth.

``cut_ack`` sweeps the two ACKs from 5 cycles before to 7 after each other,
client on either input and either end cut, and then sends a response under
``DROP_UNSOLICITED`` and a pure ACK of a shifted session right behind a cut ACK
on either input. It fails on commit 32779de's RTL and passes on this one
(``make bench-release-1.5-case``, a CI step, with
``tests/cases/release_1.5_fails.txt``)::

    cut_ack              BENCH FAIL decision latency 11 cycles on mac_tx (last header word at 3479, first word out at 3490)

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

On this release's RTL (commit 29d5e89's bench) every run of the sign-off's
list passes, with the longest decision latency of each (simulator, seed 1),
and in the sign-off's own simulator in run 132 (commit f581c68's bench):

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

Run 120 laid release 1.5's first RTL out from an empty build folder:
44,908 cells in the partition at synthesis, setup +0.724 ns and hold +0.131 ns
at the partition and +0.533 and +0.137 ns at the top in the checks that build
no bench (run 126), with the own checks passing (run 127). Neither whole
sign-off run of that layout ended.

The mended RTL moved the partition's placement, and the record run of commit
bfe85d7 stopped at the partition's global route with 19 gcell edges over the
adjusted capacity by 22 tracks (run 129): 13 upright on Metal2 in the 20 um
gap between ways 4 and 5, the rest at the passage's top corners and way 4's
west end. Most of the wires through the gap ran from the configuration
inputs' buffers under way 5 to the table's registers in the channel. The
trials of run 130, each from the same clock-tree database and judged at the
stage's three global routes, showed that more room alone did not clear it
(Metal2 at 0.45 left 13 edges, 0.35 with Metal4 at 0 left 8), that region
cuts could not give the gaps full capacity without taking more elsewhere (a
region's cut takes more than the same layer adjustment and compounds where
regions meet), and that more rip-up rounds, a density cap at the gaps' ends
and a final route without timing did not help (the last lost 1.5 ns). The
first placement had been for wire length alone, because the option for
unfixed ports (``-skip_io``) also turns off the placer's routing aim, and every
port is fixed. Routability-driven, it left two edges, a track each, at the
passage's two top corners; squares of 30 um above those corners at the
mouth's 50% density left three single edges in the channel, and adjustments
of 0.50 on Metal2 and 0.10 above left none in any of the three routes. With
placement seed 2 the same settings leave none too, and one edge without the
corner squares. The partition then routes with 0 markers, and the sign-off's
slack check on the trial build read +0.440 / +0.139 ns at the partition and
+0.371 / +0.131 ns at the top (run 131).

Run 132 laid the mended RTL out from an empty build folder with those
settings (commit f581c68): 44,974 cells in the partition at synthesis (42,143
without buffers and ties at sign-off, 9,850 registers) and 28,064 at the top;
no gcell over the adjusted capacity in any global route of either level, 0
markers after detailed routing at both. The top's ECO stage repaired the mbist
mode's setup (-0.648 to +0.016 ns in the flow's own timing) and the shift
mode's hold (-0.065 to +0.101 ns). Routed utilization is 58.3% of the core,
against 56.9% in run 120; the routability-driven placement swells cells where
routes crowd (8.0% more placed area in the partition's placement log).

======================== ======================= =========================
Figure                   Release 1.4 (run 104)   Release 1.5 (run 132)
======================== ======================= =========================
partition setup / hold   +0.538 / +0.135 ns      +0.440 / +0.139 ns
top setup / hold         +0.576 / +0.143 ns      +0.371 / +0.131 ns
flat setup / hold        +0.534 / +0.125 ns      +0.376 / +0.116 ns
clk insertion / skew     2.009 / 0.326 ns        2.013 / 0.299 ns
axil_clk insertion/skew  1.558 / 0.013 ns        1.618 / 0.014 ns
routed utilization       57.5%                   58.3%
starting utilization     51.95% / 51.94%         52.15% / 52.27%
power, workload          83.89 / 134.48 mW       95.63 / 146.37 mW
IR drop on VSS, added    0.885%                  0.954%
clamps, slow corner      0.17 uA                 0.17 uA
======================== ======================= =========================

The figures are partition / top where two are given. The top's clock tree
drives the partition's clock pin straight from the switched clock's gate.

Sign-off
--------

Run 132 is ``make signoff SIGNOFF_ARGS="--record -j 12"`` of commit f581c68 in
a clean clone beside the specification's folder. Its first call, with
``--record --release``, laid both levels out from an empty build folder and
ran the own checks, but the sign-off refused the pair of options (a release
compares figures with a record that is written in a run of its own); the
second call, in the same folder, found every stage up to date by its stamps
and ran the two whole sign-off runs and the own checks:

::

    SIGNOFF PASS inspect: 29 passed; not applicable: rebuilt, levels, goals, faults, record
    figures: ... synth_cells=44974 ... power_mw=95.627 period_ns=8 setup_slack_ns=0.44042 hold_slack_ns=0.13945
    SIGNOFF PASS enforcer: 31 passed; not applicable: rebuilt, faults, record
    figures: ... synth_cells=28064 ... power_mw=146.37 period_ns=8 setup_slack_ns=0.3708 hold_slack_ns=0.13072

Coverage by the design's bench alone: lines 96.3% and branches 95.7% in the
partition, 96.5% and 96.0% at the top. Mutants by the design's bench alone:
96.7% (all) and 85% (control) in the partition, 83.3% and 95% at the top,
where the planted memory faults' extra bench caught one more (86.7%). The top's
survivor 8 (the held write address loaded from ``awaddr`` in every cycle) was
new: the bench's master had kept the address on the bus until the write
ended. Commit 29d5e89 lets it change both buses once their handshakes are
done, as an AXI4-Lite master may, and the check fails on that mutant and on
the same mutant of the held data, both made by hand in the simulator. The
other survivors are listed in the README.

Every own check passed: outline, scan shift (every chain after exactly its
stitched length), the four-state run, flat timing (+0.376 / +0.116 ns over
every mode and corner), the clock tree, utilization, floorplan-start, unit
benches, UPF names (22 commands, 0 faults), clamps (0.17 uA for all 234 at
the slow corner), views read-back (within 0.017 ns in every mode of both
levels) and the drawing grid, each with its failing case. The stricter form
of the kit's antenna deck, which stands in for the antennas of nets across the
partition's edge, found no marker in 31 rule categories on run 132's top GDS
(run 134).

The release run
---------------

Run 133 is ``make signoff SIGNOFF_ARGS="--release -j 12"`` of commit 09c47ed
in a clean clone beside the specification's folder. Its build folder began
empty: the first step, ``make gds views`` at commit f581c68 (16:05 to 16:22,
beside run 132's sign-off), built release 1.3 and both levels, whose routed
DEFs are byte-identical to run 132's; the clone then took commits 29d5e89 and
09c47ed, which change no input of a layout stage, and ``make signoff`` found
every stage up to date by its stamps and ran the two sign-off runs and the own
checks, from 17:21 to 18:34:

::

    SIGNOFF PASS inspect: 30 passed; not applicable: rebuilt, levels, goals, faults
    SIGNOFF PASS enforcer: 32 passed; not applicable: rebuilt, faults

Both ``record`` checks passed (19 and 20 figures within 2% of
``runs/signoff.csv``). The release bars count the design's bench alone:
coverage 96.3% / 95.7% (partition) and 96.5% / 96.0% (top); mutants 96.7% /
85% and 86.7% / 95%, the top's survivor 8 of run 132 now caught by the check
of commit 29d5e89 and its survivor 13 (``mbist_fail[7]``), which the extra
bench of planted memory faults kills, not counted. Every own check passed.

Not done and open
-----------------

- The kit's extra DRC rules were not run on run 132's layout at either level;
  the ``tool:`` row ``enforcer-extra`` stands as on release 1.4's top, whose
  markers lie inside the kit's SRAM cells.
- The directed check of the reply order against later frames
  (``late_frame``) was lost with its branch and is not in the bench; the rule
  rests on the probe sweeps of run 124.
- The reference model may predict a deferral where the RTL answers, in a form
  of ``drops_queued`` with three or more blocked writes back to back; the
  committed test spaces its writes, and the model's case is not traced.
- The partition's survivor 29 (``slot_ok`` of the second frame record) has no
  test: no run of the bench puts a blocked request's header into that record.
- R13-3, R14-1, R14-2 and R14-9 for unsettled records stay open
  (doc/design_review.rst).
