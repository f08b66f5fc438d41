Partition run 10: first pass to GDS
===================================

The partition was rebuilt from its floorplan on the synthesized netlist of
run 05 (the RTL as of commit 3ea8373) with three fixes from the detailed
route that run 09 started and that stopped at 12 violations:

- Stacked banks now stand 0.096 um apart. Each bank's lowest M4 pin lies
  0.048 um above its edge, and with the banks abutted its wire came 0.048 um
  from the obstruction of the bank below, where M4 wants 0.072 um beside wide
  metal (six ``Metal Spacing`` markers on ``bank_read_data[64k]``).
- The clock pins are 0.048 um wide, the width of the clock spine's wire.
- ``partition_id`` is bounded as a static input with no hold check, in place
  of a 40% port budget that left -11.2 ps at global route.

The stages ran with ``make -f Makefile -f flow/route.mk`` from
``partition-place`` to ``partition-finish`` on 6 threads (8 for the
detailed route), then ``signoff run signoff/spu_partition.toml`` in full.

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - time
     - func setup at SS (ps)
     - hold (ps)
     - note
   * - placement
     - 4 min
     - +1.0
     - +10.9 (ideal clocks)
     - 47,459 cells, SLVT 26.5%
   * - clock tree and repair
     - 4 min
     - +2.7
     - +7.0 (FF)
     - placement parasitics
   * - global route and repair
     - 18 min
     - -35.9
     - +5.7 (FF)
     - no overflow
   * - detailed route
     - 58 min
     - 
     - 
     - 6 violations left
   * - fill and GDS
     - 5 min
     - 
     - 
     - 288,699 fillers
   * - sign-off (extracted)
     - 41 min
     - -53.1
     - +2.3 (FF)
     - SIGNOFF FAIL

The clock tree reads 215.5 to 312.5 ps at SS over the 7,236 ``core_clk``
registers (97.0 ps of spread), against 260 ps and 50 ps. The gated
branches arrive first: the clock gates sit high in the tree, and their
registers come 30 to 50 ps ahead of the ungated ones.

Detailed route
--------------

The bank spacing markers were gone. The router stopped with six
``Rect Only`` markers on M5, all on ``ring_clk`` near its root buffer,
where a via's enclosure stands past the end of the spine's double-width
wire::

    [INFO DRT-0199]   Number of violations = 6.
    Viol/Layer          M5
    Rect Only            6

Sign-off found the same places as M4.W.3, M5.AUX.3 and M5.W.3 in the deck.
The spine now keeps the default width on M5 and double width on M6 only.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - setup, func SS
     - -53.1 ps, 17 of 15,716 endpoints. Four are the clock gates of the
       sequencer's group results (``u_compact/staged_valid[6]`` to
       ``u_sequencer/g_result[3].u_result_gate``), whose clock arrives
       about 100 ps ahead of the launching register. The others run from
       the crossbar's operands into the lanes' valid registers (-32.6 ps).
   * - hold
     - +24.2 ps SS, +12.2 ps TT, +2.3 ps FF
   * - electrical
     - 134 pins over 320 ps of slew at SS (worst 436 ps in ``u_egress``),
       one pin 0.3 fF over its capacitance limit
   * - clocks
     - clock pin slew 80.6 ps at TT against 60 ps on 8 registers of the
       micro-op RAM's write port; skew 87.5 ps, port skew 42.3 ps
   * - ir
     - VDD 0.489%, VSS 0.498% against the partition's 0.4%, in the crossbar
       at (74.2, 128.3 um); 66.1 mW, of it 46.0 mW of macro power (estimate)
   * - crossings
     - 290 crossings of the ring and BIST handshakes unlisted; listed since
       and passing on this netlist (``--only crossings``)
   * - rtl
     - fails, since the sequencer's RTL changed after this synthesis
   * - routing, drc
     - the six ``ring_clk`` markers above
   * - record
     - no row yet in ``runs/signoff.csv``
   * - the other 20 checks
     - pass, among them lvs, equiv, gatesim, power, bench, coverage (98.9% of
       lines, 98.3% of branches), mutants and faults

Routed ECO
----------

``flow/common/eco.tcl`` extracts the routed partition, repairs it with the
placed cells locked, takes the wires off the nets whose pins changed and
routes them again after an incremental global route. On this database it
resized 33 cells and marked 230 nets, then ``detailed_route`` stopped with
a segmentation fault while it read the global route's guides, twice (with
and without ``ring_clk`` among the nets routed again). The finish now
takes the detailed route, and the margins of the global route's repair
were raised instead (25 ps of setup, 20% of slew).

Changes that follow
-------------------

- The sequencer's group results are loaded under an enable, without the
  clock gate whose early clock set the worst path.
- Global-route repair with 25 ps of setup margin and 20% slew margin.
- The clock spine at default width on M5.
