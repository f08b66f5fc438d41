Timing baseline of the first full pass
======================================

These figures are the baseline that the final run must not fall below. The
partition's come from its sign-off run on the routed layout with extracted
parasitics (partition-11). The top had its clock tree but no routing yet, so
its figures come from the stage report of top-07 with placement parasitics,
and the flat figures from ``make flat-timing`` on the partition's sign-off
netlist and parasitics in every copy, with the top's netlist and estimated
wires from the same clock-tree database. The top and flat figures are
estimates until the top is routed and extracted. Paths through the SRAMs
rest on their typical-only views.

Slack in ps, with 5% OCV and the specification's uncertainty. TNS is the sum
of the negative setup slacks.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - partition
     - func
     - SS
     - -21.4
     - -45.2
     - +29.1
   * - partition
     - func
     - TT
     - +239.0
     - 0.0
     - +14.7
   * - partition
     - func
     - FF
     - +347.0
     - 0.0
     - +4.3
   * - partition
     - shift
     - SS
     - +5,245.8
     - 0.0
     - +29.1
   * - partition
     - shift
     - TT
     - +5,446.0
     - 0.0
     - +14.7
   * - partition
     - shift
     - FF
     - +5,554.0
     - 0.0
     - +4.3
   * - top (estimate)
     - func
     - SS
     - -8.7
     - -21.7
     - +24.1
   * - top (estimate)
     - func
     - FF
     - +158.8
     - 0.0
     - +8.5
   * - top (estimate)
     - shift
     - SS
     - +5,401.4
     - 0.0
     - +21.6
   * - top (estimate)
     - shift
     - FF
     - +5,583.1
     - 0.0
     - +9.3
   * - flat (estimate)
     - func
     - SS
     - -56.7
     - -731.0
     - +24.1
   * - flat (estimate)
     - func
     - FF
     - +130.2
     - 0.0
     - +5.2
   * - flat (estimate)
     - shift
     - SS
     - +5,360.0
     - 0.0
     - +30.6
   * - flat (estimate)
     - shift
     - FF
     - +5,562.3
     - 0.0
     - +5.9

The flat misses at SS are of two kinds. The scan inputs on the west edge
reach the scan inputs of the far partitions' first flops (``scan_in[54]``
to ``u_partition_7``, -56.7 ps) under the 40% input budget that func mode
gives them. Every copy also shows the partition's own miss on the register
read of a ring access (``acknowledge_data[4]``, -21.3 ps).
