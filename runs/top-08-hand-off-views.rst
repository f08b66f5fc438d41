Top run 08: the top on the hand-off views, routed to GDS
=======================================================

Run 08 built the top on the partition's hand-off views (partition-12:
LEF with 24 nm clock pins, one Liberty view a corner written from the
final database with extracted parasitics). The top's synthesis netlist was
taken from top-07, whose RTL and partition ports are the same:

.. code-block:: text

   make P=build/route4/spu_partition T=TOP_BUILD THREADS=8 top-place
   make -f Makefile -f flow/top_route.mk P=... T=... THREADS=8 top-cts top-cts-report
   make -f Makefile -f flow/top_route.mk P=... T=... THREADS=8 top-grt top-grt-report
   make -f Makefile -f flow/top_route.mk P=... T=... THREADS=8 top-route

The partition's outline grew with pass 2 (115.344 x 198.720 um), so the
cluster is now 503.712 x 438.480 um with 9.072 um channels. Placement took
4 minutes, the clock stage 6 minutes and the global route about 10 minutes
with pin access, on 8 threads.

Clock tree
----------

The trunk is the one of top-07: four ``BUFx16f`` from the corner over
470.7 um, one buffer for each arm and leg of the H-tree and a tap at each
partition pin. The spine's registers were padded with 141 buffers to
532.1 ps at SS, and repair added 7,228 hold buffers. Placement parasitics,
one session for each mode and corner:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk`` partition pins
     - 296.9 to 299.5 ps
     - 223.4 to 226.1 ps
   * - ``core_clk`` spine registers (10,578)
     - 517.1 to 571.5 ps
     - 359.5 to 392.1 ps
   * - ``core_clk`` cluster insertion, skew
     - 491.4 to 571.5 ps, 80.1 ps
     - 355.4 to 411.5 ps, 56.1 ps
   * - ``ring_clk`` cluster insertion, skew
     - 389.2 to 417.3 ps, 28.1 ps
     - 284.5 to 309.1 ps, 24.6 ps
   * - func setup WNS, TNS
     - -22.0 ps, -121.3 ps
     - +137.6 ps, 0
   * - func hold WNS
     - +25.6 ps
     - +8.8 ps
   * - shift hold WNS
     - +16.7 ps
     - +10.0 ps

The failing func paths run from the west edge's scan inputs to partitions
3 and 7 under the 40% input budget that func mode gives the test ports.

Three global routes
-------------------

The trunk's rule decided the three attempts of this run:

.. list-table::
   :header-rows: 1

   * - trunk
     - partition pins at SS
     - setup WNS at SS
     - result
   * - double width and spacing on M4 to M7, routed by the router with the
       other nets (top-07's stage)
     - 296.2 to 298.1 ps
     - -14.5 ps
     - the detailed route's first pass left 21,787 markers, 453 of them
       Rect Only on M4 and M5, where the router had put the trunk; stopped
   * - double spacing, default width, with the other nets
     - 383.2 to 386.7 ps
     - -18.8 ps
     - the router again took M1 to M5 for the trunk, and at default width
       the pins came 80 ps over their 300 ps budget; stopped
   * - double spacing, default width, routed alone on M6 and M7 before the
       other nets
     - see the extracted figures below
     - -14.2 ps
     - routed in detail

Rect Only had stopped the partition's first route in the same way
(partition-10), and the deck reads those places as width markers. The third
global route routes the 20 trunk, arm and leg nets first, with a clock
layer range of M6 and M7 and every other net held special, keeps their
guides and puts them back after the main route, as the host link nets'
guides are. The main route then found no overflow in 1.0 minute (42,652
nets, 721,251 um).

On global-route parasitics the hand-written guides of the trunk and the
host link nets carry no wire, so the stage's report reads the partition
pins at 133 ps at SS and the host receive registers' hold at up to
-20.9 ps in shift at FF. Both figures are left to extraction.

Detailed route and finish
-------------------------

The detailed route on 8 threads took 81.8 minutes, 7 of them in pin
access, and ended with no violation:

.. code-block:: text

   iteration      0       1      2     3    4    5    6    7
   violations  21,256  3,548  2,738  177   31   26   26    0

The wires total 860,790 um (M2 120,509, M3 150,697, M4 199,643, M5 43,661,
M6 135,722 and M7 210,555 um) with 506,647 vias.

The top's M8 and M9 straps changed while the route ran (M8 rows 2.0 um at a
6 um pitch, eight 2.0 um M9 straps of each rail in every 50 um). Since M8
and M9 carry power only, the routed database took the new upper grid from
``flow/marcasite_spu/upper_grid.tcl``, which gives the shapes of a fresh
``pdn.tcl`` on placed and globally routed copies and leaves M1 to M7 as
they are. The finish then filled the rows (570,448 fillers), extracted the
parasitics and wrote the GDS with the partition's layout (212.7 MB):

.. code-block:: text

   make -f Makefile -f flow/top_route.mk P=... T=... top-upper-grid
   make -f Makefile -f flow/top_route.mk P=... T=... TOP_ROUTED=9_upper_grid top-finish

Both ran as the commands of these targets, since make would have rebuilt
the top from its power grid on, whose script changed after the run began.

Extracted timing
----------------

``top-final-report`` on the extracted parasitics of the finished layout,
one session for each mode and corner:

.. list-table::
   :header-rows: 1

   * - figure
     - SS
     - FF
   * - ``core_clk`` partition pins
     - 294.9 to 303.4 ps
     - 225.8 to 233.4 ps
   * - ``core_clk`` spine registers (10,578)
     - 517.8 to 594.9 ps
     - 360.8 to 419.4 ps
   * - ``core_clk`` cluster insertion, skew
     - 489.5 to 594.9 ps, 105.3 ps
     - 357.7 to 419.4 ps, 61.7 ps
   * - ``ring_clk`` cluster insertion, skew
     - 385.8 to 416.8 ps, 31.0 ps
     - 284.8 to 312.3 ps, 27.5 ps
   * - func setup WNS, TNS
     - -33.9 ps, -222.8 ps
     - +160.8 ps, 0
   * - func hold WNS, TNS
     - +16.3 ps, 0
     - -15.3 ps, -1,809.3 ps
   * - shift setup WNS
     - +5,417.9 ps
     - +5,574.3 ps
   * - shift hold WNS, TNS
     - -10.6 ps, -11.6 ps
     - -12.8 ps, -48.6 ps

The trunk on M6 and M7 brings the partition pins to within 3.4 ps of the
300 ps budget at SS, 8.4 ps apart. The latest spine register sits at
594.9 ps against 595 ps, and the cluster skew of 105.3 ps is over the
specification's 100 ps, since the partition view alone spans 74.8 ps and
the spine's registers spread over 77.0 ps.

The setup misses at SS are the scan inputs on the west edge into the far
partitions' first scan flops (``scan_in[27]`` to ``u_partition_3``,
-33.9 ps) under the 40% input budget of func mode. The hold misses at FF
are scan hops inside the host receive buffer, from the spine's slices and
queues into its entries (``u_stop_east_inner/u_ingress_slice/out_data[18]``
to ``u_host_rx/head_data[461]``, -15.3 ps), between branches of the spine's
clock tree that extraction reads further apart than the clock stage's
estimate. The host receive ports' hold, which the global route's report
read at up to -49 ps without the M7 wires, is met in func mode and misses
by up to 7.7 ps in shift. No repair ran after the clock stage, so these
go to an ECO on the routed database.

Sign-off
--------

The sign-off run read the finished top with the partition's hand-off views
(LEF, Liberty and GDS of partition-12), both modes and all three corners:

.. code-block:: text

   signoff run signoff/marcasite_spu.toml -D partition_views=build/route4/spu_partition \
     -D top_build=TOP_BUILD -j 8 --record

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - FAIL: setup -13.5 ps at SS in func on 4 endpoints
       (``u_stop_west_outer/grant[2]`` to ``u_partition_4/out_ready``), hold
       -15.3 ps at FF on 407 endpoints and -2.5 ps at TT on 3, in both modes
   * - electrical
     - FAIL: slew over 320 ps on 624 pins at SS, 44 at TT and 15 at FF
       (``u_stop_west_inner/_404_/A2`` at 533 ps)
   * - ir
     - FAIL: 2.20% VDD at ``u_partition_5``, 2.35% VSS at ``u_partition_0``,
       against 2.0%
   * - crossings
     - FAIL: three status synchronizers into the ring master unlisted, and
       the raw resets' path into the partitions read as reaching no
       flip-flop; the entries added after the run pass a crossings run on
       the same layout (5 of 5)
   * - drc
     - FAIL: 8 markers of M6.W.3 (an even multiple of the minimum width) in
       the top's own M6 wires, at (430.01, 182.64), (430.36, 182.64) and
       (181.53, 255.84) um among them, in the 449 of 2,244 windows that the
       deck ran on; the run took 7,575 s
   * - levels
     - FAIL: the partition's sign-off report that the top names
       (partition-12) reads FAIL
   * - lvs
     - PASS (metal and vias traced to the cells' and the partitions' pins)
   * - power, clocks, routing, grid, parasitics, corners, gatesim, bench,
       coverage, mutants, equiv, rtl, sdc, constrained, exceptions, macros,
       placement, design, structure, size, lock
     - PASS

The run's verdict is SIGNOFF FAIL, with 23 checks passed. Its figures are
in ``runs/signoff.csv``.
