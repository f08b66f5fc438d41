Sign-off run 06: a clean checkout, stopped in the partition ECO and resumed
===========================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
63b2904 (the host link track obstructions, ``runs/top-19-host-tracks``)
with an empty build folder, on 8 flow threads and 6 sign-off jobs. Its
partition is partition-22 in the run table and its top is top-20.

First attempt
-------------

The partition's ECO stage stopped 35.5 min in: its detailed route, which
routes only the 55 nets that the repair changed, met a pin of an untouched
net without an access point and ended with DRT-1231 (``Pin
g_lane\[1\].u_lane/g_group\[3\].stored\[22\]$_DFF_P_/SE does not have
access point``). Every later step failed for want of the partition.

A second detailed route in the same session, after the wires of that
cell's five nets were taken off, kept the first route's unfinished wires:
307 markers, 163 of them shorts, that seven more iterations left as they
were. The stage now lists the cell, stops, and is run again by its make
recipe, which repeats the same repair and also takes the wires off every
net on the listed cells (commit b4cb2f5). Run so on the same database, the
second run routed clean in 7.1 min.

Resumed
-------

The same clone was brought to b4cb2f5, which changes only the partition's
ECO stage and its recipe, and ``make signoff SIGNOFF_RECORD=--record`` ran
again in the same build folder: make kept the partition's stages up to its
detailed route and ran every later step. This is therefore not one run
from a clean checkout, and it does not stand as the release's sign-off.

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition-finish (ECO, two runs of the stage, and finish)
     - PASS
     - 14.3 min
   * - partition-views
     - PASS
     - 1.6 min
   * - partition-signoff, beside top-finish
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 22.6 min
   * - top-finish
     - PASS
     - 100.3 min
