Top run 09: scan chains by clock branch
=======================================

The top's own 10,577 ``core_clk`` flip-flops had filled seven chains of
1,511 each since top-02, over the floorplan check's 1,500, and the
stitcher cut them into vertical strips by x and ran each strip up its west
half and down its east half, with no regard to the clock tree. Run 09
changes both.

The top was synthesized from the RTL with the scan port widened to 57 bits,
then floorplanned and placed on the partition views of the current
baseline (written from the placed partition), on 4 threads:

.. code-block:: text

   make -o P/spu_partition_SS.lib -o P/spu_partition_TT.lib -o P/spu_partition_FF.lib THREADS=4 top-place

Eighth chain
------------

The top gets an eighth ``core_clk`` chain on the new scan bit 56. Bits 7:0
keep the top's first eight chains (0 to 6 on ``core_clk``, 7 on
``ring_clk``), and bit 8 + 6p + j stays chain j of partition p, so no
partition connection moves. The RTL changes only the port declaration
(``scan_in`` and ``scan_out`` are 57 bits).

Order by branch
---------------

Each scan flip-flop now belongs to a clock branch: the clock gate in front
of it, or, for an ungated flip-flop of the top, the column root that the
clock stage gives it (the nearest column of partition clock pins). A branch
is walked whole in lanes along its longer side, with as many lanes as make
a step along a lane about equal to the lane pitch, starting at the end
nearest the last flop of the branch before. The branches follow each other
by their centres along the level's longer side, and the order is cut into
chains of equal length. A chain then still ends on a flop that the reset
sets.

.. code-block:: text

   Scan stitch: core_clk, 10577 flops in 33 clock branches
   Scan chain 0: core_clk, 1322 flops, 6 hops between clock branches
   Scan chain 3: core_clk, 1322 flops, 2 hops between clock branches
   Scan chain 56: core_clk, 1323 flops, 5 hops between clock branches
   Scan stitch: ring_clk, 95 flops in 1 clock branches

.. list-table::
   :header-rows: 1

   * - figure
     - strips by x (seven chains)
     - branches (eight chains)
   * - longest ``core_clk`` chain
     - 1,511 flops
     - 1,323 flops
   * - hops between clock branches
     - 7,589 of 10,570
     - 36 of 10,569
   * - scan wire, sum of hop lengths on one placement
     - 76,485 um
     - 41,149 um
   * - hold buffers on scan hops after the clock stage
     - 6,647
     - 206, and 82 with the order by leaf below

The wire figures are the Manhattan lengths of every hop on run 09's
placement, for the old order worked out on the same flop positions. The
global route shows the same saving. With the old stitcher and clock stage
on the same netlist and views, the top routed 720,400 um at 15.22% of the
resources (M6 24.24%, M2 19.08%) after four extra iterations. Run 09
routed 654,560 um at 13.80% (M6 18.46%, M2 16.03%) after one, and with the
order by leaf below 654,947 um at 13.82% (M6 18.63%, M2 15.93%), all
without overflow:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M6             1019826        189986           18.63%             0 /  0 /  0
   Total          7311478       1010394           13.82%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 654947 um

The hold buffer counts are those of ``top-09-hold``.
``scripts/check_floorplan.tcl`` on run 09's ``5_global_place.odb`` passes
every chain (each from its ``scan_in`` to its ``scan_out``, at most 1,500
flops, on one clock, shifting true) and finds every flop but the
synchronizer first stages on a chain. ``make top-check-fault`` still fails
on its flipped partition and misplaced pin.

Order by leaf
-------------

A walk in lanes passes from one clock leaf to the next many times inside a
branch, and such a hop sees the skew between two leaves. Once the spine's
trees are built, the clock stage now orders each chain again
(``flow/common/scan_reorder.tcl``). Each stretch of a chain on one branch
takes its leaves nearest first from the last flop placed, and each leaf's
flops nearest first. A chain keeps its flops, its input net and its last
flop, and the stage writes the chain listing again:

.. code-block:: text

   Scan reorder: chain 0, 1322 flops, 157 hops between clock leaves against 482
   Scan reorder: chain 56, 1323 flops, 143 hops between clock leaves against 505
   Scan reorder: chain 7, 95 flops, 7 hops between clock leaves against 22

Over the eight ``core_clk`` chains the hops between leaves fall from 4,538
to 1,249, the scan wire from 41,149 to 40,642 um, and the scan hop hold
buffers from 206 to 82 (``top-09-hold``). The floorplan check passes on the
clock stage's database with the rewritten listing. The clock stage's rule in
``flow/top_route.mk`` does not list the new script among its inputs yet, so
a change to that script alone does not rebuild the stage.

Matching changes
----------------

The wider port needs these changes outside the flow, which this run does
not make:

.. list-table::
   :header-rows: 1

   * - file
     - change
   * - ``rtl/marcasite_spu.sv``
     - tie ``scan_out[56]`` low beside ``scan_out[7:0]`` until stitching
   * - ``constraints/marcasite_spu.sdc``
     - the scan pin loop runs to bit 56, which is a ``core_clk`` test pin
   * - ``tb/gate/cluster_scan_tb.sv``, ``tb/gate/scan_shift_check.sv``
     - 57 scan bits; the top's chains are bits 0 to 7 and 56, so the own
       chains are no longer one block at the bottom of the port
   * - ``tb/gate/reset_xcheck_tb.sv``, ``tb/marcasite_spu_tb.sv``
     - 57 scan bits
   * - ``doc/interface.rst``
     - the scan row: 57 bits, bit 56 the top's eighth ``core_clk`` chain
   * - ``doc/specification.rst``
     - Test: the top has nine chains of its own, eight on ``core_clk``

The signoff configuration names the scan ports by ``scan_in*`` and
``scan_out*``, and the floorplan's pin group by ``scan_in[*]`` and
``scan_out[*]``, so both take the new bit as they stand. Synthesis ties
the undriven ``scan_out[56]`` low, and the stitcher removes the tie as for
the other bits.

Scan shift
----------

The gate-level shift ran on the netlists of run 09's global route, before
and after the order by leaf below, and of the baseline partition's global
route, through a copy of the cluster scan
bench widened to 57 bits as in the table above (the copy stays out of the
repository until the bench takes the change). Every chain shifts through
its listed length:

.. code-block:: text

   scan_shift: 57 chains, longest 1447 flops, 1527 shift cycles
   scan_shift: chain 6 shifts through 1322 flops
   scan_shift: chain 7 shifts through 95 flops
   scan_shift: chain 56 shifts through 1323 flops
   SCAN SHIFT PASS

The stitcher also ran on a copy of the baseline partition's global
placement, with its chains undone first: 7,233 ``core_clk`` flops in 90
clock branches give chains of 1,446 and 1,447 flops, with 90 of 7,228 hops
between branches, and the ``ring_clk`` chain of 245 flops crosses one.

Not run
-------

``make scan-shift`` and the top's constraint check (``make top-check``)
wait for the bench and constraint changes above. Until the constraints
have bit 56, its pins are unconstrained in the flow's repair. Timed at the
clock stage with a copy of the constraints that gives bit 56 the other
``core_clk`` test pins' budget, at SS in func, ``scan_in[56]`` has 132.9 ps
of setup slack and ``scan_out[56]`` 8.5 ps, the chain's last flop lying at
the spine's east end, and both have over 180 ps of hold slack.
