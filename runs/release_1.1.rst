Release 1.1
===========

Release 1.1 is commit 5719343. It keeps the RTL and the testbench of release
1.0 and changes the layout flow: the global-route stage now starts detailed
routing with no gcell over the adjusted capacity, and the session and
connection stores' read registers stand beside their data outputs. A drawing-
grid check of both levels' GDS is new among the own checks.

Runs
----

The figures come from one ``make signoff SIGNOFF_ARGS="--record -j 12"`` on
commit 1117b43, in a clean checkout whose build folder was empty. It built both
levels from the RTL to GDS and views, ran the whole sign-off of the partition,
then of the top, and every own check. It began at 06:27 and ended at 07:58 with
exit status 0. Commit 5719343 adds the figures that this run wrote to
``runs/signoff.csv`` and a paragraph of the plan; nothing that the flow reads.
The release run on 5719343 is described below.

A record run of the commit before, 6fcc56f, with the read registers still left
to the placer, had passed both levels but failed ``make views-readback``: the
partition's views read setup +0.222 ns where sign-off read +0.020 ns. Its worst
path ran from the tx session store to a read register 1.3 mm away over a
323 fF wire (``runs/runs.rst``, run 39).

Sign-off lines, partition (run of 1117b43)
-------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  placement    3 of 3 items passed, 63 s
    PASS  grid         7 of 7 items passed, 464 s
    PASS  equiv        6 of 6 items passed, 603 s
    PASS  slack        63 of 63 items passed, 944 s
    PASS  corners      15 of 15 items passed, 945 s
    PASS  bench        15 of 15 items passed, 1350 s
    PASS  routing      6 of 6 items passed, 1426 s
    PASS  gatesim      24 of 24 items passed, 1633 s
    PASS  ir           2 of 2 items passed, 1880 s
    PASS  mutants      2 of 2 items passed, 1885 s
    PASS  rtl          6 of 6 items passed, 1919 s
    PASS  lvs          11 of 11 items passed, 1998 s
    PASS  drc          3 of 3 items passed, 2067 s
    SIGNOFF PASS inspect: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record

Sign-off lines, top (same run)
------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  crossings    8 of 8 items passed, 212 s
    PASS  macros       11 of 11 items passed, 614 s
    PASS  slack        90 of 90 items passed, 760 s
    PASS  bench        16 of 16 items passed, 1232 s
    PASS  rtl          6 of 6 items passed, 1241 s
    PASS  lvs          11 of 11 items passed, 1305 s
    PASS  clocks       32 of 32 items passed, 1446 s
    PASS  ir           3 of 3 items passed, 1512 s
    PASS  mutants      2 of 2 items passed, 1659 s
    PASS  drc          3 of 3 items passed, 1674 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PASS enforcer: 30 passed; not applicable: frozen, rebuilt, faults, record

The lines left out passed as well; the logs are build/inspect/signoff.log and
build/enforcer/signoff.log of that checkout.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - inspect
     - enforcer
   * - setup slack, slow corner
     - +0.396 ns (u_way[7] read path)
     - +0.576 ns
   * - hold slack, fast corner
     - +0.142 ns
     - +0.143 ns
   * - static IR drop at peak power
     - 0.348% (VSS), 0.060% (VDD_SW)
     - 0.510% (VSS), 0.157% (VDD_AON), 0.092% (VDD_SW)
   * - power, workload, typical corner
     - 76.7 mW
     - 127.3 mW
   * - lines / branches
     - 96.1% / 95.7%
     - 96.3% / 95.9%
   * - mutants all / control
     - 93.3% / 85%
     - 90% / 95%

Own checks of the same run (excerpts)::

    outline_check inspect: core 2883.84 x 1307.88 um, starting utilization 52.05%
    outline_check enforcer: die 2903.04 x 1935.36 um, 1.5000:1, 5.6184 mm2
    clock_tree: corner slow clk           15279 sinks (15 macro pins): insertion 1.967 ns, skew 0.417 ns
    clock_tree: corner slow axil_clk        161 sinks (0 macro pins): insertion 1.558 ns, skew 0.013 ns
    flat_timing: mode on corner slow: WNS 0.000 TNS 0.000 worst hold 0.373 hold TNS 0.000 ns, worst setup slack 0.415 ns
    flat_timing: mode on corner fast: WNS 0.000 TNS 0.000 worst hold 0.132 hold TNS 0.000 ns, worst setup slack 2.346 ns
    flat_utilization: 57.2% against the plan's 52%, bounds 37% to 67%
    views_readback: inspect mode on: worst setup 0.388 ns, sign-off 0.396 ns, difference -0.008 ns
    views_readback: enforcer mode on: worst setup 0.560 ns, sign-off 0.576 ns, difference -0.016 ns
    upf_check: 22 commands, 0 faults
    clamp_off: PASS
    grid_check: 0 own vertices and 0 placements off the grid

Release run
-----------

On commit 5719343, in the same checkout and build folder,
``make signoff SIGNOFF_ARGS="--release -j 12"`` found every stage up to date
(the layout is that of 1117b43) and ran the whole sign-off of each level with
the release bars, which also compare the figures with ``runs/signoff.csv``::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        63 of 63 items passed, 664 s
    PASS  drc          3 of 3 items passed, 1384 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inspect: 29 passed; not applicable: frozen, rebuilt, levels, goals, faults

    PASS  lock         2 of 2 items passed, 0 s
    PASS  slack        90 of 90 items passed, 301 s
    PASS  drc          3 of 3 items passed, 1354 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS enforcer: 31 passed; not applicable: frozen, rebuilt, faults

Its figures equal those above: setup +0.396 / +0.576 ns, hold +0.142 /
+0.143 ns. Every own check passed again in the same run, and ``make signoff``
ended with exit status 0 at 09:00, 60 minutes after it began.

Global routing
--------------

At release 1.0 the partition's last global route left 8 gcell edges one track
over the adjusted capacity. All lay on gcells crossed by the partition's Metal5
straps (4 um every 15 um, which the partition's 0.6% drop limit needs), at the
corners of macros and at the mouth of the table's passage, where Metal3 carries
most of the horizontal room. Lower Metal3 adjustments alone (0.35, 0.30) left
1 to 4 such edges, routability-driven placement and cell padding made it worse
(runs 31 to 34). The incremental route after timing repair was the rest of the
cause: it kept the other nets' routes and left 218 to 405 tracks over, which
the router's passes brought down to 4 to 8. The stage now routes every net
again after the repair, times and repairs once more on those routes, and ends
with a full route; with a Metal3 adjustment of 0.30 both levels end with none
over (runs 35 to 43). ``route_clear`` in ``tools/tools.mk`` fails the stage when
the router reports any such edge after the last route, or when the last route
is missing from the log; it was seen to fail on both, and on the placement of
run 41.

The kit's extra DRC rules
-------------------------

The top's run with the extra rules on the layout of release 1.0 found 6,656
markers of ``metal1_pin_Offgrid``. A script read every Metal1 pin shape of that
run's checked GDS and found 6,656 vertices off the 5 nm grid, all in the kit's
cell ``RM_IHPSG13_1P_BLDRV``, at exactly the markers' positions. The kit's own
DRC runner on the kit's macro GDS files alone gives 512 markers of that rule on
``RM_IHPSG13_1P_512x32_c2_bm_bist``, 1,024 on
``RM_IHPSG13_1P_512x64_c2_bm_bist`` and none on
``RM_IHPSG13_2P_512x32_c2_bm_bist``; the partition holds nine of the first and
two of the second, 9 x 512 + 2 x 1,024 = 6,656. The sign-off command takes the
kit's macros as black boxes, and does so in the partition's run, but at the top
its note names only the top's own macro, and it checks inside those nested in
the partition's GDS. ``signoff/pending`` lists the rule for the extra-rules run
alone (``enforcer-extra``), with a reason that starts with ``tool:``, and
``make grid-check`` stands in: every own shape and every placement of both
levels' GDS on the grid, the kit's SRAM cells' own shapes counted and not
judged. It fails on a Metal2 box and on an instance moved by 1 nm
(``make grid-check-case``).

On the layout of 1117b43 the partition's run with the extra rules passed
(3 of 3 items, 4,475 s; its note names both kit macros as black boxes). The
top's run was started at 08:16 and takes about 2.6 hours; it had not finished
when this record was written. A first start of both runs at 06:45 was stopped
at 07:59, when the processes of a mistaken start of the release run were
killed by a pattern that caught them too.

CI
--

``bash .ci/run`` in a clean clone of commit 9e958f8 (after the release commit,
which changes only records, documents and the own checks' way of starting the
layout tool), with an empty HOME: 10 of 10 steps passed in 22 minutes 53
seconds, while the extra-rules runs shared the machine. The two bench steps now
run beside the layout steps.
