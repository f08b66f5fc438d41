Partition run 14: clock tree budget
===================================

The partition's share of the 595 ps core clock insertion is 260 ps from
its clock pin at SS, with at most 50 ps of skew, so that the 300 ps trunk
leaves the top at least 15 ps. Partition-13 reached its registers at 237.9
to 309.7 ps at global route, and its sign-off read 72.2 ps of skew.

Figures marked partition-13 flow come from a build of the same netlist with
the flow as it stood before this run (commit 981493b), which reproduces
partition-13's figures at placement and at the clock stage (44,872 placed
cells, 6,989 hold buffers). Run 14 was built from the power
grid to the global route with ``make partition-grt`` on 3 threads, and
judged with ``make partition-cts-report`` and ``make partition-grt-report``.

Cause
-----

``core_clk`` runs from the pin on the spine edge to the tree's root at the
centre (31 to 38 ps of wire), then splits into a tree of the 89 clock gates
and a tree of the 1,424 ungated registers. Each gated branch has its own
tree below its gate. The builder balances these branches with delay
buffers of 25 to 35 ps each, and placed 16 of them on ``core_clk``. Traced
on the partition-13 flow's clock stage (SS, placement parasitics):

.. list-table::
   :header-rows: 1

   * - delay buffers on the path
     - registers
     - arrival (ps)
   * - none
     - 1,418
     - 229.3 to 261.5
   * - two, at the head of the ungated tree
     - 1,433, with the SRAM pins
     - 262.4 to 315.4
   * - one (``delaybuf_8``)
     - 1,991
     - 260.7 to 284.8
   * - two, to the lane group gates
     - 896
     - 280.4 to 296.0

The branches without a delay buffer arrive from 229 ps, and every delay
buffer put its branch above them by more than the buffer's own delay: the
balancing overshot. The SRAM pins added the latest arrivals (see the bank
clock record of this run).

Fix
---

After the build, ``flow/common/cts.tcl`` removes the builder's delay
buffers (and the split buffer between the gate and register trees) one at
a time, the one ahead of the latest registers first. A buffer goes only if
every register behind it stays within 5 ps of the earliest register of its
clock as built. Parasitics are estimated again after each removal. In this
run 9 of them went. The SRAM clock pins then get their own buffers.

Results
-------

Registers of ``core_clk``, SS, from the stage reports
(``make partition-cts-report``, ``make partition-grt-report``):

.. list-table::
   :header-rows: 1

   * - figure
     - partition-13 flow
     - run 14
   * - clock tree stage, registers (ps)
     - 229.3 to 303.2 (73.9)
     - 238.1 to 281.8 (43.7)
   * - clock tree stage, FF (ps)
     - 146.3 to 195.6 (49.3)
     - 148.3 to 177.2 (28.9)
   * - global route, registers (ps)
     - 237.4 to 309.6 (72.2)
     - 246.6 to 290.2 (43.6)
   * - global route, FF (ps)
     - 153.2 to 200.8 (47.5)
     - 155.0 to 189.4 (34.3)
   * - global route, SRAM pins (ps)
     - 291.3 to 323.8
     - 211.7 to 271.9
   * - global route, registers and SRAM pins (ps)
     - 237.4 to 323.8 (86.4)
     - 211.7 to 290.2 (78.5)

The register spread is now within 50 ps. The latest register still arrives
at 290.2 ps at global route, 30 ps over the partition's 260 ps, so with the
300 ps trunk the cluster would reach 590.2 ps and leave the top 4.8 ps, not
the 15 ps it needs. The SRAM pins lead on purpose, by 20 to 60 ps, which
removed the hold buffers on their inputs. Counted with the registers, the
spread is 78.5 ps, so if the specification's 50 ps covers the SRAM pins,
the earliest SRAM must come 28 ps later and the hold buffers on SRAM inputs
will partly return.

What sets the latest arrival now is one delay buffer (``delaybuf_7``) whose
branch holds registers from 231 to 282 ps at the clock stage: the lane
result and held gates at the late end and other gates at the early end.
It cannot go without pushing the early ones below the rest. Closing the
last 30 ps needs the gated branches balanced one gate at a time (a buffer
ahead of each early gate, then the shared delay buffers removed), or a
shallower tree to the 89 gates, which is three buffer levels deep today.

Not run
-------

Neither level was routed or extracted, and ``make clock-insertion`` did
not run, so the cluster figures above add the trunk's budget, not a
measured trunk. The figures rest on the clock wires estimated as M5.
