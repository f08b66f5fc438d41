Partition size and the lane count
=================================

The first synthesis of the full partition at eight lanes (partition-01,
ORFS with the flow's settings) gave 62,616 cells and 8,680 flip-flops,
against about 21,000 cells planned for synthesis and 26,000 after
placement. Every flip-flop maps to ``DFFHQNx1`` and an inverter, since the
kit's flip-flops have only an inverted output, so the flip-flops alone
account for about 17,000 cells. Synthesis added about 11,000 buffers.

Cause
-----

By module, the sequencer (19,900 cells), the compaction stage (7,100), the
crossbar (7,000) and the eight lanes (15,500 together) held most of it. The
sequencer computed each lane's role with multipliers and a divider per
lane, reduced the group registers through a LANES-to-1 select of 256 bits,
and kept separate copies of descriptor fields in several units.

Fix
---

The sequencer now shares one N x A multiplier, reduces the groups one
64-bit lane value a cycle through a single adder, and loads its wide
registers through clock gates. Output words wait in their bank's data
register, the packing network is a three-step shift, and the ingress and
output descriptors share one select. No function was removed.

.. list-table::
   :header-rows: 1

   * - ``LANES``
     - cells before
     - cells after
     - area after (um2, with macros)
     - flip-flops after
   * - 8
     - 62,102
     - 53,081
     - 12,335.6
     - 8,216
   * - 7
     -
     - 50,108
     - 12,012.1
     - 7,756
   * - 6
     -
     - 44,597
     - 11,361.6
     - 7,206

The counts come from ORFS synthesis runs of the same RTL and settings in a
separate build folder. Repeated runs of unchanged RTL moved a module's count
by 3 to 7%.

Decision
--------

Placement added about 2,000 cells at eight lanes (partition-02), so the
expected placed counts are about 55,000, 52,000 and 47,000 cells for eight,
seven and six lanes. Six lanes lies nearest the planned 26,000, so
``LANES`` is 6. A 512-tuple, four-attribute batch then takes 342 reads
instead of 256, and throughput falls by a quarter, which the requirements
accept for six to eight lanes. The partition outline grows with the count
at 54% utilization, and the cluster with it.

The plan's 26,000 cells are not reached at any lane count. This stays
listed as a miss of the plan's cell budget, not of a locked limit: the
locked ``cells`` limit of the partition is 52,000, of which synthesis may
hold 1.5 times.
