Top run 15: trunk cells on sites of their own, and the ECO that keeps them
==========================================================================

This run took top-13's placed top (``6_place``, the same placement as the
release run's, on partition-16's views) through the clock stage, the
stock global route, the detailed route and the ECO, then the finish and
the sign-off command's timing group (``--only timing``, 4 jobs), on 4 and
then 6 threads beside the release run. The flow is commit 602813c with
three changes, now in ``flow/marcasite_spu/cts.tcl``, ``flow/common/eco.tcl``
and ``flow/top_route.mk``.

Cause in the clock
------------------

On top-13 the partition clock pins of column 1 (``u_partition_1`` and
``u_partition_5``) came 344 ps after the port at SS, against 312 to 318 ps
for the other columns, and that column's flops set the cluster's insertion
(622.0 ps). The leg from ``core_clk_branch_1`` ran 148.5 um on M6 against
66.2 um for column 0, and its resistance was 3.4 kOhm against 2.0 kOhm.
The trunk builder puts each column's two roots (``core_clk_free_1`` and
``core_clk_gated_1``) on one spot; legalization parted them, and through
the dense spine west of the centre it moved ``core_clk_gated_1`` 90 um east
of its column, to x = 286 um, so the leg ran there and back.

Changes
-------

- The clock stage fixes every trunk, arm, branch, tap and root cell on
  the nearest site of the nearest rows that no fixed cell and no other
  trunk cell holds, and leaves it FIRM, so that legalization moves the
  logic around it. The 45 cells of both clocks stood at most 2.09 um from
  their spots.
- The ECO keeps the wires of the trunk, arm and branch nets
  (``ECO_KEEP_NETS``), which top-14 showed 30 ps slower on each arm once
  routed again from their guides.
- The ECO repairs slew on global-route parasitics with a 40% margin
  (``ECO_SLEW_MARGIN``), as top-14 did, and then reads the extracted
  parasitics only for the nets whose pins the repair left alone, so that
  the 316 nets that it split keep their estimated wires.

Figures
-------

At the clock stage the partition pins came at 299.4 to 301.2 ps at SS
(top-13: 300.4 to 316.5 ps), and at global route the top read
-66.8 ps of setup (TNS -145.4 ps) and -32.0 ps of hold, against -119.3 ps,
-314.6 ps and -52.6 ps on top-11's route. In the ECO:

.. code-block:: text

   ECO: before repair
   worst slack max -94.5
   tns max -183.0
   worst slack min -15.6
   [INFO RSZ-0038] Inserted 601 buffers in 316 nets.
   ECO: 917 nets changed by the slew repair keep their estimated wires (316 dropped from the extracted parasitics)
   [INFO RSZ-0046] Found 1559 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 492 hold buffers.
   ECO: 45852 nets to route again, 20 kept
   ECO: routed in 64.7 min
   ECO: 0 violations

The sign-off command's timing group on the finished top:

.. list-table::
   :header-rows: 1

   * - item
     - top-13
     - top-15
   * - setup at SS, registers
     - -0.4 ps
     - met
   * - output setup at SS (scan outputs)
     - -97.1 ps, 3 endpoints
     - -67.6 ps, 5 endpoints (``scan_out[64]``); met at TT
   * - hold at FF
     - -5.7 ps
     - met (+0.5 ps)
   * - pins over the slew limit, SS / TT / FF
     - 145 / 59 / 57
     - 7 / 7 / 7, all host transmit outputs (up to 426.4 ps at SS)

``make clock-insertion-SS`` on this top's sign-off netlist and parasitics
with partition-16's: 588.8 ps of insertion and 100.6 ps of skew at SS,
against 622.0 and 115.0 ps on top-13, with the partition pins at 296.8 to
309.2 ps. The latest flop is now the spine's (``u_host_rx``), whose trees
the clock stage balanced to a target taken from the later partition pins
of the placed top. TT and FF were not run on this top.

Left: the scan outputs, whose cause is inside the partition
(``runs/partition-18-scan-ends``), and the host transmit outputs, whose
nets run 199 um straight up M7 from the south-edge pins, as the plan
places them, from a ``BUFx4`` port buffer.
