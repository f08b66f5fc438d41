Partition run 14: hold buffers by class
=======================================

Partition-13 missed hold at FF by 0.6 ps on a bank address
(``g_bank[5].u_bank/address_pin[6]`` to the SRAM's ``addr_in[6]``) and grew
by about 9,500 cells between placement and the routed netlist, most of them
hold buffers. To see where they go, ``scripts/hold_classes.tcl``
(``make hold-classes HOLD_ODB=...``) reads a database and classes every
buffer that hold repair added (the resizer names them ``holdN``) by the
path it sits on:

.. list-table::
   :header-rows: 1

   * - class
     - the buffer's chain
   * - SRAM input
     - reaches a macro pin
   * - port
     - starts at an input port or reaches an output port
   * - scan hop
     - reaches only scan inputs (``SI``)
   * - functional
     - everything else

It also counts the scan hop buffers whose launching and capturing flops sit
on different clock branches (a different clock gate, or a gate and the
ungated tree). It fails on a database it cannot read, which
``make hold-classes-fault`` shows on a copy cut short::

    hold-classes-fault: FAIL cannot read build/scripts_b/fault/hold_cut.odb: ORD-0054
    hold-classes-fault: the bad input was caught

Figures marked partition-13 flow come from a build of the same netlist with
the flow as it stood before this run (commit 981493b), which reproduces
partition-13's figures at placement and at the clock stage (44,872 placed
cells, 6,989 hold buffers). Run 14 was built from the power
grid to the global route with ``make partition-grt`` on 3 threads, and
judged with ``make partition-cts-report`` and ``make partition-grt-report``.

Causes
------

On the partition-13 flow at global route::

    Hold class scan_hop     3076 buffers,   2710 endpoints
    Hold class sram_input   1326 buffers,    625 endpoints
    Hold class port          532 buffers,    594 endpoints
    Hold class functional   2320 buffers,   1442 endpoints
    Scan hop buffers on hops between two clock branches: 2977 of 3076

The SRAM input and most of the functional buffers come from the bank
clocks: the SRAMs were clocked 35 to 65 ps after their own input registers,
and 1,532 of the functional buffers sit on the inputs of the banks' pin
registers (see the bank clock record of this run). Nearly every scan hop
buffer sits on a hop between two clock branches. The stitcher cuts each
clock's flops into strips and runs up and down each strip by location
alone, so a chain crosses from one gated branch to another at almost every
hop, and each crossing carries the skew between the two branches.

Fixes
-----

The bank clock and write register fixes and the balanced tree of this run
are described in their own records. The scan chain order is set in
``flow/common/scan_stitch.tcl``, which serves both levels and is left
unchanged on this branch. The change that the class counts call for, and
that a scratch copy of the stitcher was run with: within each strip, group
the flops by clock branch (the gate found by the stitcher's
``clock_gate``, or none), order the groups along the strip's serpentine by
their median position, and run each group in serpentine order before the
next, so that a chain crosses a branch boundary about once per group. The
chains keep their lengths (1,446 and 1,447 flops on ``core_clk``, 245 on
``ring_clk``) and still end on a flop that reset sets.

Results
-------

Clock tree stage, hold repair at SS and FF with a 10 ps margin:

.. list-table::
   :header-rows: 1

   * - class
     - partition-13 flow
     - run 14
     - run 14, scratch stitcher
   * - scan hop (between two branches)
     - 2,870 (2,797)
     - 2,913 (2,874)
     - 101 (26)
   * - SRAM input
     - 1,324
     - 34
     - 47
   * - port
     - 532
     - 637
     - 569
   * - functional
     - 2,263
     - 912
     - 1,040
   * - total
     - 6,989
     - 4,496
     - 1,757
   * - setup at SS after repair, repair session (ps)
     - +2.3
     - -2.6
     - +0.9

Global route, after its own repair:

.. list-table::
   :header-rows: 1

   * - class
     - partition-13 flow
     - run 14
   * - scan hop
     - 3,076
     - 3,084
   * - SRAM input
     - 1,326
     - 34
   * - port
     - 532
     - 726
   * - functional
     - 2,320
     - 932
   * - total
     - 7,254
     - 4,776
   * - cells at global route (placed)
     - 54,360 (44,872)
     - 51,979 (44,883)
   * - hold at FF, stage report (ps)
     - +1.9
     - +4.5

The port class grew by 105 buffers at the clock tree and by 194 at global
route, nearly all on the striping unit's ingress registers (683 of 726),
whose branches now arrive later against the mean arrival that the port
budgets count from. The partition-13 flow grew by 9,488 cells from
placement to global route, run 14 by 7,096. The scratch stitcher's chains were not checked by
the scan shift simulation or the floorplan check, and it did not go on to
global route.

Not run
-------

The partition was not routed, so the routed netlist's cell count and the
sign-off hold figures are not known. The address path that missed by
0.6 ps at sign-off reads +36.7 ps at FF at global route (+14.3 ps on the
partition-13 flow) and was not extracted.
