Partition run 02: first placement
=================================

The partition was synthesized from the RTL of the day (53,727 cells,
8,264 flops), floorplanned at 54%, given its grid, swapped to scan flops,
placed with routability-driven global placement, stitched into six chains,
repaired for slew, capacitance and fanout, repaired for setup in ten passes
and legalized. Timing is at SS with placement parasitics and ideal clocks.

Floorplan
---------

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - core
     - 116.640 x 200.880 um (aspect 1.72)
   * - die
     - 119.232 x 205.200 um
   * - utilization at the floorplan, cells and macros over the core
     - 53.7%
   * - utilization after placement, with taps and repair buffers
     - 57.2%
   * - placed cells (flops, buffers), taps
     - 55,692 (8,264, 6,853), 2,824
   * - standard cell area after placement
     - 7,554 um2

Timing at SS
------------

.. list-table::
   :header-rows: 1

   * - mode
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - func
     - -218.7
     - -101,713.6
     - 9.7
   * - shift
     - 5,293.4
     - 0.0
     - 24.7

The worst func paths start at the egress beat counter
(``u_egress/beats[1]``), pass a comparator carry chain of MAJ cells in
``u_sequencer``, the bank arbitration in ``u_bank_schedule`` and the batch
logic of ``u_stripe``, and end at ``u_stripe/batch_tuples`` and
``u_stripe/current_rows``: about 45 cells and 1,090 ps of logic against
892 ps. Below them come the bank wrappers' address and write registers
(``g_bank[*].u_bank/address_pin``). These are control paths across four
modules in one cycle, which repair cannot close: they need a register stage
in the RTL.

In the flow's own mode (``scan_en`` free and not yet cut for setup) the
same run read -237.2 ps and -407,131 ps of TNS, most of it on the scan
enable's fanout to 8,257 SE pins at the core period. The constraints now cut
that setup in the flow mode alone, since ``scan_en`` is constant in both
sign-off modes.

Run times
---------

On 8 threads: synthesis 4.2 min, floorplan 0.3 min, grid 1.2 min, scan swap
5 s, global placement 13 min, repair and legalization 5.4 min. Timing-driven
global placement was stopped after 20 minutes in its first repair pass, so
the flow leaves it off by default.

Open
----

- The five ``core_clk`` chains hold 1,602 or 1,603 flops each, over the
  1,500 target. ``scripts/check_floorplan.tcl`` fails on them.
- The global placer ended with "Routability finished. Reverting to minimal
  observed routing congestion, could not reach target", so the core is
  congested somewhere; global routing has not been run yet.
- Hold is not meaningful before the clock tree.
