Top-30: clock pin slew repair in the ECO, and the hold trim
============================================================

Signoff-09's top (top-28) failed sign-off on one clock pin alone:
``u_host_tx/host_tx_data[33]$_DFF_P_/CLK`` read 63.4 ps of slew at TT
against the specification's 60 ps. The flow had no check of clock pin
slew after its ECO, so no run showed it before sign-off.

Cause
-----

Read on top-28's routed database (``9_detail_route`` and ``9_eco``, the
flow's extraction, SS; ``get_property slew_max`` on every register clock
pin):

.. list-table::
   :header-rows: 1

   * - clock pin
     - slew at SS (ps)
     - net
   * - ``u_host_tx/host_tx_data[33]``
     - 67.8
     - ``clknet_2_0_0_u_host_tx/output_clk``: a level-2 net with a BUFx12
       driver 25 um away, 17 leaf buffers and this one register, 1.7 um
       from the leaf buffer ``clkbuf_leaf_0_u_host_tx/output_clk``
   * - ``u_host_rx/head_data[100]``
     - 57.3
     - a leaf net whose BUFx8 driver stands about 65 um west of its seven
       registers
   * - ``u_distributor/u_west_queue/out_data[110]``, ``[111]``
     - 56.0
     - the same, eight registers about 60 um from their BUFx8
   * - ``u_host_rx/head_data[99]``
     - 55.3
     - the same, six registers about 67 um from their BUFx8

The first is the pin that sign-off failed: the tree left a register on a
branch net, at the end of a resistive wire. The other three nets are leaf
nets whose buffers legalization placed far from their registers; they
passed sign-off, with less margin than the rest. Sizing the level-2 driver
up to BUFx24 took the first pin only to 61.3 ps, since its wire, not its
driver, sets the slew. Every other clock pin read 45.3 ps or less.

Change
------

``flow/common/clock_slew.tcl`` repairs, in the ECO and on the extracted
parasitics of the routed database, every clock pin over
``TOP_CLOCK_SLEW_REPAIR`` (50 ps at SS): a pin on a branch net moves to
the output net of the nearest leaf buffer on that net, and the driver of a
leaf net is sized up one step at a time (BUFx8, BUFx12, BUFx16f, BUFx24,
same threshold) until the pin is under the limit. The changed nets keep
their global-route estimate in the ECO's repairs, as the balanced pads'
do. ``flow/common/clock_slew_check.tcl`` then reads the routed and
extracted result and fails the stage, removing ``9_eco.odb``, if any clock
pin is over ``TOP_CLOCK_SLEW_CHECK`` (60 ps at SS). Top-28's flow read the
failing pin 4.4 ps higher at SS than sign-off did at TT (67.8 against
63.4 ps), so 60 ps here stays under the specification's limit there.

The check was run once on top-28's ``9_eco.odb`` and failed as it should:
``1 clock pins over 60 ps on marcasite_spu 9_eco at SS FF, the worst
67.8 ps at u_host_tx/host_tx_data[33]$_DFF_P_/CLK``.

Run
---

Top-30 ran the ECO stage of ``flow/top_route.mk`` with the repair on a copy
of top-28's ``9_detail_route.odb`` (signoff-09), on 8 threads, with
partition-27's views, then the extraction, the threshold trim and the
check. Not signed off.

- The repair moved ``host_tx_data[33]`` to ``clkbuf_leaf_0``'s net and
  sized three leaf drivers from BUFx8 to BUFx12 (one) and BUFx16f (two).
  Before the route it read the pins at 21.6, 48.8, 45.9 and 46.3 ps.
- The ECO's route took 45.9 minutes and left no violation.
- Once routed and extracted, the check read 51.4 ps at worst
  (``u_host_rx/head_data[100]``) and no pin over 60 ps. The moved
  register reads 21.9 ps, and its clock comes 30.0 ps later than before
  (560.9 against 530.9 ps at SS), with the other registers of its tree.
- Setup at SS read +9.5 ps and hold at FF -0.3 ps before the trim, on
  ``u_host_rx/port_data[460]`` to ``g_entry[6].stored[460]``, where the
  capture clock comes 73.6 ps after the launch clock.

The threshold trim then showed a fault of its own. Its session read
+25.3 ps at SS after four swaps, and a fresh session on the database that
it wrote read +17.1 ps: a swap lets the repair estimate the cell's nets
again, and the estimate was optimistic. The trim now reads the extraction
again after each round of swaps (``flow/common/vt_trim.tcl``), and takes
each flop that launches a hold path under 3 ps at any corner to the
regular threshold, undoing a swap that would take setup below its margin.
Run again on top-30's result, in a copy:

.. list-table::
   :header-rows: 1

   * - worst slack, fresh reading of the written database (ps)
     - before the trim
     - after
   * - setup at SS
     - +17.1
     - +22.3
   * - hold at SS
     - +26.4
     - +26.4
   * - setup at FF
     - +187.8
     - +187.8
   * - hold at FF
     - -0.3
     - +3.0

One more cell went to a faster threshold for setup, and 28 receive link
port registers (``u_host_rx/port_data``) to the regular threshold for
hold; no swap was undone.

Weaknesses seen and left:

- The three far leaf buffers remain where legalization put them; sizing
  their drivers treats the slew, not the placement.
- The receive buffer's port registers and entries are clocked up to 74 ps
  apart, which leaves hold there to the ECO and the trim.
