# Modbus/TCP and EtherNet/IP enforcement engine

The enforcement engine of a four-port industrial firewall on IHP SG13G2 at
125 MHz. It holds every frame between the port MACs and the switch core,
inspects Modbus/TCP and EtherNet/IP headers when the rule engine's tag asks for
it, tracks TCP numbers and outstanding requests per session, and drops
forbidden writes with an exception reply. The inspection logic (`inspect`) is a
hardened partition on the switched rail VDD_SW, and the always-on top level
(`enforcer`) forwards frames unchanged while that rail is off.

![top level, floorplan view: the partition inspect across the north, the hold buffers' SRAMs at the south corners, cells and pins](doc/images/enforcer.png)

**Release 1.5 is commit 09c47ed** (its records follow it; a clone lists no
tags). It mends fourteen faults that release 1.4's RTL showed at the ports in
simulation, each with a run of the bench that fails on release 1.4's RTL and
passes here (`make bench-release-1.4-case`), and the fault R15-3 with R15-4,
found after release 1.5's first layout, whose run fails on that layout's RTL
(commit 32779de) and passes here (`make bench-release-1.5-case`). Both levels
are laid out from their RTL by the full flow on release 1.3's floorplan: the
top is no longer release 1.1's layout. `make` rebuilds release 1.3 from
commit 590d124 and checks it against `flow/release_1.3.sha256`, and both
levels take their die, pins, macro places and keep-outs from it.

**Release 1.5 is signed off.** `make signoff SIGNOFF_ARGS="--record -j 12"`
of commit f581c68, whose layout was built from an empty build folder, gave
SIGNOFF PASS at both levels and passed every own check (run 132);
`runs/signoff.csv` holds its figures. The release run,
`make signoff SIGNOFF_ARGS="--release -j 12"` of commit 09c47ed in a clean
clone whose build folder began empty (its layout, made at commit f581c68 as
the first step, equals run 132's: the routed DEFs of both levels are
byte-identical), gave SIGNOFF PASS at both levels against the release bars
and the record, and passed every own check (run 133).

Release 1.4 is commit ad9b074 (`runs/release_1.4.rst`), release 1.3 commit
590d124 (`runs/release_1.3.rst`), release 1.2 commit 63e5de0, release 1.1
commit 5719343 and release 1.0 commit b677dc2.

## Targets and results

Figures come from run 132 (`make signoff SIGNOFF_ARGS="--record -j 12"` of
commit f581c68, layout from an empty build folder; `runs/release_1.5.rst`).
Bench figures of the simulator are from the runs of commit 29d5e89's bench.

| Target | Limit | Result | Run |
|---|---|---|---|
| clk / axil_clk, every mode | 8.0 / 16.0 ns, slow corner | setup slack +0.440 ns (inspect), +0.371 ns (enforcer) | run 132, sign-off slack check |
| hold | fast corner | +0.139 ns (inspect), +0.131 ns (enforcer) | run 132 |
| scan shift | 25 MHz (40 ns) | timed in the shift mode at both levels; 8 chains shift their stitched lengths | run 132; `make scan-shift` |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in the constraints of every mode, judged by the sign-off's sdc check | run 132 |
| port budgets | mac 3.0, core 3.6, vd 4.4, axil 7.0 ns | met in every mode and corner | run 132, top's slack check |
| flat timing across both levels | no negative slack | worst setup +0.376 ns, worst hold +0.116 ns | `make flat-timing` (run 132) |
| insertion delay / skew, clk | 3.0 / 0.6 ns | 2.013 / 0.299 ns (always-on 2.013 / 0.231, switched 1.927 / 0.213), slow corner | `make clock-tree` (run 132) |
| insertion delay / skew, axil_clk | 3.0 / 0.6 ns | 1.618 / 0.014 ns, slow corner | `make clock-tree` (run 132) |
| outline | 1.5:1, 52% starting utilization | die 2,903.04 x 1,935.36 um (5.618 mm2), 1.5000:1, 52.27% (top), 52.15% (partition), release 1.3's floorplan | `make check-outline` (run 132) |
| routed utilization | reported | 58.3% of the core | `make flat-utilization` (run 132) |
| global route before detailed routing | no gcell over the adjusted capacity | none at either level in any of the stage's three routes; the stage fails otherwise | run 132, global-route stage |
| routing layers | Metal1 to TopMetal1, TopMetal2 left to the chip | pass | run 132, routing check |
| DRC, LVS | no marker | pass at both levels with the kit's main rules | run 132 |
| antennas | ratio within the kit's limits | pass (sign-off antenna check, both levels); the stricter form of the kit's deck, which stands in for nets across the partition's edge, finds no marker in the top's GDS | run 132; run 134 |
| drawing grid | 5 nm | every own shape and placement of both levels' GDS on the grid | `make grid-check` (run 132) |
| four-state acceptance | no always-on output unknown after reset | pass on the final netlists, with every flop, SRAM word and output of the partition unknown while off | `make xsim` (run 132) |
| clamps while VDD_SW is off | reported | 0.17 uA for all 234 at the slow corner | `make clamp-off` (run 132) |
| decision latency | at most 10 cycles | 10 at most in every run of the bench (test=tcp, test=pending, test=cip); every run fails above 10 cycles; cut_ack covers R15-3 | run 132 bench; simulator |
| rx frames per kcycle | at least 47.6 | 58.82 | bench test=workload, run 132 |
| table inserts / matches per kcycle | at least 62.5 | 62.50 / 62.50 | bench test=table_rate, run 132 |
| cells | inspect 38,000, top 24,000 (1.5 times allowed) | 42,143 cells in the partition and 26,491 at the top, buffers and ties aside (synthesis 44,974 and 28,064) | run 132, size check |
| SRAMs | 12 in the statement of work | 13: 8 table ways, the connection store and 2 session stores in the partition, 2 hold buffers at the top | doc/plan.rst |
| netlists | equal to the RTL | `equiv` and `rtl` pass at both levels | run 132 |
| full flow against release 1.3 | ports, pins, pin order, outline; macros and grid at release 1.3's | 0 changes at both levels; 11 and 3 macros at release 1.3's places, grids equal | run 132 `frozen`; `make floorplan-start` |
| static IR drop, levels added | 2% at 1.25 x peak power | VSS 0.954% at the peak power (top 0.538%, partition 0.416%), 1.19% at 1.25 x | run 132, ir checks |
| power, peak workload | reported | 146.37 mW (partition 95.63 mW), typical corner | run 132, power checks |
| coverage, lines / branches | 90% | partition 96.3% / 95.7%, top 96.5% / 96.0%, by the design's bench alone | runs 132 and 133 |
| mutants, all / control | 85% / 70% | partition 96.7% / 85%, top 86.7% / 95%, by the design's bench alone (release run; in run 132 the top caught 83.3% before the check of commit 29d5e89) | run 133 |

## Closed and open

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
  before its pass 1 result, so its pass 2 reached the session store with its
  pass 1 (a whole pure acknowledgment of the same session on the other input
  then left 11 cycles after its last header word), and the late result stood
  as the next frame's (a good response counted unsolicited, and dropped under
  `DROP_UNSOLICITED`). The policy now decides every frame that takes pass 1
  on its own result. The bench's `cut_ack` (test=tcp) fails on commit
  32779de's RTL and passes here (`make bench-release-1.5-case`, a CI step).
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
  not run on release 1.5's final layout at either level.
- R13-3, R14-2 (blocked requests of both directions in a session whose
  ports are both 502 or 44818: `make bench-both-ports` fails and is a listed
  miss in CI), R14-1 (a client stack that merges its retransmissions sends
  the deferred write and the read as one malformed segment, and the session
  stalls; the interface states the client setting that avoids it) and R14-9
  for unsettled records stay open (doc/design_review.rst).
- Mutants that the design's bench left alive in the release run (run 133). At
  the top: 9 (`pend_table.sv:497`, one bit of one copy of the hit way) and 29
  (`hdr_parser.sv:568`, `total_length` never reset), equivalent at the ports
  as answered for release 1.4; 13 (`mbist_fail[7]` stuck at 0), which only a
  failing memory tells and the extra bench of planted memory faults kills; 27
  (`op_pending` never set) and 91 (`sync_bypass` not reset), listed as for
  release 1.4. In the partition: 29 (`policy.sv:374`, `slot_ok` of the second
  frame record stuck at 0), which no run of the bench reaches, since no
  blocked request's header arrived while the frame ahead of it was still
  open; no test is written for it yet. 91 (`exc_builder.sv:258`), 104
  (`policy.sv:561`, `!op_ready` stuck at 1, the hold of the operation queue,
  which the `op_pending` assertion says is never needed) and 106
  (`hdr_parser.sv:336`, equivalent) as for release 1.4. The top's survivor 8
  of run 132 (the held write address loaded from `awaddr` in every cycle) is
  killed by the check of commit 29d5e89.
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
- The partition's global route ends with no gcell over the adjusted capacity;
  with placement seed 2 and the same settings it ends with none as well, and
  without the passage-corner squares one edge is over by a track (run 130).
  The global-route stage writes its congestion report only where a route has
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
- Cells exceed the plan's estimate (42,143 cells in the partition against
  38,000 planned) within the size bars, and the design has 13 SRAMs against
  the 12 of the statement of work (doc/plan.rst).
- Power rose from release 1.4's 134.48 mW to 146.37 mW (partition 83.89 to
  95.63 mW); no limit applies, and the rise was not broken down by cause.
- A reply lost beyond the block is not sent again (a limitation in the
  specification).

## Use

    make            # synthesis to GDS of both levels, views, pictures, own checks
    make signoff    # the above, then one whole sign-off run a level and every own check
    make worst-paths  # the partition's ten worst setup paths, release 1.3's layout and this one
    make bench-release-1.4-case  # the fifteen runs that release 1.4's RTL fails
    make bench-release-1.5-case  # the run that release 1.5's first RTL (commit 32779de) fails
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
`bench-release-1.3-case`, `bench-release-1.4-case` and
`bench-release-1.5-case`, each of which must find that release's RTL failing
its listed runs; the two bench steps run beside the others.
`.ci/known_misses` lists `bench-both-ports` (R13-3 and R14-2, open).
CI ran whole on commit 09c47ed in a clean clone with an empty HOME (run 135):
14 steps passed, the bench with coverage and mutants at both levels among
them, and `bench-both-ports` failed as listed, in 2,424 s.

## Documents

`doc/interface.rst` (ports, registers, behaviour), `doc/plan.rst`
(specification, floorplan and clocking), `doc/integration.rst` (what the chip
team receives), `doc/design_review.rst`, `doc/model.rst` (model check), and the
run records in `runs/`.

Pictures of the floorplan and routed views of both levels are in `doc/images/`
(`make images`).
