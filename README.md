# Modbus/TCP and EtherNet/IP enforcement engine

The enforcement engine of a four-port industrial firewall on IHP SG13G2 at
125 MHz. It holds every frame between the port MACs and the switch core,
inspects Modbus/TCP and EtherNet/IP headers when the rule engine's tag asks for
it, tracks TCP numbers and outstanding requests per session, and drops
forbidden writes with an exception reply. The inspection logic (`inspect`) is a
hardened partition on the switched rail VDD_SW, and the always-on top level
(`enforcer`) forwards frames unchanged while that rail is off.

![top level, floorplan view: the partition inspect across the north, the hold buffers' SRAMs at the south corners, cells and pins](doc/images/enforcer.png)

**Release 1.5 is commit 32779de** (its records follow it; a clone lists no
tags), built from the same RTL and flow as its layout run's commit d77ab6a.
It mends fourteen faults that release 1.4's RTL showed at the ports in
simulation, each with a run of the bench that fails on release 1.4's RTL and
passes here (`make bench-release-1.4-case`), and lays both levels out again
from their RTL by the full flow on release 1.3's floorplan: the top is no
longer release 1.1's layout. `make` rebuilds release 1.3 from commit 590d124
and checks it against `flow/release_1.3.sha256`, and both levels take their
die, pins, macro places and keep-outs from it. **Release 1.5 is not signed off.**
`make signoff SIGNOFF_ARGS="--record -j 12"` of commit d77ab6a laid both
levels out from an empty build folder (run 120), but neither whole sign-off
run ended: the first was killed for memory with other runs beside it, and the
second (run 123) was stopped once the bench's build had taken 81 minutes. The
bench now builds from less code than release 1.4's (run 125). On run 120's
layout every check that builds no bench passed at the partition, and at the
top all but lvs and drc, each of which lacks only the partition's whole run
(run 126); the own checks passed (run 127). The bench, coverage, mutants,
gate-level runs, power, IR drop, `rtl`, `levels`, `goals` and `record` were
not judged on this layout; release 1.4 (commit ad9b074) is the last signed-off
release.

Release 1.4 is commit ad9b074 (`runs/release_1.4.rst`), release 1.3 commit
590d124 (`runs/release_1.3.rst`), release 1.2 commit 63e5de0, release 1.1
commit 5719343 and release 1.0 commit b677dc2.

## Targets and results

Layout figures come from release 1.5's layout, run 120 (`make signoff
SIGNOFF_ARGS="--record -j 12"` of commit d77ab6a from an empty build folder),
judged by the partial sign-off runs of run 126 and the own checks of run 127
(`runs/release_1.5.rst`). Figures that need the bench's sign-off checks were
not measured on this layout; those rows give release 1.4's (run 104) and say
so.

| Target | Limit | Result | Run |
|---|---|---|---|
| clk / axil_clk, every mode | 8.0 / 16.0 ns, slow corner | setup slack +0.724 ns (inspect), +0.533 ns (enforcer) | run 126, sign-off slack check |
| hold | fast corner | +0.131 ns (inspect), +0.137 ns (enforcer) | run 126 |
| scan shift | 25 MHz (40 ns) | timed in the shift mode of run 126 at both levels; 8 chains shift their stitched lengths | run 126; `make scan-shift` (run 127) |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in the constraints of every mode, judged by the sign-off's sdc check | run 126 |
| port budgets | mac 3.0, core 3.6, vd 4.4, axil 7.0 ns | met in every mode and corner | run 126, top's slack check |
| flat timing across both levels | no negative slack | worst setup +0.519 ns, worst hold +0.131 ns | `make flat-timing` (run 127) |
| insertion delay / skew, clk | 3.0 / 0.6 ns | 1.719 / 0.257 ns (always-on 1.706 / 0.224, switched 1.719 / 0.257), slow corner | `make clock-tree` (run 127) |
| insertion delay / skew, axil_clk | 3.0 / 0.6 ns | 1.579 / 0.026 ns, slow corner | `make clock-tree` (run 127) |
| outline | 1.5:1, 52% starting utilization | die 2,903.04 x 1,935.36 um (5.618 mm2), 1.5000:1, 52.13% (top), 51.94% (partition), release 1.3's floorplan | `make check-outline` (run 127) |
| routed utilization | reported | 56.9% of the core | `make flat-utilization` (run 127) |
| global route before detailed routing | no gcell over the adjusted capacity | none at either level (the partition's margin is about a track, run 119); the stage fails otherwise | run 120, global-route stage |
| routing layers | Metal1 to TopMetal1, TopMetal2 left to the chip | pass | run 126, routing check |
| DRC, LVS | no marker | pass at the partition with the kit's main rules (run 126); the top: drc 3 of 4 items and lvs 11 of 12, each missing item the partition's whole run, which did not end (drc inside the partition then finds the 6,656 off-grid vertices of the kit's SRAM cells named under Open) | run 126 |
| antennas across the partition's edge | ratio within the kit's limits | no marker in the new top's GDS from a stricter form of the kit's antenna deck | run 121 |
| drawing grid | 5 nm | every own shape and placement of both levels' GDS on the grid | `make grid-check` (run 127) |
| four-state acceptance | no always-on output unknown after reset | pass on the final netlists, with every flop, SRAM word and output of the partition unknown while off | `make xsim` (run 127) |
| clamps while VDD_SW is off | reported | 0.16 uA for all 234 at the slow corner | `make clamp-off` (run 127) |
| decision latency | at most 10 cycles | 10 at most in every run of the bench on release 1.5's RTL (test=tcp, test=pending, test=cip; simulator), and in the sign-off simulator's bench runs (run 125); every run fails above 10 cycles. R15-3, a probe case outside the bench, gives 11 (open) | bench, every run; run 125 |
| rx frames per kcycle | at least 47.6 | 58.82 | bench test=workload, run 125 |
| table inserts / matches per kcycle | at least 62.5 | 62.50 / 62.50 | bench test=table_rate, run 125 |
| cells | inspect 38,000, top 24,000 (1.5 times allowed) | 42,453 logic cells in the partition; the top within the size bar | run 126, size check |
| SRAMs | 12 in the statement of work | 13: 8 table ways, the connection store and 2 session stores in the partition, 2 hold buffers at the top | doc/plan.rst |
| netlists | equal to the RTL | the final netlist proved equal to the synthesized one at both levels (`equiv`, run 126); `rtl` not run on this layout | run 126 |
| full flow against release 1.3 | ports, pins, pin order, outline; macros and grid at release 1.3's | 0 changes at both levels; 11 and 3 macros at release 1.3's places, grids equal | run 126 `frozen`; `make floorplan-start` (run 127) |
| static IR drop, levels added | 2% at 1.25 x peak power | not measured on this layout; release 1.4: 1.11% at 1.25 x | release 1.4, run 104 |
| power, peak workload | reported | not measured on this layout; release 1.4: 134.48 mW | release 1.4, run 104 |
| coverage, lines / branches | 90% | not measured on this layout's RTL; release 1.4: 96.2% / 95.8% and 96.4% / 96.0% | release 1.4, run 107 |
| mutants, all / control | 26 of 30 / 14 of 20 | not measured on this RTL; release 1.4: 96.7% / 85% and 86.7% / 95% | release 1.4, run 104 |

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
- Both levels are laid out from their RTL by the full flow on release 1.3's
  floorplan; the top is no longer release 1.1's layout. The sign-off's
  `frozen` keeps both levels' ports, pins, pin order and outline against
  release 1.3, and `make floorplan-start` both levels' macros and grids. The
  `tool:` row `enforcer-frozen` is gone with the unchanged top.

Earlier releases' changes are recorded in `runs/release_1.0.rst` to
`runs/release_1.4.rst`.

Scripts that the new layout no longer needs stay in `eco/`, outside the build
and CI: `eco/release_1.3/` holds the functional ECO of release 1.3 (its
netlist compare and frozen exception list), which runs at commit 590d124 with
that commit's Makefile, and `eco/release_1.4/top_landing.tcl` the partition's
obstructions of release 1.3's top wires, which runs at commit ad9b074.

Open and listed:

- Release 1.5 is not signed off (above): neither whole sign-off run ended,
  and the bench's checks (bench, coverage, mutants, gate-level runs), power,
  IR drop, `rtl`, `levels`, `goals` and `record` were not judged on its
  layout. `runs/signoff.csv` still holds release 1.4's figures, so the next
  record run writes release 1.5's.
- At the top, lvs passes 11 of 12 items in a run of its own; the twelfth
  needs the partition's whole run, which did not end (run 126).
- The kit's extra DRC rules on the top (`make drc-extra-enforcer`) fail in
  one rule, `metal1_pin_Offgrid`, with 6,656 markers on vertices of the kit's
  cell `RM_IHPSG13_1P_BLDRV`, drawn 1 nm off the 5 nm grid inside the 11 SRAM
  macros that the partition holds (release 1.2's and 1.3's layouts, runs 62
  and 82; the kit's own runner flags the same vertices on each macro alone).
  The item stands in `signoff/pending` as a `tool:` row (`enforcer-extra`),
  and `make grid-check` stands in. It was started again on release 1.5's new
  top beside run 120 and stopped with it for memory, without a verdict; the
  partition's extra rules were not run on release 1.5.
- R13-3, R14-2 (blocked requests of both directions in a session whose
  ports are both 502 or 44818: `make bench-both-ports` fails and is a listed
  miss in CI), R14-1 (a client stack that merges its retransmissions sends
  the deferred write and the read as one malformed segment, and the session
  stalls; the interface states the client setting that avoids it) and R14-9
  for unsettled records stay open (doc/design_review.rst).
- R15-3: a pure acknowledgment cut short at its data-offset word on one
  input, and a full one of the same session on the other input one cycle
  later, leave the second 11 cycles after its last header word, one over the
  decision latency. A probe sweep found it after the record run (run 124); no
  run of the design's bench sends it, and the RTL is unchanged.
- The order of the two directions' passes on one record (4 cycles) and of a
  ready reply against later frames (64 cycles), which doc/interface.rst now
  states, rest on probe sweeps of the simulator (run 124, largest seen 4 and
  18). A directed check of the reply rule, which fails on release 1.4, was
  written after the record run and is not in this release's bench.
- `op_pending` of the tx policy: an assertion in every run of the bench says
  that it is never set, and it never fired; no proof covers the case of a
  full operation queue, so the logic stays.
- Mutant survivors were answered for release 1.4 (`runs/release_1.4.rst`);
  the mutants of release 1.5's RTL were not drawn, since its sign-off did not
  end.
- The reference model may predict a deferral where the RTL answers: a form of
  `drops_queued` with three or more blocked writes back to back failed on an
  unexpected reply, which the model seemed to expect deferred after a resent
  write had been answered. The committed test spaces its writes 40 cycles
  apart; the model's rollback in that case has not been traced.
- The partition's global route ends with no gcell over the adjusted capacity
  by a margin of about a track: with placement seed 2 and the same settings,
  two gcells are over by one track each (run 119).
- The rebuilt release 1.3 (and releases 1.2 and 1.1 inside it) is compared
  with the release's build by checksum of its DEF, netlist and parasitics; no
  sign-off run was made on it alone.
- The memory-fault and four further mutant runs need hooks in the kit's SRAM
  models, so they stand as an extra bench, which the release bars do not
  count.
- The slow and fast parasitics of the hand-off scale the typical extraction,
  as the sign-off does. No scan patterns or capture-mode constraints are
  delivered.
- Cells exceed the plan's estimate (42,453 logic cells in the partition against 19,000) within the size bars, and the
  design has 13 SRAMs against the 12 of the statement of work (doc/plan.rst).
- A reply lost beyond the block is not sent again (a limitation in the
  specification).

## Use

    make            # synthesis to GDS of both levels, views, pictures, own checks
    make signoff    # the above, then one whole sign-off run a level and every own check
    make worst-paths  # the partition's ten worst setup paths, release 1.3's layout and this one
    make bench-release-1.4-case  # the fifteen runs that release 1.4's RTL fails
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
`bench-release-1.3-case` and `bench-release-1.4-case`, each of which must find
that release's RTL failing its listed runs; the two bench steps run beside
the others. `.ci/known_misses` lists `bench-both-ports` (R13-3 and R14-2,
open). On commit d77ab6a, beside run 120, CI passed its unit-bench,
release-case, floorplan, outline and early steps but `bench-release-1.3-case`
(mended in commit 8841c4f) and was stopped before its last steps (run 122);
`make lec` then passed on 8841c4f. CI has not run whole on this commit.

## Documents

`doc/interface.rst` (ports, registers, behaviour), `doc/plan.rst`
(specification, floorplan and clocking), `doc/integration.rst` (what the chip
team receives), `doc/design_review.rst`, `doc/model.rst` (model check), and the
run records in `runs/`.

Pictures of the floorplan and routed views of both levels are in `doc/images/`
(`make images`).
