Top run 01: first floorplan, grid, global placement and drop estimate
=====================================================================

The top was synthesized with the partition as a black box, read from the
abstract of partition run 02 (LEF and the SS timing view written from the
placed database, before the clock tree). It was floorplanned around that
outline, given its grid from M1 to M9, swapped to scan flops, placed
globally and stitched.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - cluster
     - 521.856 x 451.440 um
   * - partition pitch, channel
     - 129.168 um, 9.936 um
   * - spine, west strip
     - 40 um from y = 207.36 um, 15.12 um
   * - synthesized cells (flops, buffers)
     - 28,025 (10,676, 1,674)
   * - LVT, RVT, SLVT share
     - 42.7%, 28.4%, 28.9%
   * - rows' fill by the top's cells
     - 23%

The plan's 457 x 390 um grows with the partition outline of run 02, and the
top's own logic is twice the planned 14,000 cells.

Timing
------

Repair of slew, capacitance and fanout stalled: ``repair_design`` stayed at
21,000 of 33,049 nets for more than ten minutes in two tries, the second with
the scan enable net held, so the placed stage has no result yet. Timing was
read at SS on the global placement without repair, in the func mode:

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - WNS, TNS
     - -2,686.1 ps, -165,254.3 ps
   * - hold WNS, TNS (ideal clocks)
     - -7.5 ps, -173.9 ps

All of the worst paths are unbuffered high-fanout nets. The top's
synchronized core reset (``u_core_reset_sync/data_out``) reaches the 10,676
flops through D across the 522 um spine and arrives 2.7 ns late at
``u_host_tx``. The raw resets ``core_rst_n`` and ``ring_rst_n`` run from the
west edge to all eight partitions (151 fF on one net) and miss their
943 ps bound by up to 1,081 ps. A buffered reset tree, and most likely a
registered copy of the reset in each spine stop, is needed before these
figures mean anything.

Static drop estimate
--------------------

``make top-ir`` fed each rail at its bumps, one 16 um pad per bump (50 VDD
and 40 VSS pads over this outline), with the partitions each drawing their
macros' virus power (8 x 2.0 + 0.5 = 16.5 mW) and the top's own cells at
leakage, at SS supply (0.63 V), on the legalized global placement.

.. list-table::
   :header-rows: 1

   * - rail
     - worst drop
     - at the partitions
   * - VDD
     - 16.2 mV (2.56%)
     - 6.1 to 7.2 mV (0.97 to 1.15%)
   * - VSS
     - 15.3 mV (2.43%)
     - 7.2 to 7.8 mV (1.14 to 1.25%)

At the partition pins the drop is within the top's 2.0% share. The worst
points are the top's own cells in the spine next to the west strip (the clock
gates of ``u_host_rx`` near x = 40 um, y = 214 um), which draw only leakage
here, so the grid to the spine rows there needs a look. The figures are
estimates: the partitions' current is lumped at each instance and the top's
switching power is left out.

Open
----

- ``repair_design`` stall at the top.
- The top's five ``core_clk`` chains hold 2,115 or 2,116 flops, over 1,500.
