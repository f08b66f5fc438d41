Top-29: threshold trim of the routed top on its own extraction
===============================================================

The top's ECO repairs setup by sizing to a margin of 20 ps on the
extracted parasitics of the database it starts from, with estimated wires
on the nets that its slew repair changes, and then routes every net again.
On top-26 the repair's own table ended at +22.2 ps at SS; the routed
result's extraction, read as the ECO reads it (parasitics ahead of the
constraints), gave +11.8 ps, on ``u_partition_6/scan_in[0]`` and the far
scan outputs.

Change
------

``flow/common/vt_trim.tcl`` reads the routed and repaired database with its
own extraction and repairs setup to a margin by threshold swaps alone
(``repair_timing -sequence vt_swap``). A swap keeps the cell's footprint
and pins, so placement, wires and extraction stay as they are and no
route follows. The stage stops if the repair adds a cell, changes a cell
other than by its threshold, or leaves hold missing at a corner by more
than before. ``flow/top_route.mk`` runs it after the ECO's extraction with
a margin of 20 ps.

The session must start an incremental global route before the swaps: a
swap marks the cell's nets for the global router, which otherwise stops
the session with signal 11 in ``addDirtyNet``. The wires stay as they are,
and that route is never ended.

Run
---

Top-29 ran the stage on top-26's ``9_eco.odb`` and ``9_eco.spef``, in a
copy of its own, on 4 threads, with partition-24's views. Not signed off.

.. list-table::
   :header-rows: 1

   * - worst slack, ECO's reading (ps)
     - before
     - after
   * - setup at SS
     - +11.8
     - +22.0
   * - hold at SS
     - +25.9
     - +25.9
   * - setup at FF
     - +186.5
     - +191.6
   * - hold at FF
     - +0.8
     - +0.8

Four cells went to a faster threshold. No ``make signoff`` has run with
the stage.

Correction: the swaps did not keep every wire. The resizer's swaps took
the wires off the nets of the cells they swapped, which this run did not
read; signoff-10's top failed on 8 such open nets. The trim now swaps by
``replace_cell`` and checks every wire (``runs/top-32-trim-wires``).
