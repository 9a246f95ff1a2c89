Release 1.2
===========

Release 1.2 is the commit tagged ``release-1.2``; its design, flow, bench and
sign-off files are those of commit 63e5de0, whose ``make signoff`` from an
empty build folder signed off both levels (run 65, below). It changes one behaviour of the partition: a
connected exception reply now carries the T-to-O connection ID of the target
frame that the blocked write's pass 2 waited for (doc/interface.rst, Connection
ID of a connected reply). The change reaches the layout as a functional ECO on
release 1.1's routed partition; the top's layout is release 1.1's.

The fix
-------

Release 1.1 read the connection store once, at the blocked write's close. A
target frame whose pass 1 came before the write's and whose ``tlast`` came
after it learns its ID only at that ``tlast``, after the read, so the reply
carried the older ID, while the interface's commit order (the write's pass 2
waits for the target frame's) asks for the new one. In release 1.2 the policy
unit reads the store again when the other direction's policy learns an ID for
the write's session while the write's pass 2 waits for that direction's frame
(the session store's ``waits`` bit, now an output). The learn comes at that
frame's end, before its pass 2 and so before the write's, and the store takes
learns ahead of reads, so the second read returns the new ID. It ends by the
write's pass 2 result, so the block completes in the cycle it did in release
1.1 (doc/plan.rst, Connection store).

A first form of the fix, which read the store only after the write's pass 2,
was reviewed against the requirements, the interface and the plan alone, and
the review found that it kept the block open for the read's cycles, in which a
second blocked write of the same direction could close and take the block
registers (doc/design_review.rst, R12-1). ``test=block_pair`` shows it: on that
form the first reply never comes. Holding the second write's close instead
mended it, but the close enables about 420 registers of each policy unit, and
its ECO took 805 gates and left -0.32 ns (runs 54). The form released adds
gates in front of four registers alone.

Bench
-----

``test=cip`` runs the directed CIP cases, ``cip_learn_race`` at every offset
from -4 to +4 cycles with the client on each side, once with the target's data
as long as the write's (4 bytes) and once 40 bytes longer, so that the target
frame ends after the write in every order of first words, and ``block_pair``
(two blocked writes of one direction while the first waits for a 1,000-byte
target frame, both sides). The reference model frees a learn within 32 cycles
of the write's commit C as the interface does, and fails a reply that takes a
learn after it. In the simulator, the twelve runs of the design's bench and
both race lengths pass; ``+test=cip_learn_race`` on release 1.1's RTL fails at
session 108, offset -4 (the 44-byte target frame), as it did.
``block_pair_other`` (the second request on another session, or a Modbus
write) failed at first: the model sent the second reply first, since its pass 2
need not wait, and the RTL the first, since a direction takes its passes in
order. The interface did not order two replies of one output; it now states
the RTL's order, and the model holds a direction's later frames and their
passes behind a waiting blocked request (doc/design_review.rst, R12-10). The
run then passes, and ``test=cip`` runs its kinds with the first; with the hold
taken out of the model, the test's assertion that the second request was held
fails. A fourth kind, ``+test=block_pair_read`` (a forwarded connected read of
the write's session behind it), fails: the read leaves 234 cycles after its last
header word, against the 10 cycles of the interface's decision latency, since
its pass 1 waits with the write's pass 2 for the target frame's end. Release
1.1's RTL gives the same 234 cycles. It is not fixed in release 1.2 (R12-11) and
stays in CI as a listed miss (``make bench-open``).

Coverage and mutants ran again on the new RTL and bench in the partition's
sign-off of the release run (run 65): lines 96.0%, branches 95.7% (96.0% / 95.6% at release 1.1), and 27
of 30 mutants caught (90.0%), 17 of 20 control mutants (85%). The survivors are
``clear_wait`` of the partition's BIST sequencer (two mutants), the close one
cycle late after a frame's end (``end_to_current``), ``out_connected`` of the
tx parser without reset, ``older`` in the tx reply engine's pick and
``modbus_message`` in ``code_modbus``. Each is among the survivors that
``runs/closure.rst`` (Memory faults and mutant survivors) gives with its
reason; none is new to the changed logic. Release 1.1 caught 28 of 30; the
mutants are drawn anew from each RTL. At the top, in the same release run:
lines 96.3%, branches 95.9% (96.3% / 95.9% at release 1.1), 26 of 30 mutants (86.7%) and 16 of 20 control mutants (80%)
caught, against 27 and 19 at release 1.1. The survivors are ``hit_way[1]`` in
the table's write-back select, ``mbist_fail[7]`` stuck at 0, ``op_pending`` of
the tx policy, ``total_length`` of the tx parser and the bypass synchronizer's
first stage without reset, the inverted ``B_STOP`` term of ``inspect_active``,
the rx policy's inverted deferral term and ``head_load`` stuck at 1. The first
five are among the survivors that ``runs/closure.rst`` gives with their
reasons; the last four are caught by the extra bench runs (``mbist_faults``,
``defer_rx``, ``hold_full``), which the release bars do not count, as
``runs/closure.rst`` records. None lies in the changed logic. The survivors at
both levels are those of the release run of 6e87260, before the ordered-reply
cases joined ``test=cip``.

The ECO
-------

``make`` rebuilds release 1.1 from commit 5719343's own files in
``build/start/src`` with its own Makefile (6 min 36 s on this machine, run 52).
Its DEF, netlist and parasitics of both levels are byte for byte those of the
build that release 1.1's record and release runs judged, whose figures
``runs/signoff.csv`` at 5719343 holds (setup +0.396 / +0.576 ns, hold +0.142 /
+0.143 ns, 44,662 synthesized cells and 4.602 m of wire in the partition);
the comparison is by checksum, and no sign-off run was made on the rebuilt
start alone.

``scripts/eco_diff.py`` simulates the start's routed netlist and the
resynthesized one together, 65,536 random patterns wide, from the same values
on every register, macro output and input port, in the functional mode
(``scan_en`` 0). Of 21,890 compare points four differ: the ``read_pending`` and
``block_conn_have`` registers of both policy units. Their new logic is taken
from the resynthesized netlist gate by gate, except where a net of the start
already carries a gate's function with a load to spare under the fanout limit
of 8: 36 gates are added, and the 4 gates that then drive nothing are removed.
At 256 patterns wide no point differed, since the second read needs six
conditions and a 9-bit session match at once (run 55); the sign-off's
``equiv`` proves the result.

``flow/functional_eco.tcl`` reads the start's database, applies the change,
places each added gate at the middle of the pins it connects to, clears the
fill cells within a few sites and a row of it, and legalizes the added gates
with every start cell held (``FIRM``); it then fills again, routes the 102 nets
that the change touched (the router keeps every other wire but may move one to
make way) and writes the database. The last stage's repair then runs in every
mode at both corners with the start's cells held: it found hold -0.029 ns on
the ECO's own paths in the on mode and added 9 hold buffers on the ECO's nets;
the shift and mbist modes needed nothing. No register is added, so the scan
chains, their lengths and the clock tree are release 1.1's. The top is release
1.1's database as it stands; its last stage in every mode found nothing to
repair with the new partition views, and ``make top-unchanged`` finds its DEF
equal to release 1.1's byte for byte.

Before and after, from the sign-off runs' ``report.json`` (release 1.1: the
figures of ``runs/signoff.csv`` at 5719343; release 1.2: the two whole runs
of the release run of 63e5de0, run 65):

=========================== ================== ================== ==================
Figure                      release 1.1        release 1.2        run
=========================== ================== ================== ==================
cells added / removed       n/a                45 / 4             partition ``frozen``
cells resized / moved       n/a                0 / 0              partition ``frozen``
nets routed again           n/a                176                partition ``frozen``
top: cells added / removed  n/a                0 / 0              top ``frozen``
placed cells, partition     65,440             65,481             ``placement``
synthesized cells           44,662             45,052             ``size``
wire, partition             4.602 m            4.611 m            ``routing``
setup slack, partition      +0.396 ns          +0.396 ns          ``slack``, slow
hold slack, partition       +0.142 ns          +0.142 ns          ``slack``, fast
setup slack, top            +0.576 ns          +0.576 ns          ``slack``, slow
hold slack, top             +0.143 ns          +0.143 ns          ``slack``, fast
power, partition            76.70 mW           76.71 mW           ``power``, typical
power, block                127.3 mW           127.3 mW           ``power``, typical
decision latency            6, at most 10      6, at most 10      bench figures
=========================== ================== ================== ==================

The partition's worst setup path is still the table way's read path of release
1.1 (0.396 ns); the ECO's paths are not among the worst. The decision latency
is that of the design's twelve runs; behind a blocked write that waits for the
other direction's long frame a forwarded frame leaves 234 cycles after its
last header word in ``+test=block_pair_read``, which is not met (Bench, above;
doc/design_review.rst, R12-11), in release 1.1 as in 1.2.

Sign-off lines, partition (release run of 63e5de0, run 65)
----------------------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 23 s
    PASS  placement    3 of 3 items passed, 115 s
    PASS  structure    7 of 7 items passed, 128 s
    PASS  antenna      1 of 1 items passed, 217 s
    PASS  equiv        6 of 6 items passed, 561 s
    PASS  grid         7 of 7 items passed, 609 s
    PASS  bench        15 of 15 items passed, 682 s
    PASS  frozen       7 of 7 items passed, 686 s
    PASS  parasitics   3 of 3 items passed, 894 s
    PASS  electrical   28 of 28 items passed, 896 s
    PASS  slack        63 of 63 items passed, 928 s
    PASS  corners      15 of 15 items passed, 933 s
    PASS  crossings    4 of 4 items passed, 1173 s
    PASS  coverage     3 of 3 items passed, 1181 s
    PASS  exceptions   3 of 3 items passed, 1407 s
    PASS  constrained  26 of 26 items passed, 1409 s
    PASS  clocks       15 of 15 items passed, 1409 s
    PASS  sdc          29 of 29 items passed, 1410 s
    PASS  routing      6 of 6 items passed, 1446 s
    PASS  macros       11 of 11 items passed, 1646 s
    PASS  gatesim      24 of 24 items passed, 1683 s
    PASS  power        3 of 3 items passed, 1778 s
    PASS  rtl          6 of 6 items passed, 1852 s
    PASS  mutants      2 of 2 items passed, 1893 s
    PASS  ir           2 of 2 items passed, 1972 s
    PASS  drc          3 of 3 items passed, 2023 s
    PASS  lvs          11 of 11 items passed, 2065 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS inspect: 30 passed; not applicable: rebuilt, levels, goals, faults

Sign-off lines, top (release run of 63e5de0, run 65)
----------------------------------------------------

::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 4 s
    PASS  size         2 of 2 items passed, 10 s
    PASS  placement    3 of 3 items passed, 30 s
    PASS  structure    7 of 7 items passed, 50 s
    PASS  antenna      1 of 1 items passed, 74 s
    PASS  frozen       3 of 3 items passed, 129 s
    PASS  crossings    8 of 8 items passed, 189 s
    PASS  parasitics   3 of 3 items passed, 190 s
    PASS  electrical   37 of 37 items passed, 193 s
    PASS  slack        90 of 90 items passed, 202 s
    PASS  corners      18 of 18 items passed, 204 s
    PASS  equiv        6 of 6 items passed, 279 s
    PASS  grid         9 of 9 items passed, 673 s
    PASS  routing      6 of 6 items passed, 868 s
    PASS  exceptions   3 of 3 items passed, 998 s
    PASS  clocks       32 of 32 items passed, 999 s
    PASS  constrained  33 of 33 items passed, 999 s
    PASS  sdc          39 of 39 items passed, 1000 s
    PASS  coverage     3 of 3 items passed, 1034 s
    PASS  macros       11 of 11 items passed, 1068 s
    PASS  bench        16 of 16 items passed, 1078 s
    PASS  rtl          6 of 6 items passed, 1098 s
    PASS  power        4 of 4 items passed, 1122 s
    PASS  gatesim      24 of 24 items passed, 1132 s
    PASS  lvs          11 of 11 items passed, 1180 s
    PASS  ir           3 of 3 items passed, 1236 s
    PASS  drc          3 of 3 items passed, 1359 s
    PASS  mutants      2 of 2 items passed, 1364 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        6 of 6 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS enforcer: 32 passed; not applicable: rebuilt, faults

The release run
---------------

One ``make signoff SIGNOFF_ARGS="--release -j 12"`` of commit 63e5de0, in a
clean clone beside the specification's folder and with an empty build folder,
ran from 18:05 to 19:41 (1 h 35 min 39 s, 8.0 GB at most; run 65). In that one
command it:

- rebuilt release 1.1 from commit 5719343 in ``build/start/src`` (done at
  18:14), synthesized the new RTL, found the 4 changed registers of 21,890
  compare points, made the ECO and the last stage's repair, and streamed both
  levels' GDS (18:19) and views;
- gave ``SIGNOFF PASS inspect`` (30 passed, lines above, 2,065 s) and then
  ``SIGNOFF PASS enforcer`` (32 passed, 1,364 s), with ``frozen``, ``equiv``,
  ``rtl``, ``lock`` and ``record`` passing at both levels and ``levels`` at the
  top;
- passed every own check, each case failing on its bad input:
  ``check-outline`` (die 2,903.04 x 1,935.36 um, 1.5000:1, 51.96%),
  the unit benches, ``upf-check``, ``clamp-off`` (234 outputs), ``grid-check``
  (0 own vertices and placements off the grid), ``scan-shift`` (8 chains of
  160 to 2,457 flops at the top, 4 in the partition), ``xsim`` on the ECO's
  final netlists of both levels (no unknown output in 2,763 cycles),
  ``flat-timing`` (worst setup +0.415 ns, hold +0.132 ns, every mode and
  corner), ``clock-tree`` (clk 1.967 / 0.416 ns, axil_clk 1.558 / 0.013 ns,
  slow), ``flat-utilization`` (57.2%), ``top-unchanged``, ``eco-compare`` (0
  of 21,890 points differ) and ``views-readback`` (within 0.025 ns of the two
  sign-off runs in every mode);
- ended with exit status 0.

The same command on commit 69e9b91 (the same design, flow and layout; the
bench before the order of two replies was settled) had passed the same way
from an empty build folder in 83 minutes, 16:57 to 18:20 (run 63).

``make frozen-layout-enforcer`` ran after it on the same build (run 64): the
top's ``frozen`` with placement and base layers against release 1.1's DEF stops
with "frozen.start is the final layout itself", since the top's DEF is release
1.1's byte for byte; it stays open under its ``tool:`` row, and
``top-unchanged`` passed in the release run.

Before these runs the release was recorded from three steps on one build of
commit 6e87260: the partition's whole run in ``make signoff``, which then
stopped at the top's gate simulation for want of the top's netlist (fixed in
88e3299), the top's whole run, and the own checks after a5430b6 fixed the
extracted start's file times (runs 60 and 61). The tag ``release-1.2`` was
first set on the records of those steps (commit 69e9b91) and now marks the
records of run 65.

ECO or full flow
----------------

``make full-flow`` builds both levels from the new RTL in a copy of the tracked
files (run 58). The partition's global route leaves 23 gcell edges over the
adjusted capacity by 25 tracks, at which the release flow stops; the run went
on past it only to give the figures below, and was not signed off.

========================== ===================== =====================
Partition, flow figures    ECO (release 1.2)     full flow, run 58
========================== ===================== =====================
cells other than fill      65,492                64,253
global route               start's, none over    23 edges over, 25 tracks
setup / hold, final stage  +0.13 / +0.11 ns      +0.34 / +0.11 ns
start cells moved          0                     every cell placed anew
top level                  release 1.1's layout  placed and routed anew
========================== ===================== =====================

The ECO keeps the signed-off floorplan, placement, clock tree and routing and
closes at sign-off; the full flow would need its congestion closed again and a
new sign-off of both levels.

Top level, extra design rules
-----------------------------

``make drc-extra-enforcer`` on the release 1.2 layout (the top's GDS with the
ECO's partition), in the background beside the other runs, 9,480 s:

::

    OPEN  drc          3 of 4 items passed, 9480 s
            fail rule/metal1_pin_Offgrid: 6656 of '3.1 metal1_pin_Offgrid: metal1_pin layer is Offgrid
            (All features are on a drawing grid of 5 nm)' at (2487.09, 1747.98) in enforcer, ... [open: tool: ...]
            note: black boxes, not checked inside: RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
            note: density was not checked

Every other rule of the kit's extra deck passes on the top. The one rule that
fails finds the same 6,656 markers as on the layout of release 1.0, all on
vertices of the kit's cell ``RM_IHPSG13_1P_BLDRV`` inside the SRAM macros that
the partition's GDS holds. The ``tool:`` row of ``signoff/pending`` keeps to
that one rule of the extra-rules run alone; it could not be removed, since the
markers lie in the kit's own drawing. ``make grid-check`` stands in for the
block's own shapes. The run used the sign-off command's version 1.6d, the one
installed on this machine, as the whole runs did. It was not repeated on the
release run's build: both levels' GDS of run 65 equal those that run 62 read,
record by record, apart from the dates of the library and its structures (a
one-off comparison by a short script, not kept, which found a GDS with one
flipped byte different).

CI
--

In a clean clone of commit 63e5de0 with an empty HOME, ``bash .ci/run`` passed
10 steps and failed the listed miss ``bench-open`` (``block_pair_read``), exit
status 0, in 32 minutes (18:21 to 18:52) beside the release run (run 66). On
commit 6e87260 it had passed the same 10 steps, with ``block_pair_other`` the
listed miss then, in 35 minutes. A run of 483b315 before that had failed
``unit-benches``: the session store's unit bench did not compile with the
store's two new outputs (fixed in 0240ee0).
