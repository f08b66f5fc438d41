Partition run 08: clock tree
============================

The clock trees were built on the placement of run 05 (six lanes, 47,446
placed cells), followed by repair of slew, setup and hold with the SS and FF
libraries loaded together, and legalization (``make partition-cts``). The
figures come from one session for each mode and corner with placement
parasitics and propagated clocks (``make partition-cts-report``).

Tree
----

``core_clk`` enters at the centre of the south edge on M5 and drives a
``BUFx12`` root at the centre of the partition (56.1, 92.7 um), so that its
95 um net from the pin forms the trunk. It carries a double-width,
double-spacing rule on M4 to M6. The tree below the root is the builder's
H-tree in SLVT ``BUFx4``, ``BUFx8`` and ``BUFx12`` cells, with clock wires
estimated as M5 (19 ohm/um) instead of the platform's 51 ohm/um. The builder
places the 94 clock gates on a tree of their own and adds delay buffers
ahead of the ungated registers to balance the two. The ten SRAM clock pins
were taken off their nets before the build and then connected to the
nearest register leaf of their clock (4.9 to 23.1 um from its buffer).
``ring_clk`` has a tree of its own from a ``BUFx12`` root near the ring
stop.

The trial trees below were built on the placement that preceded run 05
(nearly the same netlist), each followed by legalization only.

.. list-table::
   :header-rows: 1

   * - trial
     - core register insertion at SS (ps)
     - spread (ps)
     - func WNS before repair (ps)
   * - LVT buffers, ICGx1 in RVT as synthesized
     - 293 to 390
     - 96
     - -109.7
   * - SLVT buffers
     - 251 to 335
     - 84
     - -46.1
   * - SLVT buffers, clock gates ICGx4 in SLVT
     - 244 to 316
     - 72
     - -40.8
   * - the same with clusters of 30 sinks within 60 um
     - 237 to 372
     - 134
     - -48.9

The clock gates as synthesized (``ICGx1`` in RVT) made the builder put
three delay buffers ahead of every ungated register (about 95 ps). The third
trial was kept. Its clock cells add 94 SLVT gates and about 1,050 SLVT
buffers.

Clock figures
-------------

Insertion is the latest rising arrival at each clock pin from the port.
Spread is the difference between the latest and the earliest arrival among
the registers (or the SRAM pins) of the clock.

.. list-table::
   :header-rows: 1

   * - clock and pins
     - SS insertion (ps)
     - SS spread (ps)
     - FF insertion (ps)
     - FF spread (ps)
   * - ``core_clk``, 7,236 registers
     - 242.7 to 300.3
     - 57.6
     - 155.5 to 193.5
     - 38.1
   * - ``core_clk``, 9 SRAM pins
     - 281.9 to 314.8
     - 32.9
     - 177.1 to 207.1
     - 30.1
   * - ``ring_clk``, 249 registers
     - 109.5 to 138.3
     - 28.8
     - 67.2 to 87.0
     - 19.9
   * - ``ring_clk``, the micro-op RAM's write clock
     - 131.1
     -
     - 83.3
     -

OpenSTA's ``report_clock_skew`` reads 173.6 ps of setup skew at SS for
``core_clk``. It includes the clock gates' enable checks, whose clock pins
sit halfway down the tree (127 ps) while the reset synchronizer that drives
their enables is clocked at 272 ps.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - func, SS
     - +1.5
     - 0.0
     - +25.1
   * - func, FF
     - +230.1
     - 0.0
     - +5.5
   * - shift, SS
     - +5,227.0
     - 0.0
     - +25.1
   * - shift, FF
     - +5,561.7
     - 0.0
     - +8.6

Before repair the tree read -47.7 ps of setup and -66.3 ps of hold in the
repair session. Repair resized 43 cells, added 14 setup and slew buffers
and 7,589 hold buffers (4.4% of the area) for 4,456 hold endpoints, with a
hold margin of 10 ps. The repair session, with both corners loaded, ended at
-0.3 ps of setup on ``u_ring_stop/request_data[28]``. The design area after
the stage is 13,207 um2 (61% of the core). In shift, the clock gates' SE is
held at 1, OpenSTA passes no edge through them and the 6,068 gated
``core_clk`` registers are untimed there, so the shift insertion figures
cover only the ungated ones.

The stage took 5.2 minutes on 4 threads, of which the tree took 0.7 and
the repair 2.8.

Open
----

- Insertion at SS reaches 300.3 ps at the registers and 314.8 ps at the SRAM
  pins, over the specification's 260 ps from the partition pin. The gated
  branches set it: root, gate tree, clock gate and gated subtree.
- The register spread at SS is 57.6 ps, over the specification's 50 ps.
- The specification puts the trunk on M6, which is horizontal in this kit,
  while the trunk runs north from the south pin. The double-width rule
  covers M4 to M6, and the router takes the vertical run on M5.
- The FF hold margin is 5.5 ps, inside the 4 to 6 ps that flat timing has
  read worse than a block alone.
