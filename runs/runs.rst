Layout runs
===========

Each row is one run of the flow, with eight ways, on the RTL of the day (runs 3
to 15 and 21 to 26) or of the commit named. Stage is the last stage that the
run reached. Slack and hold are the flow's own figures at the
stage reached (slow corner for setup, slow and fast for hold), unless the row
says sign-off. Overflow is the global router's total against its adjusted
capacity, and DRC the detailed router's markers. Area is the cell and macro
area over the level's core. The records of the runs that decided something are
``layout_first.rst``, ``closure.rst``, ``release_1.0.rst``, ``release_1.1.rst``,
``release_1.2.rst``, ``release_1.3.rst``, ``release_1.4.rst`` and ``release_1.5.rst``. From run 52 on, slack and hold are those of the final
stage's report (the on mode's constraints with ``scan_en`` free), unless the row
says sign-off.

.. list-table::
   :header-rows: 1
   :widths: 5 9 11 20 9 8 8 8 6 12

   * - Run
     - Level
     - Stage
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - 3
     - inspect
     - global route
     - first tree and global route, south row with 20 um gaps
     - -0.27
     - -0.59
     - 0.06
     - 2766
     - not run
     - 2.040, 54%
   * - 4
     - inspect
     - global route
     - south row with 60 um gaps
     - 0.00
     - 0.00
     - 0.01
     - 4222
     - not run
     - 2.049, 55%
   * - 5
     - inspect
     - detailed route
     - south row in two halves, 300 um passage
     - 0.00 (+0.33)
     - 0.00
     - 0.07
     - 256
     - 18
     - 2.046, 54%
   * - 6
     - inspect
     - detailed route
     - pins clear of the Metal4 straps
     - 0.00 (+0.34)
     - 0.00
     - 0.03
     - 359
     - 0
     - 2.039, 54%
   * - 8
     - inspect
     - detailed route
     - every partition pin on Metal2
     - -0.08
     - -0.10
     - 0.03
     - 447
     - 0
     - 2.056, 55%
   * - 9
     - inspect
     - sign-off
     - setup margin 0.3 ns at global route
     - +0.34, sign-off +0.069
     - 0.00
     - 0.02, sign-off 0.019
     - 447
     - 0
     - 2.056, 55%
   * - 12
     - inspect
     - sign-off
     - sign-off aim, port buffers, repair on extracted wires
     - +0.17, sign-off +0.295
     - 0.00
     - 0.11, sign-off 0.125
     - 447
     - 0
     - 2.099, 56%
   * - 15
     - inspect
     - detailed route
     - aim with the quiet-stage factor, scan outputs buffered
     - +0.15
     - 0.00
     - 0.12
     - 430
     - 0
     - 2.110, 56%
   * - 16
     - inspect
     - detailed route, stopped
     - partition units reworked to the specification (b0cb949)
     - -0.37 at global route
     - -10.17
     - 0.08
     - not read
     - stopped
     - 2.107, 56%
   * - 17
     - inspect
     - detailed route
     - read registers without enable, table issue from its queue (62ad5a8)
     - -0.01
     - -0.11
     - 0.08
     - not read
     - 0
     - 2.119, 57%
   * - 18
     - inspect
     - detailed route
     - connection store's read register as well (7170a77)
     - +0.13
     - 0.00
     - 0.12
     - 3535
     - 0
     - 2.109, 57%
   * - 19
     - inspect
     - sign-off
     - bench passing (044de9e)
     - +0.13, sign-off +0.249
     - 0.00
     - 0.11, sign-off 0.132
     - 4549
     - 0
     - 2.100, 56%
   * - 20
     - inspect
     - sign-off
     - write buffer and pass-2 bypass in the session store (322d7f6), frozen RTL
     - +0.12, sign-off +0.447
     - 0.00
     - 0.12, sign-off 0.124
     - 5241
     - 0
     - 2.140, 57%
   * - 7
     - enforcer
     - detailed route, stopped
     - first top level, partition pins on Metal2 and Metal4
     - 0.00 (+0.09 at global route)
     - 0.00
     - 0.10
     - 2
     - stopped, 78 pins without access
     - 4.652, 86%
   * - 9
     - enforcer
     - detailed route
     - partition pins on Metal2 alone
     - +0.49
     - 0.00
     - 0.09
     - 5
     - 409
     - 4.655, 86%
   * - 11
     - enforcer
     - detailed route
     - abstract with grown shapes, layers closed over the partition
     - +0.60
     - 0.00
     - 0.06
     - 4
     - 0
     - 4.649, 86%
   * - 14
     - enforcer
     - sign-off
     - sign-off aim on ports as given
     - -0.62, sign-off +0.597
     - -69.8
     - 0.12, sign-off 0.138
     - 5
     - 0
     - 4.696, 87%
   * - 15
     - enforcer
     - detailed route
     - aim with the quiet-stage factor, scan outputs buffered
     - +0.08
     - 0.00
     - 0.11
     - 5
     - 0
     - 4.682, 87%
   * - 19
     - enforcer
     - detailed route
     - bench passing (044de9e)
     - +0.15
     - 0.00
     - 0.12
     - 0
     - 0
     - 4.676, 87%
   * - 20
     - enforcer
     - sign-off
     - frozen RTL (322d7f6)
     - +0.13, sign-off +0.417
     - 0.00
     - 0.12, sign-off 0.136
     - 4
     - 0
     - 4.704, 87%
   * - 21
     - inspect
     - global route
     - die solved for 1.5:1, 2,903 x 1,935 um; channel 120 um, passage 300 um (RTL of 322d7f6)
     - +0.08
     - 0.00
     - 0.09
     - 3980
     - not run
     - 2.047, 54% at placement
   * - 22
     - inspect
     - global route
     - channel 180 um
     - +0.24
     - 0.00
     - 0.10
     - 700
     - not run
     - 2.044, 54% at placement
   * - 23
     - inspect
     - global route
     - channel 220 um, passage 420 um; channel 200 um, passage 400 um in a second run
     - +0.18; +0.24
     - 0.00
     - 0.10
     - 93; 112
     - not run
     - not read
   * - 24
     - inspect
     - global route
     - RTL of the closure fixes, Metal3 adjustment 0.4; 220/420 um against 200/400 um
     - +0.23 against +0.08
     - 0.00
     - 0.10
     - 4 (8 after repair) against 2 (15)
     - not run
     - 2.129, 56%
   * - 25
     - inspect
     - detailed route
     - run 24 at 220/420 um to GDS; last stage found nothing to repair in on, shift and mbist
     - +0.14
     - 0.00
     - 0.11
     - 4
     - 0
     - 2.143, 57%
   * - 26
     - enforcer
     - detailed route
     - new outline on run 25; clamp inputs kept free of buffers; last stage repaired shift hold (-0.009 ns) and mbist setup (-0.060 ns)
     - +0.25
     - 0.00
     - 0.12
     - 0
     - 0
     - 4.715, 87%
   * - 27
     - inspect
     - sign-off
     - clean checkout of a24fdd3 (clamp buffers taken out), empty build folder
     - +0.187 sign-off
     - 0.00
     - 0.141 sign-off
     - 4
     - 0
     - 2.143, 57%
   * - 28
     - enforcer
     - sign-off
     - same run; the whole sign-off run failed only in gatesim (no latency sample in one backpressure run of the synthesized netlist)
     - +0.469 sign-off
     - 0.00
     - 0.143 sign-off
     - 0
     - 0
     - 4.702, 87%
   * - 29
     - inspect
     - sign-off
     - release run of b677dc2 on the layout of run 27, release bars: SIGNOFF PASS
     - +0.187 sign-off
     - 0.00
     - 0.141 sign-off
     - 4
     - 0
     - 2.143, 57%
   * - 30
     - enforcer
     - sign-off
     - same release run: SIGNOFF PASS, every own check passed
     - +0.469 sign-off
     - 0.00
     - 0.143 sign-off
     - 0
     - 0
     - 4.702, 87%
   * - 31
     - inspect
     - global route
     - run 27's tree; Metal3 adjustment 0.35 instead of 0.40
     - +0.23
     - 0.00
     - 0.10
     - 2 (4 after repair)
     -
     - 2.143, 57%
   * - 32
     - inspect
     - global route
     - run 27's tree; Metal3 0.30
     - +0.23
     - 0.00
     - 0.10
     - 1 (3 after repair)
     -
     - 2.143, 57%
   * - 33
     - inspect
     - global route
     - routability-driven placement, with the route adjustments set for the placer; worse, dropped
     - +0.29
     - 0.00
     - 0.10
     - 33 (49 after repair)
     -
     -
   * - 34
     - inspect
     - global route
     - one site of padding each side of every cell (Metal3 0.30 and 0.40); the cells spread into the channels, worse, stopped
     - -0.08 to +0.07
     -
     -
     - 29 to 33 (first route)
     -
     -
   * - 35
     - inspect
     - global route
     - run 27's tree; Metal3 0.30, every net routed again after the repair
     - -0.07
     - 0.15
     - 0.07
     - 0
     -
     - 2.143, 57%
   * - 36
     - inspect
     - detailed route
     - as run 35, then timed and repaired again on those routes (sizes only) and an incremental route: adopted
     - +0.21 (global route)
     - 0.00
     - 0.10
     - 0
     - 0
     - 2.14, 57%
   * - 37
     - inspect
     - final
     - make on commit 1d6368a: run 36's flow through ECO (nothing to repair in any mode) and GDS
     - +0.11
     - 0.00
     - 0.10
     - 0
     - 0
     - 2.137, 57%
   * - 38
     - enforcer
     - final
     - same make, on run 37's views; ECO repaired shift-mode hold (-0.018 to +0.114 ns)
     - +0.14
     - 0.00
     - 0.11
     - 0
     - 0
     - 4.718, 87%
   * - 39
     - inspect
     - sign-off
     - record run of commit 6fcc56f (layout of run 37) in a clean checkout, empty build folder: SIGNOFF PASS; worst path the tx session store's read over a 323 fF wire to a register 1.3 mm away; the views read back 0.202 ns better than sign-off, so make signoff failed that own check
     - +0.020 sign-off
     - 0.00
     - 0.127 sign-off
     - 0
     - 0
     - 2.137, 57%
   * - 40
     - enforcer
     - sign-off
     - same run, on run 38's layout: SIGNOFF PASS, levels and goals included
     - +0.519 sign-off
     - 0.00
     - 0.138 sign-off
     - 0
     - 0
     - 4.718, 87%
   * - 41
     - inspect
     - global route
     - read registers of all 11 SRAMs placed beside their data outputs: the channel's edges crowded, 4 over after the last route (0.8% of the die over what detailed routing can fill); the stage failed, dropped
     - +0.05 (global route)
     - 0.00
     - 0.10
     - 4
     -
     -
   * - 42
     - inspect
     - final
     - read registers of the session and connection stores only; last route a full one: adopted (commit 1117b43), ECO finds nothing to repair; registers within 42 um of their outputs
     - +0.13
     - 0.00
     - 0.11
     - 0
     - 0
     - 2.156, 57%
   * - 43
     - enforcer
     - final
     - same make, on run 42's views; ECO repaired mbist setup (-0.284 to +0.272 ns) and shift hold (-0.020 to +0.125 ns)
     - +0.20
     - 0.00
     - 0.13
     - 0
     - 0
     - 4.707, 87%
   * - 44
     - inspect
     - extra DRC
     - the kit's extra rules on the partition's GDS of commit 6fcc56f (drc alone, the kit's SRAMs as black boxes): pass, 5,083 s
     -
     -
     -
     -
     - 0
     -
   * - 45
     - enforcer
     - antenna
     - a stricter form of the kit's antenna deck (a diode protects a gate only where the layer checked already joins them) on the top's GDS of 6fcc56f and of 1117b43: no marker in 32 rules, 75 and 73 minutes
     -
     -
     -
     -
     - 0
     -
   * - 46
     - enforcer
     - extra DRC
     - the kit's extra rules on the top's GDS of 1117b43, started at 08:16 (a first start at 06:45 was stopped at 07:59 with the processes of another run); not finished when this record was written
     -
     -
     -
     -
     -
     -
   * - 47
     - inspect
     - extra DRC
     - the kit's extra rules on the partition's GDS of 1117b43, started at 08:16 (first start stopped likewise): pass, 4,475 s, the kit's SRAMs as black boxes
     -
     -
     -
     -
     - 0
     -
   * - 48
     - inspect
     - sign-off
     - record run of 1117b43 in a clean checkout, empty build folder (make signoff, --record): SIGNOFF PASS, 28 passed; worst path the way 7 read
     - +0.396 sign-off
     - 0.00
     - 0.142 sign-off
     - 0
     - 0
     - 2.156, 57%
   * - 49
     - enforcer
     - sign-off
     - same run: SIGNOFF PASS, 30 passed, levels and goals included; every own check passed, views read back within 0.025 ns
     - +0.576 sign-off
     - 0.00
     - 0.143 sign-off
     - 0
     - 0
     - 4.707, 87%
   * - 50
     - inspect
     - sign-off
     - release run of 5719343 on the build of run 48: SIGNOFF PASS, 29 passed, lock and record included
     - +0.396 sign-off
     - 0.00
     - 0.142 sign-off
     - 0
     - 0
     - 2.156, 57%
   * - 51
     - enforcer
     - sign-off
     - same release run: SIGNOFF PASS, 31 passed, levels, goals and record included; every own check passed
     - +0.576 sign-off
     - 0.00
     - 0.143 sign-off
     - 0
     - 0
     - 4.707, 87%
   * - 52
     - both
     - final
     - release 1.1 rebuilt from commit 5719343 by make (build/start), 6 min 36 s: DEF, netlist and parasitics of both levels byte for byte those of the 1.1 record build
     - +0.13
     - 0.00
     - 0.11
     - 0
     - 0
     - 2.156, 57%
   * - 53
     - inspect
     - final
     - functional ECO, RTL of 7ce993c (ID read after pass 2): 4 gates added, 4 removed; a reused net went over the fanout limit and the last repair, with every cell held, added 299 hold buffers; the change now counts every load it adds
     - +0.13
     - 0.00
     - 0.12
     - 0
     - 0
     - 2.156, 57%
   * - 54
     - inspect
     - final
     - functional ECO, RTL of d10b1aa (close held behind a busy block): 422 registers changed, 1,099 gates added and 895 removed, -5.15 ns after the change; with a cut at one function 805 and 666, and -0.32 ns after the repair; the close hold was given up for a read again after the waited-for frame's learn
     - -0.32
     - -16.9
     - 0.12
     - 0
     - 0
     - 2.158, 57%
   * - 55
     - inspect
     - change only
     - functional ECO, RTL of 6d1b54f, compare 256 patterns wide: no point changed, since the read again needs six conditions and a 9-bit match at once; 65,536 patterns find the 4 changed registers (36 gates added, 4 removed)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 56
     - inspect
     - detailed route
     - the same, the ECO's gates sized on placement parasitics before routing: 215 + 525 buffers on start nets, -0.77 ns; given up
     - -0.77
     - n/a
     - 0.11
     - 0
     - 0
     - n/a
   * - 57
     - inspect
     - final
     - the same, the gates placed by a few rounds at the middle of their pins; hold -0.03 ns on the ECO's paths, mended by 9 hold buffers on the ECO's own nets (307 when the repair could buffer start nets too); [frozen] passes: 45 cells added, 4 removed, 0 resized, 0 moved, 176 nets routed again
     - +0.13
     - 0.00
     - 0.11
     - 0
     - 0
     - 2.156, 57%
   * - 58
     - both
     - GDS
     - full flow from the RTL of 3f8e447 (make full-flow), for comparison: the partition's global route leaves 23 gcell edges over the adjusted capacity by 25 tracks, which the release flow stops at (run with ROUTE_CLEAR=0); 64,253 partition cells against the ECO's 65,492; top +0.34 ns
     - +0.34
     - 0.00
     - 0.11
     - 25
     - 0
     - 2.158, 57%
   * - 59
     - inspect
     - sign-off
     - record run of 483b315 from an empty build folder: every check passed but coverage, which a null frame in the bench's coverage build stopped (fixed in 0240ee0); its figures went into runs/signoff.csv; the top's run was stopped to free the machine
     - +0.396 sign-off
     - 0.00
     - 0.142 sign-off
     - 0
     - 0
     - 2.157, 57%
   * - 60
     - inspect
     - sign-off
     - release run of 6e87260 from an empty build folder (make signoff): SIGNOFF PASS, 30 passed, frozen (45 added, 4 removed, 0 moved, 176 nets), equiv, rtl, coverage, mutants, lock and record included
     - +0.396 sign-off
     - 0.00
     - 0.142 sign-off
     - 0
     - 0
     - 2.157, 57%
   * - 61
     - enforcer
     - sign-off
     - same build, after the top's netlist was made (88e3299): SIGNOFF PASS under the release bars, 32 passed, frozen, equiv, rtl, levels and record included; every own check passed after a5430b6, views read back within 0.025 ns
     - +0.576 sign-off
     - 0.00
     - 0.143 sign-off
     - 0
     - 0
     - 4.707, 87%
   * - 62
     - enforcer
     - extra DRC
     - make drc-extra-enforcer on release 1.2's layout, 9,480 s: 3 of 4 items pass; metal1_pin_Offgrid 6,656 markers in the kit's SRAM cells, the tool: row of signoff/pending
     - n/a
     - n/a
     - n/a
     - n/a
     - 6,656
     - n/a
   * - 63
     - both
     - sign-off
     - make signoff SIGNOFF_ARGS="--release -j 12" of commit 69e9b91 from an empty build folder in a clean clone, 83 min: release 1.1 rebuilt, the ECO, views, SIGNOFF PASS inspect (30 passed) and SIGNOFF PASS enforcer (32 passed), every own check passed, exit 0; frozen 45 added, 4 removed, 0 resized, 0 moved, 176 nets
     - +0.396 / +0.576 sign-off
     - 0.00
     - 0.142 / 0.143 sign-off
     - 0
     - 0
     - 2.157, 57%
   * - 64
     - enforcer
     - sign-off, frozen
     - make frozen-layout-enforcer on the build of run 65: frozen with placement and base layers against release 1.1's DEF stops with "frozen.start is the final layout itself" (the top's DEF is release 1.1's); open under its tool: row of signoff/pending, make top-unchanged stands in
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 65
     - both
     - sign-off
     - release run: make signoff SIGNOFF_ARGS="--release -j 12" of commit 63e5de0 from an empty build folder in a clean clone, 96 min: release 1.1 rebuilt, the ECO, views, SIGNOFF PASS inspect (30 passed) and SIGNOFF PASS enforcer (32 passed), every own check passed, exit 0; frozen 45 added, 4 removed, 0 resized, 0 moved, 176 nets; coverage 96.0/95.7% and 96.3/95.9%, mutants 90/85% and 86.7/80%
     - +0.396 / +0.576 sign-off
     - 0.00
     - 0.142 / 0.143 sign-off
     - 0
     - 0
     - 2.157, 57%
   * - 66
     - both
     - CI
     - bash .ci/run on commit 63e5de0 in a clean clone, empty HOME, 32 min beside run 65: 10 steps passed, the listed miss bench-open (block_pair_read) failed, exit 0
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

   * - 67
     - both
     - start
     - make of commit 63e5de0's own files in build/start/src (it rebuilds release 1.1 from 5719343 in its own build folder), pinned to eight threads, 6 min: the DEF, netlist and parasitics of both levels checksummed into flow/release_1.2.sha256; the ECO's own figures equal those release 1.2 records (36 gates added, 4 removed, 102 nets routed, hold -0.029 ns mended by 9 buffers) and the top's DEF equals release 1.1's
     - +0.13
     - 0.00
     - 0.11
     - 0
     - 0
     - 2.157, 57%
   * - 68
     - inspect
     - final
     - functional ECO of the first release 1.3 RTL (a refused block returns nxt) on run 67: 12 registers, 2 ties and 1,748 cells added, 1,351 removed; -8.97 ns before the repair, -0.42 ns (on) and -0.35 ns (mbist) after it, on the paths from the store's update stage through the rebuilt result logic to the write buffer; the form was dropped (design review, R13-1)
     - -0.41
     - n/a
     - 0.09
     - 0
     - 0
     - n/a
   * - 69
     - inspect
     - final
     - functional ECO of the RTL without the nxt return: 12 registers (each on the nearest clock leaf of its branch and spliced into a scan chain), 2 ties and 798 cells added, 513 removed, 278 pins reconnected; -4.51 ns before the repair, -0.064 ns after the on mode's round, +0.095 ns after the mbist round, which a second on round found clean; frozen (own --out): 1,409 added, 513 removed, 0 resized, 0 moved, 3,043 nets routed again
     - -0.05 (scan_en free)
     - -0.12
     - 0.10
     - 0
     - 0
     - n/a

   * - 70
     - inspect
     - sign-off
     - signoff run signoff/inspect.toml --record -j 10 on the build of 24f2801 (ECO of release 1.3 on release 1.2): SIGNOFF PASS, 29 passed; frozen 1,485 added, 586 removed, 0 resized, 0 moved, 3,294 nets; equiv passes; runs/signoff.csv written
     - +0.397 sign-off
     - 0.00
     - 0.142 sign-off
     - 0
     - 0
     - n/a
   * - 71
     - both
     - CI
     - bash .ci/run on 24f2801 in a clean clone, empty HOME, beside run 70: 10 steps passed, unit-benches failed on sess_store_tb (now a listed miss), exit 1
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 72
     - inspect
     - ECO, free round
     - the top's slack failed min_period at u_inspect/clk (-0.129 ns): the partition's slow view carries a minimum period of 8.129 ns from the flow's timing with scan_en free, where three of the ECO's paths missed (eco13_5, an o21ai_1 with no larger size, 2.0 ns into a 0.07 pF net). A repair round in that timing alone reached -0.051 ns, with high effort too; with eco13_5 buffered first, +0.046 ns, and the view's minimum period 7.950 ns (540c62f)
     - +0.046 (scan_en free)
     - 0.00
     - 0.093
     - 0
     - 0
     - n/a
   * - 73
     - enforcer
     - sign-off, slack only
     - signoff run signoff/enforcer.toml --only slack (own --out) on the views of run 72: 90 of 90 items pass, setup +0.576 ns, hold +0.143 ns
     - +0.576 sign-off
     - 0.00
     - 0.143 sign-off
     - n/a
     - n/a
     - n/a
   * - 74
     - both
     - own checks
     - make own-checks on the build of 540c62f: scan-shift (chains 4 to 7 of 2,457, 2,468, 2,458 and 2,456 flops shift their lengths), xsim, flat-timing (worst setup +0.415 ns, hold +0.132 ns), clock-tree (switched branch 9,867 sinks, 1.872 / 0.315 ns slow), flat-utilization, top-unchanged, eco-compare (0 of 21,914 points differ), frozen-except-check: all pass. The partition's whole run on the same build passed its first 19 checks and was stopped for the release run
     - +0.415 flat
     - 0.00
     - 0.132 flat
     - n/a
     - n/a
     - n/a
   * - 75
     - both
     - CI
     - bash .ci/run on 540c62f in a clean clone with an empty HOME, beside the release run: 11 steps passed, 0 failed (unit benches with sess_store_tb, the bench with coverage and mutants at both levels, block_pair_read inside test=cip), no listed miss, exit 0, 1,383 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 76
     - inspect
     - extra DRC
     - make drc-extra-inspect on the build of 540c62f (its DEF equal by checksum to the release run's): the kit's extra rules, drc 3 of 3 items passed, 2,514 s
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 77
     - both
     - release run
     - make signoff SIGNOFF_ARGS="--release -j 12" of 540c62f in a clean clone beside the specification's folder, empty build folder (a first try in a clone elsewhere read no lock and was stopped): release 1.2 rebuilt and matched by checksum in 6 minutes, the ECO as in run 72, SIGNOFF PASS inspect (30 passed), every own check passed, but SIGNOFF FAIL enforcer (31 passed): record found bench_conn_read_delay_max missing from runs/signoff.csv for the top; exit 2 after 3,641 s
     - +0.397 / +0.576 sign-off
     - 0.00
     - 0.142 / 0.143 sign-off
     - 0
     - 0
     - n/a
   * - 78
     - enforcer
     - sign-off, record
     - signoff run signoff/enforcer.toml --record -j 10 (own --out) on run 77's build: SIGNOFF PASS enforcer (31 passed), 18 figures written to runs/signoff.csv (adds bench_conn_read_delay_max 0, power 127.29 to 127.45 mW)
     - +0.576 sign-off
     - 0.00
     - 0.143 sign-off
     - n/a
     - 0
     - n/a
   * - 79
     - enforcer
     - frozen layout
     - make frozen-layout-enforcer tried again on release 1.3's top: the same stop ("frozen.start is the final layout itself"), the tool: row stays open
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 80
     - both
     - release run
     - make signoff SIGNOFF_ARGS="--release -j 12" of 590d124 in a clean clone beside the specification's folder, empty build folder: release 1.2 rebuilt and matched by checksum, the ECO and repair rounds as in run 72, SIGNOFF PASS inspect (30 passed), SIGNOFF PASS enforcer (32 passed), every own check passed, exit 0 in 3,856 s; frozen 1,511 added, 586 removed, 0 resized, 0 moved, 3,332 nets; power 76.87 / 127.45 mW
     - +0.397 / +0.576 sign-off
     - 0.00
     - 0.142 / 0.143 sign-off
     - 0
     - 0
     - n/a
   * - 81
     - both
     - CI
     - bash .ci/run on 590d124 in a clean clone with an empty HOME and no tool variables set, beside run 80: 11 steps passed, 0 failed, exit 0, 1,370 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 82
     - enforcer
     - extra DRC
     - make drc-extra-enforcer on release 1.3's top GDS (the tool: row enforcer-extra tried again), on the build of 540c62f, whose layouts run 80 repeats: drc open in one rule, metal1_pin_Offgrid, 6,656 markers, the same vertices of the kit's SRAM macros as on release 1.2's layout (run 62); every other rule passes; 5,581 s. The tool: row stays open
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 83
     - enforcer
     - antenna
     - the stricter form of the kit's antenna deck (as in run 45) on release 1.3's top GDS (run 80's build): 31 rule categories, no marker, 1,880 s
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 84
     - both
     - start
     - make build/start/built: release 1.3 rebuilt from commit 590d124's files by its own Makefile (which nests releases 1.2 and 1.1), pinned threads, about 10 minutes; all six checksums of flow/release_1.3.sha256 (both levels' DEF, netlist, parasitics) equal those of run 80's build
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 85
     - inspect
     - GDS
     - full flow on release 1.3's floorplan (read from its database: die, rows, pins, macros, keep-outs) with release 1.3's RTL and the ways' read registers left to the placer: the final global route leaves 58 gcell edges over the adjusted capacity by 76 tracks (run with the check bypassed to see the rest)
     - -0.134
     - n/a
     - 0.122
     - 76
     - 0
     - 2.166, 57%
   * - 86
     - inspect
     - global route
     - the eight ways' read registers at their data pins along the table channel (416 registers at their macros, from 160): worst setup after placement -4.64 to -1.41 ns; 286 edges over by 394 tracks
     - 0.00
     - 0.00
     - n/a
     - 394
     - not run
     - n/a
   * - 87
     - inspect
     - global route
     - the whole table passage kept free of cells: the table's logic packs into the channel, whose east-west wires overflow near x 1,650 um; 38 edges over by 45 tracks. Rejected
     - n/a
     - n/a
     - n/a
     - 45
     - not run
     - n/a
   * - 88
     - inspect
     - global route
     - placer density 0.50 in place of 0.60: 560 edges over. Rejected
     - n/a
     - n/a
     - n/a
     - n/a
     - not run
     - n/a
   * - 89
     - inspect
     - GDS
     - the lower half of the passage kept free of cells (soft blockage found by query as the south row's widest opening): nets across the south row at placement 423 to 174, 2 edges over by 2 tracks at the final global route (route check bypassed); sign-off slack +0.593 / +0.141 ns (--only slack, release 1.3's RTL)
     - +0.13
     - 0.00
     - 0.11
     - 2
     - 0
     - 2.173, 58%
   * - 90
     - inspect
     - global route
     - the same flow on the new RTL (take-back of nxt, stale segments, restructured update stage): 3 edges over by 3 tracks at the final global route, at the corners of ways 5 and 6 beside the passage's mouth and at the east end of the rx session store's register row; the stage stops
     - 0.00
     - 0.00
     - 0.07
     - 3
     - not run
     - 2.159, 57%
   * - 91
     - inspect
     - global route
     - a band of 15 um behind each read-register row held at 50% density: still 3 edges over, moved to the channel beside the mouth. Rejected
     - 0.00
     - 0.00
     - n/a
     - 3
     - not run
     - n/a
   * - 92
     - inspect
     - global route
     - the ways' write-buffer registers placed at their data inputs behind the read registers: 86 edges over by 113 tracks. Rejected
     - n/a
     - n/a
     - n/a
     - 113
     - not run
     - n/a
   * - 93
     - inspect
     - GDS
     - the passage's mouth (its upper half) held at 50% density: the final global route has no edge over the adjusted capacity, detailed routing 0 violations, every repair round finds nothing to repair (on +0.167, free +0.114 ns); make all: own checks pass but views-readback, which needs a sign-off report; flat timing +0.559 / +0.126 ns; chains 2,453/2,453/2,453/2,452; clk 1.967/0.355 ns slow
     - +0.11
     - 0.00
     - 0.113
     - 0
     - 0
     - 2.164, 57%
   * - 94
     - both
     - sign-off
     - make signoff SIGNOFF_ARGS="--record -j 12" on the layout of run 93 (commit 1b680a7's flow): inspect SIGNOFF FAIL with 28 checks passed (frozen 4 of 4, bench 15 of 15, mutants, equiv, rtl, gatesim, lvs, drc, ir, power 82.14 mW) and coverage failed: test=workload stopped on a null dereference in the bench's coverage build; enforcer SIGNOFF FAIL: slack 90 of 90 and frozen 3 of 3 passed, lvs (5 faults where the top's wires touch the partition's inner Metal3 and Metal5 at its south edge), drc (M2.b 4, M5.b 3 there), routing (30 markers there), coverage (the same stop) and levels failed. The recorded figures were not kept
     - +0.622 / top n/a sign-off
     - 0.00
     - 0.136 sign-off
     - 0
     - top: 7 DRC
     - n/a
   * - 95
     - inspect
     - extra DRC
     - make drc-extra-inspect on run 93's partition GDS: drc passes, 3 of 3, 2,430 s
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 96
     - enforcer
     - frozen
     - make frozen-layout-enforcer (the tool: row enforcer-frozen tried again): the same stop, frozen.start is the final layout itself; the row stays
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 97
     - inspect
     - global route
     - the top's wires inside the partition's outline (147 shapes from release 1.3's top, grown by spacing) as routing obstructions: 1 gcell edge over by 1 track at the tx session store's inner corner. Stopped
     - n/a
     - n/a
     - n/a
     - 1
     - not run
     - n/a
   * - 98
     - inspect
     - global route
     - the session stores' inner corners held at 50% density: 1 edge over, in the table channel under a Metal5 strap (capacity 10). Metal3's adjustment 0.25 alone, without the corners: 1 edge over at the tx store's corner
     - n/a
     - n/a
     - n/a
     - 1
     - not run
     - n/a
   * - 99
     - inspect
     - GDS
     - both, corners at 50% and Metal3 at 0.25: no edge over at the final global route; detailed routing ends with 25 spacing markers, all between a pin and an obstruction beside it (make exit 0)
     - +0.15
     - 0.00
     - 0.11
     - 0
     - 25 (obstructions)
     - 2.173, 58%
   * - 100
     - inspect
     - GDS
     - the obstructions of a pin's own net kept a track's pitch from the pin: 14 markers remain, all between a pin and an obstruction of its own net's top wire; no sign-off run (commit 71e827b)
     - +0.14
     - 0.00
     - 0.11
     - 0
     - 14 (obstructions)
     - 2.173, 58%
   * - 101
     - both
     - sign-off
     - signoff run --only lvs,drc,routing on run 100's layout, each level in its own folder: the partition's routing passes; the top's routing fails with 12 markers (Metal2 10, Metal4 1, Metal5 1), each between the partition's abstract and a wire of the top's that lands on a pin; the abstract's default growth merged the via pads and wire ends on the south row of pins into strips 0.175 um from the top's jogs, though no real shape stands there. The top's lvs passed 11 of 12 items (the edge faults of run 94 gone; the twelfth needs the partition's own sign-off, which a run of the top alone lacks); both drc runs were stopped for the next layout
     - n/a
     - n/a
     - n/a
     - n/a
     - top: 12 (routing)
     - n/a
   * - 102
     - inspect
     - views
     - the abstract from its own hook, shapes within 4 um of the outline grown by one spacing and the layers farther in closed (12,161 rectangles to 7,025): the top's routing check leaves 1 marker, a Via2 pad on tx_events[1], 5 nm wider than the pin on each side, 0.175 um above the top's jog of the same net
     - n/a
     - n/a
     - n/a
     - n/a
     - top: 1 (routing)
     - n/a
   * - 103
     - inspect
     - GDS
     - the cut layers beside a pin's layer kept clear over the 13 pins where a jog of the top's own wire runs beside the pin, up to the height from which a pad stands a spacing above the jog: detailed routing ends with 0 markers (100: 14); the top's routing check passes; make gds views exit 0
     - +0.14
     - 0.00
     - 0.11
     - 0
     - 0
     - 2.173, 58%
   * - 104
     - both
     - sign-off
     - make signoff SIGNOFF_ARGS="--record -j 12" on commit faca68c (run 103's layout), 16:15 to 18:10: SIGNOFF PASS inspect (29 passed: frozen 4 of 4, bench 15 of 15, coverage 96.3/95.9%, mutants 96.7/85%, equiv, rtl, gatesim, lvs, drc, ir 0.366%, 83.89 mW) and SIGNOFF PASS enforcer (31 passed: frozen 3 of 3, lvs, drc, routing, levels, goals, mutants 86.7/95% by the design's bench, 134.48 mW); every own check passed (chains 2,453/2,453/2,453/2,452, clk 2.009/0.326 ns slow, flat timing +0.534/+0.125 ns, views within 0.025 ns); figures written to runs/signoff.csv. A first start of 15:57 on 1791512 failed the partition's design check (the bench reached the partition's ports inside the top) and was stopped
     - +0.538 sign-off
     - 0.00
     - 0.135 sign-off
     - 0
     - 0
     - 2.173, 58%
   * - 105
     - inspect
     - extra DRC
     - make drc-extra-inspect on run 103's partition GDS, beside run 104: drc passes, 3 of 3, 2,557 s
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 106
     - enforcer
     - frozen
     - make frozen-layout-enforcer (the tool: row enforcer-frozen tried again on release 1.4's build): the same stop, frozen.start is the final layout itself; the row stays
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 107
     - both
     - release
     - make signoff SIGNOFF_ARGS="--release -j 12" of ad9b074 in a clean clone beside the specification's folder, empty build folder, 18:06 to 19:50: release 1.3 rebuilt and matched by checksum, the partition's full flow to run 104's layout byte for byte (DEF, netlist, parasitics, abstract), SIGNOFF PASS inspect (30 passed) and SIGNOFF PASS enforcer (32 passed) with frozen, equiv, rtl, lock, record, levels and goals passing, every own check passed, exit 0; coverage 96.2/95.8% and 96.4/96.0%, mutants 96.7/85% and 86.7/95% by the design's bench
     - +0.538 sign-off
     - 0.00
     - 0.135 sign-off
     - 0
     - 0
     - 2.173, 58%
   * - 108
     - both
     - CI
     - bash .ci/run on commit ad9b074 in a clean clone with an empty HOME, beside run 107: 12 steps passed (unit benches, bench-release-1.2-case, bench-release-1.3-case, floorplan and outline checks with their cases, early, lec, the bench with coverage and mutants at both levels), the listed miss bench-both-ports failed as listed, exit 0, 3,128 s
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 109
     - enforcer
     - antenna
     - the stricter form of the kit's antenna deck (as in runs 45 and 83) on release 1.4's top GDS (run 104's build): 32 rule categories, no marker, 1,863 s
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 110
     - both
     - start
     - make build/start/built on a new machine: release 1.3 rebuilt from commit 590d124 by its own Makefile (nesting releases 1.2 and 1.1), pinned threads, 12 minutes; all six checksums of flow/release_1.3.sha256 equal
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 111
     - enforcer
     - global route
     - the top by the full flow on release 1.3's floorplan (read from its database) with release 1.4's RTL, on the placed partition's views as CI has them: global route 5 edges over the adjusted capacity by 7 tracks (stage failed), worst setup path scan_in[0] to u_axil_rst_sync.held, the scan data of the axil_clk synchronizer; the top is judged on the routed partition's views alone, and CI places it on these
     - -5.95
     - -4318.20
     - -0.03
     - 7
     - not run
     - n/a
   * - 112
     - enforcer
     - GDS
     - as run 111 on the routed partition's views (release 1.4's RTL at both levels, the partition without the old top's landing obstructions): global route clean, 0 markers, every repair round finds nothing to repair; make floorplan-start fails at the top: the Metal4 straps stop at 582.34 um and the Metal5 strap at 587.74 um is missing, because the DEF reader takes the core from the rows, which stop below the partition; the floorplan stage now sets the core to the die less its margins, as release 1.1's script did
     - +0.14
     - 0.00
     - 0.11
     - 0
     - 0
     - n/a
   * - 113
     - enforcer
     - GDS
     - as run 112 with the core set (commit 73aad03): make floorplan-start passes at both levels (3 and 11 macros at release 1.3's places, supply wiring equal); signoff run --only with 16 layout, timing and logic checks: all pass, frozen 4 of 4 (ports, pins, pin order, outline against release 1.3), routing 6 of 6; lvs 11 of 12, the twelfth item needing the partition's whole run as before
     - +0.559 sign-off
     - 0.00
     - 0.145 sign-off
     - 0
     - 0
     - n/a
   * - 114
     - inspect
     - GDS
     - the partition with the pending table's answer operation (commit ad3617e), then with the reset and AXI4-Lite repairs too (849f1b3), the global-route check bypassed to see the rest: 8 and 9 gcell edges over the adjusted capacity by 8 and 10 tracks, by the rx reply builder's slots (x 1,008 to 1,022 um, y 187 to 216 um) and in the table channel (x 800 to 813 and 1,224 to 1,231 um, y 878 to 914 um); slack met at global route (+0.20 / +0.08 ns)
     - +0.11
     - 0.00
     - 0.11
     - 10
     - 0
     - n/a
   * - 115
     - inspect
     - global route
     - the partition on the repaired RTL of every unit (commit of the sequence-rewrite merge), release 1.4's settings, check bypassed: 20 gcell edges over the adjusted capacity by 21 tracks, upright in the south row's gap between ways 4 and 5 (x 792 to 820 um, capacity 17 to 18), at the passage's west corner and in the logic below way 6; the nets in the gap are buffered wires between the channel and the logic below
     - +0.18
     - 0.00
     - 0.06
     - 21
     - not run
     - n/a
   * - 116
     - inspect
     - global route
     - density held at 50% in a 60 um band above the south row (read registers and write data): 13 edges by 14, setup -0.38 ns; and Metal2 lowered to 0.30 in the two 20 um gaps by a region adjustment: the gaps' capacity fell from 17 to 15 (a region adjustment only takes capacity away), 19 edges by 23; both dropped
     - -0.38
     - n/a
     - 0.05
     - 23
     - not run
     - n/a
   * - 117
     - inspect
     - global route
     - Metal2 0.60: 11 edges; with placement density 0.57 as well: 3 edges by 3; Metal2 0.60, Metal3 0.20 and density 0.57: 2 edges; density 0.55 instead: 9 edges; the last global route without timing (-critical_nets_percentage 0): 1 edge, but setup -0.41 to -0.55 ns on its routes; the channel above the passage held at 50%: 1,161 edges, the table's logic crowding west of the passage; all dropped
     - n/a
     - n/a
     - n/a
     - 1 to 1,963
     - not run
     - n/a
   * - 118
     - inspect
     - detailed route
     - Metal2 0.55, Metal3 0.20, density 0.57: 1 edge by 1 track; density 0.60 instead: 9 edges; either routed with 0 markers in about a minute, checks bypassed
     - +0.31
     - 0.00
     - 0.06
     - 1
     - 0
     - n/a
   * - 119
     - inspect
     - detailed route
     - Metal2 0.55, Metal3 0.15, density 0.57 (adopted, commit of this row): no gcell over the adjusted capacity at any global route of the stage, 0 markers; with placement seed 2 and the same settings 2 edges by 1 track each remain, so the margin is a track
     - +0.43
     - 0.00
     - 0.07
     - 0
     - 0
     - n/a
   * - 120
     - both
     - sign-off
     - make signoff SIGNOFF_ARGS="--record -j 12" of commit d77ab6a in a clean clone beside the specification's folder, empty build folder, from 09:56: release 1.3 rebuilt and matched by checksum, both levels laid out by the full flow (partition: no gcell over the adjusted capacity, 0 markers; top: 0 markers), GDS and views by 10:09; the partition's whole sign-off run passed its first 24 checks (lvs at 3,176 s) and was then killed by the kernel for memory at 11:19, with the kit's extra rules on the top, the stricter antenna deck and a CI run beside it (about 48 GB in all); the top's run and the others were stopped, and the extra-rules run gave no verdict
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - 121
     - enforcer
     - antenna
     - the stricter form of the kit's antenna deck (as in runs 45, 83 and 109) on run 120's top GDS, the first top routed anew since release 1.1: 31 rule categories, no marker, 2,135 s
     - n/a
     - n/a
     - n/a
     - n/a
     - 0
     - n/a
   * - 122
     - both
     - CI
     - bash .ci/run on commit d77ab6a in a clean clone with an empty HOME, beside run 120: unit benches, their case, bench-release-1.2-case, bench-release-1.4-case, the floorplan and outline checks with their cases and early passed; bench-release-1.3-case failed, since test=tcp on release 1.3's RTL now stops at 20 errors before its stream check (commit 8841c4f requires session 21's directed check there); stopped with run 120 before lec and the bench steps
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 123
     - both
     - sign-off
     - make signoff SIGNOFF_ARGS="--record -j 12" again in run 120's clone and build folder, on commit 8841c4f (run 120's commit with the bench-release-1.3-case repair, which no stage reads): every stage up to date by its stamps, so the layout is run 120's; the partition's whole sign-off run passed 14 checks (lock, design, size, placement, structure, antenna, crossings, equiv, grid, parasitics, electrical, corners, slack 63 of 63, frozen 4 of 4), but the bench's build took 81 minutes (11:30 to 12:51): the bench's main process had become one coroutine of 277,750 lines of C++, since the simulator copies a task into every place that calls it and the new tests were called from their groups and from single-test entries; with coverage, mutants, gate-level runs and the top's run still to build, the run could not end within the session, and it was stopped at 12:54
     - n/a
     - n/a
     - n/a
     - 0
     - 0
     - n/a
   * - 124
     - both
     - bench
     - probe sweeps in the simulator on commit 8841c4f's RTL: passes of the two directions on one record, 6,008 passes with cut frames at offsets -12 to +12 and 2,400 a run under full table load with AGE_TICK at its floor: every pass issued 3 to 10 cycles after its word entered the input, the order against the hold buffers' entry inverted by 4 cycles at most; a reply against a later frame of its output, about 460,000 pairs with stalls of 1 to 10 cycles: a frame went ahead of a ready reply only when its pass 1 came 18 cycles or less after the reply's allocation (doc/interface.rst states 4 and 64); a directed check of the latter fails on release 1.4 (77 cycles) and passes here, but came after the record run and is not in the bench; a cut pure acknowledgment followed one cycle later by one of the same session on the other input left 11 cycles after its last header word (R15-3, open)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 125
     - both
     - bench
     - the bench's tests dispatched from one call site each (commit d9c8952): the main process is 162,986 lines (release 1.4's bench: 187,201), the simulator's translation 29 s against 184 s; all twelve runs pass in the simulator with the same decision latencies, and every listed case of bench-release-1.2, 1.3 and 1.4 fails as listed; signoff run --only design,bench of the top on that commit: design 14 of 14 and bench 16 of 16 (all twelve runs in the sign-off's simulator), 762 s with the build, against the 81 minutes of run 123's build alone
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - 126
     - both
     - sign-off, partial
     - signoff run --only with every check that builds no bench (lock, size, equiv, structure, crossings, frozen, placement, macros, grid, routing, antenna, drc, lvs, corners, parasitics, slack, clocks, electrical, sdc, constrained, exceptions) on run 120's layout, each level in its own folder: the partition passed all 21 (setup +0.724 ns, hold +0.131 ns, drc 0, lvs, frozen 4 of 4); the top passed 19 checks that build no bench, setup +0.533 ns and hold +0.137 ns among them, with lvs at 11 of 12 items (the twelfth needs the partition's whole run) and drc at 3 of 4: the fourth, rule metal1_pin_Offgrid, found the 6,656 vertices of the kit's cell RM_IHPSG13_1P_BLDRV inside the partition's SRAM macros that the tool: row enforcer-extra names, since without the partition's whole run the top's drc checks inside the partition
     - +0.724 sign-off
     - 0.00
     - 0.131 sign-off
     - 0
     - 0
     - 1.117, 57%
   * - 127
     - both
     - own checks
     - make -k of the own checks and their cases in run 120's clone: outline 51.94% (partition) and 52.13% (top) at 1.5000:1, both scan netlists shift 128 bits through every chain after exactly its stitched length, the four-state run passes, flat timing worst setup +0.519 ns and hold +0.131 ns over every mode and corner, clock tree clk 1.719 / 0.257 ns and axil_clk 1.579 / 0.026 ns slow, routed utilization 56.9%, floorplan-start, the unit benches, the UPF names (22 commands, 0 faults), clamps 0.16 uA for all 234 at the slow corner and the drawing grid all pass, and every case fails as it must but clock-tree-case, whose fault looked for a buffer behind the switched clock's gate that the new top does not have (commit 32779de puts it on the gate's own arc: 3.025 ns over 3.0 ns); views-readback on run 126's reports passes in every mode of both levels within 0.018 ns (top +0.522 / +0.131 ns against +0.533 / +0.137 ns, partition +0.707 / +0.132 ns against +0.724 / +0.131 ns), and its case fails as it must
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a

The enforcer's area counts the partition as a macro, so its utilization is that
of the whole die. The always-on band alone was 53.1% at placement.
