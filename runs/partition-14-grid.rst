Partition run 14: power grid
============================

The partition's grid has M1 and M2 rails, M5 straps every 2.7 um, M6
straps every 5.4 um that are also its supply pins, and a macro grid that
joins the SRAMs' M4 rails to M5. Partition-13's sign-off read 0.35% on VDD
and 0.34% on VSS against the partition's 0.4%, at 67.6 mW. The virus power
is expected to rise by at least a quarter, so this run holds the drop to
0.4% at 84.5 mW, 1.25 times partition-13's power.

The drop was measured with the project's estimate
(``scripts/instance_drop_partition.tcl``) on the clock stage database, with
``VIRUS_ACTIVITY=1.0``, which makes the partition draw 84.5 to 85.8 mW
(2.0 mW for each bank and 0.5 mW for the micro-op RAM, the rest logic).
The estimate solves at 0.63 V. Sign-off solves at its power corner (0.7 V),
where the same current reads 0.81 times the percentage. All figures rest on
the estimated macro power.

Figures marked partition-13 flow come from a build of the same netlist with
the flow as it stood before this run (commit 981493b), which reproduces
partition-13's figures at placement and at the clock stage (44,872 placed
cells, 6,989 hold buffers). Run 14 was built from the power
grid to the global route with ``make partition-grt`` on 3 threads, and
judged with ``make partition-cts-report`` and ``make partition-grt-report``.

Cause
-----

On the partition-13 flow's clock stage the estimate's worst node is the
micro-op RAM, not the logic::

    u_uop_ram/u_ram VDD M1 46.0840 24.7200   0.436%
    g_bank[6].u_bank/u_ram VDD M1 105.6880 133.6320   0.208%
    cells: worst 0.296%, 99th percentile 0.193%

The micro-op RAM draws its 0.5 mW from eighteen M4 rails 8.2 um long, which
met four M5 straps of the macro grid at 2.16 um. Its drop did not move when
the logic's activity doubled (0.43% at 0.5 and at 1.0), and 0.436% at
0.63 V is 0.353% at 0.7 V, which is partition-13's sign-off figure. The
banks, with 2.0 mW each on rails 16.7 um long, came next at 0.21%.

The partition's own map (left, 0 to 0.5%) shows no hot column. The column
down the middle of every instance in the first pass's instance maps
therefore comes from the top's part of each sum, the top's drop at the
instance's pins. The logic's drop is spread evenly over the centre column
(90th percentile 0.09 to 0.14% in every 8 um slice across it), so the
denser straps over the crossbar and lane column that the plan drew were not
added, and the M5 and M6 tracks there stay with the crossbar.

.. image:: images/partition-14-drop-before-VDD.png
   :width: 200

.. image:: images/partition-14-drop-after-VDD.png
   :width: 200

Run 14 moves each SRAM's input registers and an SRAM clock buffer into the
pin-side halos (see the bank clock record of this run). The rails in a halo
start at the macro's edge and reach the nearest M5 strap 2 um away, so they
are fed from one side only. With the registers there, the estimate read
0.396% at the SRAM clock buffers of the west banks.

Fix
---

``flow/spu_partition/pdn.tcl`` now has:

- M5 straps every 1.08 um over the banks (was 2.16 um), at a 0.1 um offset
  so that the last VSS strap stays on the bank's rails;
- M5 straps every 0.54 um over the micro-op RAM (was 2.16 um);
- one M5 pair in the pin-side halo of each bank column, 0.7 um from the
  banks' edge, found from the macros' signal pins.

The M6 straps and the core M5 straps are unchanged. A first version also
put a pair in the micro-op RAM's halo. That pair runs the full height of
the core through the crossbar's column, and at global route it lengthened
``compact_limit[4]`` (53 um, from the sequencer to the compaction unit) from
10.2 to 15.7 fF of wire, which became the worst setup path at -20.0 ps. It
was taken out, so only macros against the core's side edges get a pair.

Results
-------

Both runs were measured on their clock stage databases with every cell
joined to the supply nets first (see below).

.. list-table::
   :header-rows: 1

   * - figure at 1.25 times partition-13's power
     - partition-13 flow
     - run 14
   * - power (mW)
     - 85.8
     - 84.5
   * - worst VDD (%)
     - 0.436 (micro-op RAM)
     - 0.297 (micro-op RAM read clock buffer)
   * - worst VSS (%)
     - 0.427 (micro-op RAM)
     - 0.313 (the same buffer)
   * - micro-op RAM, VDD and VSS (%)
     - 0.436, 0.427
     - 0.192, 0.230
   * - worst bank, VDD and VSS (%)
     - 0.208, 0.204
     - 0.141, 0.139
   * - logic, 99th percentile VDD (%)
     - 0.193
     - 0.193
   * - M5 capacity at global route (edges) and use
     - 517,404, 37.3%
     - 488,568, 40.3%

The worst node of run 14 on both rails is the micro-op RAM's read clock
buffer in that macro's halo, which has no pair of its own. Global route
has no overflow on any layer. Scaled to 1.25 times the new power, where
the specification's 3% is judged and the partition's 0.4% becomes 0.5%,
the worst rail reads 0.39%.

Not run
-------

The partition was not routed, and neither its sign-off ir check nor the
top's instance drop ran on this grid. The clock stage leaves the tree and
repair buffers without supply connections, and the estimate then leaves
their current out (63.7 of 85.8 mW on the partition-13 flow's clock stage).
The figures above come from copies of each database on which
``global_connect`` ran. The estimate itself does not yet run it.
