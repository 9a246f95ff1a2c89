First routed layouts
====================

Both levels went from placement to GDS for the first time, with eight ways.
The table of figures is in ``runs.rst``. Four changes decided the layout.

Table block
-----------

The first global route of ``inspect`` overflowed by 2,766 tracks, nearly all
upright. Binned by place, the overflow sat in the three 20 um gaps of the
south row of ways, at y = 800 to 1,000 um:

.. code-block:: text

   ('V', 1400, 900) 300    ('V', 1800, 900) 282    ('V', 800, 900) 278
   ('V', 1400, 800) 259    ('V', 1800, 800) 245    ('V', 800, 800) 231

Every wire between the table channel and the logic below crosses the south
row upright, and the macros close Metal2 and Metal4. Gaps of 60 um made it
worse (4,222), since the placer filled them with cells. Splitting the south
row into two halves with a 300 um passage below the middle of the channel
brought the overflow to 256 and the slack at global route from -0.27 ns to
+0.33 ns. The remaining overflow lies on gcell edges that still have free
tracks (the router's report), and detailed routing closed with no marker.

The plan still gives the south row as one row with 20 um gaps. It should
describe the passage.

Partition pins and abstract
---------------------------

- Pins on the south edge of ``inspect`` shorted with the via stacks of its own
  Metal4 straps, which reach the die edge. The pins now keep clear of the
  strap columns.
- At the top level, the 78 partition pins on Metal4 had no access point
  (DRT-0073). Every partition pin is now on Metal2.
- The abstract written with ``-bloat_occupied_layers`` covers the pins with
  its obstruction, 0.22 um beyond the die, and every top-level wire into a
  pin was a short (409 markers). The abstract now keeps the partition's own
  shapes, grown until they merge, and the top level closes Metal1 to Metal5
  over the partition with obstructions, but for a 2 um strip along its south
  edge.

Flow against sign-off
---------------------

After run 9 the routed ``inspect`` read +0.34 ns in the flow, and +0.069 ns at
sign-off. The worst sign-off path ran through a repair buffer
(``sg13g2_buf_1``) driving 319 fF of wire, over the 300 fF limit:

.. code-block:: text

   0.7789  2.2585 ^ u_sess.read_reg[0][56]$_DFFE_PP_/Q
   1.6543  3.9128 ^ max_cap9441/X (sg13g2_buf_1)
   ...
   0.0694  slack (MET)

Sign-off also found 78 inputs that reach logic with no buffer. The flow then read
timing as the sign-off does (a hook in ``tools/hooks``), buffered the
ports, and repaired limits and timing on extracted wires after detailed
routing. Sign-off then read +0.295 ns of setup and 0.125 ns of hold, and the
electrical check passed.

At the top level the aim took a factor of 1.15 on late data, because of the
switched domain's clock gate. The hold buffers' SRAM reads then missed by
0.62 ns (TNS -69.8 ns) in the flow, while sign-off on the same layout read
+0.597 ns. The flow now holds the factor at that of a quiet stage (1.01).

Clock trees
-----------

The partition's tree has 2,682 buffers, a latency of 1.06 to 1.27 ns and a
skew of 214 ps at the registers (slow corner, estimated). Its SRAMs are clocked
about 1 ns before the registers, which helps their reads and costs their
address and data setup. The top level's tree was delayed to the partition's
view (CTS-0957) and reaches its registers 0.67 to 1.92 ns after ``clk``, with
236 ps of skew between registers. Both are within the 3.0 ns insertion limit.
These figures come from the flow. The sign-off check ``clocks`` passed on
``inspect``.

Not checked yet
---------------

Flat timing across the levels and the top level's whole sign-off were not run
in this round.
