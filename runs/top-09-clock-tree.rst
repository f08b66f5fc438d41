Top run 09: clock skew, balance and insertion budget
====================================================

The first full pass reached 594.9 ps of core clock insertion against the
specification's 595 ps, and two reports gave its skew as 87.1 ps
(``make clock-insertion``) and 105.3 ps (``top-final-report``). Run 09
defines the figure once, measures it the same way in both places, balances
the spine's branches on it and sets the insertion budget again.

Definition
----------

Insertion and skew are figures of the whole cluster, timed flat with every
partition copy and the parasitics of each level. The arrival at a clock pin
is the latest rising edge from the ``core_clk`` port, with the late derate,
as a setup check sees it. Insertion is the latest arrival, and skew is the
latest less the earliest, over the clock pins of every ``core_clk``
flip-flop and SRAM in the cluster. Clock gates, clock buffers and the
partition clock pins are not counted.

``scripts/clock_insertion.tcl`` now takes exactly these pins: every
edge-triggered ``core_clk`` register of both levels, the 72 bank and
micro-op RAM clock pins among them, and it fails when it finds no SRAM clock
pin. It names the earliest and latest pin. The top's stage report
(``flow/marcasite_spu/stage_report.tcl``) estimates the same figure at each
stage from the spine's registers and, for each partition, the pin's late
arrival plus the view's insertion range scaled by the late derate.

Why the two reports differed
----------------------------

Both read the same latest register, a spine register at 594.9 ps, so they
differed at the early end (507.8 ps flat, 489.5 ps in the stage report):

- The stage report took the partitions' registers from the timing view,
  whose clock tree paths are nominal. ``write_timing_model`` leaves the
  5% derate out: on the current baseline partition the view reads 188.6 to
  276.1 ps where ``report_clock_latency`` on the same database reads 179.2
  (early) to 289.9 ps (late), and 179.2 / 0.95 = 188.6 and 289.9 / 1.05 =
  276.1. Its early end was therefore about 10 ps earlier than any
  late-derated arrival, on the 195 ps of the partition's shortest path.
- The view's range covers every register clock pin behind the partition
  pin, the SRAM clock pins among them, and the stage report added it to the
  earliest pin's arrival and the latest pin's, while the flat check read
  each flop at its own copy's pin and left the SRAM clock pins out.

The rest of the 18.3 ps at the early end could not be traced, since the
databases of the first full pass were not kept. With one definition the
SRAM clock pins count, and on the current partition the latest sink behind
the pin is a bank's clock pin (``g_bank[7].u_bank/u_ram/clk``).

Partition views
---------------

The baseline partition views in the build were first written from the
placed partition, without a tree (earliest insertion 0 ps, a 1.07 pF clock
pin), and the top's clock stage stops on such a view. Run 09 wrote its own
views from the baseline partition's global route, with global-route
parasitics and propagated clocks: ``core_clk`` 188.6 to 276.1 ps nominal at
SS, 198.0 to 289.9 ps late-derated, 18.4 fF at the pin. Every figure below
rests on them and is an estimate.

Balance
-------

The spine's registers hang on 29 clock gates and four column roots. Each
is padded toward one target, the mean partition pin arrival plus the
middle of the partition's late-derated window. The old padding aimed each
point's mean at the target in 20 ps steps for six rounds. The new padding
aims the middle of each point's arrival range at it, with the pad delay
measured in the round before (17.1 to 18.9 ps), until no pad changes, then
trims each padded point by the flavour of its first pad (SLVT, LVT or
RVT). At SS, on the clock stage's placement parasitics:

.. code-block:: text

   Clock trunk: core_clk partition pins 299.8 to 303.6 ps, partition insertion 198.0 to 289.9 ps, spine target 545.6 ps
   Clock trunk: padding round 12 added 0 and removed 0 buffers, 18.9 ps a pad, middles -6.4 to 6.5 ps from the target

.. list-table::
   :header-rows: 1

   * - figure at SS, clock stage
     - top-08
     - old chains and padding, this placement
     - run 09
   * - spine register arrival
     - 517.1 to 571.5 ps
     - 521.5 to 566.8 ps
     - 528.9 to 558.9 ps
   * - spread of the spine's registers
     - 54.4 ps
     - 45.3 ps
     - 30.0 ps
   * - partition pins
     - 296.9 to 299.5 ps
     - 298.2 to 301.3 ps
     - 298.1 to 301.3 ps
   * - cluster, as defined above
     -
     - 496.2 to 591.2 ps, 95.0 ps
     - 496.2 to 591.2 ps, 95.0 ps
   * - func setup WNS
     - -22.0 ps
     - -14.1 ps
     - -1.4 ps

The middle column is the old stitcher and ``cts.tcl`` run on run 09's
netlist, views and placement flow, reported by the new stage report.
Top-08 used other views, and its cluster figure followed the old
definition. The cluster figure is the same in both of run 09's columns
because the partition's window sets both its ends. On the global route the spine's registers
spread over 38.7 ps (380.6 to 419.3 ps). The trunk's wires carry no
parasitics there, since their guides are written by hand, so the partition
pins read 135 ps and the cluster figure of that stage is not meaningful, as
in top-08.

Insertion budget
----------------

The latest sink of the cluster now lies in a partition: the pins arrive by
about 301 ps at SS and the baseline partition's latest sink, a bank clock
pin, 289.9 ps after its pin, so the cluster reaches 591.2 ps at the clock
stage, 3.8 ps inside the cap. The spine's registers lie inside the
partition's window and no longer set the insertion, as they did in the
first full pass, where they reached 594.9 ps and the partitions about
572.8 ps (the latest pin at 303.4 ps and the view's nominal 269.4 ps).

The budget is set again at SS on the extracted layout, each part measured
as defined above:

.. list-table::
   :header-rows: 1

   * - segment
     - budget
     - run 09 (estimate)
   * - corner to the latest partition clock pin
     - 300 ps
     - 301.3 ps
   * - partition pin to its latest register or SRAM clock pin
     - 260 ps
     - 289.9 ps (baseline partition)
   * - spine registers
     - inside the partition window
     - 528.9 to 558.9 ps, inside 496.2 to 591.2 ps
   * - margin
     - 35 ps, of which at least 15 ps on the extracted layout
     - 3.8 ps

The margin holds the change from the clock stage's estimate to
extraction, which top-08 measured at 3.9 ps on the partition pins and
23.4 ps on the spine's latest register. The spine's latest register now
stands 32.3 ps below the partition window's end, so that change stays
inside the window. The trunk holds its 300 ps, and the remaining excess is
the baseline partition's tree, 29.9 ps over its 260 ps.
The trunk was tried without the tap buffers at the partition pins: the
legs then drove the pins directly and reached them 46 ps later at SS
(346.0 to 355.5 ps), with a 284 ps slew at the pin on the estimate, so the
taps stay. Three trunk stages of 157 um instead of four of 118 um brought
the pins 2.5 ps earlier (297.3 to 301.1 ps), too little to change the
trunk's design.

Flat check
----------

``make clock-insertion`` ran on the netlists and placement-estimated
parasitics of run 09's clock stage and of the baseline partition's global
route database, every partition copy linked:

.. code-block:: text

   make clock-insertion FLAT_PARTITION_ODB=.../spu_partition/8_global_route.odb FLAT_TOP_ODB=T/7_cts.odb

   Registers on core_clk: 68466 flops, 72 SRAM clock pins
   Earliest u_partition_5/u_egress/g_queue[1].stored_data[28]$_DFF_P_/CLK at 497.8 ps, latest u_partition_2/g_bank[7].u_bank/u_ram/clk at 587.3 ps
   FIGURE SS clock_insertion_ps 587.3 clock_skew_ps 89.5

.. list-table::
   :header-rows: 1

   * - corner
     - insertion (ps)
     - skew (ps)
     - spine's registers (ps)
     - each partition copy (ps)
   * - SS
     - 587.3
     - 89.5
     - 528.9 to 558.9
     - 86.0 to 86.1 wide
   * - TT
     - 480.8
     - 73.2
     - 422.1 to 449.9
     -
   * - FF
     - 423.7
     - 64.7
     - 364.1 to 391.4
     -

The check passes at every corner, but 7.7 ps short of the 15 ps margin at
SS, and on estimates only: the partition's wires are estimated from its
placement with M5 clock wire, not taken from its global route. The latest
sink is a bank clock pin of the copy whose pin arrives last, and the spine's
registers lie inside every copy's window. ``make clock-insertion-fault``,
on all-RVT copies of the same netlists, fails as it must:

.. code-block:: text

   clock-insertion-fault: FAIL insertion 853.7 ps over 595.0 ps at SS
   clock-insertion-fault: FAIL skew 122.6 ps over 100.0 ps at SS

Open
----

A wider trunk is the top's own lever on the margin. With the trunk's wire
resistance divided by five and its capacitance times 1.8, as for 160 nm
wires on M6 and M7 at double spacing, the estimate puts the partition pins
at 253 to 254 ps at SS, 46 ps earlier. It was not built, because its wires
can be judged against the deck's width rules only on a detailed route.

The top was not routed in detail or extracted, so neither the 15 ps margin
nor the skew on the extracted layout was measured. The partition views rest
on the baseline partition's global route.
