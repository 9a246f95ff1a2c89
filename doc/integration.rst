Integration notes
=================

The block is delivered as one hard macro, ``enforcer``, with the switched
partition ``inspect`` merged inside it. The chip sees two supply domains on
three supply nets, two clocks, two resets, a board power handshake and the
ports given in the Enforcement engine interface. The sizes and budgets are
derived in the Enforcement engine plan.

Release 1.6 lays both levels out again from their RTL by the full flow, on
release 1.3's floorplan, as release 1.5 did. ``make`` rebuilds release 1.3
from commit 590d124 and checks it against ``flow/release_1.3.sha256``. That
build rebuilds release 1.2 from commit 63e5de0, which in turn rebuilds release
1.1 from commit 5719343.
Release 1.3 was a second functional ECO on release 1.2's layout, and release
1.2 a first ECO on release 1.1's, so the floorplan is release 1.1's. Each
level's floorplan stage reads the die, the rows and tracks, the pins and the
macros with their places, orientations and keep-outs from release 1.3's
database. At the top the macros are the partition and the two hold buffers,
and the layers closed over the partition come with them. The grid stage
builds the supply grid again. The cells, clock trees and wires of both levels
are new, so the chip takes every view anew. The outline, the pins and the
supply pads that the chip sees are release 1.3's.

The layout of release 1.6 is that of run 138, ``make signoff`` on commit
aea642c from an empty build folder (runs, Release 1.6). The figures below come
from that run: the flow's logs and routed DEFs, the whole sign-off run of each
level (``build/signoff/LEVEL/report.json``) and the project's own checks. Each
names its source. The floorplan and the power grid are those of the layout of
commit 1117b43, which release 1.1 made and every later release keeps.

Outline
-------

The die is 2,903.04 x 1,935.36 um (5.618 mm2), a 1.5000:1 rectangle with its
origin at the south-west corner. The core is inset 9.60 um at the west and
east for the pins and 30.24 um at the north and south for the supply buses.
The partition ``inspect`` spans the whole core width along the north edge
(2,883.84 x 1,307.88 um, lower left corner at 9.60, 597.24 um), and the
always-on band below it is 567.00 um tall. These figures are the ``outline``
lines of the floorplan logs and the die area of ``final.def`` in run 138, and
the LEF gives the same size. With release 1.6's netlists the starting
utilization is 52.10% in the partition and 52.24% over the whole core, and
the die measures 2,903.04 x 1,935.36 um at 1.5000:1 (``make check-outline``,
run 138).

The sign-off's check ``frozen`` holds the ports, pins, pin order and outline
of each level to release 1.3's. In run 138 it found them unchanged at both
levels (4 of 4 items each). ``make floorplan-start`` found the partition's 11
macros and the top's 3 (the partition and the hold buffers) at release 1.3's
places and orientations, and the supply wiring of each level equal to release
1.3's (44,579 and 22,126 lines, run 138).

Pins
----

Coordinates are pin centres in um, along the edge from the south-west corner.
The pins are release 1.3's, which release 1.1's floorplan placed. The verdict
pins were placed one by one at a fixed pitch. On the other edges the pin
placer was given a range, within which it set each pin near its register, at
least two routing tracks from its neighbour, so their spacing is uneven and
the LEF gives every position. The pins on Metal2 to Metal5 are 0.20 um
wide and reach 0.72 um into the die. The verdict pins are 1.64 um squares.

===== ===== ======================== ======================== ================ ==================
Edge  Pins  Ports                    Layers (pins)            Span (um)        Pitch (um)
===== ===== ======================== ======================== ================ ==================
west  94    ``mac_rx_*``,            Metal3 (65), Metal5 (29) y 260.40 to      0.84 at least
            ``mac_tx_*``                                      479.64
east  94    ``core_rx_*``,           Metal3 (66), Metal5 (28) y 260.40 to      0.84 at least
            ``core_tx_*``                                     458.64
north 34    ``vd_rx_*``, ``vd_tx_*`` TopMetal1 (34)           x 1,343.16 to    6.56, uniform
                                                              1,559.64
south 135   AXI4-Lite 106, clocks    Metal2 (99),             x 705.60 to      0.96 at least
            and resets 4, handshake  Metal4 (36)              2,197.44
            4, test 21
===== ===== ======================== ======================== ================ ==================

Source: the PINS section of the top level's routed ``final.def`` of run 138,
counted by edge and layer. The section equals release 1.3's line for line.
The ranges open to the pin placer were y 260.01 to 597.24 um at the west and
east and x 705.09 to 2,197.95 um at the south. The stream pins lie above the
hold buffers and the south pins between them, because no signal layer below
Metal5 may cross a macro. The verdict pins are centred at W/2 (1,451.52 um),
where the north supply bus leaves a gap, and their nets run south on
TopMetal1 over the partition.

External delays are 3.0 ns (west), 3.6 ns (east), 4.4 ns (north) and 7.0 ns
(south, on ``axil_clk``), counted from the mean clock arrival at the block's
registers. The scan and BIST ports have 4.0 ns outside, against ``clk``.
Inputs are driven as by an ``sg13g2_buf_4``, and outputs see 20 fF.
``scan_out`` is 0 whenever ``test_mode`` is 0.

Clocks and resets
-----------------

``clk`` is the ports' byte clock at 125 MHz. ``axil_clk`` is ``clk`` divided
by two in the chip's clock generator. Its rising edges must arrive aligned
with those of ``clk`` at the block's pins, because the block times the two as
one synchronous system, and any offset between them is taken from the setup
uncertainty of the paths between the AXI4-Lite slave and the counters. In
scan shift both ports take the tester's 25 MHz clock in phase.

The insertion delay is the latest arrival at a register or macro clock pin
from the clock port, and the skew is the latest less the earliest, on the
routed netlists of both levels with their extracted parasitics. The switched
branch of ``clk`` is every sink behind the clock gate, the partition's
included. The limits are 3.0 ns and 0.6 ns.

``make clock-tree`` measured them on the routed netlists of both levels in
run 138, one session a corner:

=============== ======== =================== =================== ===================
Clock           Sinks    Slow (ns)           Typical (ns)        Fast (ns)
                         insertion / skew    insertion / skew    insertion / skew
=============== ======== =================== =================== ===================
``clk``         15,323   2.021 / 0.364       1.292 / 0.236       0.871 / 0.162
always-on       5,456    2.021 / 0.364       1.292 / 0.236       0.871 / 0.162
switched        9,867    1.848 / 0.110       1.192 / 0.070       0.809 / 0.051
``axil_clk``    164      1.567 / 0.015       0.979 / 0.010       0.656 / 0.007
=============== ======== =================== =================== ===================

The sink counts include the macros' clock pins (15 for ``clk``). The switched
clock's gate drives the partition's clock pin with no buffer between.

``rst_n`` (``clk`` domain) and ``axil_rst_n`` (AXI4-Lite domain) are active
low, assert asynchronously and are released inside the block through
synchronizers. Each may be asserted alone (Enforcement engine interface,
section Resets). The chip must allow for the following:

- ``axil_rst_n`` drops the AXI4-Lite slave's readies and valids at once, so a
  response that the slave holds is lost. The configuration registers take
  ``axil_rst_n`` through its synchronizer and change only at an ``axil_clk``
  edge, because the ``clk`` domain reads them on timed paths. A pulse
  shorter than an ``axil_clk`` cycle reaches them too, but ``axil_clk`` must
  run for a reset to reach them and for it to end.
- The slave and the configuration registers leave reset together, at the
  fourth ``axil_clk`` edge after ``axil_rst_n`` rises. A transfer offered
  before then waits and is taken after it. The registers then hold their
  reset values, and frames are handled with them until software writes them
  again.
- ``rst_n`` alone resets the ``clk`` domain and drops the slave's readies for
  its length. The configuration registers keep their values, and an
  ``rvalid`` or ``bvalid`` that is raised stays until its handshake, which
  the master may complete during the reset.
- After ``rst_n`` the stream inputs and tag readies stay low while the
  partition clears its 512 rows, unless pass-through is requested. The
  clear takes 516 ``clk`` cycles from the release of the partition's reset
  in the partition's unit bench (``make unit-benches``, ``inspect_tb``, run
  132).

Modes
-----

The block has four modes, each with its own constraints in the hand-off
views. The ports below set them, and they are static while the mode lasts,
apart from the handshake.

====== ================================= ============================================
Mode   Set by                            Block
====== ================================= ============================================
on     ``test_mode`` = 0, ``mbist_en`` = VDD_SW on, clamps open, frames inspected
       0, ``pwr_bypass_req`` = 0,        (``pwr_inspect_active`` = 1 once the clear
       ``pwr_rail_good`` = 1             is done)
off    ``pwr_bypass_req`` = 1            clamps closed, switched clock stopped,
                                         partition in reset, every frame forwarded
                                         unchanged, and ``pwr_rail_release`` = 1,
                                         after which VDD_SW may be cut
shift  ``test_mode`` = 1, ``scan_en`` =  clamps open, switched clock running, the
       1, both clocks 40 ns in phase     partition's reset follows ``rst_n``
mbist  ``mbist_en`` = 1 (``test_mode``   inputs stopped at a frame boundary, macros on
       = 0)                              their BIST ports; result on ``mbist_done``
                                         and ``mbist_fail``
====== ================================= ============================================

``test_mode`` forces the clock gates open and selects the scan path, and must
be 0 in every mode but scan. ``mbist_en`` and the handshake inputs are
asynchronous and pass synchronizers.

Power
-----

VDD_SW feeds ``inspect`` alone and may be cut. VDD_AON and VSS stay on. Both
rails are 1.2 V, and VSS is one net at both levels. The UPF names the domains
PD_AON and PD_SW.

Each rail enters at four TopMetal2 taps that the chip provides. They land on
14 x 14 um TopMetal1 pads of the block, centred 11.00 um inside the north or
south edge, which are the supply pins of the LEF. W is the die width,
2,903.04 um.

======== ======= ====================================== =========
Rail     Edge    Tap centres x (um)                     y (um)
======== ======= ====================================== =========
VDD_SW   north   362.88, 1,088.64, 1,814.40, 2,540.16   1,924.36
                 (W/8, 3W/8, 5W/8, 7W/8)
VDD_AON  south   362.88, 1,088.64, 1,814.40, 2,540.16   11.00
                 (W/8, 3W/8, 5W/8, 7W/8)
VSS      north   725.76, 2,177.28 (W/4, 3W/4)           1,924.36
VSS      south   725.76, 2,177.28 (W/4, 3W/4)           11.00
======== ======= ====================================== =========

Source: ``signoff/enforcer_taps.toml``, written by the top level's grid stage
from the outline, and the supply pins of run 138's ``final.def``, which agree.
The sign-off run feeds the grid at these points for its IR-drop analysis.

The supply current is the power of the peak workload (the bench's
``+test=workload``, four ports of minimum-size Modbus writes, half of them
blocked) at the typical corner, divided by 1.2 V. The partition's sign-off run
gives the power of VDD_SW. The top's run gives the power of the whole block,
the partition's included, and VDD_AON carries the rest. VSS returns both. The
IR drop is static, from ideal supplies at the taps for the top and at the
partition's Metal5 supply pins for ``inspect``, and the drops of the two levels
add. In run 138 the partition took 76.04 mW and the block 126.57 mW at the
typical corner (release 1.5: 95.63 and 146.37 mW), so VDD_SW carries about
63 mA and VDD_AON about 42 mA. The worst drops were 0.310% on VSS and 0.059%
on VDD_SW in the partition, and 0.516% on VSS, 0.150% on VDD_AON and 0.091%
on VDD_SW at the top. On VSS the two levels add to 0.826% at that power, and
1.03% at 1.25 times it, scaled in proportion.

The specification allows 2% at 1.25 times the peak power, which is 1.6% at
the peak power. The top takes 1.0% of it and ``inspect`` 0.6%, measured from
the taps and from the partition's supply pins. The chip's own drop up to the
taps is outside this budget.

Power sequence
--------------

The board must cut VDD_SW only while ``pwr_rail_release`` is 1, and must report
``pwr_rail_good`` truthfully, because a fall of ``pwr_rail_good`` while the
domain is on closes the clamps at once and loses the frames waiting for a
decision. The four handshake ports are asynchronous.

- Power-down: the board raises ``pwr_bypass_req``. The block stops inspecting
  new frames, finishes those waiting, closes the clamps, stops the switched
  clock, holds the partition in reset and raises ``pwr_rail_release``. The
  board may then cut VDD_SW.
- Power-up: the board lowers ``pwr_bypass_req`` and the block lowers
  ``pwr_rail_release`` at once. Once the board reports ``pwr_rail_good`` = 1,
  the block starts the clock, releases the reset, opens the clamps and clears
  the partition's rows, and then raises ``pwr_inspect_active``.
- Rail fault: a fall of ``pwr_rail_good`` while the domain is on closes the
  clamps at once. The block then acts as in pass-through until the board
  requests bypass and inspection again.

Frames are forwarded unchanged throughout, and tags are taken in every state.
The states and their conditions are given in the Enforcement engine
interface, sections Board power handshake and Power sequence.

Scan
----

Every chain stays within one domain and one clock. ``scan_in[3:0]`` feed the
always-on chains and ``scan_in[7:4]`` the partition's. Each chain ends at its
``scan_out`` bit through an AND gate with ``test_mode`` in the always-on
region. The first stages of synchronizers are kept out of the chains.

=================== ======== ========== ====== ==========================
``scan_in`` and     Domain   Clock      Flops  Shift clocks
``scan_out`` bit
=================== ======== ========== ====== ==========================
0                   PD_AON   axil_clk   163    163
1                   PD_AON   clk        1,816  1,816
2                   PD_AON   clk        1,816  1,816
3                   PD_AON   clk        1,816  1,816
4                   PD_SW    clk        2,460  2,460
5                   PD_SW    clk        2,460  2,460
6                   PD_SW    clk        2,460  2,460
7                   PD_SW    clk        2,459  2,459
=================== ======== ========== ====== ==========================

The flop counts are the ``scan`` lines of each level's placement log in run
138, where the chains are stitched. The top's chains hold 5,611 of its 5,616
registers, and 5 synchronizer stages stay plain. The partition's four chains
hold 9,839 of its 9,856 registers, and its scan stage keeps the 17 first
stages of synchronizers out of them (``scan`` line of its scan log). The
register counts are the ``registers`` figures of run 138. The longest chain,
2,460 flops, takes about 98 us to load at 25 MHz. ``make scan-shift`` shifts
128 bits through every chain of the routed netlists, the partition alone and
the top with the partition inside, and requires each to come out after exactly
the stitched length. In run 138 every chain did
(``build/checks/scan_inspect.log`` and ``scan_enforcer.log``).

Memory BIST
-----------

A rising ``mbist_en`` stops the inputs at a frame boundary, lets both hold
buffers drain and runs a March C- test of every memory whose domain is on:
the eleven macros of ``inspect`` when it is active, and the two hold buffers
always. The block then reruns the partition's clear and raises ``mbist_done``.
``mbist_fail`` is 1 if a memory failed or if the switched memories were left
untested, because VDD_SW was off, lost its rail during the test or the
partition was reset while they were tested. ``BIST_RESULT`` gives the result
per macro. A falling ``mbist_en`` clears both outputs and resumes traffic
(Enforcement engine interface, section Memory BIST).

In the partition's unit bench (``make unit-benches``, ``inspect_tb``, run
138) the memory test and the clear that follows it take 5,646 ``clk`` cycles
(45 us) from the start of BIST to its done flag. The length of a whole run at
the top, from ``mbist_en`` to ``mbist_done`` with the synchronizer and the
drain of the hold buffers, is not measured. The top-level bench's
``+test=mbist`` run exercises it but prints no figure for it.

Clamps while VDD_SW is off
--------------------------

Every output of ``inspect`` meets a gate of ``u_iso_clamp`` whose other input
is the clamp enable, which is 0 while VDD_SW is off. In the routed netlist the
234 gates are 155 ``sg13g2_and2_1`` and 79 ``sg13g2_and2_2``, and every output
reaches its gate with no always-on cell between them (traced from each
partition output with the path search of ``make clamp-off``, run 138). The
clock-tree stage takes out the buffers that placement put on these nets (none
in run 138, ``clamps:`` line of the top's clock-tree log) and then marks the 234
nets as not to be touched, so later repairs buffer after the clamp. Only the
partition's antenna diodes, which draw no current, may join them. With the
enable at 0, one transistor of the gate's series NMOS stack is off and the
PMOS beside it is on, so the gate's inner node stays at the rail and the
floating input passes no current, on either input pin.

The check sweeps the floating net from 0 to 1.2 V on the kit's transistor
netlists with the enable at 0, at the slow, typical and fast corners, and
requires every output to stay at its clamped level. Its figures for all 234
outputs add every net at its worst voltage, so they are a bound.

In run 138 ``make clamp-off`` found every one of the 234 outputs going
straight into its clamp gate (131 into pin A of an ``and2_1``, 24 into pin B
of one and 79 into pin A of an ``and2_2``), and every output stayed at 0 at
all three corners
(``build/checks/clamp_off/summary.txt``):

======== ============== ================ ==================
Corner   Supply         Worst gate       All 234 (bound)
======== ============== ================ ==================
slow     1.08 V, 125 C  0.98 nA          0.16 uA
typical  1.2 V, 25 C    0.16 nA          0.03 uA
fast     1.32 V, -40 C  0.31 nA          0.05 uA
======== ============== ================ ==================

On the layout of commit 322d7f6, 74 outputs passed one to three buffers or
delay cells before their clamp, put there by hold, wire-length and timing
repair and by timing-driven placement, and the first of these conducted while
its input sat near mid-rail (up to 146 uA for one path at the fast corner, 3.95
mA for all 234). The clock-tree stage now takes such buffers out and keeps the
nets from later repairs.

The names in the UPF are checked against the routed top by ``make
upf-check``, the logic in its netlist and the supplies in its DEF and the
partition's LEF, and the file is then read by the router's own UPF reader.
On the routed top of run 138 it passed with 22 commands and 0 faults, and the
reader took both domains and the isolation of the partition's outputs. OpenROAD's own reader stops at ``create_power_domain -include_scope``,
so the router's reader is the only one on hand that reads the whole file.

Frame and tag contract
----------------------

- The MACs and the switch core mark each frame's first word with the start
  flag (``tuser[3]``) and every word of a frame with its frame number
  (``tuser[7:4]``), one more than the previous frame of that direction,
  modulo 16 (Enforcement engine interface, section Streams).
- The rule engine sends exactly one tag per frame, in frame order, with the
  frame's number, no later than the frame's first word (sections Verdict tags
  and Pairing tags with frames).
- Tags are taken in every mode, also while VDD_SW is off, so the rule engine
  never needs to know the block's power state.
- Output frames keep the port, frame number and flags they arrived with. A
  reply carries the port and frame number of its request, so the MAC and the
  switch core may see a frame number twice.

What the chip provides
----------------------

- The twelve TopMetal2 taps above, and no other use of TopMetal2 over the
  block's supply pads.
- ``axil_clk`` from the clock generator's divider, edge-aligned with ``clk``
  at the pins.
- The board handshake wired to the VDD_SW switch and its monitor.

Hand-off views
--------------

``make views`` gathers the views of both levels in one folder,
``build/handoff``, with a ``manifest`` of SHA-256 checksums. Each level has a
folder of its own (``LEVEL`` is ``inspect`` or ``enforcer``). The chip needs
the ``enforcer`` folder alone. The partition's folder serves to time the
macro flat.

======================== ======================================================
File                     Contents
======================== ======================================================
``LEVEL.gds``            layout on Metal1 to TopMetal1, the top's with the
                         partition merged
``LEVEL.lef``            abstract with the signal pins, the supply pads on
                         TopMetal1, the shapes near the outline and
                         obstructions on Metal1 to TopMetal1 farther in,
                         leaving TopMetal2 free
``LEVEL_CORNER.lib``     timing model at the slow (1.08 V, 125 C), typical and
                         fast (1.32 V, -40 C) corner
``LEVEL.v``              routed netlist, the top's hierarchical at
                         ``u_inspect``
``LEVEL_CORNER.spef``    parasitics at the slow, typical and fast corner
``LEVEL_MODE.sdc``       constraints of each mode: on, shift and mbist, and off
                         at the top
``enforcer.upf``         domains, supplies, power states and clamps
======================== ======================================================

The typical parasitics are the flow's own extraction. The slow and fast files
carry the same network with its capacitance 12% higher and lower, as the
sign-off derives its extraction corners. The constraints were written back by
the timer after it read the project's own files, so they hold plain numbers and
source nothing. Each port budget counts from a named register near the mean
clock arrival of this layout, so the constraints belong to this netlist alone.

The abstract of each level shows every shape within 4 um of the outline, grown
by one spacing, and closes the layers farther in (run 102). The layout tool's
default growth merged the via pads and wire ends along the partition's south
row of pins into strips, which the top's routing check then found within
spacing of the top's own wires to those pins (run 101).

``make views-readback`` times each level from the folder and the kit's cell
and SRAM Liberty alone, a session a mode with all three corners. It fails on a
file that is missing or differs from the manifest, and unless the worst setup
and hold slack of every mode lie within 2% of the period (0.16 ns) of the
sign-off run whose report it is given (``VIEWS_REPORT`` for the top,
``VIEWS_PARTITION_REPORT`` for the partition).

On the views of run 138 the read-back passed in every mode of both levels
against that run's sign-off reports. At the top it read setup +0.379 ns and
hold +0.143 ns in the on, off and mbist modes against +0.368 and +0.149 ns,
and +3.110 ns against +3.109 ns for setup in shift. In the partition it read
+0.488 and +0.121 ns in the on and mbist modes against +0.540 and +0.143 ns.
The largest difference is 0.052 ns. On the views of commit 6fcc56f, whose tx
session store had its read registers 1.3 mm away, the partition read
+0.222 ns against the sign-off's +0.020 ns and failed.

Limitations
-----------

These follow from the design and hold for every layout. The functional ones
are argued in the Enforcement engine plan, section Limitations.

- Session records are lost when VDD_SW is cut. A session whose record had a
  nonzero shift breaks at the next power cycle, because its later segments
  are no longer rewritten.
- After a power-up the partition clears its rows before inspection resumes,
  and frames pass uninspected meanwhile. After ``rst_n`` the inputs wait for
  the same clear.
- A blocked request that finds the session's records unsettled, or both reply
  slots of its direction taken, is dropped without a reply (``DEFERRED``) and
  relies on the client's TCP to send it again. It takes back its advance of
  ``nxt``, so the data segments that the client sent behind it are dropped
  too and must be sent again after it (Enforcement engine interface, Sequence
  rewrite). A reply lost between the block and the client is not sent again.
- A sender's numbers are rewritten correctly only while its stream stays
  within 32 KiB of the record's edge, and a session with several CIP
  connections keeps only the latest T-to-O connection ID.
- The power figures come from a simulation without cell delays, so glitch
  power is left out.
- The IR drop is static, from ideal supplies at the taps. No dynamic drop was
  analysed.
- The slow and fast parasitics scale the typical extraction's capacitance by
  1.12 and 0.88, because the kit's extraction rules are nominal only.
- The off-state current of the clamps comes from DC sweeps of the cells alone,
  without the partition's output drivers or the wires, and no transient of
  the rail's fall was simulated. The kit has no cell that pulls a floating
  node down.
- A blocked request that waits for the other direction's frame is decided at
  its own close, and only its reply waits. The direction's later frames may
  leave before the reply and carry numbers after its bytes, so the client
  holds them as out-of-order data until the reply arrives (Enforcement engine
  interface, Exception replies). A pipelined blocked write that the waited-for
  frame's acknowledgment would have made answerable is deferred.
- A client stack that sends a deferred request again merged with the segments
  behind it sends a payload that is not one request. That segment is
  malformed and dropped each time, so the session stalls (design review,
  R14-1, open). Linux merges so unless ``net.ipv4.tcp_retrans_collapse`` is 0.
- With both ports of a session 502 or 44818, blocked requests of both
  directions can defer each other for good (design review, R13-3 and R14-2,
  open).
- No test patterns are delivered. The chains are proved by a shift simulation
  alone, and the constraints have no mode for scan capture (``test_mode`` 1,
  ``scan_en`` 0).

Sign-off
--------

Release 1.6 passed its whole sign-off runs at both levels and every own check
in run 138, ``make signoff SIGNOFF_ARGS="--record -j 12"`` of commit aea642c,
whose layout was built from an empty build folder:

- ``SIGNOFF PASS inspect`` with 29 checks passed, at setup +0.540 ns at the
  slow corner and hold +0.143 ns at the fast corner, lines and branches
  covered 96.4% and 95.8% and mutants caught 96.7% and 85% (all and control)
  by the design's bench alone, 76.04 mW on the workload.
- ``SIGNOFF PASS enforcer`` with 31 checks passed, at setup +0.368 ns and hold
  +0.149 ns, lines and branches 96.6% and 96.1%, mutants 86.7% and 90% by the
  design's bench alone, 126.57 mW. Its ``drc`` and ``lvs`` take the partition
  as a black box that the partition's own run shows clean.

The release run of commit ebcbcd5 (run 142), in a build folder that began
empty, gave ``SIGNOFF PASS inspect`` (30 checks) and ``SIGNOFF PASS
enforcer`` (32 checks) against the release bars, with both ``record``
checks within 2% of the figures above, and every own check passed. Its
routed DEFs are byte-identical to run 138's. By the design's bench alone the
top's mutants reached 86.7% and 95% with the test of commit db02b79.

The own checks passed on run 138's layout: the outline, the scan shift, the
four-state run (``make xsim``), flat timing across both levels (worst setup
+0.388 ns, worst hold +0.121 ns over every mode at both corners), the clock
tree, the routed utilization (57.6% of the core), ``make floorplan-start``,
the unit benches, the UPF names, the clamps, the views read-back and the
drawing grid. Every failing case that goes with them failed as it must.

Release 1.5 (commit 09c47ed) passed its whole sign-off runs at both levels
and every own check in run 132 from an empty build folder, and its release
run passed as well (run 133; runs, Release 1.5).
Release 1.4 (commit ad9b074), whose top was release 1.3's layout, passed its
whole sign-off runs at both levels and every own check in one ``make
signoff`` from an empty build folder (run 107; runs, Release 1.4). Release 1.3
(commit 590d124) passed the same way (run 80; runs, Release 1.3), and so did
release 1.2 (commit 63e5de0, run 65; runs, Release 1.2). Release 1.1 (commit
5719343) keeps the layout of commit 1117b43, whose ``make signoff`` from an
empty build folder gave SIGNOFF PASS at both levels and passed every own
check (runs, Release 1.1).

What the sign-off does not cover:

- The kit's extra DRC rules are not part of the whole runs. On release 1.6's
  partition they passed, its SRAMs taken as black boxes (``make
  drc-extra-inspect``, run 141). Their run on an earlier layout of release
  1.5's top (``make drc-extra-enforcer``, run 120) was stopped for memory
  without a verdict, and they have not been run on release 1.5's or 1.6's
  final top. On release 1.3's top
  they failed in one rule, ``metal1_pin_Offgrid``, whose markers all lie on
  vertices of the kit's cell ``RM_IHPSG13_1P_BLDRV`` inside the partition's
  SRAM macros, drawn 1 nm off the 5 nm grid (run 82). The kit's own DRC
  runner flags the same vertices on each macro alone. The sign-off command
  checks inside the kit's macros nested in the partition at the top, though
  it takes them as black boxes in the partition's run. ``make grid-check``
  holds every shape and placement of the block's own drawing in both levels'
  GDS to the grid, and it passed on run 138's GDS.
- Antennas on nets across the partition's edge are not judged by the
  sign-off. The stricter form of the kit's antenna deck that stands in for it
  (a diode protects a gate only where the layer checked already joins them)
  found no marker on the top GDS of releases 1.1, 1.3 and 1.4 (runs 45, 83
  and 109), none in 31 rule categories on release 1.5's top (run 134), and
  none in 31 on release 1.6's top, run 138's GDS (run 140, 1,412 s).
- Density is not checked, and the kit's SRAM macros are checked at their
  edges only, in DRC and LVS.
