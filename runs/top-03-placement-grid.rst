Top run 03: placed timing and the M9 columns
============================================

Run 03 placed the top with the constraint fixes that run 02 called for
(``test_mode`` free in the flow, a 320 ps slew limit on the whole top) and a
corrected grid, from the same netlist and partition views as run 02.

Timing at SS
------------

Timing is read in each sign-off mode on the legalized placement, with
placement parasitics and ideal clocks. The partition is timed by the views of
partition run 02, so paths into it are estimates.

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - func
     - +0.1
     - 0.0
     - +19.2
   * - shift
     - +5,473.8
     - 0.0
     - +19.2

The closest func paths run from the spine stops' grant registers
(``u_stop_east_outer/grant[2]``) into the partitions' spine edge, where
setup repair stopped at the first positive slack. ``repair_design`` found
680 slew violations this time, the long nets into the partitions among them,
and put 1,735 buffers on them. 31,588 cells were placed (10,677 flops,
5,155 buffers) with 3,344 taps, and 25.6% of the cells are SLVT.

The drive report still lists the 533 host link output pins, at 360 to
392 ps against 320 ps. Their nets run 207 um from the port buffers in the
spine to the south edge and are estimated with the platform's average wire
resistance (32 ohm/um). The route is M7, at 12.5 ohm/um, which the router
has to be held to.

Drop estimate
-------------

The map of run 01 showed the worst drop on the spine's west end. The cause
was in the grid: each rail's M9 column stood under the other rail's bumps.
``add_pdn_stripe`` measures the offset to the first strap's centre and
starts with the ground unless told otherwise, so the VDD columns came out at
x = 48.4 + 50i um and the VSS columns at 23.4 + 50i um, against bumps at
25 + 50i (VDD) and 50 + 50i (VSS). Every bump fed its rail through M8 from a
column 23 to 25 um away, and the spine's west end had no VDD column closer
than 48 um. The stripe now starts with the power net at an offset of 25 um.
In ``3_pdn.odb`` the VDD columns stand at 23.4 to 26.6 um and the VSS
columns at 48.4 to 51.6 um, and so on every 50 um.

``make top-ir`` fed each rail at its bumps (one 16 um pad each, 50 VDD and
40 VSS) with 16.5 mW of macro power in each partition, at 0.63 V, as in run
01.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 03
   * - VDD worst drop
     - 16.2 mV (2.56%)
     - 10.5 mV (1.67%)
   * - VDD average drop
     - 2.74 mV
     - 1.23 mV
   * - VDD at the partitions
     - 0.97 to 1.15%
     - 0.72 to 0.85%
   * - VSS worst drop
     - 15.3 mV (2.43%)
     - 17.5 mV (2.77%)
   * - VSS average drop
     - 4.90 mV
     - 3.05 mV
   * - VSS at the partitions
     - 1.14 to 1.25%
     - 0.89 to 1.02%

.. image:: images/top-01-ir-VDD.png
   :width: 45%
.. image:: images/top-03-ir-VDD.png
   :width: 45%

The maps colour each supply pin from blue (no drop) to red (3% of the
supply). Squares mark the bumps, and the partitions' current enters at one
point each.

.. image:: images/top-01-ir-VSS.png
   :width: 45%
.. image:: images/top-03-ir-VSS.png
   :width: 45%

The worst point of both runs lies on the clock gates of the receive buffer
``u_host_rx`` (``g_entry[*].u_gate/u_icg`` and ``u_head_gate/u_icg``), which
the placer put side by side, at (40, 214) um in run 01 and (67, 226) um in
run 03. The drop falls steeply away from them (in run 03, 3.0 mV between a
gate and the cell 0.9 um beside it), which points to the gates' own current.
Before the clock tree each of them drives the clock pins of about 520 flops
directly. A second estimate with ``set_pdnsim_inst_power`` set to zero on
every clock gate changed the reported total (145 to 143 mW) but not the
worst voltage (0.619479 V in both), so the override did not reach the solver.
Run 04 tested the cause by moving the gates apart instead. The estimate sets only the data nets to no
activity, so the top's clocks still toggle. VSS is worse than VDD on the
spine as a whole (3.05 mV average against 1.23 mV) because its bump rows
(y = 175 and 275 um) lie 50 um from the spine's centre, while a VDD row
(y = 225 um) lies on it.

Open
----

- The seven ``core_clk`` chains hold 1,511 flops each, over the 1,500 of the
  floorplan check (``make top-check`` fails on them). The top's 10,577
  ``core_clk`` flops need 77 fewer for seven chains.
- The host link output slews, until the pin nets are routed on M7.
- VSS drop of 2.77% at the receive buffer's clock gates, over the top's
  2.0% (see run 04).
- The drop estimate has no switching for the top's data nets and lumps each
  partition's current at one point.
