Partition run 04: the CI target
===============================

``make ci-partition`` builds the partition in ``build/flow/ci`` from the RTL
of the day, through a quick global placement that stops at 25% overflow, and
runs the checks: the SDC read in the flow mode, in func and in shift with no
STA warning, ``check_setup`` in func with only the raw resets left (they are
bounded by ``set_max_delay`` alone), every supply pin connected, both grids
connected, the macros fixed, on grid, inside the core and apart, and
``scripts/check_floorplan.tcl``.

It took 7.9 minutes to the end of global placement and 0.7 minutes of checks
on 8 threads. All checks passed.

This RTL was smaller than that of run 02, so the floorplan moved:

.. list-table::
   :header-rows: 1

   * - figure
     - run 02
     - run 04
   * - synthesized cells
     - 53,727
     - 45,967
   * - flops
     - 8,264
     - 7,472
   * - standard cell area at synthesis
     - 6,549 um2
     - 5,811 um2
   * - core
     - 116.640 x 200.880 um
     - 112.320 x 194.400 um
   * - longest core_clk chain
     - 1,603
     - 1,444

The first two tries failed and led to the checks as they stand. In shift
mode ``check_setup`` listed every gated register as unconstrained, because
OpenSTA passes no edge through a clock gate with SE held at 1, so only func
is held to it. ``check_power_grid`` on an unlegalized placement listed every
cell as unconnected (PSM-0039), so the grid check runs with
``-floorplanning`` and the supply pins are counted on their own.
