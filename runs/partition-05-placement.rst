Partition runs 05 and 07: placement at six lanes with registered control
========================================================================

The partition was built from the RTL at six lanes with its control paths
registered (the issue-side decisions a cycle ahead, a group register copy in
each lane and the head entry's half select registered with its write
request). It was synthesized, floorplanned at 54% from its own cell area,
given its grid, swapped to scan flops, placed with routability-driven global
placement, stitched, repaired for slew, capacitance and fanout, repaired for
setup and legalized. ``test_mode`` was left free in the flow for the first
time, so that its net is buffered like ``scan_en``.

.. list-table::
   :header-rows: 1

   * - figure
     - run 02 (eight lanes)
     - run 05 (six lanes)
   * - synthesized cells, flops
     - 53,727, 8,264
     - 45,884, 7,485
   * - standard cell area at synthesis
     - 6,549 um2
     - 5,796 um2
   * - core
     - 116.640 x 200.880 um
     - 112.320 x 192.240 um (aspect 1.71)
   * - utilization at the floorplan, after placement
     - 53.7%, 57.2%
     - 53.9%, 58%
   * - placed cells (flops, buffers), taps
     - 55,692 (8,264, 6,853), 2,824
     - 47,446 (7,485, 5,922), 2,680
   * - standard cell area after placement
     - 7,554 um2
     - 6,487 um2
   * - SLVT share of placed cells
     -
     - 26.5%
   * - func WNS, TNS at SS
     - -218.7 ps, -101,713.6 ps
     - +4.9 ps, 0.0 ps
   * - shift WNS at SS
     - +5,293.4 ps
     - +5,229.8 ps
   * - hold WNS (ideal clocks)
     - +9.7 ps
     - +13.0 ps
   * - slew violations after repair
     - 133, up to 605 ps over
     - 67, up to 44 ps over
   * - run time on the stages, threads
     - about 24 min, 8
     - 7.2 min, 4

Timing is at SS with placement parasitics and ideal clocks, in each sign-off
mode (``make partition-timing``). The two closest func paths have 4.9 ps:
one runs from the crossbar's operand register ``u_field_crossbar/operand[154]``
through lane 4's comparator (eleven levels of AO and OA cells) into lane 2's
tuple flag ``g_lane[2].u_lane/add_valid``, where a tuple split over two
lanes gets its whole filter result, about 20 cells in all. The other stays in
the sequencer, from ``u_sequencer/access_address[0]`` to
``u_sequencer/acknowledge_data[11]``. Setup repair touched only ten cells, so
the margin comes from the RTL.

The global placer ended at 10% overflow in 1.5 minutes (13 minutes in run
02), and still reported that routability could not reach its target. The
slew violations left are on clock gate enables and the gates' OR inputs,
up to 364 ps against 320 ps, and run 07 below removed them.

The six chains hold 1,446 or 1,447 ``core_clk`` flops and 245 ``ring_clk``
flops, all within 1,500.

Open
----

- Hold and clock latency mean little before the clock tree.
- Routability has not been checked by global routing.

Run 07: a second slew repair
----------------------------

The slew violations left in run 05 sat on three buffers that the fanout
repair had added (``fanout1289``, a BUFx3 driving 25 clock gate inputs
across the banks, among them), which ``repair_design`` does not check for
slew in the same pass. The placement stage now runs ``repair_design`` once
more after setup repair and legalization. On the same global placement it
found those three nets and put six buffers on them:

.. list-table::
   :header-rows: 1

   * - figure
     - run 05
     - run 07
   * - slew violations
     - 67, up to 44 ps over
     - 0
   * - func WNS, TNS at SS
     - +4.9 ps, 0.0 ps
     - +4.6 ps, 0.0 ps
   * - shift WNS at SS
     - +5,229.8 ps
     - +5,229.8 ps
   * - placed cells (buffers)
     - 47,446 (5,922)
     - 47,452 (5,928)
