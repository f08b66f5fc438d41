Top run 09: slew repair before the route and the routed top's ECO
==================================================================

The first full pass's sign-off read 624 pins over the 320 ps slew limit at
SS, 44 at TT and 15 at FF (top-08), the worst ``u_stop_west_inner/_404_/A2``
at 533 ps at SS and ``host_tx_data[51]`` at 386 ps at TT. The top's last
repair ran in the clock stage on placement parasitics, and nothing repaired
the routed top.

This run took the top of ``top-09-grid`` (the current RTL's netlist, the new
grid, the clock tree stage of ``flow/marcasite_spu/cts.tcl`` with 7,177 hold
buffers) through the global route on 4 threads. The clock stage refuses the
placed partition's views, which carry no tree, so its timing views were
written in a session outside the flow from the main run's partition global
route with propagated clocks (``core_clk`` 188.6 to 276.1 ps at SS):

.. code-block:: text

   make P=... T=... THREADS=4 -o T/7_cts.odb top-grt top-grt-report

Repair at global route
----------------------

On global-route parasitics 100 pins were over 320 ps at SS before repair,
the worst on the same gates of the spine stops as top-08's
(``u_stop_west_inner/_406_/A2`` at 391 ps, beside top-08's ``_404_/A2`` at
533 ps once extracted, and 62 of the 100 in ``u_stop_west_outer``).
``flow/marcasite_spu/global_route.tcl`` now repairs slew and capacitance
after the main route with a 30% slew margin, in an incremental global route
that keeps the trunk and host link nets out.

The first try also split wires at 100 um, as the partition does, and the
resizer warned that this was below its buffers' optimum:

.. code-block:: text

   [WARNING RSZ-0065] max wire length less than 151u increases wire delays.
   [INFO RSZ-0034] Found 595 slew violations.
   [INFO RSZ-0037] Found 926 long wires.
   [INFO RSZ-0038] Inserted 1697 buffers in 1215 nets.

The scan output net of ``u_partition_7``, which runs 500 um along the spine
to the west edge under the 40% output budget that func mode gives the test
ports, took three repeaters beside the three from placement, and setup at
SS fell by 46.5 ps. At 150 um it took two and lost 44.1 ps. The slew repair
alone put one repeater on the net's slowest stretch (147 ps between two
placement repeaters) and brought it 17 ps earlier:

.. code-block:: text

   [INFO RSZ-0034] Found 595 slew violations.
   [INFO RSZ-0039] Resized 499 instances.
   [INFO RSZ-0038] Inserted 729 buffers in 379 nets.
   Global route: repaired in 6.2 min
   Global route: 0 overflow markers after repair
   Global route: 0 pins over their slew limit after repair

Each variant was a separate ``make top-grt`` and ``top-grt-report`` on the
same clock tree database:

.. list-table::
   :header-rows: 1

   * - repair at global route
     - pins over 320 ps (SS)
     - buffers added
     - repair time
     - setup WNS, TNS at SS (ps)
     - hold WNS at FF, func (ps)
   * - none
     - 100
     -
     -
     - -37.0, -127.5
     - -17.7
   * - slew, wires split at 100 um
     - 0
     - 1,697
     - 14.1 min
     - -83.5, -257.7
     - -19.0
   * - slew, wires split at 150 um
     - 0
     - 786
     - 8.1 min
     - -81.1, -199.4
     - -19.7
   * - slew alone (kept)
     - 0
     - 729
     - 6.2 min
     - -52.5, -139.1
     - -18.7

With the slew repair alone the worst setup path is the one of the run
without repair (``u_partition_7/scan_out[3]`` to ``scan_out[53]``) through
the same cells, 15 ps later on its rerouted wires. ``top-grt-report`` finds no
pin over its slew limit at SS or FF in either mode.

The timing at global route is no guide to the routed top's. The trunk's and
the host link nets' guides are written by hand and carry no wire in the
estimate, so the partition clock pins arrive at 135 ps at SS against about
300 ps once extracted (top-08), and every path out of a partition starts
165 ps early. The ECO on the routed database repairs setup and hold.

Host link outputs
-----------------

The host link pin nets are held out of the global route, so this repair
does not see them. At placement their estimate, with the platform's average
wire resistance, reads 373.6 ps at SS at ``host_tx_data[252]`` (533 outputs
over the limit, main run's placed top). With M7's own resistance and capacitance on the same
database the port buffer (``BUFx4``) gives 178 ps, a ``BUFx12f`` 133 ps.
A wire running straight up M7 therefore stays under the limit, and the
386 ps that sign-off read at TT on top-08 points to routed host link wires
that are longer or lower than their guides. That needs the routed
database, which this run did not have. A wider port buffer does not fit:
the 532 transmit buffers fill 89% of the spine's two south rows over their
113 um at ``BUFx4``'s 0.378 um, and ``BUFx6f`` is 0.54 um wide.

The ECO stage
-------------

The routed top now has a timing ECO of its own in ``flow/top_route.mk``,
as the partition has:

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - target
     - stage
   * - ``top-eco``
     - ``9_detail_route`` extracted in a session of its own
       (``flow/common/extract.tcl``), then ``flow/common/eco.tcl``: slew and
       capacitance repair with a 10% margin and long wires left whole, setup, then
       hold with a 5 ps margin, on the extracted parasitics at SS and FF with
       the scan controls free; new and resized cells legalized with the
       others locked, the changed nets routed again in the same session, and
       ``9_eco`` extracted again
   * - ``top-eco-report``
     - clock and timing of ``9_eco`` in each mode and corner, extracted
   * - ``top-finish``
     - now reads ``9_eco`` (``TOP_ROUTED``), so ``make signoff`` runs the
       ECO on its way to the top's GDS

``eco.tcl`` reads the level's own corner file when the level has one, so
the top's ECO times the partitions with their views.

What was not run
----------------

No top was routed in detail in this run, so the ECO stage has not run on
the top, the routed slews have not been extracted and the host link
outputs' 386 ps is not explained. Sign-off was not run.
