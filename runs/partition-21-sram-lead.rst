Partition-21: SRAM clocks no earlier than the earliest register
===============================================================

Cause
-----

The cluster's clock skew is the spread over every ``core_clk`` register
and SRAM clock pin of the cluster, and read 100.6 ps at SS against 100 ps
on top-15 (110.5 ps at release 1.0). Within one partition the flow drives
each SRAM's clock buffer from the input of the clock gate of its input
registers, so that the SRAM leads them. On the release flow's partition
(partition-20, OpenSTA at SS on its extracted layout) the registers
arrived at 249.3 to 304.5 ps from the clock pin and the SRAM clock pins at
222.4 to 297.6 ps: bank 1 led the earliest register by 27 ps, and the
partition's own spread was 82.1 ps, of which the SRAMs added 26.9 ps.

The SRAMs had room for a later clock. At SS their read paths and input
setup kept 143.6 ps or more; at FF their input hold kept 5.0 to 15.6 ps.

Fix
---

``flow/common/cts.tcl`` now pads each SRAM clock, after the tree is built
and timed, until it comes at or after the earliest register of its clock:
BUFx2 pads in SLVT ahead of the SRAM's own buffer, about 15 ps each, in
rounds on the placement estimate. Only SRAM clock pins that time as
register clocks count, as in the skew figure; the micro-op RAM's write
clock is not one, read 145 ps ahead at this stage, and took ten pads in a
first trial that counted it. That trial was stopped at global route.

Run
---

Partition-21 started from partition-20's placement (the same commit's
partition flow) with the padding added, on 6 threads, through the ECO
and the finish. The timing, clocks, constraints, SDC, exceptions,
parasitics, electrical and corners groups of the sign-off command passed
on it (``--only timing,clocks``); its other groups were not run, and no
top has been built on it.

.. list-table::
   :header-rows: 1

   * - figure
     - partition-20
     - partition-21
   * - SRAM pads
     - 0
     - 10, on banks 0 to 6 (none on bank 7 or the micro-op RAM's read clock)
   * - hold buffers at the tree stage
     - 1,735
     - 2,457
   * - registers at SS (ps from the pin)
     - 249.3 to 304.5
     - 246.9 to 300.9
   * - SRAM clock pins at SS (ps)
     - 222.4 to 297.6
     - 246.3 to 294.9
   * - spread over both at SS
     - 82.1 ps
     - 54.6 ps
   * - setup at SS (sign-off)
     - +1.7 ps
     - +8.5 ps
   * - hold at FF (sign-off)
     - +5.0 ps
     - +1.1 ps, ``scan_in[1]`` to a sequencer chain flop
   * - register skew and mean latency at SS (sign-off)
     - 51.5 ps, 257.1 ps
     - 50.0 ps, 256.1 ps

The arrivals come from OpenSTA on each partition's own extracted
parasitics (``10_final.spef``) with the partition's constraints in func;
for partition-20 they equal those on the sign-off command's parasitics.
The SRAM timing views are typical only, so the SRAM figures are
estimates.

A top on partition-21's views (top-18, the top flow of 0c56b5e) ran to
global route. Its clock stage read the partition's insertion from the
views as 216.2 to 277.6 ps, against 194.0 to 281.1 ps on partition-20's
(top-17), and set the spine target at 546.6 ps against 537.3 ps. At global
route, before the ECO, it read setup -22.2 ps (TNS -23.3 ps) and hold
-33.9 ps, against -10.0 ps and -31.5 ps on top-17. It was not routed, so
no cluster insertion or skew was measured on it.

With about 12 ps between the partitions' clock pins at SS, a cluster
spread of about 70 ps would follow if the top's registers stay within the
partitions' range; that has not been run. Hold at FF fell to +1.1 ps on a
scan input, below the 4 to 6 ps that flat timing has read worse than a
block alone; the top's hold on that port has not been judged.
