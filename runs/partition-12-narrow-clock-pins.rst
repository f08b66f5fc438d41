Partition run 12: single-width clock pins
=========================================

The top's pin access found no access point on the partition's 48 nm clock
pins (DRT-0073 on every copy's ``core_clk``, top-07). Since run 11 keeps the
clock spine at the default width on M5, the pins went back to 24 nm. The
partition was rebuilt from the floorplan on run 11's synthesized netlist
with ``make partition-views`` on 6 threads and signed off with
``signoff run signoff/spu_partition.toml --record``. Its LEF, Liberty views
and GDS are the hand-off views of the partition.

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
     -
   * - global route and repair
     - +6.7
     - +4.0 (FF)
     - no overflow
   * - detailed route
     -
     -
     - 0 violations in 45.3 minutes
   * - sign-off (extracted)
     - -22.2
     -
     - two endpoints, TNS -23.3 ps

The sign-off run's misses are those of run 11, within a few picoseconds:
setup -22.2 ps at SS on the register read of a ring access
(``u_sequencer/access_address[0]`` to ``acknowledge_data[31]``), and 39
egress pins over 320 ps of slew at SS (worst 387 ps), 9 at TT. Both stand
in ``signoff/pending``, so the run reports them as open.

The drop is 0.460% on VDD and 0.443% on VSS against the partition's 0.4%,
also as in run 11. The deck found two M6.W.3 markers at (41.6, 16.1) and
(42.0, 16.1 um), where the clock spine's double-width rule on M6 left a
vertical M6 jog at twice the minimum width. Run 11's deck ran on another 48
of the die's 240 windows and may hold the same marker unseen. The spine is
to keep double spacing only. Lvs, rtl, equiv, gatesim, crossings, clocks,
routing, power, bench, coverage and mutants pass.
