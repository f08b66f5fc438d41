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
   * - top-signoff, beside the gate-level checks
     - SIGNOFF FAIL, 27 checks passed; slack, electrical and record failed, record written (not compared)
     - 88 min (DRC 83 min)
   * - scan-shift, reset-xcheck, bist-gate
     - PASS
     - 10.5, 2.4 and 1.4 min

The cluster checks and the hand-off step had not finished when these
figures were committed, and are not reported here.

The partition
-------------

Partition-22 signs off (29 checks passed): setup +1.2 ps at SS, hold
+3.2 ps at FF and +22.3 ps at SS, 62.59 mW on the virus window, 7,443 um2
of cell area. Its figures are now in ``runs/signoff.csv``.

The top
-------

Top-20 is the first top with the host link track obstructions to pass
through sign-off. Its detailed route took 34.2 min and its ECO's route
42.3 min, both with 0 markers. Its sign-off run reads:

- electrical: no pin over its slew limit at any corner. The only failure
  is the pending row on slew, which the run asks to remove.
- slack: setup met at every register and hold met at every corner (the
  worst +2.1 ps at FF, on ``u_host_rx`` entry registers). At SS in func,
  three scan outputs of the far partition miss the test ports' output
  budget, by up to 23.6 ps (``u_partition_7/scan_out[5]`` to
  ``scan_out[64]``; 51.4 ps in all). The partition view gives 364.9 ps
  from its clock pin to ``scan_out[5]``, and the path then crosses the die
  to the west edge through five ``BUFx16f`` repeaters and the port buffer
  in 469.2 ps. The pending row on the TT budget is met.
- record: the pending row on the record, met once the figures were
  written.
- DRC (the deck's windows), LVS, IR, routing, clocks, mutants, levels,
  goals and the rest pass.

The three pending rows that the run showed to be met are now out of
``signoff/pending``, and the row on the SS scan output budget carries
top-20's figures. The cluster's power on the virus window is 546.96 mW.
