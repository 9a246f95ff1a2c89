Layout runs
===========

Each row is one run of the flow, with eight ways, on the RTL of the day (runs 3
to 15) or of the commit named. Slack and hold are the flow's own figures at the
stage reached (slow corner for setup, slow and fast for hold), unless the row
says sign-off. Overflow is the global router's total against its adjusted
capacity, and DRC the detailed router's markers. Area is the cell and macro
area over the level's core. The records of the runs that decided something are
``layout_first.rst`` and ``closure.rst``.

.. list-table::
   :header-rows: 1
   :widths: 6 10 22 9 9 8 9 6 13

   * - Run
     - Level
     - Change
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (mm2)
   * - 3
     - inspect
     - first tree and global route, south row with 20 um gaps
     - -0.27
     - -0.59
     - 0.06
     - 2766
     - not run
     - 2.040, 54%
   * - 4
     - inspect
     - south row with 60 um gaps
     - 0.00
     - 0.00
     - 0.01
     - 4222
     - not run
     - 2.049, 55%
   * - 5
     - inspect
     - south row in two halves, 300 um passage
     - 0.00 (+0.33)
     - 0.00
     - 0.07
     - 256
     - 18
     - 2.046, 54%
   * - 6
     - inspect
     - pins clear of the Metal4 straps
     - 0.00 (+0.34)
     - 0.00
     - 0.03
     - 359
     - 0
     - 2.039, 54%
   * - 8
     - inspect
     - every partition pin on Metal2
     - -0.08
     - -0.10
     - 0.03
     - 447
     - 0
     - 2.056, 55%
   * - 9
     - inspect
     - setup margin 0.3 ns at global route
     - +0.34, sign-off +0.069
     - 0.00
     - 0.02, sign-off 0.019
     - 447
     - 0
     - 2.056, 55%
   * - 12
     - inspect
     - sign-off aim, port buffers, repair on extracted wires
     - +0.17, sign-off +0.295
     - 0.00
     - 0.11, sign-off 0.125
     - 447
     - 0
     - 2.099, 56%
   * - 15
     - inspect
     - aim with the quiet-stage factor, scan outputs buffered
     - +0.15
     - 0.00
     - 0.12
     - 430
     - 0
     - 2.110, 56%
   * - 16
     - inspect
     - partition units reworked to the specification (b0cb949)
     - -0.37 at global route
     - -10.17
     - 0.08
     - not read
     - stopped
     - 2.107, 56%
   * - 17
     - inspect
     - read registers without enable, table issue from its queue (62ad5a8)
     - -0.01
     - -0.11
     - 0.08
     - not read
     - 0
     - 2.119, 57%
   * - 18
     - inspect
     - connection store's read register as well (7170a77)
     - +0.13
     - 0.00
     - 0.12
     - 3535
     - 0
     - 2.109, 57%
   * - 19
     - inspect
     - bench passing (044de9e)
     - +0.13, sign-off +0.249
     - 0.00
     - 0.11, sign-off 0.132
     - 4549
     - 0
     - 2.100, 56%
   * - 20
     - inspect
     - write buffer and pass-2 bypass in the session store (322d7f6), frozen RTL
     - +0.12, sign-off +0.447
     - 0.00
     - 0.12, sign-off 0.124
     - 5241
     - 0
     - 2.140, 57%
   * - 7
     - enforcer
     - first top level, partition pins on Metal2 and Metal4
     - 0.00 (+0.09 at global route)
     - 0.00
     - 0.10
     - 2
     - stopped, 78 pins without access
     - 4.652, 86%
   * - 9
     - enforcer
     - partition pins on Metal2 alone
     - +0.49
     - 0.00
     - 0.09
     - 5
     - 409
     - 4.655, 86%
   * - 11
     - enforcer
     - abstract with grown shapes, layers closed over the partition
     - +0.60
     - 0.00
     - 0.06
     - 4
     - 0
     - 4.649, 86%
   * - 14
     - enforcer
     - sign-off aim on ports as given
     - -0.62, sign-off +0.597
     - -69.8
     - 0.12, sign-off 0.138
     - 5
     - 0
     - 4.696, 87%
   * - 15
     - enforcer
     - aim with the quiet-stage factor, scan outputs buffered
     - +0.08
     - 0.00
     - 0.11
     - 5
     - 0
     - 4.682, 87%
   * - 19
     - enforcer
     - bench passing (044de9e)
     - +0.15
     - 0.00
     - 0.12
     - 0
     - 0
     - 4.676, 87%
   * - 20
     - enforcer
     - frozen RTL (322d7f6)
     - +0.13, sign-off +0.417
     - 0.00
     - 0.12, sign-off 0.136
     - 4
     - 0
     - 4.704, 87%

The enforcer's area counts the partition as a macro, so its utilization is that
of the whole die. The always-on band alone was 53.1% at placement.
