Release 1.0
===========

The release run was made on commit b677dc2 in a clean checkout. Its build
folder had been filled from empty by ``make signoff`` of commit a24fdd3, whose
layout b677dc2 keeps, since the two differ only in the testbench. On b677dc2,
``make signoff SIGNOFF_ARGS="--release -j 12"`` then ran the whole sign-off of
each level with the release bars, the partition first, and every own check. It
ended with exit status 0 at 02:41 after 53 minutes. The figures that the
release compares with were recorded by the ``--record`` runs of a24fdd3
(``runs/signoff.csv``), since the sign-off command refuses ``--record`` in a
release run.

The run of a24fdd3 had passed the partition whole and failed the top only in
gatesim. One backpressure run of the top's synthesized netlist drew no output
window free of backpressure after a header word, so the bench measured no
decision latency and failed (``BENCH FAIL no forwarded inspected frame was
measured for decision latency (cycle 11656)``). The random draws of the
gate-level runs differ from the RTL's, which had sampled in the same run. The
mix runs under backpressure now end with a round of four sessions at full
speed (commit b677dc2), which passed with four seeds in the simulator on each
backpressure run before the release run.

Sign-off lines, partition
-------------------------

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 19 s
    PASS  placement    3 of 3 items passed, 54 s
    PASS  structure    7 of 7 items passed, 82 s
    PASS  antenna      1 of 1 items passed, 131 s
    PASS  grid         7 of 7 items passed, 143 s
    PASS  equiv        6 of 6 items passed, 530 s
    PASS  bench        15 of 15 items passed, 640 s
    PASS  parasitics   3 of 3 items passed, 776 s
    PASS  electrical   28 of 28 items passed, 804 s
    PASS  slack        63 of 63 items passed, 833 s
    PASS  corners      15 of 15 items passed, 847 s
    PASS  crossings    4 of 4 items passed, 851 s
    PASS  coverage     3 of 3 items passed, 870 s
    PASS  macros       11 of 11 items passed, 891 s
    PASS  routing      6 of 6 items passed, 1061 s
    PASS  exceptions   3 of 3 items passed, 1137 s
    PASS  constrained  26 of 26 items passed, 1138 s
    PASS  clocks       15 of 15 items passed, 1138 s
    PASS  sdc          29 of 29 items passed, 1139 s
    PASS  power        3 of 3 items passed, 1150 s
    PASS  gatesim      24 of 24 items passed, 1173 s
    PASS  rtl          6 of 6 items passed, 1306 s
    PASS  mutants      2 of 2 items passed, 1314 s
    PASS  ir           2 of 2 items passed, 1318 s
    PASS  drc          3 of 3 items passed, 1379 s
    PASS  lvs          11 of 11 items passed, 1397 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inspect: 28 passed; not applicable: lock, frozen, rebuilt, levels, goals, faults

Sign-off lines, top
-------------------

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   lock         there is no ../shared/lock, so nothing was compared
    PASS  design       14 of 14 items passed, 3 s
    PASS  size         2 of 2 items passed, 9 s
    PASS  placement    3 of 3 items passed, 26 s
    PASS  structure    7 of 7 items passed, 42 s
    PASS  antenna      1 of 1 items passed, 88 s
    PASS  crossings    8 of 8 items passed, 149 s
    PASS  equiv        6 of 6 items passed, 155 s
    PASS  grid         9 of 9 items passed, 182 s
    PASS  parasitics   3 of 3 items passed, 244 s
    PASS  electrical   37 of 37 items passed, 245 s
    PASS  corners      18 of 18 items passed, 253 s
    PASS  slack        90 of 90 items passed, 260 s
    PASS  exceptions   3 of 3 items passed, 502 s
    PASS  clocks       32 of 32 items passed, 504 s
    PASS  constrained  33 of 33 items passed, 506 s
    PASS  macros       11 of 11 items passed, 595 s
    PASS  bench        16 of 16 items passed, 599 s
    PASS  sdc          39 of 39 items passed, 601 s
    PASS  routing      6 of 6 items passed, 629 s
    PASS  coverage     3 of 3 items passed, 786 s
    PASS  power        4 of 4 items passed, 818 s
    PASS  rtl          6 of 6 items passed, 840 s
    PASS  gatesim      24 of 24 items passed, 907 s
    PASS  ir           3 of 3 items passed, 914 s
    PASS  drc          3 of 3 items passed, 1088 s
    PASS  mutants      2 of 2 items passed, 1099 s
    PASS  lvs          11 of 11 items passed, 1110 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS enforcer: 30 passed; not applicable: lock, frozen, rebuilt, faults

Own checks
----------

Every own check of the sign-off target passed in the same run, each bad case
failing as intended: the outline on both floorplans (52.01% and 52.05%
starting utilization, die 1.5000:1), flat timing in four modes at two corners
(worst setup +0.289 ns, worst hold +0.136 ns), the clock tree at three corners
(clk 1.980 / 0.400 ns insertion and skew at the slow corner, axil_clk 1.704 /
0.018 ns), flat utilization (56.8%), scan shift through all eight chains, the
four-state run with the whole switched domain unknown while off, the six unit
benches, the UPF names (22 commands, 0 faults), the clamps with the domain off
(every output clamp-first, 0.16 uA for all 234 at the slow corner) and the
hand-off views read back (top within 0.012 ns of the sign-off's setup slack and
0.003 ns of its hold slack, partition within 0.086 ns and 0.006 ns).

Not part of the run
-------------------

- The kit's extra DRC rules passed on the partition (``make
  drc-extra-inspect``, 3 of 3 items, 4,993 s) on an earlier build of the same
  layout, whose DEF equals the release's byte for byte; the two GDS files
  differ only in their structure dates.
- On the top (``make drc-extra-enforcer`` on the release GDS, 9,516 s) the
  extra rules failed in one rule:

  ::

      FAIL  drc          3 of 4 items passed, 9516 s
              fail rule/metal1_pin_Offgrid: 6656 of '3.1 metal1_pin_Offgrid: metal1_pin layer is
              Offgrid (All features are on a drawing grid of 5 nm)' at (2487.09, 1747.98) in enforcer ...
              note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)

  The markers fall in clusters of about 144 at the positions of the 11 SRAM
  macros of the partition (for example the north row at y 1,700 um), so they
  lie in the kit's macro layouts, which the partition's own run takes as black
  boxes. The cause was read from the marker positions only and is not
  resolved.
- CI was not run on the release commit. Its new steps (unit benches and the
  outline check with its bad case) passed in a clean clone of commit 4deefe3
  with the partition's placed views.
