# Modbus/TCP and EtherNet/IP enforcement engine

The enforcement engine of a four-port industrial firewall on IHP SG13G2 at
125 MHz. It holds every frame between the port MACs and the switch core,
inspects Modbus/TCP and EtherNet/IP headers when the rule engine's tag asks for
it, tracks TCP numbers and outstanding requests per session, and drops
forbidden writes with an exception reply. The inspection logic (`inspect`) is a
hardened partition on the switched rail VDD_SW, and the always-on top level
(`enforcer`) forwards frames unchanged while that rail is off.

![top level, floorplan view: the partition inspect across the north, the hold buffers' SRAMs at the south corners, cells and pins](doc/images/enforcer.png)

**Release 1.0 is commit b677dc2, and it is signed off.** In a clean checkout
whose build folder the same target had filled from empty on commit a24fdd3
(which differs only in the testbench), `make signoff SIGNOFF_ARGS="--release -j 12"` on b677dc2 gave
`SIGNOFF PASS inspect` and `SIGNOFF PASS enforcer` under the release bars, with
`signoff/pending` empty, and every own check passed in the same run
(`runs/release_1.0.rst`). The kit's extra DRC rules, which the release bar
leaves out above 10,000 cells, passed on the partition and failed on the top
in one rule, inside the kit's SRAM macros (below).

## Targets and results

Figures come from the release run of commit b677dc2 (layout of commit a24fdd3,
which b677dc2 keeps): the whole sign-off runs of both levels with the release
bars, their recorded figures in `runs/signoff.csv`, and the own checks of the
same run.

| Target | Limit | Result | Run |
|---|---|---|---|
| clk / axil_clk, every mode | 8.0 / 16.0 ns, slow corner | setup slack +0.187 ns (inspect), +0.469 ns (enforcer) | whole sign-off runs, both levels |
| scan shift | 25 MHz (40 ns) | setup slack +32.187 ns (inspect), +3.008 ns (enforcer); 8 chains shift their stitched lengths | sign-off runs; `make scan-shift` |
| hold | fast corner | +0.141 ns (inspect), +0.143 ns (enforcer) | sign-off runs |
| uncertainty | 0.25 ns setup, 0.05 ns hold | in the constraints of every mode, judged by the sign-off's sdc check | sign-off runs |
| port budgets | mac 3.0, core 3.6, vd 4.4, axil 7.0 ns | met in every mode and corner | sign-off slack check, top |
| flat timing across both levels | no negative slack | worst setup +0.289 ns, worst hold +0.136 ns (on, fast) | `make flat-timing` |
| insertion delay / skew, clk | 3.0 / 0.6 ns | 1.980 / 0.400 ns (always-on 1.980 / 0.254, switched 1.936 / 0.355), slow corner | `make clock-tree` |
| insertion delay / skew, axil_clk | 3.0 / 0.6 ns | 1.704 / 0.018 ns, slow corner | `make clock-tree` |
| outline | 1.5:1, 52% starting utilization | die 2,903.04 x 1,935.36 um (5.618 mm2), 1.5000:1, 52.01% (top), 52.05% (partition) | `make check-outline` |
| routed utilization | reported | 56.8% of the core | `make flat-utilization` |
| routing layers | Metal1 to TopMetal1, TopMetal2 left to the chip | pass | sign-off routing check |
| static IR drop, levels added | 2% at 1.25 x peak power | 0.858% on VSS at peak (0.346% partition, 0.512% top), 1.07% at 1.25 x | sign-off ir checks |
| power, peak workload | reported | 76.9 mW partition, 127.1 mW block, typical corner | sign-off power checks |
| modes | on, off, shift, mbist | each timed at the slow and fast corner | sign-off runs, `make flat-timing` |
| rx frames per kcycle | at least 47.6 | 58.82 | bench test=workload |
| table inserts / matches per kcycle | at least 62.5 | 62.50 / 62.50 | bench test=table_rate |
| decision latency | at most 10 cycles | 6 in the workload, 10 at most (tcp run) | bench, every run |
| cells | inspect 38,000, top 24,000 (1.5 times allowed) | 42,390 and 25,438 logic cells | sign-off size check |
| SRAMs | 12 in the statement of work | 13: 8 table ways, the connection store and 2 session stores in the partition, 2 hold buffers at the top | doc/plan.rst |
| DRC, LVS | no marker | pass at both levels with the kit's main rules; extra rules pass on the partition, fail on the top inside the partition's SRAM macros (Open) | sign-off runs, `make drc-extra-inspect` |
| four-state acceptance | no always-on output unknown after reset | pass, with every flop, SRAM word and output of the partition unknown while off | `make xsim` |
| coverage, lines / branches | 90% | 96.0% / 95.6% (partition run), 96.3% / 95.8% (top run), design bench alone | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | partition 96.7% / 85%, top 86.7% / 80% by the design's bench alone | sign-off mutants |

## Closed and open

Closed in the closure of the layout (records in `runs/closure.rst`):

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
  the switched clock gate by its instance, the table channel's congestion is
  gone, and a last stage times every mode at both corners and repairs what
  remains.
- The partition's outputs reach their clamps with no buffer between, so the
  clamps draw 0.16 uA in all while VDD_SW is off.

Open and listed:

- The kit's extra DRC rules on the top (`make drc-extra-enforcer`, 9,516 s)
  failed in one rule: 6,656 markers of `metal1_pin_Offgrid` (all features on a
  5 nm grid). They lie in clusters of about 144 at the positions of the 11 SRAM
  macros inside the partition, so they come from the kit's macro layouts. The
  partition's own run takes those macros as black boxes and passed; the top's
  run black-boxes only its own two macros and reads the partition's GDS whole.
  Not resolved.
- A target frame that starts before a blocked connected write and closes after
  it still leaves the reply with the older connection ID
  (`+test=cip_learn_race +target_bytes=44` fails; not in the bench's runs).
- The partition's global route left 4 tracks over the adjusted capacity on 4
  gcell edges (none over the real capacity) before detailed routing, which
  ended with no marker.
- The memory-fault and four further mutant runs need hooks in the kit's SRAM
  models, so they stand as an extra bench, which the release bars do not
  count. By the design's bench alone the top kills 86.7% / 80% of its mutants.
  Survivors and their reasons are in `runs/closure.rst`.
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
mutants on both levels. `.ci/known_misses` lists no miss. CI was not run on the release commit itself.

## Documents

`doc/interface.rst` (ports, registers, behaviour), `doc/plan.rst`
(specification, floorplan and clocking), `doc/integration.rst` (what the chip
team receives), `doc/design_review.rst`, `doc/model.rst` (model check), and the
run records in `runs/`.

Pictures of the floorplan and routed views of both levels are in `doc/images/`
(`make images`).
