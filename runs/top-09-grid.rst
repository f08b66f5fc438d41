Top run 09: M7 straps for the drop at the partition pins
========================================================

The first full pass read every partition instance over 3% at 1.25 times the
virus power (3.03 to 4.06%, ``make instance-drop``), with the top's part at
the partition pins up to 2.81% against its 2.0% share. The virus power is
expected to rise by about a quarter once every bank is accessed in every
cycle, so this run judges the grid at 1.25 times partition-13's 67.6 mW
(84.5 mW an instance) and scales the partition's own drop alike
(``VIRUS_POWER_RISE=1.25``).

The top was built on the current RTL's synthesized netlist and the
partition views of the same pass, from the floorplan to the clock tree,
with ``make top-place`` and ``top-cts`` on 4 threads. Each grid was judged
with::

   make instance-drop CHECKS=... DROP_TOP_ODB=... PARTITION_POWER_MW=67.6 VIRUS_POWER_RISE=1.25

The partition's own drop comes from the estimate of the placed partition
(``scripts/instance_drop_partition.tcl``, 0.433% VDD and 0.424% VSS, 0.541%
and 0.530% after the rise). The top's cells draw clock power alone. All
figures are estimates, since the macro power is.

Where the drop comes from
-------------------------

Every instance's worst pin node lay on its centre line (x = 72.8, 197.2,
321.6 and 446.0 um), which is the hot column of the first pass's maps. A
dump of the solver's nodes by layer showed why. OpenROAD's analysis ties a
hardened block's supply pin to one node and draws the block's current at
the middle of each of its pin shapes. The partition's M6 pins run across
its whole width, so all 36 pins of a rail take their current on the centre
line, where every centre node read the same voltage (13.90 mV of drop on
VSS of ``u_partition_0``). From there the current ran along the 0.288 um pin
to the nearest V6, which on a grid with each rail every 10.8 um could be
5.4 um away:

.. code-block:: text

   u_partition_0, VSS, M6 pin at y = 17.85 um (straps each rail every 5.4 um, no pair)
   x (um)      66.35  71.75  72.79  77.15  82.55
   drop (mV)    9.52  11.67  13.90  10.11   8.66

On M7, M8 and M9 the worst nodes of that rail read 11.3, 10.2 and 8.4 mV.
Sign-off's drop check uses the same analysis, so the grid has to serve the
centre line.

Fix
---

``flow/marcasite_spu/pdn.tcl`` now builds:

- M7 straps of each rail every 5.4 um (0.544 um wide, ground at 1.554 um
  into each period and power 2.7 um after it), which is the partition's own
  pin pitch, where the first pass had each rail every 10.8 um. The partition
  clock pins (2.14 to 3.67 um into the period) stay between the two rails.
- A power and ground pair of 0.288 um straps on each partition column's
  centre line, power 0.216 um west of it and ground 0.144 um east, between
  the partition's two clock pins. Each column's centre is taken from the
  middle of the placed partitions' supply pins.
- V6 arrays at 77 nm in both directions, the deck's 45 nm spacing between
  cuts (``add_pdn_connect -cut_pitch {0.077 0.077}``), which gives 28 cuts
  where a 0.544 um strap crosses a pin. The first pass had 8 at
  ``{0.34 0.08}``.

A strap pair given to the partitions' macro grid instead cut the 5.4 um
core straps out over every partition, which left only the pair on the pins
and raised the worst instance to 4.0%. The pair therefore stands in the
core grid for each column. The floorplan keeps the host link pins off
every strap (1,231 free M7 tracks over each of the two link partitions for
524 and 532 pins), and ``pdn.tcl`` refuses a grid that covers a host link
or partition clock pin. On the main run's floorplan, whose host link pins
follow the old straps, it stopped as it must:

.. code-block:: text

   Grid: 186 M7 straps, 1072 host link and partition clock pins, 304 under a strap

Results
-------

Top part at the partition pins, at 84.5 mW an instance:

.. list-table::
   :header-rows: 1

   * - grid
     - database
     - top part (%)
     - worst instance rail at 1.25 times (%)
     - rails over 3%
   * - first pass (each rail every 10.8 um, 8-cut V6)
     - main run's placed top
     - 2.48 to 3.54
     - 5.09 (``u_partition_0`` VSS)
     - 16 of 16
   * - each rail every 5.4 um, 28-cut V6
     - placed top
     - 1.51 to 2.29
     - 3.52 (``u_partition_2`` VSS)
     - 8 of 16
   * - the same with the centre-line pairs
     - placed top
     - 0.74 to 1.75
     - 2.85 (``u_partition_0`` VSS)
     - 0 of 16
   * - the same with the centre-line pairs
     - clock tree stage
     - 0.74 to 1.76
     - 2.86 (``u_partition_0`` VSS)
     - 0 of 16

With partition-13's signed-off own drop (0.35% VDD, 0.34% VSS at
67.6 mW, 0.44% and 0.43% after the rise) in place of the estimate, the
worst rail would read 2.73%. The worst node of the whole top at the clock
tree stage is the pin node of ``u_partition_0`` at 1.75% VSS and of
``u_partition_5`` at 1.56% VDD, against the top's 2.0%.

.. image:: images/top-09-ir-u_partition_0_VSS-before.png
   :width: 45%
.. image:: images/top-09-ir-u_partition_0_VSS-after.png
   :width: 45%

The maps show ``u_partition_0``'s VSS at 1.25 times the raised power, on the
first pass's grid (left) and on the new one (right), coloured from blue (no
drop) to red (3%).

The clock tree's buffers were looked for in the top's own map. After the
tree the worst of the top's cells are the trunk's first buffers at the
southwest corner (``core_clk_trunk_0_buffer``, 6.97 mV or 1.11% VSS, about 29 um
from the nearest VSS strap of M9) and the tap buffers beside the partition
clock pins (``core_clk_tap_1_buffer``, 5.11 mV or 0.81% VDD;
``core_clk_tap_4_buffer``, 6.52 mV or 1.03% VSS). Neither is a hot spot of
its own beside the partition pins' 1.75%. Before the tree, the placed top's
worst cell was the row of ``u_host_rx`` clock gates at (61, 220) um
(18.9 mV VSS), which drive their registers directly until the tree is
built, as in top-03 and top-04.

Routing tracks
--------------

The straps take more of M7. The global router counts 908,292 M7
resources on this grid against 1,026,660 on the first pass's (the main
run's placed top), 11.5% fewer, and 787,192 after the 5% adjustment. At
global route (``make top-grt``) the 20 trunk, arm and leg nets routed alone
on M6 and M7 as before (M7 demand 2,660). The main route ended without overflow in 0.6 minutes. The
host link nets keep their own guides, each on the free track of its pin.

``instance_drop.py`` takes the rise as ``VIRUS_POWER_RISE``, applied to the
partition's power and own drop alike. ``make instance-drop-fault`` still
fails on its partition drop ten times over (7.06%, 16 of 16 rails).

What was not run
----------------

The top was not routed in detail with this grid, so the deck has not
checked the new V6 arrays, and the sign-off drop check has not run on it.
The power of the top's own cells under the virus workload, which sign-off
uses, is left out here. The rise of 25% is assumed until the bench's new
virus figure exists.
