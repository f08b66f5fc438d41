Partition run 11: second pass to GDS
====================================

This run carries the fixes that run 10's sign-off called for:

- The sequencer's four group results are loaded under an enable instead of
  a clock gate (RTL, commit 6546056), which removed the gating checks that
  set run 10's worst path.
- The global route's repair keeps 25 ps of setup margin and 20% of slew
  margin.
- The clock spine keeps the default width on M5, with double width on M6
  and double spacing on M4 to M6.
- The ring and BIST handshake crossings are listed for sign-off.

The partition was synthesized again and built with ``make partition-route``
on 6 threads, then ``make partition-views`` on 8, and signed off with
``signoff run signoff/spu_partition.toml --record`` (41 minutes on a loaded
machine). The clock pins were still 48 nm wide in this run.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - func setup at SS (ps)
     - hold (ps)
     - note
   * - placement
     -
     -
     - 48,401 cells, SLVT 26.9%
   * - clock tree and repair
     - +1.6
     - +5.9 (FF)
     - ``core_clk`` registers 239.6 to 300.0 ps at SS (60.4 ps spread)
   * - global route and repair
     - +6.8
     - +2.2 (FF)
     - no overflow; registers 254.4 to 314.0 ps at SS (59.5 ps spread)
   * - detailed route
     -
     -
     - 0 violations in 40.7 minutes
   * - sign-off (extracted)
     - -21.4
     - +4.3 (FF)
     - SIGNOFF FAIL on ir, slack and electrical

Without the four result gates the register spread fell from 97.0 to
60.4 ps after the tree.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -21.4 ps at SS in func, three endpoints (TNS -45.2 ps), from
       ``u_sequencer/access_address[1]`` to ``acknowledge_data[4]``, the
       register read of a ring access; TT +239.0 ps, FF +347.0 ps; hold
       +29.1 ps SS, +14.7 ps TT, +4.3 ps FF in both modes
   * - electrical
     - 51 pins over 320 ps of slew at SS, 9 at TT, all on the egress
       queues' data inputs ``g_queue[*].stored_data[240:255]`` (worst
       391 ps)
   * - ir
     - VDD 0.458%, VSS 0.443% against the partition's 0.4%, at the
       crossbar (85.6, 129.9 um) and a lane's result clock buffer; 66.9 mW,
       of it 46.1 mW of macro power (estimate)
   * - clocks
     - pass: skew 57.4 ps, port skew 27.5 ps, clock pin slew 46.3 ps
   * - drc, lvs, routing, rtl, equiv, crossings
     - pass
   * - the other checks
     - pass: bench, coverage (98.9% of lines, 98.3% of branches), mutants
       (93.3%, control 95.0%), gatesim, power, faults and the rest

The figures of this run are in ``runs/signoff.csv``.

After this run
--------------

The top's pin access found no access point on the 48 nm clock pins
(DRT-0073, top-07), so the pins are 24 nm again in the floorplan, and the
partition is being rebuilt with them. The remaining misses need the
register read path of a ring access shortened, buffers on the egress
queue's data inputs, and more M5 and M6 straps over the crossbar.

.. image:: ../doc/images/spu_partition_routed.png
   :width: 240

The routed partition, cells coloured by unit, fillers grey, banks in the
outer columns and the micro-op RAM at the spine end.
