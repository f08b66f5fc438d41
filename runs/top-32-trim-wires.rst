Top-32: the threshold trim took wires off the nets it swapped
=============================================================

Signoff-10's top (top-31) failed routing, lvs and parasitics on 8 open
nets, all on repeaters of scan ports (``scan_in[55]``, ``net1702``,
``net1732``, ``net2994``, ``net2995``, ``net3355``, ``net3370``,
``net3371``), and its flat timing stopped on ``scan_in[55]``.

Cause
-----

Read on top-31's databases (``[$net getWire]`` on every signal net with
two pins or more):

- ``9_eco.spef``, extracted from the ECO's routed result before the
  threshold trim, joins each of the 8 nets' pins in one resistor network.
- ``9_eco.odb`` after the trim, and ``10_final.odb``, hold no wire at all
  on exactly those 8 nets, and ``10_final.def`` lists ``net1702`` with
  its two pins and no route.
- The trim's setup step had swapped 4 cells by the resizer
  (``repair_timing -sequence vt_swap``), each a buffer with two nets, and
  each of the 8 nets has a pin on a buffer that is SLVT in the final
  netlist and was not in the detailed route's; which 4 the trim swapped
  was not logged. Its hold step's 30 swaps, made by ``replace_cell``, took
  no wire.
- Top-30's trimmed database (``runs/top-30-clock-slew``) also holds 8 nets
  without a wire, at its own 4 swapped cells.

The resizer's swap marks the cell's nets for the incremental global
route, which the session must start (without it the swaps stop the
session with signal 11 in ``addDirtyNet``), and the nets' detailed wires
are taken off. ``runs/top-29-vt-trim`` said that the swaps keep the wires;
it did not read them, and that was wrong.

Change
------

``flow/common/vt_trim.tcl`` makes its setup swaps itself: each round takes,
on every path under the margin at SS, the cell nearest the path's start
whose threshold can go faster (regular to low, low to super-low), by
``replace_cell``; a swap that would take hold at a corner below both zero
and its value before is undone. The cells of every path are read before
any swap, since a swap frees the paths found (the first version stopped
with signal 11 on the second path). The stage records every net's wire
(its data length and opcode count) before the swaps and stops, with the
database taken away by the make recipe, if any changed.

Runs
----

Both ran on a copy of signoff-09's ``9_eco.odb`` and ``9_eco.spef``
(top-28, untrimmed), on 4 threads, with partition-27's views. Not signed
off.

- The trim of commit 188baa5 with the wire check added: 4 swaps by the
  resizer, setup +22.0 ps at SS, hold +3.1 ps at FF after 16 hold swaps,
  and then ``vt_trim: 8 nets lost or changed their wires: net1733 net1738
  {scan_in[60]} net3264 net3279 net3280 net3348 net3349``: the check fails
  on the bad input, as it should.
- The new trim: 4 swaps of its own (``wire3265`` and ``input1739`` to LVT,
  ``input1703`` to SLVT and ``wire3280`` to LVT), setup from +11.8 to +22.0 ps at SS,
  16 receive link port registers to RVT, hold at FF from +0.8 to +3.1 ps,
  and ``every routed net keeps its wire (45823 nets)``. A fresh session on
  the written database read the same: setup +22.0 ps and hold +25.9 ps at
  SS, setup +191.4 ps and hold +3.1 ps at FF, and no net without a wire.

No ``make signoff`` has run with the change.
