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
