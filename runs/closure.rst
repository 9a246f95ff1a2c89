Bench closure and the first partition sign-off
==============================================

The top-level bench failed all twelve runs on the RTL of the first layouts. We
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
- ``hit_way[1]`` in the write-back select. We traced the mutated copy to way 6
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

While checking the BIST we saw that ``mbist_done`` rises one cycle after the
partition reset for the repeated clear, about 520 cycles before the clear is
done (``STATUS`` bit 1 reads 0 at ``mbist_done``). The interface asks for the
clear first. Traffic is not harmed, because the inputs wait for the clear.

The runs took 17 to 20 minutes with three of them sharing the machine: bench and
coverage 17:06, partition mutants 17:33, top mutants 19:37. Without that
sharing, the runs before the change took 10:00 and 13:57 for the mutants. The
extra bench adds a second build to the coverage and mutant checks, finished
about 5 minutes after the first under that load, and about 5 s of simulation
per pass.
