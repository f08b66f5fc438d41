Partition run 13: fourth pass with fixes
=========================================

This pass keeps run 12's synthesized netlist, floorplan, pins and clock
tree settings, and carries six flow fixes for the misses of run 12's
sign-off:

- The clock spine keeps double spacing on M4 to M6 at the default width.
  Its double width on M6 had left two M6.W.3 markers, where short vertical
  jogs at twice the width broke the deck's width-by-length rule.
- The core M5 straps stand at 2.7 um, half their former pitch, so that the
  M2 rails run half as far between vias. The M6 straps and pins are
  unchanged.
- Synthesis had split every net of high fanout into a chain of BUFx2 with
  ten loads each, up to eight deep. The ring read of run 12
  (``u_sequencer/access_address[0]`` to ``acknowledge_data[31]``) lost
  430 ps in six such buffers. The 4,563 synthesis buffers are now removed
  before the placement repair, which buffers the nets again by placement
  (``REMOVE_SYNTH_BUFFERS``).
- The egress queue's data inputs (``landing_data[240:255]``) run about
  150 um on M5 from an OA21x2 at the banks to the queue at the spine, and
  extraction read their slew at 1.65 times the global route's estimate
  (387 ps against 234). The repair after the clock tree and at global route
  now buffers wires over 100 um, and the global route's repair keeps a 30%
  slew margin.
- The scan stitcher ends each chain on a flip-flop that the reset sets,
  found by a three-valued simulation of the resets through case analysis,
  so that no ``scan_out`` is unknown after reset. Run 12's chain 2 ended on
  a lane group register that only a kernel start clears.
- The ECO stage reads its parasitics from an extraction in a session of
  its own (``flow/common/extract.tcl``), and no longer extracts in the
  session that repairs and routes.

The partition was built from the floorplan to the global route with
``make partition-grt`` and ``make partition-grt-report``, then with
``make partition-route``, ``make partition-eco`` (stopped), and
``make partition-views ROUTED=9_detail_route``, all with
``P=build/route5/spu_partition`` on 5 to 6 threads, each later stage with
make's ``-o`` on the database before it, since some flow files were
committed after their stage had run. The pass was signed off with
``signoff run signoff/spu_partition.toml -D
partition_build=build/route5/spu_partition``. The flow is that of commit
dbb8827, apart from the ECO's detailed route, which now runs in the
repair's session.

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
     - 2 min
     - -1.0
     - +12.9 (ideal clocks)
     - 44,872 cells, SLVT 22.9%
   * - clock tree and repair
     - 4 min
     - +2.3
     - +8.3
     - 6,989 hold buffers
   * - global route and repair
     - 21 min
     - +1.2
     - +5.2 (FF)
     - no overflow; registers 237.9 to 309.7 ps at SS
   * - detailed route
     - 49 min
     -
     -
     - 0 violations
   * - ECO repair
     - 3 min
     - -11.7 before
     - -0.6 before
     - 2 cells swapped, 10 buffers, 26 nets to route again
   * - fill and GDS
     - 2 min
     -
     -
     - from the detailed route
   * - sign-off (extracted)
     - 41 min
     - -11.7
     - -0.6 (FF)
     - SIGNOFF FAIL on slack

The first detailed route was terminated by a signal from outside the flow
13 minutes in, and ran again in full. Global routing found 5.4% fewer M5
resources than in run 12 and no overflow.

The ECO's detailed route first ran in a fresh session, which read the
guides of every net and routed the whole block again at the pace of the
first route. It was stopped in its first iteration, and the pass was
finished from the detailed route. Run in the repair's own session, the
detailed route kept the other wires, left 95 markers after its first pass
and none after its second, in 21.4 minutes, without the segmentation fault
of earlier ECO runs. That result fixed the hold miss (+5.3 ps at FF) but
read setup at -23.1 ps at SS (TNS -243.0 ps) on new paths from
``u_bist/running`` to ``u_stripe/current_rows[*]``, where the capture clock
arrived 34 ps ahead of the launch. It was timed by the stage report and not
finished or signed off.

At global route the ring read left the 20 worst paths. The worst setup
path is now ``u_compact/compacted_start[0]`` to
``g_bank[4].u_bank/data_pin[55]``, through three levels of fanout buffers
of 32 loads, captured 31 ps ahead of its launch.

Sign-off
--------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - setup -11.7 ps at SS in func on two endpoints (TNS -14.0 ps), from
       ``u_compact/compacted_start[0]`` to ``g_bank[4].u_bank/data_pin[55]``;
       TT +254.5 ps, FF +352.7 ps; hold -0.6 ps at FF in both modes on one
       endpoint, ``g_bank[5].u_bank/address_pin[6]`` to the bank's
       ``addr_in[6]`` (an estimate on the SRAM's typical view), +15.2 ps at
       TT and +25.3 ps at SS
   * - electrical
     - no pin over its slew limit, worst 285 ps at SS; the check fails
       only because its pending row now covers nothing
   * - ir
     - VDD 0.35% (2.44 mV), VSS 0.34% (2.39 mV) against the partition's
       0.4%, at 67.6 mW, of it 45.5 mW of macro power (estimate); the check
       fails only because its pending row now covers nothing
   * - drc
     - no marker in the deck's 48 windows; the check fails only because
       the M6.W.3 row now covers nothing
   * - clocks
     - pass: skew 72.2 ps (run 12: 60.7 ps), port skew 33.6 ps, clock pin
       slew 53.1 ps, mean latency 244.3 ps at SS
   * - record
     - cell area 7,325.8 um2 and wire length 428,263 um against the
       recorded 7,486.7 um2 and 471,646 um
   * - routing, lvs, equiv, crossings, gatesim, power, bench, coverage,
       mutants and the rest
     - pass

The partition's abstract is the same as run 12's except for the
obstruction on the implant layers and M1 to M6, whose west edge lies at
1.093 um in place of 0.949 um. The new obstruction lies inside the old
one. The timing views give ``core_clk`` an insertion of 179.7 to 269.0 ps
at SS (run 12: 194.6 to 269.4 ps) and 123.2 to 186.3 ps at FF (132.0 to
185.4 ps).

A four-state reset simulation of this pass's placed netlist with the top's
placed netlist (``make reset-xcheck``) keeps all 80 control outputs known
in the 400 cycles after reset, and the partition's scan shift passes.
