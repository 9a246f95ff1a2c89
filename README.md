# Modbus/TCP and EtherNet/IP enforcement engine

The enforcement engine of a four-port industrial firewall on IHP SG13G2 at
125 MHz. It holds every frame between the port MACs and the switch core,
inspects Modbus/TCP and EtherNet/IP headers when the rule engine's tag asks for
it, tracks TCP numbers and outstanding requests per session, and drops
forbidden writes with an exception reply. The inspection logic (`inspect`) is a
hardened partition on the switched rail VDD_SW, and the always-on top level
(`enforcer`) forwards frames unchanged while that rail is off.

![top level, floorplan view: the partition inspect across the north, the hold buffers' SRAMs at the south corners, cells and pins](doc/images/enforcer.png)

**Release 1.1 is commit 5719343.** In a clean checkout with an empty build
folder, `make signoff SIGNOFF_ARGS="--record -j 12"` on commit 1117b43 gave
`SIGNOFF PASS inspect` (28 passed) and `SIGNOFF PASS enforcer` (30 passed,
`levels` and `goals` included), and every own check passed, exit status 0
(`runs/release_1.1.rst`). Commit 5719343 adds only the figures that run
recorded and the plan's text. On it, in the same checkout, `make signoff
SIGNOFF_ARGS="--release -j 12"` gave `SIGNOFF PASS inspect` (29 passed) and
`SIGNOFF PASS enforcer` (31 passed) under the release bars, with `lock` and
`record` passing, and every own check passed again, exit status 0.
The whole runs' names have no row in `signoff/pending`. The one row there
belongs to the run of the kit's extra DRC rules on the top, where the sign-off
command checks inside the kit's SRAM macros nested in the partition (below).

Release 1.0 (commit b677dc2, `runs/release_1.0.rst`) is superseded: its
partition started detailed routing with 8 gcell edges one track over the
global router's adjusted capacity, and its record counted the first route's 4.

## Targets and results

Figures come from the run of commit 1117b43 from an empty build folder: the
whole sign-off runs of both levels, their figures in `runs/signoff.csv`, and
the own checks of the same `make signoff`.

| Target | Limit | Result | Run |
|---|---|---|---|
| clk / axil_clk, every mode | 8.0 / 16.0 ns, slow corner | setup slack +0.396 ns (inspect), +0.576 ns (enforcer) | whole sign-off runs, both levels |
| scan shift | 25 MHz (40 ns) | setup slack +32.396 ns (inspect), +2.936 ns (enforcer); 8 chains shift their stitched lengths | sign-off runs; `make scan-shift` |
| hold | fast corner | +0.142 ns (inspect), +0.143 ns (enforcer) | sign-off runs |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in the constraints of every mode, judged by the sign-off's sdc check | sign-off runs |
| port budgets | mac 3.0, core 3.6, vd 4.4, axil 7.0 ns | met in every mode and corner | sign-off slack check, top |
| flat timing across both levels | no negative slack | worst setup +0.415 ns (on and mbist, slow), worst hold +0.132 ns (on, fast) | `make flat-timing` |
| insertion delay / skew, clk | 3.0 / 0.6 ns | 1.967 / 0.417 ns (always-on 1.967 / 0.284, switched 1.857 / 0.306), slow corner | `make clock-tree` |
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
| decision latency | at most 10 cycles | 6 in the workload, 10 at most (tcp run) | bench, every run |
| cells | inspect 38,000, top 24,000 (1.5 times allowed) | 42,390 and 25,438 logic cells | sign-off size check |
| SRAMs | 12 in the statement of work | 13: 8 table ways, the connection store and 2 session stores in the partition, 2 hold buffers at the top | doc/plan.rst |
| DRC, LVS | no marker | pass at both levels with the kit's main rules; the kit's extra rules pass on the partition, the top: see Open | sign-off runs, `make drc-extra-inspect drc-extra-enforcer` |
| drawing grid | 5 nm | every own shape and placement of both levels' GDS on the grid | `make grid-check` |
| antennas across the partition's edge | ratio within the kit's limits | no marker in the top's GDS from a stricter form of the kit's antenna deck, in which a diode protects a gate only where the layer checked already joins them | run 45 in `runs/runs.rst` |
| four-state acceptance | no always-on output unknown after reset | pass, with every flop, SRAM word and output of the partition unknown while off | `make xsim` |
| clamps while VDD_SW is off | reported | 0.17 uA for all 234 at the slow corner | `make clamp-off` |
| coverage, lines / branches | 90% | 96.1% / 95.7% (partition run), 96.3% / 95.9% (top run), design bench alone | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | partition 93.3% / 85%, top 90% / 95% by the design's bench alone | sign-off mutants |

## Closed and open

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
  one rule, `metal1_pin_Offgrid`: 6,656 markers on the layout of release 1.0.
  The run on this layout (run 46 in `runs/runs.rst`, about 2.6 hours) had not
  finished when this README was written. Every marker is a vertex of the
  kit's cell `RM_IHPSG13_1P_BLDRV`, drawn 1 nm off the 5 nm grid, inside the
  11 SRAM macros that the partition's GDS holds. The kit's own DRC runner flags
  the same vertices on each macro alone (512 on
  `RM_IHPSG13_1P_512x32_c2_bm_bist`, 1,024 on
  `RM_IHPSG13_1P_512x64_c2_bm_bist`). The sign-off command takes the kit's
  macros as black boxes, but at the top it checks inside those nested in the
  partition, so the item stands in `signoff/pending` as a `tool:` row of that
  run (named `enforcer-extra`), and `make grid-check` stands in for the rule.
  The partition's own run with the extra rules passes on this layout (run 47,
  4,475 s), with the kit's SRAMs as black boxes.
- A target frame that starts before a blocked connected write and closes after
  it still leaves the reply with the older connection ID
  (`+test=cip_learn_race +target_bytes=44` fails; not in the bench's runs).
- The memory-fault and four further mutant runs need hooks in the kit's SRAM
  models, so they stand as an extra bench, which the release bars do not
  count. By the design's bench alone the top kills 90% / 95% of its mutants.
  Survivors and their reasons are in `runs/closure.rst`.
- The table ways' read registers are left to the placer in the table channel,
  up to 0.9 mm from their pins; their read paths have 0.396 ns of slack at
  sign-off (the partition's worst).
- The slow and fast parasitics of the hand-off scale the typical extraction,
  as the sign-off does. No scan patterns or capture-mode constraints are
  delivered.
- Cells exceed the plan's estimate (42,390 and 25,438 logic cells against
  19,000 and 12,000) within the size bars, and the design has 13 SRAMs against
  the 12 of the statement of work (doc/plan.rst).
- A reply lost beyond the block is not sent again (a limitation in the
  specification).

## Use

    make            # synthesis to GDS of both levels, views, pictures, own checks
    make signoff    # the above, then one whole sign-off run a level and every own check
    make views      # the hand-off folder build/handoff with its manifest
    make drc-extra-inspect drc-extra-enforcer   # the kit's extra DRC rules, about 1.5 hours a level
    make grid-check # every shape and placement of both levels' GDS on the 5 nm grid
    make images     # the README's pictures from the routed layouts
    bash .ci/run    # the CI test command

The `signoff` command is the project's sign-off tool and must be installed.
Synthesis, layout, simulation and equivalence run through `tools/`; its
README gives the tools, versions and which tool runs each step. The build
folder is `build/`; a link to a folder outside the checkout serves as well.

CI (`.ci/run`) synthesizes both levels, places the partition and the top (the
top against views of the placed partition), runs the unit benches, the
floorplan and outline checks with their bad cases, the early sign-off of both
levels, equivalence of both placed netlists, and the bench with coverage and
mutants on both levels; the two bench steps run beside the others. `.ci/known_misses` lists no miss.
In a clean clone of commit 9e958f8 with an empty HOME, `bash .ci/run` passed all
10 steps in 23 minutes, beside other runs on the same machine.

## Documents

`doc/interface.rst` (ports, registers, behaviour), `doc/plan.rst`
(specification, floorplan and clocking), `doc/integration.rst` (what the chip
team receives), `doc/design_review.rst`, `doc/model.rst` (model check), and the
run records in `runs/`.

Pictures of the floorplan and routed views of both levels are in `doc/images/`
(`make images`).
