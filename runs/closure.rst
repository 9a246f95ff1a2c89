Bench closure and the first partition sign-off
==============================================

The top-level bench failed all twelve runs on the RTL of the first layouts. The closure
brought the partition's units and the bench's reference model to the
specification, fixed three long paths that the new RTL brought, and made the
partition's whole sign-off run on the layout of commit 044de9e. The table of
layout runs is in ``runs.rst``.

Bench
-----

Each failing run was traced to its first wrong event and held against the
specification. The faults were on both sides.

.. list-table::
   :header-rows: 1
   :widths: 18 50 32

   * - Unit
     - Fault
     - Fix
   * - ``sess_store``
     - fresh records, the block rule (``seq`` equal to ``edge_d``) and the
       translation on either side of ``edge`` did not follow the model-checked
       rules
     - rewritten to the rules, with a unit bench of its own model; pass 1 now
       issues in the cycle it arrives (two cycles less)
   * - ``mbist_sw``
     - compared each read two cycles after it left, against three in the stores
     - read latency 3; every memory reported a failure before
   * - ``hdr_parser``, ``policy``
     - decision latency 11 to 12 cycles, an input stall twice a frame (table
       rate 56 per kcycle), pass 2 settled with the rewritten ``ack``, inserts
       at the header word
     - pass-1 event at the data-offset word, decision in the header event's
       cycle, raw ``ack`` in pass 2, inserts at a good ``tlast``
   * - ``pend_table``
     - a sweep step every 17 cycles, results five cycles after issue
     - steps 16 cycles apart, compare and selection in the cycle after the
       registered read
   * - ``exc_builder``
     - configuration sampled apart for the fields and the checksum
     - taken once per reply
   * - egress, ``policy``
     - a reply left ahead of held frames whose pass 1 came first
     - decisions counted per direction, ``*_rep_behind`` with the reply's first
       word
   * - reference model
     - old session rules, background streams with gaps in their sequence
       numbers, directed cases where the server had not acknowledged before
       the block
     - model rebuilt around the events in input order; directed cases of the
       model check and the second review added

Figures of the passing bench (sign-off, ``--only design,bench``):

.. code-block:: text

   PASS  bench        16 of 16 items passed
   figures: bench_rx_frames_per_kcycle=58.82 bench_decision_latency_max=6
            bench_table_inserts_per_kcycle=62.5 bench_table_matches_per_kcycle=62.5

The largest decision latency of any run is 9 cycles (power, resets and mbist),
when a tx segment's pass 1 shares its cycle with an rx pass 1. Coverage is 96%
of lines and 96% of branches.

Long paths of the new RTL
-------------------------

The first layout of the reworked RTL missed by 0.37 ns at global route. Two
causes:

.. code-block:: text

   u_sess.r_old_nxt[10] -> policy decision -> u_pend.u_way[7].u_macro/A_ADDR[1]
     8.66 ns of logic, -0.37 ns
   u_sess.u_sess_tx.u_macro/A_DOUT[1] (6.94) -> a22oi, inv -> u_sess.read_reg[1][1]
     -0.24 ns

- The table issued an operation in the cycle it arrived, so the session
  store's result reached the ways' address pins through the policy's decision.
  Operations now issue from the queue, one cycle later. Responses lose a cycle
  and still leave within the 10-cycle limit (largest measured 9).
- The read registers of the session store, the table and the connection store
  had an enable, which synthesis builds as a mux in front of the flop. They now
  take the macro output in every cycle, since only the cycle after a read uses
  them.

.. list-table::
   :header-rows: 1

   * - Stage
     - Before
     - After
   * - global route, slow
     - -0.37 ns
     - -0.11 ns (repair), read paths of the table
   * - routed, flow's extraction
     - -0.01 ns
     - +0.13 ns
   * - sign-off, slow, mode on
     - not run
     - +0.249 ns

CI and the floorplan check
--------------------------

In a clean build the floorplan check lost chain 3 after 744 flops and counted
1,815 scan flops on no chain. Repair had buried the next scan input under a
functional fan-out tree deeper than the eight levels that the check followed
(``u_sess.read_capture``). The check now follows 64 levels, and the scan shift
simulation confirms every chain end to end. CI now places the top against
views written from the placed partition (``PARTITION_STAGE=placed``). In a
clean clone of commit a28a602 with an empty HOME and a bare environment, the
whole CI run passed all six steps (floorplan check and its bad case, early
sign-off, equivalence of both levels, and the bench with coverage and mutants
on each level) in 25 minutes.

Partition sign-off
------------------

Whole run on the layout of commit 044de9e, with the kit's extra DRC rules
(70 minutes of the run's 75):

.. code-block:: text

   PASS  slack        63 of 63 items passed
   PASS  drc          3 of 3 items passed, 4170 s
   PASS  lvs          11 of 11 items passed
   PASS  rtl          6 of 6 items passed
   FAIL  design       13 of 14 items passed
         fail macros: 1 macros of the RTL are missing from "macros": RM_IHPSG13_2P_512x32_c2_bm_bist
   OPEN  mutants      1 of 2 items passed   (22 of 30 caught, at least 26)
   OPEN  gatesim      0 of 24 items passed  (seeds 2 and 3: an input ready while rst_n is asserted)

Setup slack is +0.249 ns (slow, mode on), hold +0.132 ns (fast), power 75.4 mW
on the workload, static drop 0.34% (4.1 mV) against 0.6%, and the clock 1.30 ns
of insertion with 0.227 ns of skew. bench, coverage, power and ir failed only on
rows of the open list that no longer applied. The design item failed because
the partition's file list held the hold buffers' wrapper, which only the
bench's top level uses; it has moved to the bench's files.

The gate-level runs fail at once from a random start state, because the bench
sets ``rst_n`` low at time zero. Where the random start is already low there is
no falling edge, so the asynchronous resets never fire before the first
sample. The mutant survivors need better tests.

Flat timing in shift mode
-------------------------

The own flat timing failed in shift mode at the slow corner by 1.05 ns: the
reset synchronizers pass ``rst_n`` straight to every flop in test mode, and
the 4 ns bound of the functional modes held a 4.8 ns reset tree. In shift the
tester changes the reset pins only with the clocks held, so their bound there
is half the 40 ns cycle, as for the scan ports, and shift passes with +2.89 ns
(slow) and a worst hold of +0.078 ns (fast). Timing the pins like the scan
ports instead, with an input delay and hold, failed hold by 0.10 ns on the
synchronizers' own reset pins, and the sign-off wants an asynchronous input
with its hold cut to carry a maximum delay. The functional modes keep 4 ns.

Decision latency behind a pass 2
--------------------------------

A cycle-by-cycle sweep added to the tcp run (server data against a client
acknowledgment of the same session) found a segment decided in 11 cycles. A
probe on the session store showed the order of events:

.. code-block:: text

   57724 ns  rx pass 2 (acknowledgment) and tx pass 1 (data) arrive, session 125
   57732 ns  rx pass 2 issues from its slot (pass 2 had no bypass)
   57740 ns  tx pass 1 waits behind the same session in S1
   57748 ns  tx pass 1 issues, three cycles after it arrived

A pass 2 that finds the slots empty now issues in the cycle it arrives, as a
pass 1 does, which saves one cycle. Updates also no longer block reads: they
wait in a two-entry write buffer that is written in cycles without a read and
forwarded to the compare stage, as the plan describes. The sweep now passes
with 10 cycles, the largest of the twelve runs.

Mutants
-------

The first draws caught 22 of 30 (partition) and 23 of 30 (top), against 26.
Tests were added for the survivors that a legal stimulus can reach, each seen
to fail on its mutant:

- a power-on reset in the bench that reaches every asynchronous reset from any
  start state (the gate-level runs from random states had all failed at cycle
  0, and now pass);
- tx CIP clients under ``BLOCK_OTHER``, every read-class CIP service and its
  neighbour with bit 3 flipped;
- a tx blocked request that finds both reply slots held, dropped and counted as
  ``DEFERRED``;
- all eight ways of one row answered, with responses sent again;
- ``rst_n`` asserted with only a frame's last word left, where the next frame
  must be taken in the following cycle.

With the merged bench (commit 9898a76), runs of ``--only
design,bench,coverage,mutants``:

.. code-block:: text

   inspect   mutants 86.7% all (26 of 30), 85% control; lines 96.0%, branches 95.4%
   enforcer  mutants 90.0% all (27 of 30), 75% control; lines 96.2%, branches 95.7%

Survivors left: ``mbist_fail[7]`` stuck at 0 (needs a failing memory, which
the bench cannot cause from the ports), a register loaded before every use,
a selection copy that only one way reads, ``op_pending`` of the tx policy (needs
the table's queue to back up), a one-cycle delay of a frame's close, and a
second-slot bit of the session store.

Whole runs on the frozen RTL
----------------------------

Layout of commit 322d7f6, both levels with ``--record``:

.. code-block:: text

   inspect   26 passed; failed: gatesim, record (rows of the open list that no
             longer applied); open: mutants (24 of 30 with the bench of the time)
             setup +0.447 ns, hold +0.124 ns, 77.1 mW, drop 0.32%
   enforcer  26 passed; failed: gatesim (a row that no longer applied);
             open: mutants, rtl, levels
             setup +0.417 ns, hold +0.136 ns, 127.5 mW, drop 0.54%

The top's ``rtl`` check fails its random runs behind the hold buffers'
descriptor arrays (``u_rx_egress.queue_aged`` from cycle 13), which its reader
takes as memories. Equivalence of the placed netlist with the RTL, from reset,
passes (``make lec``). It stays open.

The own checks on the same layout pass: flat timing in every mode at both
corners (worst setup +0.411 ns, worst hold +0.040 ns in shift at the fast
corner), clock tree (clk 2.274 ns insertion and 0.492 ns skew at the slow
corner), flat utilization 56.7%, scan shift through all eight chains and the
four-state netlist run. Each also failed on its bad input.

RTL freeze
----------

The RTL is frozen at commit 322d7f6. A later RTL change needs a reason from a
sign-off report, a review finding or a failing test, and a record here.

Power intent and the clamps while off
-------------------------------------

Both checks ran on the frozen layout's netlist and DEF (the reference copies of
the RTL freeze).

``make upf-check`` looks every name of ``upf/enforcer.upf`` up in the routed
top and then reads the file with the router's UPF reader, which records names
without looking them up. Domains, supply ports, supply nets, the partition's
rails and the power states all resolve. Two faults remain:

.. code-block:: text

   FAIL isolation sw_outputs signal u_pwr_ctrl/clamp_open: no such pin or net
   upf_check: isolation sw_outputs instance u_iso_clamp: flattened, 468 nets and cells
   upf_check: isolation sw_outputs instance u_iso_clamp port clamped: nets u_iso_clamp.clamped[*], 233 bits
   FAIL read_upf: stopped with STA-0562

Synthesis flattens ``u_pwr_ctrl``, and the enable's net keeps the name
``u_iso_clamp.open``. The router's reader stops at ``set_isolation
-instance``, an IEEE 1801 option outside its subset, and OpenROAD's stops
sooner, at ``create_power_domain -include_scope``. A trial copy in the build folder with
``-isolation_signal u_iso_clamp/open`` and without ``-instance`` passed with no
faults, so naming the enable by the clamp's pin would resolve at both the RTL
and the netlist. Dropping ``-instance`` is left open, because it is the line
that ties the strategy to the clamps of the RTL. ``make upf-check-case``
failed as it must, on a copy whose PD_SW element is ``u_inspector``.

``make clamp-off`` traced all 234 outputs of ``u_inspect`` to their clamp and
swept each path in SPICE with the enable at 0. The clamp gates are cut off on
either input pin, and 74 paths are not:

.. code-block:: text

   corner fast 1.32 V
     count    peak uA  at V  out min  out max  path
        65    0.00019  0.00   0.0000   0.0000  and2_1 at A
         1  146.05036  0.69   0.0000   0.0000  buf_4 and2_1 at A
        21   55.07674  0.67   0.0000   0.0000  buf_1 and2_2 at A
        22    0.00019  0.00   0.0000   0.0000  and2_1 at B
         4   37.10629  0.64   0.0000   0.0000  dlygate4sd2_1 and2_1 at A
     worst output 146.05036 uA, all 234 3954.19 uA; clamp gate alone 0.00031 uA, x234 0.0734 uA

The cells ahead of the clamps came from hold repair (57), wire-length repair
(13) and timing repair (4), since the nets from the partition's pins to the
clamps were free to take buffers. The fix sets those 234 nets
(``u_iso_clamp.partition_out*``, which ``get_nets`` finds) dont-touch in the
top's flow before ``repair_design``, so that every buffer goes after its clamp.
The clamps must then sit by the partition's pins to meet the wire-length limit.
This was not run through the layout. Its figures are those of the clamp gates
alone.

======== ====================== ======================
Corner   Now, 234 paths (bound) Clamp first, 234 gates
======== ====================== ======================
slow     0.70 mA                0.23 uA
typical  1.44 mA                0.04 uA
fast     3.95 mA                0.07 uA
======== ====================== ======================

Every path held its clamped level over the whole sweep at every corner (0 V,
and the rail at the one NAND gate, which an inverter follows).

The check failed as it must with the enable held open (``--open``), on all 25
kinds of path at every corner. Not checked: the partition's output drivers with
their rail at 0, wire leakage, the antenna diodes on these nets, and the fall of
the rail in time. The plan expects crossover current in the clamp's input stage.
These cells show none, and the current is drawn by the cells before the clamps.

Unused session store outputs
----------------------------

The session store had outputs that the policy never read: a gap flag per
direction (``rx_p1_gap``, ``tx_p1_gap``), the acknowledgment already translated
(``rx_p1_ack``, ``tx_p1_ack``) and a fourth pass-2 kind that only closed a
frame. They were held against the specification before deciding.

- Decisions (rule 3) and Sequence rewrite drop a data segment that starts after
  ``nxt``. The policy already decides this from the ``nxt`` values that pass 1
  returns (the old one, and the new one, which stays equal when the segment
  starts after it), so the gap flag added nothing.
- Commit point follows every pass 1 with one pass 2, a settle, a block or an
  undo. The policy sends a settle without the acknowledgment where a frame
  changes no record, so no frame needs a close-only pass.
- The policy rewrites the acknowledgment with ``p1_ack_delta``.

All three were removed, and the pass code in the store's slots and pipeline
shrinks from three bits to two. The plan's note on malformed frames said they
get no pass 2, which the policy never did. It now says that their pass 2 is a
settle that changes nothing, or an undo with the error flag. The unit bench
checks ``nxt`` where it checked the gap flag, and closes frames with a settle
or an undo as the policy does. It still fails when pass 1 is made to advance
``nxt`` past a gap.

Synthesis of the partition (``make synth-inspect``, same script at four
threads):

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Before
     - After
     - Change
   * - cells
     - 44,975
     - 44,829
     - -146
   * - registers
     - 9,852
     - 9,844
     - -8
   * - area (um2)
     - 1,817,196
     - 1,819,246
     - +2,050
   * - worst slack, before repair (ns)
     - -0.905
     - -1.478
     - -0.573

Synthesis had already removed the gap and acknowledgment logic as unloaded, so
the register saving is the pass code bit in eight places. The rest of the
change is not in the session store. With the hierarchy kept, ``sess_store``
falls by 1,054 um2, while the unchanged modules move by -1,254 to +153 um2. The worst path before repair moved to the ``AGE_TICK`` compare of
``u_pend``, which the change does not touch. The layout was not run on this
change.

Both benches pass on the final RTL (``--only bench``): the top with 16 of 16
items and the partition with 15 of 15, with the same figures as before
(``bench_rx_frames_per_kcycle=58.82 bench_decision_latency_max=6``). The unit
bench passes with seeds 1 to 5.

Unit benches after the freeze
-----------------------------

Both failing unit benches were traced to their first wrong event and held
against the interface specification.

The partition bench (``tb/unit/inspect_tb.sv``) sends a target's SendUnitData
on tx and a blocked connected write on rx of one session, both starting in
the same cycle. The target's frame ended two cycles before the write, but its
decision waited behind the write's table and record passes, and the policy
took the connection ID at the frame's close:

.. code-block:: text

   1254  tx tlast (target, ID 00ff0102)      1256  rx tlast (blocked write)
   1258  rx close, block                     1259  connection store read, session 10
   1259  tx close                            1260  learn 00ff0102
   reply bytes 90-92: 00 00 00, expected 02 01 ff; TCP checksum bytes 50-51 follow

Exception replies in the specification say that the ID is learnt at a good
``tlast``, and the commit point puts a block's effects at its own ``tlast``,
so the RTL was wrong. The policy now learns from the parser in the cycle of
``end_valid``. The connection store had let every read wait for a learn of
the same cycle; it now follows the order of passes within a cycle, rx first.

The always-on bench (``tb/unit/enforcer_unit_tb.sv``) predicts replies that
start ``A5 00 {port, frame} E5`` and rewrites of ``seq + session``, the rule
of a stand-in partition that was never written. Run on the real partition,
its first wrong event was the first real reply at cycle 995 (``mac_tx
unexpected frame``), and 372 errors followed. The bench was wrong. The
stand-in is now ``tb/unit/inspect_stand_in.sv``, which decides 5 cycles after
word 15, about as late as the partition.

The top-level bench had no run in which target traffic races a blocked
connected write. The new run ``+test=cip_learn_race`` starts the two up to 4
cycles apart either way, with the client on each side.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Run
     - Frozen RTL
     - Fixed RTL
   * - ``inspect_tb``
     - 1 error (reply 3 on tx)
     - pass
   * - ``enforcer_unit_tb``
     - 372 errors
     - pass, on the stand-in
   * - other unit benches
     - pass
     - pass
   * - ``cip_learn_race``
     - fails at offsets -1 to +1 (rx), -1 to +2 (tx)
     - pass
   * - top-level bench, twelve runs
     - pass, in the simulator
     - pass, in the simulator and the sign-off bench (16 of 16 items)

``make unit-benches`` runs all six unit benches in 3 seconds, and
``make unit-benches-case`` must fail. A case is still open: when the target's
frame starts first and ends after the write (``+target_bytes=44``), the
write's pass 2 waits for the target's, and the reference model then expects
the new ID. The RTL reads the store at the write's close and gives the old
one, before and after this fix. Reading at the block's pass 2 instead mends
that case but lets a later target frame's ID reach a write that did not wait,
so it needs a learn that a pending read can hold back. The fix did not go
through layout, and the bench's coverage and mutants were not run again.

Hold buffers in the top's rtl check
-----------------------------------

The top's ``rtl`` check had every register of ``u_hold_rx`` and ``u_hold_tx``
listed as retimed, and its random runs still differed. The check was run on the
frozen RTL without that entry, on the frozen layout and on a fresh synthesis
(written out as an unplaced DEF), and both failed the same way. The check's
reader took the hold buffers' descriptor arrays apart from the netlist. It
flattened the reset action array into one vector (``u_hold_rx.desc_action[0]``
to ``[31]``), where synthesis names each entry and bit
(``u_hold_rx.desc_action[3][1]``), and it built the arrays written by index as
memories. The 64 action bits found no partner, and neither did 52 registers of
the same name on both sides that read the descriptors (``desc_head``,
``desc_read``, ``left_count``, ``issued_roles`` and the egress's ``mode``,
``queue_count`` and ``queue_read``). With the retimed entry none of the hold
buffers' registers is compared, and what they feed rests on the random runs,
which differed in the egress queue behind them.

.. code-block:: text

   frozen layout, no entry:  fail registers: 1560 of 5472 registers' next states differ from the RTL
                             note: 116 registers of the RTL have no partner: u_hold_tx.desc_action[1], ...
   synthesis, with entry:    fail random: 58 differences from the RTL in 64 random runs of 20000 cycles:
                             u_rx_egress.queue_aged[0] in cycle 15, ...

The descriptors and the decision order queue are now written as one set of
registers per entry, in generate loops, each with its own write enables and
the same reset and priority as before. The reader then pairs every register,
and the check passes without the retimed entry, which is removed.

.. list-table::
   :header-rows: 1

   * - Run
     - Before
     - After
   * - ``rtl``, no retimed entry (synthesized netlist)
     - fail: 1563 of 5475 next states differ, 112 registers without partner
     - pass: 5573 of 5573 next states, 141 of 141 outputs and 809 of 809
       macro inputs proved, no random runs
   * - equivalence with the new RTL, from reset
     - netlist of the frozen RTL: equivalent
     - netlist of the new RTL: equivalent
   * - synthesis (cells, registers, area in µm²)
     - 27211, 5581, 767604
     - 27184, 5581, 768498
   * - top-level testbench
     - passed at the freeze, not run again
     - 12 of 12 runs pass, figures as recorded

The new RTL has not been laid out, so the check has not yet run on a final
netlist of it. It must pass there before the item leaves the open list.

Hand-off views
--------------

``make views`` now builds ``build/handoff`` with a folder for each level and a
manifest of checksums (doc/integration.rst, section Hand-off views). It was built
from the outputs of the layout of commit 322d7f6, the same files that the
whole sign-off runs above read, with the flow's stages taken as done.

Two views needed more than a copy:

- The flow extracts one corner, the typical one (``final.spef``). The kit's
  minimum and maximum rule files gave 702 and 888 pF of wire capacitance on
  the top level in a trial extraction, against 322 pF typical, so they bound
  nothing.
  The slow and fast files now carry the flow's extraction with its
  capacitance 12% higher and lower and its resistance unchanged, which is how
  the sign-off derives its own extraction corners on this kit.
- The project's constraints source the sign-off's helper for the port budgets.
  The views step reads each mode's file in a session of its own, with the
  routed netlist and all three corners loaded, and writes it back. The
  written files hold plain numbers and a named reference register for each
  budget, and source nothing.

The read-back timed each level from the folder alone, with the kit's cell and
SRAM Liberty, against the sign-off reports of that layout. The tolerance is
0.16 ns.

.. code-block:: text

   views_readback: enforcer mode on: worst setup 0.411 ns, sign-off 0.417 ns, difference -0.005 ns
   views_readback: enforcer mode on: worst hold 0.139 ns, sign-off 0.148 ns, difference -0.009 ns

========= ====== ============= ============= ============ ============
Level     Mode   Setup (ns)    Sign-off      Hold (ns)    Sign-off
========= ====== ============= ============= ============ ============
enforcer  on     0.411         0.417         0.139        0.148
enforcer  off    0.411         0.417         0.139        0.148
enforcer  shift  2.764         2.763         0.139        0.136
enforcer  mbist  0.411         0.417         0.139        0.148
inspect   on     0.448         0.447         0.126        0.124
inspect   shift  32.448        32.447        0.126        0.124
inspect   mbist  0.448         0.447         0.126        0.124
========= ====== ============= ============= ============ ============

Every mode passed, the largest difference being 9 ps. A run of the sign-off's
slack group alone on the same layout (``--only slack``, 3 minutes 11 seconds)
gave the same figures, and the top's read-back against its report passed in
the same way. Against a copy of the report whose slow setup slack in mode on
was raised to 0.70 ns, the read-back failed with ``FAIL setup`` (0.289 ns
over). With a copy of the
folder that lacks ``enforcer/enforcer_fast.spef``
(``make views-readback-case``), the manifest check and every mode's session
failed with ``FAIL missing``, as they must.

``make views`` took 3 minutes 16 seconds with two jobs. Most of it is the
seven constraint sessions (about 35 s a mode at the top and 70 s in the
partition). The read-back took 4 minutes 32 seconds.

Not checked: the folder was not built by a whole flow run from a clean
checkout, the written constraints were not run through the sign-off, and
neither the GDS nor the abstract was read back.

Outline solved for the die
--------------------------

``flow/outline.tcl`` solved the core for 1.5:1 and then added the supply and pin
margins, so the die of commit 322d7f6 was 2,866.08 x 1,961.82 um, 1.461:1. It
now solves the die's height from (1.5 H - 19.2)(H - 60.48) = content / 0.52 and
lets the width follow the rounded row heights.

========================= ========================== ==========================
Figure                    322d7f6                    now
========================= ========================== ==========================
die                       2,866.08 x 1,961.82 um     2,903.04 x 1,935.36 um
aspect                    1.461:1                    1.5000:1
die area                  5.623 mm2                  5.618 mm2
starting utilization      52.0% of the core          52.02% of the core
========================= ========================== ==========================

``make check-outline`` reads both floorplans, counts the synthesized cells at
their scan twins' size and the macros, and fails beyond one point of 52% or
0.5% of 1.5:1. On the die of the old solution (``check-outline-case``) it fails
with ``FAIL aspect: 1.4609:1 is more than 0.5% off 1.5:1``. The routed
utilization stays a figure of ``make flat-utilization``.

Congestion in the table channel
-------------------------------

The partition's global-route overflow had risen from 447 (run 9) to 5,241 (run
20) with the pending table's write buffer and last-data registers, and the
congestion report put almost all of it in the channel between the table rows
and the mouth of the passage below it (the tightest area at (1252.8, 1022.4),
130% of what detailed routing can fill), on Metal3 and Metal2, on nets of
``u_pend``'s read, last-data and buffer registers. The channel and
the passage were widened and Metal3 got back a tenth of its tracks, each step judged at
global route (runs/runs.rst, runs 21 to 24):

============================== ========== ============ ==================
Floorplan                      Overflow   After repair Slack at groute
============================== ========== ============ ==================
channel 120, passage 300 um    3,980      not read     +0.08 ns
channel 180, passage 300 um    700        not read     +0.24 ns
channel 220, passage 420 um    93         not read     +0.18 ns
same, Metal3 at 0.4, new RTL   4          8            +0.23 ns
============================== ========== ============ ==================

The last row's residue is 4 tracks over the adjusted capacity on 4 gcell edges,
all with free tracks (the router's report), so detailed routing started with no edge short
of real tracks, though not at zero adjusted overflow. It ended with no marker.
The top level reached zero overflow.

Last stage on the routed database
---------------------------------

The flow repaired timing in the on mode alone. ``flow/eco.tcl`` now takes the
routed database through each sign-off mode in turn, in a session of its own
with both corners and the mode's own constraints on extracted wires. It
repairs setup, hold, slew, capacitance and antennas with incremental routing
where anything remains, and otherwise leaves the database as it is. On the
first run it found nothing in the partition and repaired two misses at the top:

=========== ========================================== ============================
Level, mode Before                                     After
=========== ========================================== ============================
enforcer    shift: hold -0.009 ns                      hold +0.124 ns
enforcer    mbist: setup -0.060 ns                     setup +0.323 ns
=========== ========================================== ============================

Clamp inputs and the layout tool's commands
-------------------------------------------

The routed top of 322d7f6 had 74 partition outputs passing one to three
always-on buffers or delay cells before their clamp, from hold, wire-length
and timing repair. The clock-tree stage now marks the 234 nets from the
partition's pins to the clamps as not to be touched, so later repairs buffer
after the clamp, and the partition's diodes may still join them. The layout
tool's own commands (its sign-off aim, kept port buffers and repair on
extracted wires) moved from ``flow/`` to hooks in ``tools/``.

In the off mode the constraints held the GATE pin of every clock gate of the
kit's type at 0. They now find the switched domain's gate by its instance,
``u_pwr_ctrl.u_clk_gate.u_cell``, and stop with an error when it is missing.
With the instance renamed in a copy of the netlist the timer stopped with
``off mode: the switched domain's clock gate u_pwr_ctrl.u_clk_gate.u_cell is
not in the design``, and on the real netlist no path passed the gate's output.

Switched domain unknown while off
---------------------------------

The four-state netlist run used to force only the partition's outputs unknown
while the domain was off. Every register and SRAM word inside the partition
kept its value, so power-up was never tested from an unknown state. The run now
holds the whole switched domain unknown from the rail release until the rail
is good again:

- every flop of the partition, found through the kit's cell models under
  ``dut.u_inspect``, with its state net forced unknown and its notifier toggled;
- every word and the output register of the 11 SRAMs, written unknown at the
  cut and again just before power-up;
- the partition's 33 outputs.

At power-up the notifiers are toggled again before the forces are released. A
flop whose reset is asserted then comes up at its reset value, and every other
flop comes up unknown, as on silicon. The run counts the unknown state twice
while the domain is off and fails if a count is zero or below the netlist's.
After the clear it opens a session on port 2 (SYN, SYN-ACK, ACK), blocks a
write on it, and checks the reply's numbers (seq = the server's number, ack =
the write's end). It then checks the read that follows, which must leave with
seq and ack moved back by 12 and 9 bytes, and the server's answer, which must
leave moved forward by them. With ``DROP_UNSOLICITED`` set, the answer must
leave and ``UNSOLICITED`` must not count, so it hit the pending table.

On the reference layout (``CHECK_NETLISTS`` set to the final netlists of both
levels in the reference folder), ``make xsim`` passes in 2 to 3 minutes,
depending on the machine's load:

.. code-block:: text

   xsim: partition of 9852 flops, 11 SRAMs of 5632 words and 33 outputs, all made unknown while the domain is off
   xsim: domain off: 9852 of 9852 flops, 5632 of 5632 SRAM words and 33 of 33 outputs of the partition unknown
   xsim: end of the off period: 9852 of 9852 flops, 5632 of 5632 SRAM words and 33 of 33 outputs of the partition unknown
   xsim: rail good: 6438 flops without a reset left unknown, 5632 SRAM words unknown
   xsim: clear done in cycle 1682: 5951 flops and 0 SRAM words still unknown
   xsim: UNSOLICITED rx 0 to 0, tx 0 to 0 across the response, DEFERRED rx 0, tx 0
   xsim: end in cycle 2763: 3434 flops and 0 SRAM words of the partition unknown
   xsim: PASS, no unknown output in 2763 cycles, frames unchanged while off, enforcement, rewrite and pending table correct after power-up

No state was used before it was cleared. The clear writes every SRAM word. The
3434 flops still unknown at the end are data registers without a reset that
are loaded before use: unused reply slots (``u_rx_reply`` has built no reply
since power-up), the stores' write buffers, and operation fields of the
policies.

.. list-table::
   :header-rows: 1

   * - Case
     - Expected
     - Result
   * - ``xsim_early_cut.f``, rail cut at the bypass request
     - unknown output
     - fails in cycle 724 (``mac_rx_tready`` unknown)
   * - ``xsim_no_clear.f``, SRAMs unknown again after the clear
     - unknown output
     - fails in cycle 1716 (``mac_tx_tvalid`` unknown at the first reply)
   * - ``xsim_reset_lost.f``, every flop unknown again as the partition
       leaves reset
     - unknown output
     - fails in cycle 1170 (``pwr_inspect_active`` unknown as the clamps
       open)

All three run under ``make xsim-case`` (4 minutes), and each fails as
expected. A failing run now stops after 200 unknown output samples. Before,
the early cut ran for 17 minutes until its handshake timed out. A run with no
forces at all, built only by hand, failed on the counts ("the switched domain
is not wholly unknown").

The run covers Modbus/TCP on the rx side only. CIP, a blocked request on the
tx side, and memory BIST after power-up are not exercised from the unknown
state.

Memory faults and mutant survivors
----------------------------------

No run had a failing memory, so the mutant that holds ``mbist_fail[7]`` of
the partition at 0 survived. The extra bench (``[[extra_bench]]`` in both
configurations, since the design's bench is at its twelve runs) adds
``tb/sram_fault.sv``, which binds a hook to each of the three SRAM macro
models. The hook finds its memory by instance name and forces one bit of one
word at every falling clock edge, so the RTL is untouched and the same bench
works on the flattened netlists of the mutant runs.

``mbist_faults`` and ``mbist_faults_off`` plant a fault in each of the 13
memories in turn (bit 11m+5 of word 67m+13 of memory m, stuck at m mod 2),
run BIST and check ``mbist_fail``, ``STATUS`` and ``BIST_RESULT``:

================== ============================== ==============================
Memory             Domain on                      Domain off
================== ============================== ==============================
``u_way[0..7]``    fail 1, ``BIST_RESULT`` bit m  fail 1, ``0x2000``
``u_conn``         fail 1, ``0x0100``             fail 1, ``0x2000``
``u_sess_rx``      fail 1, ``0x0200``             fail 1, ``0x2000``
``u_sess_tx``      fail 1, ``0x0400``             fail 1, ``0x2000``
``u_hold_rx``      fail 1, ``0x0800``             fail 1, ``0x2800``
``u_hold_tx``      fail 1, ``0x1000``             fail 1, ``0x3000``
================== ============================== ==============================

Every memory was reported alone, and with the domain off only the hold
buffers were tested, as the interface specifies. Without the hooks the same
run fails at the first memory (``mbist_fail 0, BIST_RESULT 0000``).

The other new runs answer survivors that legal traffic reaches: both hold
buffers filled with a first word waiting (``hold_full``), an rx segment
beyond ``nxt`` (``defer_rx``), and a server ACK racing a bare client ACK
ahead of a blocked write, with clients on both sides (``ack_race``). The BIST
runs also hold ``mbist_en`` for 1,200 cycles after ``mbist_done`` and check
that ``pwr_inspect_active`` stays low. ``table_ways`` answers each way twice
with new data and two function codes.

Mutants, with ``--only mutants`` on the RTL of commit 181b323:

========== ================= ================= =================== ===================
Level      all, before       all, after        control, before     control, after
========== ================= ================= =================== ===================
inspect    26 of 30 (86.7%)  27 of 30 (90.0%)  17 of 20 (85%)      17 of 20 (85%)
enforcer   26 of 30 (86.7%)  27 of 30 (90.0%)  15 of 20 (75%)      19 of 20 (95%)
========== ================= ================= =================== ===================

Caught now: ``mbist_fail[7]`` and the inverted ``B_STOP`` term of
``inspect_active`` (``mbist_faults``), the hold buffer's descriptor flags and
the input register's ``head_load`` (``hold_full``), the rx policy's deferral
(``defer_rx``) and a second-slot ack bit of the session store (``ack_race``).

Survivors left:

- ``op_pending`` of the tx policy. The queue takes both directions while at
  most two operations wait, and it issues one every two or three cycles, while
  each policy hands on at most one operation per frame. In a trial run with
  clients on both sides at the shortest sweep period, a probe on the table saw
  no cycle with an operation held, so the queue never reaches three.
- ``hit_way[1]`` in the write-back select. The mutated copy was traced to way 6
  of the write buffer's second slot, so it shows only for a hit on way 6
  while the first slot still holds another write. ``table_ways`` did not set
  that up.
- ``total_length`` and ``out_connected`` of the tx parser without reset. Both
  are loaded in every frame before they are read.
- The bypass synchronizer's first stage without reset. It follows its input
  while ``rst_n`` is low, so only the latency after reset changes, which the
  specification leaves free.
- ``clear_wait`` in the partition's BIST sequencer (two mutants). The partition
  then ends its BIST before its own clear, but the top level resets and clears
  it again, so only the run time changes.
- A frame's close one cycle late after its end (``end_to_current``). It shows
  only if an operation on the same row arrives in that cycle.
- ``older`` in the tx reply engine's pick. The second reply's checksums wait
  until the first reply has left, which delays it without changing order or
  content.
- ``modbus_message`` in ``code_modbus``. A frame that is not Modbus overwrites
  the code at later words, or is dropped as short or malformed.

The extra bench counts for coverage and mutants only, and not at a release,
which takes the design's bench alone (86.7% and 75% at the top, 86.7% and 85%
in the partition). Moving ``mbist_faults`` into the design's ``mbist`` run
would need ``tb/sram_fault.sv`` in its bench files.

With the new runs, ``--only bench,coverage`` at the top passes: the twelve
runs of the design's bench, and 96.3% of lines and 95.7% of branches with the
six extra runs, all of which pass (96.2% and 95.7% by the design's bench).

A check of the BIST showed that ``mbist_done`` rises one cycle after the
partition reset for the repeated clear, about 520 cycles before the clear is
done (``STATUS`` bit 1 reads 0 at ``mbist_done``). The interface asks for the
clear first. Traffic is not harmed, because the inputs wait for the clear.

The runs took 17 to 20 minutes with three of them sharing the machine: bench and
coverage 17:06, partition mutants 17:33, top mutants 19:37. Without that
sharing, the runs before the change took 10:00 and 13:57 for the mutants. The
extra bench adds a second build to the coverage and mutant checks, finished
about 5 minutes after the first under that load, and about 5 s of simulation
per pass.
