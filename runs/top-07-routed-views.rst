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
