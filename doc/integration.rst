Integration notes
=================

The block is delivered as one hard macro, ``enforcer``, with the switched
partition ``inspect`` inside it. The chip sees two supply domains, two clocks,
two resets, a board power handshake and the ports of doc/interface.rst. This
note lists what the chip team receives and what the chip must provide. Sizes
and budgets are derived in doc/plan.rst.

Views
-----

============ ================================================================
View         Contents
============ ================================================================
GDS          layout of ``enforcer`` with ``inspect`` merged, Metal1 to
             TopMetal1
LEF          abstract with pins, supply landings on TopMetal1, obstructions on
             Metal1 to TopMetal1, TopMetal2 left free
Liberty      timing model per corner (slow 1.08 V 125 C, fast 1.32 V -40 C),
             in modes on and off
netlist      Verilog of the routed block, hierarchical at ``u_inspect``
SPEF         parasitics of the routed block
SDC          constraints per mode (on, off, shift, mbist)
UPF          domains PD_AON and PD_SW, supply ports VDD_AON, VDD_SW and VSS,
             power states, and the clamps on every ``inspect`` output
============ ================================================================

Hand-off views
--------------

``make views`` gathers the views of both levels in one folder,
``build/handoff``, with a ``manifest`` of SHA-256 checksums. Each level has a
folder of its own (``LEVEL`` is ``inspect`` or ``enforcer``).

======================== ======================================================
File                     Contents
======================== ======================================================
``LEVEL.gds``            layout, the top's with the partition merged
``LEVEL.lef``            abstract
``LEVEL_CORNER.lib``     timing model at the slow, typical and fast corner
``LEVEL.v``              routed netlist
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

``make views-readback`` times each level from the folder and the kit's cell
and SRAM Liberty alone, a session a mode with all three corners. It fails on a
file that is missing or differs from the manifest, and unless the worst setup
and hold slack of every mode lie within 2% of the period (0.16 ns) of the
sign-off run whose report it is given (``VIEWS_REPORT`` for the top,
``VIEWS_PARTITION_REPORT`` for the partition).

Clocks and resets
-----------------

``clk`` is the ports' byte clock at 125 MHz. ``axil_clk`` is ``clk`` divided
by two in the chip's clock generator. Its rising edges must arrive aligned
with ``clk``'s at the block's pins, because the block times the two as one
synchronous system, and any offset between them is taken from the setup
uncertainty of the paths between the AXI4-Lite slave and the counters. In
scan shift both ports take the tester's 25 MHz clock in phase. The block's
insertion delay is at most 3.0 ns in both domains, like its neighbours'.

``rst_n`` (``clk`` domain) and ``axil_rst_n`` (AXI4-Lite domain) are active
low, assert asynchronously and are released inside the block through
synchronizers. Each may be asserted alone (doc/interface.rst, section Resets).
After ``rst_n`` the stream inputs and tag readies stay low for about 520
cycles while the partition clears, unless pass-through is requested.

Power
-----

VDD_SW feeds ``inspect`` only and may be cut. VDD_AON and VSS stay on. Both
rails are 1.2 V. The board must cut VDD_SW only while ``pwr_rail_release`` is
1, and must report ``pwr_rail_good`` truthfully, because a fall of
``pwr_rail_good`` while the domain is on closes the clamps at once and loses
the frames waiting for a decision. The four handshake ports are asynchronous
(doc/interface.rst, sections Board power handshake and Power sequence).

Each rail enters at four TopMetal2 taps that the chip provides, landing on the
block's TopMetal1 pads at the die edge. W is the die width, about 2,545 um
(estimate).

======== ======= ========================================================
Rail     Edge    Tap centres
======== ======= ========================================================
VDD_SW   north   W/8, 3W/8, 5W/8, 7W/8
VDD_AON  south   W/8, 3W/8, 5W/8, 7W/8
VSS      north   W/4, 3W/4
VSS      south   W/4, 3W/4
======== ======= ========================================================

The block's static IR-drop budget is 1.6% at its peak power (2% at 1.25
times), measured from these taps. The chip's own drop to the taps is outside
it. The peak power is expected at 60 to 90 mW (estimate).

Clamps while VDD_SW is off
--------------------------

Every output of ``inspect`` meets a gate of ``u_iso_clamp`` whose other input
is the clamp enable, which is 0 while VDD_SW is off. In the routed netlist the
gates are ``sg13g2_and2_1`` and ``sg13g2_and2_2``, and one was remapped to a
``sg13g2_nand2_2`` that clamps to 1 ahead of an inverting stage. With the
enable at 0, one transistor of the gate's series NMOS stack is off and the
PMOS beside it is on, so the gate's inner node stays at the rail and the
floating input passes no current, on either input pin.

We swept the floating net from 0 to 1.2 V on the kit's transistor netlists
with the enable at 0 (``make clamp-off``). Every output stayed at its clamped
level. The figures for 234 add every net at its worst voltage, so they are a
bound.

======== ============== ========== ========== ============ ============
Corner   Supply         Clamp gate 234 gates  Worst path   234 paths
======== ============== ========== ========== ============ ============
slow     1.08 V, 125 C  0.98 nA    0.23 uA    29.9 uA      0.70 mA
typical  1.2 V, 25 C    0.17 nA    0.04 uA    45.9 uA      1.44 mA
fast     1.32 V, -40 C  0.31 nA    0.07 uA    146 uA       3.95 mA
======== ============== ========== ========== ============ ============

The paths are those of the layout at RTL freeze. There 74 outputs pass one to
three buffers or delay cells of the always-on region before their clamp (57
from hold repair, 13 from wire-length repair and 4 from timing repair), and the
first of these conducts through its input inverter while its input sits near
mid-rail. The clamp gates alone stay at the leakage figures above. Until the
layout keeps the clamp first on every output, the chip should budget the
path figures for the off state.

The names in the UPF are checked against the routed top by ``make
upf-check``, the logic in its netlist and the supplies in its DEF and the
partition's LEF. It fails at present. The isolation signal
``u_pwr_ctrl/clamp_open`` is a pin of the RTL hierarchy that the flattened
netlist does not keep (its net there is ``u_iso_clamp.open``), and the UPF
readers on hand take only a subset of IEEE 1801. OpenROAD's stops at
``create_power_domain -include_scope`` and the router's at
``set_isolation -instance``, so no installed tool reads the file in full.

Pins
----

============ ===== ==================================================
Edge         Pins  Ports
============ ===== ==================================================
west         94    ``mac_rx_*``, ``mac_tx_*``
east         94    ``core_rx_*``, ``core_tx_*``
north        34    ``vd_rx_*``, ``vd_tx_*``, on TopMetal1 at W/2
south        135   ``axil_*``, clocks, resets, ``pwr_*``, test
============ ===== ==================================================

External delays are 3.0 ns (west), 3.6 ns (east), 4.4 ns (north) and 7.0 ns
(south, on ``axil_clk``), counted from the mean clock arrival at the block's
registers. Inputs are driven as by an ``sg13g2_buf_4``, and outputs see 20 fF.
``scan_out`` is 0 whenever ``test_mode`` is 0.

Frame and tag contract
----------------------

- The MACs and the switch core mark each frame's first word with the start
  flag (``tuser[3]``) and every word of a frame with its frame number
  (``tuser[7:4]``), one more than the previous frame of that direction,
  modulo 16 (doc/interface.rst, section Streams).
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

- The eight TopMetal2 taps above, and no other use of TopMetal2 over the
  block's supply landings.
- ``axil_clk`` from the clock generator's divider, edge-aligned with ``clk``
  at the pins.
- The board handshake wired to the VDD_SW switch and its monitor.

Estimated or open
-----------------

- The outline, pin spans and tap positions rest on estimated cell areas and
  are fixed at RTL freeze, after the first synthesis.
- Power, IR drop and insertion delay are estimates until the routed runs.
- The Liberty and LEF views are not yet generated.
- The off-state current of the clamp paths comes from DC sweeps of the
  cells alone, without the partition's output drivers or the wires, and no
  transient of the rail's fall was simulated.
