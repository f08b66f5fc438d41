Top run 09: the M6.W.3 markers
==============================

The deck of top-08's sign-off found eight M6.W.3 markers, the M6 rule that
forbids a shape narrower than 641 nm whose edge across it is an even multiple
of the 32 nm minimum width (64 to 640 nm). The record listed three of them:

.. code-block:: text

   M6.W.3 : M6 vertical width may not be an even integer multiple of its minimum width
     (430.01, 182.64)  (430.36, 182.64)  (181.53, 255.84)

Cause
-----

The markers are not in the top's wires. Taken into the frame of the partition
under them, all three land on the same two points:

.. list-table::
   :header-rows: 1

   * - marker (um)
     - instance, orientation, origin (um)
     - in the partition's frame (um)
   * - (430.01, 182.64)
     - ``u_partition_3``, MX, (388.368, 0)
     - (41.64, 16.08)
   * - (430.36, 182.64)
     - ``u_partition_3``, MX, (388.368, 0)
     - (41.99, 16.08)
   * - (181.53, 255.84)
     - ``u_partition_5``, R0, (139.536, 239.760)
     - (41.99, 16.08)

These are the two markers of partition-12's own sign-off, at (41.6, 16.1)
and (42.0, 16.1) um, where its double-width M6 clock spine left a short
vertical jog. The top's finish merges the partition's GDS into every
instance, and top-08 was finished with partition-12's layout, so each
instance carries the pair. The deck ran on 449 of 2,244 windows and saw
eight of the sixteen.

The top's own rules give no such wire. The trunk's rule (``clock_trunk``)
doubles the spacing on M4 to M7 at the default width, and no other net of
the top has a rule. The technology LEF lists the widths that M6 and M7 may
take (32, 160, 288, 416 and 544 nm, all odd multiples of 32 nm), but the
router took partition-12's 64 nm rule without a marker of its own, and only
the deck found the result.

Fix
---

partition-13 keeps its clock spine at the default width with double
spacing, and its deck found no marker. The top must be finished with the
GDS of partition-13 or a later pass, never with partition-12's.

The detailed route (``flow/common/detail_route.tcl``, both levels) now
refuses a wire rule whose width on M4 to M7 is an even multiple of the
layer's minimum, the layers that carry a W.3 rule in the deck. On a copy of
the main run's partition global route given ``create_ndr -width {M6 *2}``
it stopped before routing:

.. code-block:: text

   Error: detail_route.tcl, 35 detail_route: rule bad_width gives M6 2 times its minimum width

The same check on the unchanged database passed its one rule,
``clock_spine``.

.. list-table::
   :header-rows: 1

   * - run
     - partition layout merged
     - M6.W.3 markers
   * - top-08 sign-off
     - partition-12
     - 8 in 449 of 2,244 windows
   * - partition-13 sign-off (partition alone)
     - partition-13
     - none in 48 of 240 windows

What was not run
----------------

No top was routed, finished or checked by the deck in this run. The
markers' cause rests on their positions and on partition-12's own report.
The deck has run on only part of either level, so neither level is shown
free of the rule.
