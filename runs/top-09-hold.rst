Top run 09: hold at its cause
=============================

The first full pass spent 7,228 hold buffers in the top (top-08) and still
missed hold by 15.3 ps at FF and 2.5 ps at TT on extraction, on 407 scan
hops into the host receive buffer such as:

.. code-block:: text

   u_stop_east_inner/u_ingress_slice/out_data[18] -> u_host_rx/head_data[461]   -15.3 ps (FF)

The launching flop hangs on one clock gate's branch and the capturing flop
on another's. The stitcher cut the flops into vertical strips by x, so
most hops joined two branches (7,589 of 10,570 on run 09's netlist), and
the spine's branches were padded to one target by their mean arrival in
20 ps steps, which left their registers spread over 54 ps at the clock
stage (517.1 to 571.5 ps at SS) and 77 ps on extraction. Such a hop sees
the skew between two branches. Hold repair put a buffer on most of them,
with its 10 ps margin, and extraction moved some branches further apart
than the margin.

Fix
---

The causes were fixed before any buffer was spent:

- The chains follow the clock tree (``top-09-scan-chains``): each branch
  is walked whole, so 36 of the 10,569 ``core_clk`` hops join two branches
  at stitching (37 counted on the clock stage's placement, where an
  ungated flop's column follows its legalized position).
- Once the tree is built, each chain's stretch on one branch is ordered
  by clock leaf, so that hops between two leaves become rarer.
- Each spine branch is padded on the middle of its registers' arrival
  range rather than the mean, with the pad delay measured in the round
  before, until no pad changes, and then trimmed by the threshold flavour of
  its first pad (``top-09-clock-tree``). The branches' middles then lie
  within 7 ps of the target.

At FF on the clock stage's estimate, the hops that join two branches see
the capturing clock arrive from 6.4 ps before to 4.3 ps after the launching
clock (12.2 ps before to 8.8 ps after at SS), and 9 of the 37 missed hold
before repair, by up to 8.2 ps. With the old chains and padding on the
same netlist, 7,587 such hops saw from 24.9 ps before to 24.6 ps after.

Hold repair at the clock stage is unchanged (both corners, 10 ps margin).
It no longer needs 30% of the instances, and that allowance is gone.

Buffers by class
----------------

All four runs used the same netlist, partition views and placement flow
(run 09's, on 4 threads), so only the chains and the padding differ. The
classes come from the project's hold class script
(``scripts/hold_classes.tcl``) on each ``7_cts.odb``: a buffer whose chain reaches an SRAM pin is an SRAM
input, one with a port at either end a port path, one that reaches only SI
pins a scan hop, and any other a functional path. The top has no SRAM.

.. list-table::
   :header-rows: 1

   * - class
     - strips, mean padding
     - branches, mean padding
     - branches, middle padding
     - and order by leaf
   * - scan hop
     - 6,647
     - 208
     - 206
     - 82
   * - SRAM input
     - 0
     - 0
     - 0
     - 0
   * - port
     - 8
     - 7
     - 7
     - 7
   * - functional
     - 180
     - 486
     - 96
     - 95
   * - total
     - 6,835
     - 701
     - 309
     - 184
   * - endpoints repaired
     - 6,359
     - 988
     - 398
     - 267
   * - hold WNS before repair (both corners)
     - -56.1 ps
     - -77.9 ps
     - -49.0 ps
     - -49.0 ps

.. code-block:: text

   [INFO RSZ-0046] Found 267 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 184 hold buffers.

The middle run shows why the padding had to change with the chains. With
the chains on their branches few scan hops needed a buffer, but the mean
padding, stopped after six rounds, left the branches' means from 7 ps early
to 35 ps late against the target of 545.6 ps (``u_host_rx`` entries 0 to 2
at 539 ps, the west ingress slice of ``u_stop_west_outer`` at 580 ps), and
the functional transfers between them took 486 buffers. The scan hop buffers of the third run sat mostly in ``u_host_rx`` (106),
whose 522-flop branches run about 190 um along the spine, on hops between
leaves of one branch. They were the margin's: of the 10,671 scan inputs
timed at FF before repair, 11 missed hold and 192 had less than the 10 ps
margin. The last run orders each chain by clock leaf at the clock stage
(``top-09-scan-chains``), which leaves 13 scan inputs below 0 ps and 66
within the margin, and 82 scan hop buffers, 40 of them in ``u_host_rx``.

Global route
------------

On the global route of the last run, hold was timed again on global-route
parasitics at SS, TT and FF, with no repair. Every violating endpoint is a
host receive port:

.. code-block:: text

   func  FF  port  356 endpoints, worst -11.4 ps  host_rx_data[427] -> u_host_rx/port_data[427]
   shift FF  port  387 endpoints, worst -17.5 ps  host_rx_data[427] -> u_host_rx/port_data[427]
   func  TT  port  107 endpoints, worst  -5.4 ps  host_rx_data[427] -> u_host_rx/port_data[427]
   shift TT  port  312 endpoints, worst -11.4 ps  host_rx_data[427] -> u_host_rx/port_data[427]
   shift SS  port  256 endpoints, worst -11.3 ps  host_rx_data[427] -> u_host_rx/port_data[427]
   func  SS  none

No scan hop or functional path misses at any of the three corners, where
top-08's sign-off found 407 scan hops at FF and 3 at TT. The host link nets
are held out of the global route and carry no wire on these parasitics, as
in top-07 and top-08, so these port figures are not meaningful until the
layout is extracted.

Not run
-------

The top was not routed in detail, extracted or signed off, so the TT and
FF figures of sign-off were not measured again. The flow's stages repair and
report SS and FF only, and TT was timed here by a separate session on the
global route. The port class on extracted parasitics, and the ECO's repair
on the routed top, are left to the routed run.
