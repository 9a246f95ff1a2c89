# Modbus/TCP and EtherNet/IP enforcement engine

The enforcement engine of a four-port industrial firewall on IHP SG13G2 at
125 MHz. It holds every frame between the port MACs and the switch core,
inspects Modbus/TCP and EtherNet/IP headers when the rule engine's tag asks for
it, tracks TCP numbers and outstanding requests per session, and drops
forbidden writes with an exception reply. The inspection logic (`inspect`) is a
hardened partition on the switched rail VDD_SW, and the always-on top level
(`enforcer`) forwards frames unchanged while that rail is off.

![top level, floorplan view: the partition inspect across the north, the hold buffers' SRAMs at the south corners, cells and pins](doc/images/enforcer.png)

**Release 1.3 is in progress and not signed off.** It removes the decision
latency miss behind a waiting blocked request (R12-11): a blocked request is
now decided at its own close and only its reply waits for the other
direction's frame (doc/interface.rst, Commit point). The change is a
functional ECO on release 1.2's routed partition, which `make` rebuilds from
commit 63e5de0. On the build of commit 24f2801 the partition's whole sign-off
run passed (SIGNOFF PASS inspect, 29 passed, run 70, `runs/release_1.3.rst`);
the top's run, the release bars and a `make signoff` from an empty build folder
were not made. The bench passes every run with the decision latency at most 10
cycles (9 in `block_pair_read`). Open for 1.3: R13-1, R13-3 and R13-7 of the
design review, the top's sign-off, the unit bench `sess_store_tb` (a listed
miss in CI), the extra DRC rules on the new partition.

**Release 1.2 is commit 63e5de0** (its records follow in f87969b; a clone lists
no tags). One `make signoff SIGNOFF_ARGS="--release -j 12"` of 63e5de0 from an
empty build folder gave `SIGNOFF PASS inspect` (30 passed) and `SIGNOFF PASS
enforcer` (32 passed) and passed every own check in 96 minutes (run 65,
`runs/release_1.2.rst`). The figures below are release 1.2's unless a row
says otherwise.

Release 1.1 is commit 5719343 (`runs/release_1.1.rst`) and release 1.0 commit b677dc2.

## Targets and results

Figures come from release 1.2's release run (`runs/release_1.2.rst`, run 65):
`make signoff` of commit 63e5de0 from an empty build folder, its two whole
sign-off runs and its own checks. Where a figure is release 1.1's, the row says
so.

| Target | Limit | Result | Run |
|---|---|---|---|
| clk / axil_clk, every mode | 8.0 / 16.0 ns, slow corner | setup slack +0.396 ns (inspect), +0.576 ns (enforcer) | whole sign-off runs, both levels |
| scan shift | 25 MHz (40 ns) | setup slack +32.396 ns (inspect), +2.936 ns (enforcer); 8 chains shift their stitched lengths | sign-off runs; `make scan-shift` |
| hold | fast corner | +0.142 ns (inspect), +0.143 ns (enforcer) | sign-off runs |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in the constraints of every mode, judged by the sign-off's sdc check | sign-off runs |
| port budgets | mac 3.0, core 3.6, vd 4.4, axil 7.0 ns | met in every mode and corner | sign-off slack check, top |
| flat timing across both levels | no negative slack | worst setup +0.415 ns (on and mbist, slow), worst hold +0.132 ns (on, fast) | `make flat-timing` |
| insertion delay / skew, clk | 3.0 / 0.6 ns | 1.967 / 0.416 ns (always-on 1.967 / 0.284, switched 1.857 / 0.306), slow corner | `make clock-tree` |
| insertion delay / skew, axil_clk | 3.0 / 0.6 ns | 1.558 / 0.013 ns, slow corner | `make clock-tree` |
| outline | 1.5:1, 52% starting utilization | die 2,903.04 x 1,935.36 um (5.618 mm2), 1.5000:1, 52.01% (top), 52.05% (partition) | `make check-outline` |
| routed utilization | reported | 57.2% of the core | `make flat-utilization` |
| global route before detailed routing | no gcell over the adjusted capacity | none at either level; the stage fails otherwise | flow, global-route stage |
| routing layers | Metal1 to TopMetal1, TopMetal2 left to the chip | pass | sign-off routing check |
| static IR drop, levels added | 2% at 1.25 x peak power | 0.858% on VSS at peak (0.348% partition, 0.510% top), 1.07% at 1.25 x | sign-off ir checks |
| power, peak workload | reported | 76.7 mW partition, 127.3 mW block, typical corner | sign-off power checks |
| modes | on, off, shift, mbist | each timed at the slow and fast corner | sign-off runs, `make flat-timing` |
| rx frames per kcycle | at least 47.6 | 58.82 | bench test=workload |
| table inserts / matches per kcycle | at least 62.5 | 62.50 / 62.50 | bench test=table_rate |
| decision latency | at most 10 cycles | release 1.3 RTL (24f2801): met in every run of the bench, 10 at most (tcp), 9 in `block_pair_read`; release 1.2: 234 in `block_pair_read` | bench, every run, simulator |
| cells | inspect 38,000, top 24,000 (1.5 times allowed) | 42,834 and 25,438 logic cells | sign-off size check |
| SRAMs | 12 in the statement of work | 13: 8 table ways, the connection store and 2 session stores in the partition, 2 hold buffers at the top | doc/plan.rst |
| DRC, LVS | no marker | pass at both levels with the kit's main rules; the kit's extra rules pass on the partition (release 1.1's layout) and on the top in all rules but one (this layout): see Open | sign-off runs, `make drc-extra-inspect drc-extra-enforcer` |
| drawing grid | 5 nm | every own shape and placement of both levels' GDS on the grid | `make grid-check` |
| antennas across the partition's edge | ratio within the kit's limits | no marker in the top's GDS from a stricter form of the kit's antenna deck, in which a diode protects a gate only where the layer checked already joins them | run 45 in `runs/runs.rst` |
| four-state acceptance | no always-on output unknown after reset | pass, with every flop, SRAM word and output of the partition unknown while off | `make xsim` |
| clamps while VDD_SW is off | reported | 0.17 uA for all 234 at the slow corner | `make clamp-off` |
| coverage, lines / branches | 90% | 96.0% / 95.7% (partition run), 96.3% / 95.9% (top run), design bench alone | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | partition 90% / 85%, top 86.7% / 80% by the design's bench alone | sign-off mutants |
| ECO against release 1.1 | ports, pins, outline, placement, clock tree kept | partition: 45 cells added, 4 removed, 0 resized, 0 moved, 176 nets routed again; top: netlist unchanged, DEF equal byte for byte | sign-off frozen; `make top-unchanged` |
| ECO netlist | equal to the new RTL | proved against the resynthesized RTL (`equiv`) and the RTL (`rtl`) at both levels; 0 of 21,890 points differ by simulation | sign-off; `make eco-compare` |

## Closed and open

Closed in release 1.2 (`runs/release_1.2.rst`):

- A target frame that starts before a blocked connected write and ends after
  it now gives the write's reply the target's new connection ID: the store is
  read again after the learn of the frame that the write's pass 2 waits for.
  `cip_learn_race` runs at both target lengths and every offset, with the
  client on either side, in the design's bench (`test=cip`), and fails on
  release 1.1's RTL.
- A review of the first form of the fix found that it let a second blocked
  write take the first one's block registers (R12-1 in
  `doc/design_review.rst`); `block_pair` shows it and passes on the release.
- Two replies of one output leave in the order of their requests, since a
  direction takes its passes in order; the interface now says so, and the
  reference model holds a direction's later frames behind a waiting blocked
  request (R12-10). `block_pair_other`, which failed on the model's earlier
  order, passes, and its cases run in `test=cip`.
- The ECO: 36 gates and 9 hold buffers added, 4 gates removed, none resized or
  moved, 176 nets routed again (the sign-off's `frozen` figures). The
  sign-off's `equiv` proves the ECO netlist equal to the resynthesized RTL,
  and `rtl` to the RTL.
- One `make signoff` from an empty build folder on one commit (63e5de0)
  builds release 1.1, the ECO and the views, signs off both levels under the
  release bars and passes every own check (run 65).

Closed in the closure of the layout (records in `runs/closure.rst` and
`runs/release_1.1.rst`):

- The die is solved for 1.5:1 with its margins, and `make check-outline`
  measures both floorplans against 52% and the aspect.
- The top's `rtl` check proves every register, with nothing listed as retimed,
  after the hold buffers' descriptor arrays became registers per entry.
- Both unit benches pass and run in `make` and CI. The partition bench found a
  race between a target's new connection ID and a blocked connected write,
  fixed in the policy and the connection store and now raced in the top's cip
  run. `mbist_done` now waits for the rerun of the clear.
- The session store's unused gap output, acknowledgment outputs and
  close-only pass 2 are removed.
- The four-state run makes every flop, SRAM word and output of the partition
  unknown while the domain is off, on the final netlists.
- BIST reports a stuck bit planted in each of the 13 memories, with the domain
  on and off (extra bench runs).
- The layout tool's own commands stand in `tools/hooks`, the off mode finds
  the switched clock gate by its instance, and a last stage times every mode
  at both corners and repairs what remains.
- Global routing: both levels start detailed routing with no gcell over the
  adjusted capacity. The table channel's congestion went with a 220 um channel
  and a 420 um passage; the last few gcells, all under the partition's Metal5
  straps, went with a Metal3 adjustment of 0.30 and a full route after timing
  repair (runs 31 to 43). The stage now fails on any such gcell.
- The session and connection stores' read registers stand beside their data
  outputs. The tx session store's had been placed up to 1.8 mm away, and
  sign-off read that wire 0.2 ns slower than the hand-off views did, which
  failed `make views-readback`. The views now read back within 0.025 ns of sign-off in every mode.
- The partition's outputs reach their clamps with no buffer between, so the
  clamps draw 0.17 uA in all while VDD_SW is off.

Open and listed:

- The kit's extra DRC rules on the top (`make drc-extra-enforcer`) fail in
  one rule, `metal1_pin_Offgrid`, with 6,656 markers on release 1.2's layout
  (9,480 s, run 62, with the sign-off command's version 1.6d, the one on this
  machine; every other rule of the extra deck passes), as on release 1.0's.
  Every marker is a vertex of the kit's cell `RM_IHPSG13_1P_BLDRV`, drawn 1 nm
  off the 5 nm grid, inside the 11 SRAM macros that the partition's GDS holds.
  The kit's own DRC runner flags the same vertices on each macro alone (512 on
  `RM_IHPSG13_1P_512x32_c2_bm_bist`, 1,024 on
  `RM_IHPSG13_1P_512x64_c2_bm_bist`). The sign-off command takes the kit's
  macros as black boxes, but at the top it checks inside those nested in the
  partition, so the item stands in `signoff/pending` as a `tool:` row of that
  run (named `enforcer-extra`), and `make grid-check` stands in for the rule.
  The partition's own run with the extra rules passed on release 1.1's layout
  (4,475 s) and was not run again on the ECO's.
- Decision latency behind a waiting blocked write (R12-11 in
  `doc/design_review.rst`): a direction takes its passes in order, so a
  forwarded frame whose pass 1 comes while a blocked request of its direction
  waits for the other direction's frame leaves only after that frame has
  ended. `+test=block_pair_read` (a connected read behind a write that waits
  for a 1,000-byte target frame) measures 234 cycles against the limit of 10.
  Release 1.1's RTL gives the same figure. Not fixed: the fix moves the
  write's own record update to its close and changes the session store's
  issue, which needs its own review and ECO. The run stays in CI as a listed
  miss (`make bench-open`, `.ci/known_misses`).
- Review findings left open or untested (doc/design_review.rst): which
  dropped target frames learn an ID is stated by neither the interface nor the
  model in one rule (R12-9); no run resets the partition during a learn
  (R12-5) or has both ports 44818 (R12-8); the bench does not report the
  largest read delay after the commit point (R12-6).
- At the top, the sign-off's `frozen` compares ports, netlist and clock tree
  with release 1.1's netlist. It refuses a start layout that equals the final
  one ("frozen.start is the final layout itself"), which the unchanged top's
  DEF is, so placement and base layers are not judged by it: `make
  frozen-layout-enforcer` runs `frozen` with them on a copy of the
  configuration named `enforcer-frozen`, which stays open in
  `signoff/pending` as a `tool:` row, and `make top-unchanged` finds the DEF
  equal to release 1.1's byte for byte and stands in.
- The ECO's netlist change is found by simulation, 65,536 random patterns
  wide, so a rare function could be taken for another; the sign-off's `equiv`
  proves the result. A change that alters an enable of many registers (such as
  a frame's close) gives a large ECO, since the change is rebuilt in front of
  each register (run 54).
- The rebuilt release 1.1 is compared with the release's build by checksum of
  its DEF, netlist and parasitics; no sign-off run was made on it alone.
- `runs/signoff.csv` holds the partition's figures recorded on the ECO's layout
  and the top's and coverage figures of release 1.1; the release run's
  `record` check found them all within its bars.
- The memory-fault and four further mutant runs need hooks in the kit's SRAM
  models, so they stand as an extra bench, which the release bars do not
  count. By the design's bench alone the top kills 86.7% / 80% of its
  mutants in release 1.2's run (90% / 95% at release 1.1; the mutants are
  drawn anew from each RTL). Every survivor of both levels is among those that
  `runs/closure.rst` gives with a reason or that the extra bench catches
  (`runs/release_1.2.rst`).
- The table ways' read registers are left to the placer in the table channel,
  up to 0.9 mm from their pins; their read paths have 0.396 ns of slack at
  sign-off (the partition's worst).
- The slow and fast parasitics of the hand-off scale the typical extraction,
  as the sign-off does. No scan patterns or capture-mode constraints are
  delivered.
- Cells exceed the plan's estimate (42,834 and 25,438 logic cells against
  19,000 and 12,000) within the size bars, and the design has 13 SRAMs against
  the 12 of the statement of work (doc/plan.rst).
- A reply lost beyond the block is not sent again (a limitation in the
  specification).

## Use

    make            # synthesis to GDS of both levels, views, pictures, own checks
    make signoff    # the above, then one whole sign-off run a level and every own check
    make full-flow  # both levels from the RTL to GDS without the ECO, for comparison
    make views      # the hand-off folder build/handoff with its manifest
    make drc-extra-inspect drc-extra-enforcer   # the kit's extra DRC rules, 1.2 and 2.6 hours
    make frozen-layout-enforcer   # the top's frozen check with placement and base layers (open, tool: row)
    make grid-check # every shape and placement of both levels' GDS on the 5 nm grid
    make images     # the README's pictures from the routed layouts
    bash .ci/run    # the CI test command

`make` builds the partition as a functional ECO on release 1.1 (`LAYOUT_FLOW=eco`, the default),
and needs the repository's history, from which it rebuilds release 1.1 in
`build/start/src`; `LAYOUT_FLOW=full` builds both levels from the RTL.
The `signoff` command is the project's sign-off tool and must be installed.
Synthesis, layout, simulation and equivalence run through `tools/`; its
README gives the tools, versions and which tool runs each step. The build
folder is `build/`; a link to a folder outside the checkout serves as well.

CI (`.ci/run`) synthesizes both levels, places the partition and the top (the
top against views of the placed partition), runs the unit benches, the
floorplan and outline checks with their bad cases, the early sign-off of both
levels, equivalence of both placed netlists, and the bench with coverage and
mutants on both levels, and the bench's open runs; the two bench steps run
beside the others. `.ci/known_misses` lists one miss, `bench-open`
(`block_pair_read`, above). In a clean clone of commit 63e5de0 with an empty
HOME, `bash .ci/run` passed 10 steps and failed the listed one, exit status 0,
in 32 minutes, beside the release run on the same machine (run 66). CI builds neither
release 1.1 nor the ECO; `make full-flow` builds both levels from the RTL for
comparison.

## Documents

`doc/interface.rst` (ports, registers, behaviour), `doc/plan.rst`
(specification, floorplan and clocking), `doc/integration.rst` (what the chip
team receives), `doc/design_review.rst`, `doc/model.rst` (model check), and the
run records in `runs/`.

Pictures of the floorplan and routed views of both levels are in `doc/images/`
(`make images`).
