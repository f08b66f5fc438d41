Partition-26: three syntheses for the start utilization, tried and set aside
===========================================================================

``make utilization`` reads the partition's cells, taps and macros over its
fixed core at the start (``2_floorplan.odb``) and holds them to the
specification's 53.8 +- 1.0%, the figure that partition-12 measured at RTL
freeze. Signoff-08's partition-24 reads 55.43%: 6,297.6 um2 of cells and
5,852.0 um2 in nine macros over a core of 21,919.0 um2. The registered
boundary and the seventh scan chain came after the freeze, and the core
outline stayed fixed. Passing needs 54.8% or less, that is 138 um2 (2.2%)
fewer synthesized cells.

Runs
----

Each run synthesized the partition from the RTL of 68c6b2d with one
setting of ``flow/spu_partition/config.mk`` changed, took it to the
floorplan (``make partition-floorplan`` on 3 threads) and was measured with
``scripts/utilization.tcl``, the script that ``make utilization`` runs.

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - cells at the start (um2)
     - start utilization
   * - partition-24 (signoff-08)
     - as released: ABC speed script, no adder map, hierarchical
     - 6,297.6
     - 55.43%
   * - partition-26a
     - ``ABC_AREA = 1`` (the platform's area script)
     - 7,021.9
     - 58.73%
   * - partition-26b
     - the platform's adder map (``ADDER_MAP_FILE`` at its default)
     - 6,554.8
     - 56.60%
   * - partition-26c
     - ``SYNTH_HIERARCHICAL = 0`` (flat synthesis)
     - 6,012.8
     - 54.13%

Only flat synthesis reaches the band. It optimizes across the modules'
edges and merged 38 equal registers (8,076 flops against 8,114). Its cell
names keep the module as a prefix joined by dots (``u_ring_stop.request``),
so ``flow/common/check_stage.tcl``'s pattern for the reset synchronizers'
first stages has to accept a dot as well as a slash (changed in the trial's
copy only); with that,
``make partition-check`` passed on its global placement, and
``make bist-gate`` passed on its placed netlist and reported
``BIST failing macros 000100000`` with ``tests/cases/bank_stuck_bit.patch``
applied, as the sign-off's fault check asks.

Partition-26c through the flow
------------------------------

Partition-26c then ran ``make partition-finish ROUTED=9_eco`` on 6 threads,
beside top trials on the same machine. The figures are from the flow's
logs and from ``make partition-final-report`` (flow extraction, not the
sign-off's), with partition-24's finished database timed by the same
script for comparison.

.. list-table::
   :header-rows: 1

   * - figure
     - partition-24
     - partition-26c
   * - global route, setup WNS at SS after repair
     - -11.8 ps (TNS -16.9)
     - -4.2 ps (TNS -4.3)
   * - ECO, setup WNS at SS before repair
     -
     - -9.0 ps (TNS -24.1), four bank write data registers
   * - finished, setup WNS at SS
     - +2.2 ps
     - +1.1 ps
   * - finished, hold WNS at FF
     -
     - +2.2 ps
   * - design area after the ECO, macros included
     - 13,373 um2
     - 13,165 um2
   * - core_clk register insertion at SS, from an ideal pin with the
       port's driving cell
     - 247.6 to 303.2 ps
     - 254.7 to 316.9 ps
   * - the view's clock tree paths at SS (nominal)
     - 207.0 to 266.6 ps
     - 213.4 to 277.9 ps

Why it was set aside
--------------------

The cluster's latest partition register reads 583.4 ps at SS on signoff-08
(``make clock-insertion``), the partition pin's 305.5 ps plus the
partition's own latest insertion. Partition-26c's tree reaches its latest
register 13.7 ps later than partition-24's, which would take that figure to
about 597 ps, over the specification's 595 ps, with the top unchanged.
A top on partition-26c's views (top-27: the top from synthesis with the
view change of ``runs/top-25-view-slew``, 6 threads, stopped after its
detailed route) confirms it: timed at SS with the flow's extraction, its
partition clock pins arrive at 290.1 to 298.3 ps and the view's late
insertion reads 291.8 ps (279.9 ps on partition-24), so the latest
partition register comes to about 590.1 ps, while the spine's registers,
padded at the clock stage to the later target that the view gives, reach
607.1 ps (594.8 ps on top-25 at the same stage). Flat synthesis therefore trades the start utilization, a figure measured
before placement, for the cluster's clock insertion, which the requirements
bind; it was not taken into the flow. One run of each setting was made, so
the 13.7 ps mixes the effect of flat synthesis with the flow's run-to-run
spread (partition-23 and partition-24, from the same flow, differ by 1 ps
of setup). The start utilization stays open in ``signoff/pending`` with
these three attempts. A partition tree that reaches its latest register
earlier would let flat synthesis in.
