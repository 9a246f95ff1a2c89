# Modbus/TCP and EtherNet/IP enforcement engine

The enforcement engine of a four-port industrial firewall on IHP SG13G2 at
125 MHz. It holds every frame between the port MACs and the switch core,
inspects Modbus/TCP and EtherNet/IP headers when the rule engine's tag asks for
it, tracks TCP numbers and outstanding requests per session, and drops
forbidden writes with an exception reply. The inspection logic (`inspect`) is a
hardened partition on the switched rail VDD_SW, and the always-on top level
(`enforcer`) forwards frames unchanged while that rail is off.

![top level, floorplan view: the partition inspect across the north, the hold buffers' SRAMs at the south corners, cells and pins](doc/images/enforcer.png)

**Release 1.6 is commit ebcbcd5** (its records follow it; a clone lists no
tags). It mends R15-5: release 1.5's mend of R15-3 and R15-4 held the decision
of a frame cut at its data-offset word until its own pass 1 result, so the
frame right behind it on the same input left up to 12 cycles after its last
header word (14 with a whole acknowledgment of the session on the other
input). A flagged frame or a blocked request, dropped whatever its pass 1
result gives, is now decided without it, and its pass 2 waits for the result.
The bench's `cut_behind` (test=tcp) fails on release 1.5's RTL (commit
09c47ed) and passes here (`make bench-release-1.5-signed-case`), and `cut_ack`
(R15-3 and R15-4) still passes. Release 1.5 mended fourteen faults that
release 1.4's RTL showed at the ports (`make bench-release-1.4-case`) and
R15-3 with R15-4 (`make bench-release-1.5-case`, on commit 32779de). Both
levels are laid out from their RTL by the full flow on release 1.3's
floorplan. `make` rebuilds release 1.3 from commit 590d124 and checks it
against `flow/release_1.3.sha256`, and both levels take their die, pins, macro
places and keep-outs from it.

**Release 1.6 is signed off.** `make signoff SIGNOFF_ARGS="--record -j 12"`
of commit aea642c, whose layout was built from an empty build folder, gave
SIGNOFF PASS at both levels and passed every own check (run 138);
`runs/signoff.csv` holds its figures (commit d0c94ae). The release run,
`make signoff SIGNOFF_ARGS="--release -j 12"` of commit ebcbcd5, whose RTL
differs from aea642c's by a comment, in a clean clone whose build folder
began empty (its routed DEFs of both levels are byte-identical to run
138's), gave SIGNOFF PASS at both levels against the release bars and the
record, and passed every own check (run 142).

Release 1.5 is commit 09c47ed (`runs/release_1.5.rst`), release 1.4 commit
ad9b074 (`runs/release_1.4.rst`), release 1.3 commit 590d124
(`runs/release_1.3.rst`), release 1.2 commit 63e5de0, release 1.1 commit
5719343 and release 1.0 commit b677dc2.

## Targets and results

Figures come from run 138 (`make signoff SIGNOFF_ARGS="--record -j 12"` of
commit aea642c, layout from an empty build folder; `runs/release_1.6.rst`).
Bench figures of the simulator are from the runs of commit db02b79's bench.

| Target | Limit | Result | Run |
|---|---|---|---|
| clk / axil_clk, every mode | 8.0 / 16.0 ns, slow corner | setup slack +0.540 ns (inspect), +0.368 ns (enforcer) | run 138, sign-off slack check |
| hold | fast corner | +0.143 ns (inspect), +0.149 ns (enforcer) | run 138 |
| scan shift | 25 MHz (40 ns) | timed in the shift mode at both levels; 8 chains shift their stitched lengths | run 138; `make scan-shift` |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in the constraints of every mode, judged by the sign-off's sdc check | run 138 |
| port budgets | mac 3.0, core 3.6, vd 4.4, axil 7.0 ns | met in every mode and corner | run 138, top's slack check |
| flat timing across both levels | no negative slack | worst setup +0.388 ns, worst hold +0.121 ns | `make flat-timing` (run 138) |
| insertion delay / skew, clk | 3.0 / 0.6 ns | 2.021 / 0.364 ns (always-on 2.021 / 0.364, switched 1.848 / 0.110), slow corner | `make clock-tree` (run 138) |
| insertion delay / skew, axil_clk | 3.0 / 0.6 ns | 1.567 / 0.015 ns, slow corner | `make clock-tree` (run 138) |
| outline | 1.5:1, 52% starting utilization | die 2,903.04 x 1,935.36 um (5.618 mm2), 1.5000:1, 52.24% (top), 52.10% (partition), release 1.3's floorplan | `make check-outline` (run 138) |
| routed utilization | reported | 57.6% of the core | `make flat-utilization` (run 138) |
| global route before detailed routing | no gcell over the adjusted capacity | none at either level in the stage's final route (the partition's first two routes left one edge over by a track); the stage fails otherwise | run 138, global-route stage |
| routing layers | Metal1 to TopMetal1, TopMetal2 left to the chip | pass | run 138, routing check |
| DRC, LVS | no marker | pass at both levels with the kit's main rules | run 138 |
| antennas | ratio within the kit's limits | pass (sign-off antenna check, both levels); the stricter form of the kit's deck, which stands in for nets across the partition's edge, finds no marker in the top's GDS | run 138; run 140 |
| drawing grid | 5 nm | every own shape and placement of both levels' GDS on the grid | `make grid-check` (run 138) |
| four-state acceptance | no always-on output unknown after reset | pass on the final netlists, with every flop, SRAM word and output of the partition unknown while off | `make xsim` (run 138) |
| clamps while VDD_SW is off | reported | 0.16 uA for all 234 at the slow corner | `make clamp-off` (run 138) |
| decision latency | at most 10 cycles | 10 at most in every run of the bench (test=tcp, test=pending, test=cip); every run fails above 10 cycles; cut_ack covers R15-3 and R15-4, cut_behind R15-5 | run 138 bench; simulator |
| rx frames per kcycle | at least 47.6 | 58.82 | bench test=workload, run 138 |
| table inserts / matches per kcycle | at least 62.5 | 62.50 / 62.50 | bench test=table_rate, run 138 |
| cells | inspect 38,000, top 24,000 (1.5 times allowed) | 43,155 cells in the partition and 26,491 at the top, buffers and ties aside (synthesis 45,574 and 28,067) | run 138, size check |
| SRAMs | 12 in the statement of work | 13: 8 table ways, the connection store and 2 session stores in the partition, 2 hold buffers at the top | doc/plan.rst |
| netlists | equal to the RTL | `equiv` and `rtl` pass at both levels | run 138 |
| full flow against release 1.3 | ports, pins, pin order, outline; macros and grid at release 1.3's | 0 changes at both levels; 11 and 3 macros at release 1.3's places, grids equal | run 138 `frozen`; `make floorplan-start` |
| static IR drop, levels added | 2% at 1.25 x peak power | VSS 0.826% at the peak power (top 0.516%, partition 0.310%), 1.03% at 1.25 x | run 138, ir checks |
| power, peak workload | reported | 126.57 mW (partition 76.04 mW), typical corner | run 138, power checks |
| coverage, lines / branches | 90% | partition 96.4% / 95.8%, top 96.6% / 96.1%, by the design's bench alone | runs 138 and 142 |
| mutants, all / control | 85% / 70% | partition 96.7% / 85%, top 86.7% / 95%, by the design's bench alone (in run 138 the top caught 90% of the control draw before `cut_data` of commit db02b79) | run 142 |

## Closed and open

Closed in release 1.6 (`runs/release_1.6.rst`):

- R15-5: release 1.5 decided a frame cut at its data-offset word only once
  its pass 1 result was back, and the egress skips a dropped frame only once
  its decision has come, so an 80-byte frame right behind it on the same
  input left 12 cycles after its last header word, and 14 with a whole
  acknowledgment of the session on the other input; a frame cut one word
  later did the same. A flagged frame or a blocked request, dropped whatever
  its pass 1 result gives, is now decided without it; where it closes before
  the result, its pass 2 waits in the policy and takes the result's `nxt`
  values, so pass 2 still follows pass 1 by the store's depth (R15-3) and the
  result is never registered for the frame behind (R15-4). The bench's
  `cut_behind` (test=tcp, 48 cases on both inputs, 0 to 3 idle cycles) fails
  on commit 09c47ed's RTL and passes here (`make
  bench-release-1.5-signed-case`, a CI step); `cut_ack` still passes, and
  `cut_data` (test=tcp) checks that the waiting pass 2 takes back a cut
  request's advance of `nxt`, so the request behind it is dropped until both
  are sent again. An assertion in the policy states that such a result is back before the next
  tcp event and the next close; it held in every bench run.
- The early decision's terms take the frame's own state, not the lookup
  result: with the result in them, the partition's own timing, from which its
  view's minimum period comes, read -0.086 ns and the top's slack check failed
  on the partition's clock pin (run 136); without, +0.132 ns (runs 137 and
  138).
- doc/interface.rst (Inspection, Commit point), doc/plan.rst (Decision
  latency, Malformed frames, Egress and replies) and doc/design_review.rst
  (R15-3 to R15-5) state what the design now does.

Closed in release 1.5 (`runs/release_1.5.rst`):

- Fourteen faults at the ports that release 1.4's RTL showed in simulation,
  each mended at its cause: a connected reply's connection ID when its target
  frame's learn races the close; a reply engine that started on a slot being
  released; a rail fault or partition reset during memory BIST, which wedged
  the block until `rst_n`; a frame cut as BIST starts; an errored first write
  of a fresh record, a record set after a clear from a lagging
  acknowledgment, and a take-back after an acknowledgment, each of which
  stopped a session for good; a response with the error flag that freed its
  pending entry; decision latency above 10 cycles behind a dropped response
  and behind up to 15 queued drops; a ready reply overtaken after a one-cycle
  stall; configuration registers reset between `axil_clk` edges; AXI4-Lite
  responses withdrawn by `rst_n` alone; and a one-cycle `pwr_inspect_active`
  pulse when bypass is asked for during the clear. Where a rule of
  doc/interface.rst or doc/plan.rst led to the fault, the rule, the
  reference model and the RTL changed together, and the plan's limitations no
  longer hold those cases.
- Each fault has a run of the design's bench that fails on release 1.4's RTL
  and passes on this one. `make bench-release-1.4-case` runs all fifteen on
  release 1.4's RTL and requires each listed failure
  (`tests/cases/release_1.4_fails.txt`); it is a CI step.
- A review of the change found R15-1 (an `axil_rst_n` pulse between two
  `axil_clk` edges missed the configuration registers) and R15-2 (a partition
  reset written as BIST starts left the switched memories untested); both are
  repaired and tested (doc/design_review.rst).
- doc/interface.rst now states what the block does where it was silent or
  wrong: tags with and after a stale tag, the buffer's 16 frames or 512
  words and the words beyond them, when a frame's class is taken, when pass 1
  is taken, replies per output and the register values a reply takes, frames
  that are not inspected, segments without payload in the pending table, the
  start of ageing after an `AGE_TICK` write, when a rail fall is a fault, and
  that a partition reset cuts no frame.
- R15-3 and R15-4: a frame cut at the word with its data offset was decided
  and closed before its pass 1 result, so its pass 2 reached the session
  store with its pass 1 (a whole pure acknowledgment of the same session on
  the other input then left 11 cycles after its last header word), and the
  late result stood as the next frame's (a good response counted
  unsolicited, and dropped under `DROP_UNSOLICITED`). Release 1.5 held the
  frame's decision until its result, which led to R15-5; release 1.6 holds
  its pass 2 instead (above). The bench's `cut_ack` (test=tcp) fails on
  commit 32779de's RTL and passes here (`make bench-release-1.5-case`, a CI
  step).
- Both levels are laid out from their RTL by the full flow on release 1.3's
  floorplan; the top is no longer release 1.1's layout. The sign-off's
  `frozen` keeps both levels' ports, pins, pin order and outline against
  release 1.3, and `make floorplan-start` both levels' macros and grids. The
  `tool:` row `enforcer-frozen` is gone with the unchanged top. The
  partition's first placement is routability-driven, the passage's top
  corners are held at the mouth's density, and the global-route adjustments
  are 0.50 on Metal2 and 0.10 above, since the placement of the mended RTL
  left 19 gcell edges over the adjusted capacity (runs 129 to 131).

Earlier releases' changes are recorded in `runs/release_1.0.rst` to
`runs/release_1.4.rst`.

Scripts that the new layout no longer needs stay in `eco/`, outside the build
and CI: `eco/release_1.3/` holds the functional ECO of release 1.3 (its
netlist compare and frozen exception list), which runs at commit 590d124 with
that commit's Makefile, and `eco/release_1.4/top_landing.tcl` the partition's
obstructions of release 1.3's top wires, which runs at commit ad9b074.

Open and listed:

- The kit's extra DRC rules on the top (`make drc-extra-enforcer`) failed on
  release 1.2's and 1.3's layouts in one rule, `metal1_pin_Offgrid`, with
  6,656 markers on vertices of the kit's cell `RM_IHPSG13_1P_BLDRV`, drawn
  1 nm off the 5 nm grid inside the 11 SRAM macros that the partition holds
  (runs 62 and 82; the kit's own runner flags the same vertices on each macro
  alone). The item stands in `signoff/pending` as a `tool:` row
  (`enforcer-extra`), and `make grid-check` stands in. The extra rules were
  not run on release 1.5's or release 1.6's final layout at either level.
- R13-3, R14-2 (blocked requests of both directions in a session whose
  ports are both 502 or 44818: `make bench-both-ports` fails and is a listed
  miss in CI), R14-1 (a client stack that merges its retransmissions sends
  the deferred write and the read as one malformed segment, and the session
  stalls; the interface states the client setting that avoids it) and R14-9
  for unsettled records stay open (doc/design_review.rst).
- Mutants that the design's bench left alive in the release run (run 142).
  At the top: 9 (`pend_table.sv:497`, one bit of one copy of the hit way) and
  29 (`hdr_parser.sv:568`, `total_length` never reset), equivalent at the
  ports as answered for release 1.4; 13 (`mbist_fail[7]` stuck at 0), which
  only a failing memory tells and the extra bench of planted memory faults
  kills; 27 (`op_pending` never set) and 91 (`sync_bypass` not reset), listed
  as for release 1.4. In the partition: 29 (`policy.sv:391`, `slot_ok` of the
  second frame record stuck at 0), which no run of the bench reaches, since
  no blocked request's header arrived while the frame ahead of it was still
  open; no test is written for it. 91 (`exc_builder.sv:258`), 105
  (`policy.sv:587`, `!op_ready` stuck at 1, the hold of the operation queue,
  which the `op_pending` assertion says is never needed) and 107
  (`hdr_parser.sv:336`, equivalent) as for release 1.4. The top's survivor 95
  of run 138 (the rx policy's waiting pass 2 never loading its result's new
  `nxt`) is killed by `cut_data` (commit db02b79).
- The order of the two directions' passes on one record (4 cycles) and of a
  ready reply against later frames (64 cycles), which doc/interface.rst
  states, rest on probe sweeps of the simulator (run 124, largest seen 4 and
  18). A directed check of the reply rule was written during release 1.5 and
  lost with its branch; it is not in the bench.
- `op_pending` of the tx policy: an assertion in every run of the bench says
  that it is never set, and it never fired; no proof covers the case of a
  full operation queue, so the logic stays.
- The reference model may predict a deferral where the RTL answers: a form of
  `drops_queued` with three or more blocked writes back to back failed on an
  unexpected reply, which the model seemed to expect deferred after a resent
  write had been answered. The committed test spaces its writes 40 cycles
  apart; the model's rollback in that case has not been traced.
- The partition's global route ends with no gcell over the adjusted capacity,
  but the margin is thin: in run 138 the stage's first two routes left one
  edge over by a track and only its final route none, and on release 1.5's
  RTL without the passage-corner squares one edge stayed over (run 130). The
  global-route stage writes its congestion report only where a route has
  overflow, so a report in a reused build folder can be an earlier run's.
- The rebuilt release 1.3 (and releases 1.2 and 1.1 inside it) is compared
  with the release's build by checksum of its DEF, netlist and parasitics; no
  sign-off run was made on it alone.
- The memory-fault and four further mutant runs need hooks in the kit's SRAM
  models, so they stand as an extra bench, which the release bars do not
  count.
- The slow and fast parasitics of the hand-off scale the typical extraction,
  as the sign-off does. No scan patterns or capture-mode constraints are
  delivered.
- Cells exceed the plan's estimate (43,155 cells in the partition against
  38,000 planned) within the size bars, and the design has 13 SRAMs against
  the 12 of the statement of work (doc/plan.rst).
- Power on the workload was 134.48 mW in release 1.4, 146.37 mW in release
  1.5 and 126.57 mW in release 1.6 (partition 83.89, 95.63 and 76.04 mW);
  releases 1.5 and 1.6 run the same 4,316 cycles of frames. No limit applies,
  and neither the rise nor the fall was broken down by cause.
- A reply lost beyond the block is not sent again (a limitation in the
  specification).
- The bench's reference model takes a blocked request's end before a pass 1
  of the other direction that enters in the same cycle. The interface lets
  the store take such passes in either order, and the design takes the pass
  1 first, so a run that sends them together must mark the session as racing
  (`cut_behind` does); otherwise the model expects the reply ahead of the
  other frame and the run fails.

## Use

    make            # synthesis to GDS of both levels, views, pictures, own checks
    make signoff    # the above, then one whole sign-off run a level and every own check
    make worst-paths  # the partition's ten worst setup paths, release 1.3's layout and this one
    make bench-release-1.4-case  # the fifteen runs that release 1.4's RTL fails
    make bench-release-1.5-case  # the run that release 1.5's first RTL (commit 32779de) fails
    make bench-release-1.5-signed-case  # the run that release 1.5's signed-off RTL (commit 09c47ed) fails
    make bench-both-ports  # both-port sessions (R13-3), a listed miss
    make views      # the hand-off folder build/handoff with its manifest
    make drc-extra-inspect drc-extra-enforcer   # the kit's extra DRC rules, about 0.7 and 2.6 hours
    make grid-check # every shape and placement of both levels' GDS on the 5 nm grid
    make images     # the README's pictures from the routed layouts
    bash .ci/run    # the CI test command

`make` lays both levels out by the full flow on release 1.3's floorplan. It
needs the repository's history, from which it rebuilds release 1.3 from
commit 590d124 in `build/start/src` (that build rebuilds releases 1.2 and 1.1
in turn) and checks it against `flow/release_1.3.sha256`.
The `signoff` command is the project's sign-off tool and must be installed.
Synthesis, layout, simulation and equivalence run through `tools/`; its
README gives the tools, versions and which tool runs each step. The build
folder is `build/`; a link to a folder outside the checkout serves as well.

CI (`.ci/run`) synthesizes both levels, places the partition and the top (the
top against views of the placed partition), runs the unit benches, the
floorplan and outline checks with their bad cases, the early sign-off of both
levels, equivalence of both placed netlists, the bench with coverage and
mutants on both levels, and `make bench-release-1.2-case`,
`bench-release-1.3-case`, `bench-release-1.4-case`, `bench-release-1.5-case`
and `bench-release-1.5-signed-case`, each of which must find that release's
RTL failing its listed runs; the two bench steps run beside the others.
`.ci/known_misses` lists `bench-both-ports` (R13-3 and R14-2, open).
CI ran whole on commit ebcbcd5 in a clean clone with an empty HOME (run 143):
15 steps passed, the bench with coverage and mutants at both levels among
them, and `bench-both-ports` failed as listed, in 2,655 s.

## Documents

`doc/interface.rst` (ports, registers, behaviour), `doc/plan.rst`
(specification, floorplan and clocking), `doc/integration.rst` (what the chip
team receives), `doc/design_review.rst`, `doc/model.rst` (model check), and the
run records in `runs/`.

Pictures of the floorplan and routed views of both levels are in `doc/images/`
(`make images`).
