Top-33: a repeater for data pins over the slew limit after the ECO's route
=========================================================================

Signoff-10's top (top-31) failed ``electrical`` on 3 data pins at every
corner:

.. code-block:: text

   slew/func/SS  fail  3 pins over; worst u_distributor/u_west_queue/_1459_/A 0.3296 ns (at most 0.32), u_distributor/u_west_queue/_1437_/A 0.3292 ns (at most 0.32)
   slew/func/TT  fail  3 pins over; worst u_distributor/u_west_queue/_1459_/A 0.3257 ns (at most 0.32), ...
   slew/func/FF  fail  3 pins over; worst u_distributor/u_west_queue/_1459_/A 0.3288 ns (at most 0.32), ...

Cause
-----

Read on top-31's databases and netlist:

- The three pins, and a fourth at 318.5 ps, are the inputs of four
  BUFx6f at x = 189 to 217 um on the net
  ``u_distributor/u_west_queue/net5831``. Its driver,
  ``u_distributor/u_west_queue/wire5832`` (BUFx16f), stands at x = 58 um,
  beside the net's five other loads (x = 57 to 85 um). The far loads are
  164 um away.
- ``9_detail_route.odb`` has no ``wire5832``: there the BUFx12f
  ``_1392_`` drove all eleven loads on ``_0801_``. The ECO's second slew
  repair, on the extracted parasitics with a 10% margin (70 buffers on
  70 nets), put the BUFx16f beside that driver. The new net carries no
  extracted parasitics in that session, so the repair read it as met.
- ``10_final.def`` routes the net from x = 120 to 216 um mostly on M2 and
  M3 with many short jogs (about 46 ohm/um on M2 against 12 on M6, in the
  platform's wire model). The slew hardly changes across corners
  (329.6, 325.7, 328.8 ps at SS, TT, FF): the wire, not the driver, sets
  it.
- The flow's own extraction of ``9_eco`` reads the pins as sign-off does:
  329.61, 329.21 and 326.72 ps at SS. No stage of the flow read data pin
  slew after the ECO's route.

Change
------

- ``flow/common/data_slew.tcl``: procedures that find the nets with input
  pins over a threshold at the slowest corner loaded (clock nets left to
  the clock pin slew repair), and give each a repeater: the loads farther
  from the driver than half the farthest one's distance move to a new
  buffer (BUFx12f, super-low threshold), placed halfway between the driver
  and their centre, so that each wire has about half the length. A net
  whose loads all lie within 40 um of its driver is reported and left.
- ``flow/common/data_slew_eco.tcl``: a stage on the routed and extracted
  ``9_eco``. With no pin over the threshold it writes nothing. Otherwise it
  locks every placed cell, repairs, legalizes the new buffers, takes the
  wires off the changed nets, routes them in that session (incremental
  global route, then the detailed route), fails on any violation left, and
  writes ``9_eco.odb`` again.
- ``flow/common/data_slew_check.tcl``: fails if any data input pin, or any
  pin, is over the limit on the stage's own extraction.
- ``flow/top_route.mk``: after the ECO's extraction, the repair
  (``TOP_DATA_SLEW_REPAIR``, first 300 ps, now 320 ps: see below),
  extraction again, the threshold trim, the
  clock pin slew check, and the data slew check at 320 ps
  (``TOP_DATA_SLEW_CHECK``, the specification's limit, since the flow's
  extraction reads these pins as sign-off does at SS). Each fails the
  stage and takes its database away.

Runs
----

On a copy of top-31's ``9_eco.odb`` and ``9_eco.spef`` (signoff-10, with
partition-28's views), on 4 threads for the repair and 1 for the rest.
Not signed off.

- The check on top-31's ``9_eco`` as it was: ``Data slew: marcasite_spu
  9_eco at SS FF, 3 data pins over 320 ps, 3 pins over their slew limit``,
  and the stage fails, as it should on that input.
- The repair at 300 ps: one net over the threshold (``net5831``, 329.6 ps
  at 4 pins); 4 of its 9 loads, 164.0 um away, moved to a BUFx12f at
  (133.2, 232.6) um. Global route estimated the far pins at 73.7 ps. The
  detailed route of the 2 changed nets in the session took 31.8 minutes
  (three passes over the whole block: 149, 6 and 0 violations) and left
  0 violations.
- Extracted again: the four far pins read 154.6, 154.8, 147.3 and
  126.1 ps at SS, the new buffer's input 119.1 ps; the worst input pin of
  the top is ``u_partition_4/ring_in_addr[11]`` at 299.4 ps. The check
  passes (0 pins over 320 ps). Setup +21.0 ps at SS and hold +3.0 ps at FF,
  as before the repair.

The threshold trim did not run after the repair in this trial.
The route's time adds about half an hour to the top's ECO stage at
4 threads.

The repair's threshold
----------------------

At 300 ps, the repair took two nets under the limit on signoff-11's first
ECO result (``west_outer_egress_data[80]`` at 306.1 ps and
``flit_data[82]`` at 305.2 ps, one load each, 124 um away). Their route in
the session stopped with ``[ERROR DRT-1231] Pin
u_stop_west_inner/g_queue\[1\].stored\[206\]$_DFF_P_/SE does not have
access point``, a flop beside one of the new buffers, and the stage
failed. The threshold is now the limit itself (commit 5d16d84): the nets
that the repair leaves keep their wires, and only the nets it halves are
routed again, so the margin served only those. The stage has no second
attempt for a pin without an access point, as the partition's ECO recipe
has (``flow/route.mk``); a repair that meets one fails the top's stage.
