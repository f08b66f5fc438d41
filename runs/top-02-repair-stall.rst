Top run 02: the repair_design stall
===================================

Run 01 never finished its placement stage, because ``repair_design`` stayed
near 21,000 of its 33,049 nets for more than ten minutes. Run 02 found the
cause, fixed it and placed the top from the RTL with a registered core reset
for each unit and eight scan chains of its own (28,037 synthesized cells,
10,677 flops). The partition was read from the views of partition run 02, so
the outline is that of run 01 (521.856 x 451.440 um).

Diagnosis
---------

The run 01 database was repaired again with the resizer's net trace on
(``set_debug_level RSZ repair_net 1``). The first 13,000 nets took seconds,
the counter reached 21,000 after about a minute and a half, and from there
each net took about two seconds:

.. code-block:: text

   21000 |     +0.1% |     369 |    1107 |           575 |     11480
   [DEBUG RSZ-repair_net] repair net u_host_tx/host_tx_data[495]$_DFF_P_/QN
   [DEBUG RSZ-repair_net] repair net u_host_tx/host_tx_data[494]$_DFF_P_/QN

The slow nets were the host links. The flop ``u_host_tx/host_tx_data[466]``
sat in the spine at y = 208.2 um, and the inverter that drives its pin had
been left by the global placer at y = 2.3 um, next to the pin on the die's
south edge and over ``u_partition_2``, where there are no rows. On the
receive side ``u_host_rx/port_data[10]`` sat at (45.8, 93.0) um over
``u_partition_0``. Each of the 1,056 link pins pulls its first or last cell
toward the south edge, and the placer had stopped at 20.7% overflow, reverting
to an earlier iteration. ``repair_design`` then tried to repeat every one of these
wires over a partition, which at two seconds a net would have taken about 35
minutes, and legalization would have dragged every repeater back to the
spine.

Fix
---

``flow/marcasite_spu/port_buffers.tcl`` now buffers the host link ports
alone before global placement and fixes each buffer in one of the spine's
two south rows, straight north of its pin, as the floorplan intends (the pin
net runs up M7 over the partition). The pin nets are marked don't-touch, so
that repair leaves them to the router, and the buffers are released for
legalization after global placement. The other ports are buffered as before,
after stitching.

.. list-table::
   :header-rows: 1

   * - figure
     - run 01
     - run 02
   * - global placement overflow at the end
     - 20.7%
     - 10.0%
   * - ``repair_design``
     - stopped after 10 min at 21,000 nets
     - 1,536 buffers in 641 nets
   * - placement stage (repair, legalization, setup repair)
     - no result
     - 1.1 min on 8 threads
   * - WNS, TNS at SS in the flow's mode
     - -2,686.1 ps, -165,254.3 ps (unrepaired)
     - -99.3 ps, -507.5 ps
   * - placed cells (flops, buffers), taps
     -
     - 31,387 (10,677, 4,954), 3,344

What the placed run showed
--------------------------

The registered reset copies removed the reset paths of run 01. The worst
path left was a scan input into a partition: ``scan_in[50]`` crossed the
whole spine to ``u_partition_7/scan_in[0]`` through one buffer and 512 ps of
unbuffered wire, with a slew of 1,545 ps at the partition pin. The partition
views carry no slew limit on their pins, so the resizer saw nothing to
repair. The drive report also listed ``test_mode`` reaching the clock gates'
SE pins with slews from 9 ns to 24 ns, because the flow held it at 0 by case
analysis and the resizer skips a constant net. Both were fixed in the
constraints for run 03: ``set_max_transition 320`` on the top, and
``test_mode`` left free in the flow like ``scan_en``, with its setup cut in
the flow alone.

The top's own flops fill the seven ``core_clk`` chains with 1,511 flops each
(10,577 flops), and the ``ring_clk`` chain holds 95.
