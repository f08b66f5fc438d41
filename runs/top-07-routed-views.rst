Top run 07: clock tree and global route on the routed partition
===============================================================

Run 07 placed the top again around the views of the routed partition
(written from its final database with extracted parasitics, one corner a
session), then built the clock trunk and spine trees and routed globally:

.. code-block:: text

   make P=PARTITION_BUILD T=TOP_BUILD THREADS=4 top-place
   make -f Makefile -f flow/top_route.mk P=PARTITION_BUILD T=TOP_BUILD THREADS=4 top-cts top-cts-report
   make -f Makefile -f flow/top_route.mk P=PARTITION_BUILD T=TOP_BUILD THREADS=4 top-grt top-grt-report

The floorplan changed in two ways before this run. The partition columns
now step by 1.728 um (pitch 124.416 um, channels 9.504 um, cluster
503.280 x 434.160 um), and the host link pins stand on M7 tracks clear of
the M7 straps, which now start at 0.6 um.

Partition clock pins
--------------------

The routed partition's clock pins are 48 nm wide on M5. With them the top's
pin access failed for ``core_clk`` of every partition:

.. code-block:: text

   [ERROR DRT-0073] No access point for u_partition_4/core_clk (spu_partition).
   [ERROR DRT-0073] No access point for u_partition_0/core_clk (spu_partition).

The router reports one instance of each orientation. The failure stayed
with every standard cell and the whole grid removed from a copy, and with
the west partitions moved by 48 nm, 432 nm and 1.728 um. The same
floorplan with the previous 24 nm pins found access at once. For this run
the top's database was rebuilt from its DEF with a copy of the view whose
clock pins are the centre 24 nm of the partition's pins, so the top's wire
lands inside the partition's metal. The partition's own view keeps the
48 nm pins, and the top's pin access fails on it until the partition's clock
pins are 24 nm again or a top-level rule is found that reaches them.

Clock tree
----------

``core_clk`` and ``ring_clk`` each take a chain of four ``BUFx16f`` (SLVT)
over 468 um from the corner to the root, one buffer for each 125 um arm and
one for each 62 um leg of the H-tree, and a tap buffer beside each
partition pin. The spine's registers are balanced with 128 pad buffers to
526 ps at SS, the mean partition pin arrival plus the middle of the
partition view's insertion range (175.7 to 278.2 ps). The 29 clock gates
are ``ICGx4`` in SLVT. Repair added 6,867 hold buffers for 6,082 endpoints.
The stage took 6.4 minutes on 4 threads.

Figures from one session for each mode and corner, placement parasitics,
clock wires as M6 and M7. Insertion is the latest rising arrival from the
port. The partitions' registers are counted as each pin's arrival plus the
view's earliest and latest sink, whose range includes the partition's clock
gates.

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk`` partition pins
     - 295.6 to 299.0 ps (3.5 ps apart)
     - 222.4 to 225.5 ps
   * - ``core_clk`` spine registers (10,578)
     - 488.7 to 571.3 ps
     - 342.4 to 393.8 ps
   * - ``core_clk`` cluster insertion, skew
     - 471.2 to 577.2 ps, 106.0 ps
     - 341.9 to 418.1 ps, 76.2 ps
   * - ``ring_clk`` partition pins
     - 292.0 to 303.3 ps
     - 220.1 to 229.5 ps
   * - ``ring_clk`` cluster insertion, skew
     - 390.3 to 433.6 ps, 43.3 ps
     - 285.7 to 321.5 ps, 35.8 ps

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func, SS
     - -8.7
     - -21.7
     - +24.1
   * - func, FF
     - +158.8
     - 0.0
     - +8.5
   * - shift, SS
     - +5,401.4
     - 0.0
     - +21.6
   * - shift, FF
     - +5,583.1
     - 0.0
     - +9.3

The six failing func paths run from the scan inputs on the west edge to
partitions 3 and 7 (``scan_in[51]`` to ``u_partition_7``, -8.7 ps). They
met in the repair session (+2.5 ps), which leaves the scan enable free.

The cluster skew at SS is 106.0 ps against the specification's 100 ps. The
partition view alone spans 102.5 ps from its earliest to its latest sink, so
the top's registers, which lie inside that window, can't narrow it.

Global route
------------

The host link nets are held out of the global route and get their own
guides (``Global route: 1056 host link nets held for M7``). The rest routed
without overflow in 1.6 minutes on 42,250 nets (723,104 um), after pin
access of about 7 minutes on 4 threads:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2             1127698        217916           19.32%             0 /  0 /  0
   M4             1420854        336238           23.66%             0 /  0 /  0
   M6             1034988        247498           23.91%             0 /  0 /  0
   Total          7358084       1123007           15.26%             0 /  0 /  0

With the earlier derating (M4 0.1, M6 0.05) the same database was still
iterating at 33 of 50 passes after 25 minutes, and that run was stopped.
Repair on global-route parasitics was tried and dropped: with no global
route on the host link nets, hold repair read -36.9 ps at the receive
registers behind the host ports and placed no buffer in ten minutes.

The router put every trunk, arm, branch and tap net on M1 to M5, not on M6
and M7 as the specification asks, although the rule gives them double width
on M4 to M7. Guides of their own, as for the host link nets, are the next
step.

.. list-table::
   :header-rows: 1

   * - mode, corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
     - hold TNS (ps)
   * - func, SS
     - -16.5
     - -46.8
     - +0.9
     - 0.0
   * - func, FF
     - +175.9
     - 0.0
     - -16.6
     - -3,034.2
   * - shift, SS
     - +5,410.8
     - 0.0
     - -22.8
     - -4,259.3
   * - shift, FF
     - +5,595.7
     - 0.0
     - -29.2
     - -7,964.8

On global-route parasitics the ``core_clk`` pins arrive at 302.0 to
305.8 ps at SS and the spine's registers at 515.1 to 597.4 ps, so the
cluster's latest register sits 2.4 ps over the specification's 595 ps and
its skew is 119.7 ps. At FF the pins arrive at 225.5 to 229.1 ps and the
cluster spans 345.0 to 421.6 ps (76.6 ps).

Detailed route
--------------

``make -f Makefile -f flow/top_route.mk top-route`` started on the global
route with ``flow/common/detail_route.tcl`` on 4 threads. Pin access took
about 7 minutes, and the first of the router's iterations was stopped after
about 32 minutes at 80% of the design, when the time for this run ran out:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 10% with 2190 violations.
       Completing 50% with 14304 violations.
       Completing 80% with 15628 violations.

Fill, the GDS with the partition's layout (``top-finish``) and the
extracted report (``top-final-report``) were not run, and the sign-off
configuration's routed database and GDS do not exist yet.

Open
----

- The partition's 48 nm clock pins have no access point at the top.
- The trunk is routed on M1 to M5.
- Hold at global route, without repair there: -29.2 ps in shift and
  -16.6 ps in func at FF. Setup at SS: -16.5 ps on the scan inputs to the
  far partitions.
- Cluster skew at SS (106.0 ps at the tree, 119.7 ps at global route)
  against 100 ps, set by the partition view's own range of 102.5 ps.
- Detailed route, fill, GDS and the extracted report. The first detailed
  route iteration needs more than 40 minutes on 4 threads.
