Top runs 04 and 05: placement on the six-lane partition
=======================================================

Run 04 placed the top around the views of partition run 05 (114.912 x
196.560 um, written from its placed database at SS, TT and FF). The cluster
shrank with the partition, and the bump feed points of the sign-off
configuration were written again for the new outline with
``scripts/bump_sources.tcl 504.576 434.16``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 03
     - run 04
   * - cluster
     - 521.856 x 451.440 um
     - 504.576 x 434.160 um
   * - partition pitch, channel
     - 129.168 um, 9.936 um
     - 124.848 um, 9.936 um
   * - func WNS, TNS at SS
     - +0.1 ps, 0.0 ps
     - +1.5 ps, 0.0 ps
   * - shift WNS at SS
     - +5,473.8 ps
     - +5,482.9 ps
   * - hold WNS (ideal clocks)
     - +19.2 ps
     - +20.1 ps
   * - placed cells (flops, buffers), taps
     - 31,588 (10,677, 5,155), 3,344
     - 31,570 (10,677, 5,137), 3,288
   * - standard cell area after placement
     - 5,981 um2
     - 5,971 um2
   * - SLVT share of placed cells
     - 25.6%
     - 25.6%
   * - VDD worst drop, at the partitions
     - 1.67%, 0.72 to 0.85%
     - 2.37%, 0.55 to 1.01%
   * - VSS worst drop, at the partitions
     - 2.77%, 0.89 to 1.02%
     - 2.86%, 0.68 to 1.13%

The closest func paths run from the spine stops into the partitions
(``u_stop_east_outer/u_egress_slice/in_ready`` to ``u_partition_7``, +1.5 ps),
timed against the placed partition's view. The drive report lists the 533
host link output pins as in run 03 and three pins in the spine that are
less than 1 ps over 320 ps.

The worst drop is again on the receive buffer's clock gates, now at
(62, 214) um, near the spine's south edge. At the partitions both rails stay
within the top's 2.0% share. To test whether the gates' own current causes
it, the estimate was run again on a copy with the eight ``u_host_rx`` gates
moved 8 um apart along their row and legalized:

.. list-table::
   :header-rows: 1

   * - rail
     - gates side by side
     - gates 8 um apart
   * - VDD worst drop
     - 14.9 mV (2.37%)
     - 9.2 mV (1.45%)
   * - VSS worst drop
     - 18.0 mV (2.86%)
     - 12.9 mV (2.05%)

The worst point then moved to other clock gates
(``u_stop_west_inner/u_ingress_slice/u_head_gate/u_icg``). Before the clock
tree each gate switches the clock pins of its whole branch, so the top's
worst drop comes from gates standing together, not from the grid. After clock
tree synthesis that current is shared by the tree's buffers, and the
estimate has to be repeated there, with the workload's activity, before the
gates are kept apart or the grid is changed.

``make top-check`` passes the constraint, supply and macro checks in func and
shift. The floorplan check passes the partitions' rows, orientation and
channels, the pin edges and layers and the routing layers, and fails the
seven ``core_clk`` chains at 1,511 flops each. ``make top-check-fault``
runs the same check on a copy with ``u_partition_5`` turned to MX and
``host_rx_data[0]`` moved to M5, and it failed as it must:

.. code-block:: text

   FAIL u_partition_5 R0, spine edge on the spine (MX)
     misplaced pin host_rx_data[0] on M5
   FAIL host links on the south edge on M7, clocks in the west strip, the rest on the west edge (1 misplaced)

``make early-top`` and ``make early-partition`` ended with SIGNOFF PARTIAL
and no failed check.

Run 05
------

Run 05 repeated the top on the views of partition run 07, with the second
slew repair in the placement stage. It read the same timing (func +1.5 ps,
shift +5,482.9 ps, hold +20.1 ps), placed 31,573 cells and the same drop
(VDD 2.37%, VSS 2.86%). The second repair found two nets and put three
buffers on them, which left only the host link output pins in the drive
report. The pictures in ``doc/images`` come from run 05 and partition run 07.

Open
----

- The drop at the clock gates (VDD 2.37%, VSS 2.86%), over the top's 2.0%,
  until the estimate is repeated after clock tree synthesis.
- The seven ``core_clk`` chains at 1,511 flops, 77 flops too many in all.
- The 533 host link output slews, until those nets are routed on M7.
