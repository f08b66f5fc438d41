Flow runs
=========

Each row is one run of the flow, at the stage it reached. Timing is at SS
(0.63 V, 100 C) with 5% OCV and the specification's uncertainty, from
placement parasitics before routing, with ideal clocks before the clock tree.
Figures that rest on the typical-only SRAM views are estimates. Area is the
standard cell area inside the core, macros and taps left out. A run that
decided something has its own record beside this file.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC count
     - area (um2)
   * - partition-01
     - synthesis
     -
     -
     -
     -
     -
     - 7,499
   * - partition-02
     - placement
     - -218.7
     - -101,713.6
     - 9.7 (ideal clocks)
     -
     -
     - 7,554
   * - partition-03
     - floorplan check on a rotated bank
     -
     -
     -
     -
     -
     -
   * - top-01
     - global placement
     - -2,686.1 (unrepaired)
     - -165,254.3
     - -7.5 (ideal clocks)
     -
     -
     - 5,466
   * - partition-04
     - global placement (CI, quick)
     -
     -
     -
     -
     -
     - 5,811
   * - top-02
     - placement (flow mode, old partition views)
     - -99.3
     - -507.5
     - 19.2 (ideal clocks)
     -
     -
     - 5,922
   * - top-03
     - placement, drop estimate
     - +0.1
     - 0.0
     - 19.2 (ideal clocks)
     -
     -
     - 5,981
   * - partition-05
     - placement
     - +4.9
     - 0.0
     - 13.0 (ideal clocks)
     -
     -
     - 6,487
   * - top-04
     - placement, drop estimate
     - +1.5
     - 0.0
     - 20.1 (ideal clocks)
     -
     -
     - 5,971
   * - partition-06
     - global placement (CI, quick, 6.1 min on 4 threads), then both early runs (5.0 min)
     -
     -
     -
     -
     -
     - 5,796
   * - partition-07
     - placement, second slew repair
     - +4.6
     - 0.0
     - 13.0 (ideal clocks)
     -
     -
     - 6,489
   * - partition-08
     - clock tree, repair at SS and FF
     - +1.5
     - 0.0
     - +5.5 (FF), +25.1 (SS)
     -
     -
     - 7,277
   * - top-05
     - placement, drop estimate
     - +1.5
     - 0.0
     - 20.1 (ideal clocks)
     -
     -
     - 5,972
   * - partition-09
     - global route, repair at SS and FF
     - -11.2
     - -202.9
     - +5.7 (FF), +26.0 (SS)
     - 0
     -
     - 7,329
   * - partition-10
     - GDS and sign-off (extracted, SIGNOFF FAIL)
     - -53.1
     - -353.5
     - +2.3 (FF), +24.2 (SS)
     - 0
     - 6 (router), 12 (deck)
     - 7,324
   * - top-06
     - clock trunk trials on interim partition views
     - +1.0
     - 0.0
     - +7.4 (repair session)
     -
     -
     -
   * - top-07
     - clock tree on the routed partition's views
     - -8.7
     - -21.7
     - +8.5 (FF), +24.1 (SS)
     -
     -
     - 6,882
   * - top-07
     - global route, no repair
     - -16.5
     - -46.8
     - -16.6 (FF), -29.2 (FF, shift)
     - 0
     -
     - 6,882
   * - top-07
     - detailed route, stopped in its first iteration
     -
     -
     -
     -
     - 15,628 at 80% of the first iteration
     -
   * - partition-11
     - GDS and sign-off (extracted, SIGNOFF FAIL on ir, slack, electrical)
     - -21.4
     - -45.2
     - +4.3 (FF), +29.1 (SS)
     - 0
     - 0
     - 7,486
   * - partition-12
     - GDS, views and sign-off with 24 nm clock pins (extracted, SIGNOFF FAIL on drc; ir, slack, electrical open)
     - -22.2
     - -23.3
     - see ``runs/signoff.csv``
     - 0
     - 0 (router), 2 (deck)
     - 7,486
   * - partition-13
     - GDS, views and sign-off with the fixes (extracted, SIGNOFF FAIL on slack)
     - -11.7
     - -14.0
     - -0.6 (FF)
     - 0
     - 0 (router), 0 (deck)
     - 7,326
   * - top-08
     - global route on the hand-off views, double-width trunk
     - -14.5
     - -18.1
     - -10.3 (FF), -37.3 (FF, shift), without the host link wires
     - 0
     - 21,787 after the first pass, stopped
     -
   * - top-08
     - global route, trunk at default width among the other nets
     - -18.8
     - -36.8
     - -26.8 (FF), -49.4 (FF, shift), without the host link wires
     - 0
     - stopped before routing
     -
   * - top-08
     - GDS with the trunk routed alone on M6 and M7 (extracted, sign-off below)
     - -33.9
     - -222.8
     - -15.3 (FF), +16.3 (SS)
     - 0
     - 0 (router)
     - see the record
   * - top-09
     - clock tree with the old chains and padding on the same netlist and views, for comparison
     - -14.1
     - -63.8
     - +22.7 (SS)
     -
     -
     - 6,762
   * - top-09
     - clock tree with chains by clock branch and leaf and the spine padded on its range's middle (estimated partition views)
     - -1.4
     - -1.4
     - +9.0 (FF), +30.0 (SS)
     -
     -
     - 6,283
   * - top-09
     - global route, no repair
     - -1.2
     - -1.2
     - -11.4 (FF), -17.5 (FF, shift), host receive ports without their wires
     - 0
     -
     - 6,283
   * - top-09 (grid and slew)
     - global route on the current RTL with the 5.4 um M7 straps and the slew repair, trunk and host link wires left out of the estimate
     - -52.5
     - -139.1
     - -18.7 (FF), -9.3 (SS, shift)
     - 0
     -
     -
   * - partition-14
     - clock tree with the SRAM input registers in the halos and the trimmed tree, repair at SS and FF
     - -2.6
     - -4.6
     - +6.9 (FF), +22.1 (SS)
     -
     -
     - 6,948
   * - partition-14
     - clock tree on a scratch copy of the stitcher that keeps each clock branch together (not committed)
     - +0.9 (repair session)
     - 0.0
     - +8.8 (repair session)
     -
     -
     - 6,748
   * - partition-14
     - global route with the first grid, a halo pair beside the micro-op RAM
     - -20.0
     - -390.7
     - +6.3 (FF), +24.5 (SS)
     - 0
     -
     - 7,157
   * - partition-14
     - global route and repair at SS and FF, bank halo pairs only
     - -0.3
     - -0.3
     - +4.5 (FF), +26.7 (SS)
     - 0
     -
     - 7,157
   * - partition-15
     - clean-checkout ``make signoff`` at 4dedac4, routed, ECO and sign-off (extracted)
     - +3.0
     - 0.0
     - +5.0 (FF), +25.4 (SS)
     - 0
     - 0
     - 7,388
   * - top-10
     - the same ``make signoff``, top routed on partition-15's views, before its ECO (extracted)
     - -135.8
     - -574.4
     - -32.3
     - 0
     - 0 (router)
     -
   * - partition-16
     - partition of 92613f4 routed with its ECO and signed off (extracted)
     - +1.4
     - 0.0
     - +2.7 (FF), +17.5 (SS)
     - 0
     - 0
     - 7,388
   * - top-11
     - top of e817204 on partition-16's views, global route with critical nets on upper layers, ECO with slew repair, finished and signed off apart from DRC and mutants (extracted)
     - -108.3
     - -12,229.2
     - -3.1 (FF)
     - 0
     - 0 (router)
     -
   * - partition-17
     - clean-checkout ``make signoff`` at e817204 (signoff-02), routed, ECO and sign-off, the same as partition-16 (extracted)
     - +1.4
     - 0.0
     - +2.7 (FF), +17.5 (SS)
     - 0
     - 0
     - 7,388
   * - top-12
     - the same ``make signoff``, top routed on partition-17's views, stopped in its ECO on DRT-1231 (extracted before the ECO)
     - -56.6
     - -108.2
     - -14.1
     - 0
     - 0 (router)
     -
   * - top-13
     - top-11's routed top through the sizing ECO of e2162bb with every net routed again, finished and signed off apart from DRC and mutants (extracted)
     - -97.1
     - -178.7
     - -5.7 (FF), +9.7 (SS)
     - 0
     - 0 (router)
     -
   * - top-14
     - top-13's routed top through a trial ECO: parasitics ahead of the constraints, slew repair on global-route parasitics (extracted, timing group of the sign-off command)
     - -143.7
     - -235.8
     - -9.7 (FF)
     - 0
     - 0 (router)
     -
   * - partition-19
     - clean-checkout ``make signoff`` at 602813c (signoff-04, release 1.0), routed, ECO and sign-off, SIGNOFF PASS (extracted)
     - +4.2
     - 0.0
     - +5.0 (FF), +26.5 (SS)
     - 0
     - 0
     - 7,388
   * - top-16
     - the same ``make signoff`` (release 1.0), top on partition-19's views, ECO with the parasitics first, finished and signed off, SIGNOFF FAIL on the scan outputs, slew and stale pending rows (extracted)
     - -94.8
     - -183.0
     - +2.6 (FF), +23.8 (SS)
     - 0
     - 0
     -
   * - top-15
     - top-13's placement with the trunk cells on free sites, stock global route, ECO keeping the trunk's wires and repairing slew, finished (extracted, timing group of the sign-off command)
     - -67.6
     -
     - +0.5 (FF)
     - 0
     - 0 (router)
     -
   * - partition-18
     - partition of 6334d63's flow: chains that end at their scan_out pins, routed with its ECO, views and sign-off, SIGNOFF PASS (extracted)
     - +1.7
     - 0.0
     - +5.0 (FF), +21.2 (SS)
     - 0
     - 0
     - 7,373
   * - partition-20
     - clean-checkout ``make signoff`` at 0c56b5e (signoff-05), routed, ECO and sign-off, SIGNOFF PASS, figures recorded (extracted)
     - +1.7
     - 0.0
     - +5.0 (FF)
     - 0
     - 0
     - 7,373
   * - top-17
     - the same ``make signoff``, top on partition-20's views with the host link nets at double spacing on M7; global route, then stopped in the detailed route's third iteration (global-route parasitics)
     - -10.0
     - -10.0
     - -31.5 (before the ECO)
     - 0
     -
     -
   * - partition-21
     - partition-20's placement with the SRAM clocks padded to the earliest register, routed with its ECO, timing and clocks groups of the sign-off command (extracted)
     - +8.5
     - 0.0
     - +1.1 (FF), +20.7 (SS)
     - 0
     - 0 (router)
     -
   * - top-18
     - top on partition-21's views, the top flow of 0c56b5e, to global route (global-route parasitics)
     - -22.2
     - -23.3
     - -33.9 (before the ECO)
     - 0
     -
     -
   * - top-19a
     - top-15's global route with the host link tracks obstructed over each group's span, detailed route only (extracted by an own session)
     -
     -
     -
     - 0
     - 0
     -
   * - partition-22
     - clean-checkout ``make signoff`` at 63b2904 (signoff-06), whose ECO stopped on DRT-1231 and was resumed in the same build at b4cb2f5; routed, ECO and sign-off, SIGNOFF PASS, figures recorded (extracted)
     - +1.2
     - 0.0
     - +3.2 (FF), +22.3 (SS)
     - 0
     - 0
     - 7,443
   * - top-19
     - top flow of 2c401aa (host link tracks obstructed over the partitions' full width) from top-18's clock tree database on partition-21's views, routed with its ECO and finished; sign-off run stopped in its DRC group (extracted)
     - -7.8
     - -7.8
     - met
     - 0
     - 0 (router)
     -
   * - top-20
     - the top of signoff-06 (resumed at b4cb2f5) on partition-22's views, routed with its ECO, finished and signed off; misses only the far scan outputs' budget at SS (extracted)
     - -23.6
     - -51.4
     - +2.1 (FF)
     - 0
     - 0 (router)
     -
   * - top-21
     - top-20's clock tree database with the test port paths on M6 and M7 (6a3031a's global route), routed and taken through the ECO at zero margin; not finished or signed off (extracted before the ECO)
     - +2.4
     - 0.0
     - -12.4 (before the ECO)
     - 0
     - 0 (router)
     -
   * - partition-23
     - ``make signoff`` of signoff-07 (a clean clone of aef64fc brought forward to afc4012); routed, ECO and sign-off, SIGNOFF PASS, the same figures and files as partition-22 (extracted)
     - +1.2
     - 0.0
     - +3.2 (FF), +22.3 (SS)
     - 0
     - 0
     - 7,443
   * - top-22
     - the top of signoff-07 on partition-23's views, test port paths on M6 and M7 and the ECO's 20 ps margin; routed, ECO, finished and signed off; fails on slew (3 pins, worst 333.1 ps) and on levels, which a partition finish run again after its sign-off caused (extracted)
     - +20.4
     - 0.0
     - +2.1 (FF)
     - 0
     - 0 (router)
     -
   * - partition-24
     - ``make signoff`` of signoff-08 (a clean clone of aa3edd2, one make session); routed, ECO and sign-off, SIGNOFF PASS (extracted)
     - +2.2
     - 0.0
     - +3.0 (FF), +21.1 (SS)
     - 0
     - 0
     - 7,442
   * - partition-25
     - partition-24's placement with a 50 ps minimum delay on the test inputs, to global route; set aside, since the specification's port limits allow 0 (global-route parasitics)
     - +16.0
     - 0.0
     - +7.5
     - 0
     -
     -
   * - top-23
     - the top of signoff-08 on partition-24's views, with the ECO's second slew repair on extracted parasitics; routed, ECO, finished and signed off, SIGNOFF PASS (extracted)
     - +19.4
     - 0.0
     - +1.3 (FF)
     - 0
     - 0 (router)
     - 7,994
   * - top-24
     - top-23's routed database through the ECO with the spine's pads balanced again (ECO_BALANCE_PADS=1); routed and extracted by the flow, not finished or signed off; hold at FF -12.0 ps (flow extraction)
     - +10.6
     - 0.0
     - -12.0 (FF)
     - 0
     - 0 (router)
     -
   * - partition-26a
     - synthesis and floorplan with ABC_AREA = 1; start utilization 58.73%, set aside (runs/partition-26-synthesis-area)
     -
     -
     -
     -
     -
     -
   * - partition-26b
     - synthesis and floorplan with the platform's adder map; start utilization 56.60%, set aside (runs/partition-26-synthesis-area)
     -
     -
     -
     -
     -
     -
   * - partition-26c
     - flat synthesis (SYNTH_HIERARCHICAL = 0) through the finish on 6 threads; start utilization 54.13%, latest register 13.7 ps later than partition-24's, set aside (flow extraction, runs/partition-26-synthesis-area)
     - +1.1
     - 0.0
     - +2.2 (FF)
     - 0
     - 0 (router)
     -
   * - top-25
     - the top from synthesis on partition-24's views written with the input slew of each pin (runs/top-25-view-slew), to detailed route on 8 threads; the clock pad balance in a round of its own after it stopped twice on DRT-1231 and moved a trunk branch by 55 ps, and was dropped (flow extraction, before the ECO)
     - -14.8
     - -35.4
     - +6.1
     - 0
     - 0 (router)
     -
   * - top-25-eco
     - top-25's routed database through the released ECO recipe and the finish on 6 threads; flat timing at SS +2.2 ps with partition-24's netlist (flow extraction, not signed off)
     - -1.1
     - -1.1
     - -0.8 (FF)
     - 0
     - 0 (router)
     -
   * - top-27
     - the top from synthesis on partition-26c's views, to detailed route on 6 threads; latest partition register about 590.1 ps and spine up to 607.1 ps at SS, stopped (flow extraction)
     - -36.0
     - -165.7
     - +12.2
     - 0
     - 0 (router)
     -
   * - top-26
     - top-25's routed database through the ECO with the spine's pads balanced and each chain's head kept (ECO_BALANCE_PADS=1), and the finish, on 8 threads; flat timing passes at SS and FF in func and the cluster's insertion reads 583.6 ps (flow extraction, not signed off, runs/top-26-pad-balance)
     - +1.5
     - 0.0
     - +0.8 (FF)
     - 0
     - 0 (router)
     -
   * - partition-27
     - ``make signoff`` of signoff-09 (a clean clone of 4c14636, one make session); routed, ECO and sign-off, SIGNOFF PASS with partition-24's figures (extracted)
     - +2.2
     - 0.0
     - +3.0 (FF), +21.1 (SS)
     - 0
     - 0
     - 7,442
   * - top-28
     - the top of signoff-09 on partition-27's views, with the ECO's clock pad balance; routed, ECO, finished and signed off, SIGNOFF FAIL on one clock pin's slew at TT (63.4 ps against 60 ps); flat timing and clock insertion pass (extracted)
     - +11.9
     - 0.0
     - +0.8 (FF)
     - 0
     - 0
     - 7,974
   * - top-29
     - top-26's ECO result through the threshold trim (``flow/common/vt_trim.tcl``, 20 ps margin) on 4 threads, in a copy of its own; four swaps, hold unchanged (flow extraction, not signed off, runs/top-29-vt-trim)
     - +22.0
     - 0.0
     - +0.8 (FF)
     - 0
     - 0 (router)
     -
   * - top-30
     - top-28's routed database (signoff-09) through the ECO with the clock pin slew repair (50 ps at SS), the threshold trim with its hold step and the clock slew check, on 8 threads, in a copy of its own; worst clock pin 51.4 ps at SS against 67.8 (flow extraction, not signed off, runs/top-30-clock-slew)
     - +22.3
     - 0.0
     - +3.0 (FF)
     - 0
     - 0 (router)
     -
   * - partition-28
     - ``make signoff`` of signoff-10 (a clean clone of f81036a, brought to 188baa5 before any stage read the changed files); routed, ECO and sign-off, SIGNOFF PASS; differs from partition-27 from its clock tree stage on (extracted)
     - +1.2
     - 0.0
     - +3.2 (FF), +22.3 (SS)
     - 0
     - 0
     - 7,443
   * - top-31
     - the top of signoff-10 on partition-28's views, with the ECO's clock pin slew repair and the threshold trim with its hold step; routed, ECO, finished and signed off, SIGNOFF FAIL on 8 open nets of scan port repeaters (routing, lvs, parasitics) and 3 data pins at up to 329.6 ps against 320 ps; clock slew 45.9 ps at TT (extracted)
     - +21.1
     - 0.0
     - +3.0 (FF)
     - 0
     - 0
     - 7,971
   * - top-32
     - signoff-09's untrimmed ECO result (top-28) through the threshold trim with its own swaps by replace_cell and a check of every net's wire, on 4 threads, in a copy of its own; 4 setup and 16 hold swaps, every wire kept, where the trim of 188baa5 lost 8 nets' wires on the same input (flow extraction, fresh reading, not signed off, runs/top-32-trim-wires)
     - +22.0
     - 0.0
     - +3.1 (FF)
     - 0
     - 0 (router)
     -
   * - top-33
     - signoff-10's routed top (top-31's 9_eco) through the data slew repair at 300 ps and the check at 320 ps, in a copy of its own; one net given a repeater, routed in the session in 31.8 min on 4 threads with 0 violations; its far pins 329.6 to 154.6 ps; the check failed before the repair and passed after (flow extraction, not signed off, runs/top-33-data-slew)
     - +21.0
     - 0.0
     - +3.0 (FF)
     - 0
     - 0 (router)
     -
   * - partition-29
     - ``make signoff`` of signoff-11 (a clean clone of 1a08fa6; partition-finish and its views in the first invocation, its sign-off in the second, at ebefa0d; every file it read equal to 5d16d84's); routed, ECO and sign-off, SIGNOFF PASS; differs from partition-28, built from the same sources (extracted)
     - +2.2
     - 0.0
     - +3.0 (FF), +21.1 (SS)
     - 0
     - 0
     - 7,442
   * - top-34
     - the top of signoff-11 on partition-29's views, from its third invocation at 5d16d84 (stages to the detailed route from the second, at ebefa0d, unchanged since); the ECO's data slew repair found no pin over 320 ps, the trim kept every wire; routed, ECO, finished and signed off, SIGNOFF PASS; clock slew 45.6 ps at TT (extracted)
     - +21.2
     - 0.0
     - +3.0 (FF)
     - 0
     - 0
     - 7,974
   * - partition-30
     - trial of the mended RTL (638c97e) with the earlier bench, ``make signoff SIGNOFF_GROUPS="partition-finish partition-signoff"`` in a clone of its own on 8 threads; routed, ECO and sign-off: every check passes but the record, which that run compared against signoff-11's figures; its ``10_final.v`` equals partition-31's (extracted)
     - +8.2
     - 0.0
     - +5.3 (FF), +27.9 (SS)
     - 0
     - 0
     - 7,634
   * - partition-31
     - ``make signoff`` of signoff-12 (a clean clone of 2e1ba9f, one invocation); routed, ECO and sign-off, SIGNOFF PASS (extracted)
     - +8.2
     - 0.0
     - +5.3 (FF), +27.9 (SS)
     - 0
     - 0
     - 7,634
   * - top-35
     - the top of signoff-12 on partition-31's views; the data slew repair found no pin over 320 ps, the trim kept every wire; routed, ECO, finished; sign-off FAIL on one setup path, -30.8 ps at SS from ``scan_in[63]`` into ``u_partition_7/scan_in[4]``, whose partition input carries five hold buffers; every other check passes; clock slew 46.7 ps at TT (extracted)
     - -30.8
     - -30.8
     - +3.0 (FF)
     - 0
     - 0
     - 7,984
   * - partition-32
     - ``make signoff`` from a clean clone of da0b7e5 (each chain begins on the ungated flop nearest its ``scan_in`` pin), stopped after its views; routed, ECO and finish; every core chain's scan input has four hold buffers and its input buffer, and the SS view asks for a falling scan input 61.5 to 63.8 ps ahead of the clock pin; setup and hold read as sign-off reads them; area counted on the database, cells without taps and fill (extracted)
     - -4.4
     -
     - +4.6 (FF), +27.1 (SS)
     - 0
     - 0
     - 7,636
   * - top-36
     - the top of that run on partition-32's views, stopped in its global route
     -
     -
     -
     -
     -
     -
   * - partition-33
     - ECO, finish and views of 0bb3e00 (surplus hold buffers taken off the scan inputs) on partition-32's routed database, in a folder of its own; one hold buffer came off each of chains 1 to 5; the SS view asks for them 88.8 to 90.8 ps ahead, and top-35's routing read with it has +9.3 ps of setup at worst; its ``10_final.v`` equals partition-34's; setup and hold read as sign-off reads them (extracted)
     - -4.8
     -
     - +4.5 (FF), +27.1 (SS)
     - 0
     - 0
     - 7,635
   * - partition-34
     - ``make signoff`` from a clean clone of 0bb3e00 with partition-32's stages to the detailed route copied in, stopped after the partition's views; ECO and finish; the ECO read +2.2 ps after its repair to zero; setup and hold read as sign-off reads them (extracted)
     - -4.8
     -
     - +4.5 (FF), +27.1 (SS)
     - 0
     - 0
     - 7,635
   * - top-37
     - the top of that run on partition-34's views, stopped in its clock tree stage
     -
     -
     -
     -
     -
     -
   * - partition-35
     - ``make signoff`` of signoff-13 (a clean clone of 0f64561 with partition-32's stages to the detailed route copied in, one invocation); ECO repaired to 15 ps (+15.4 ps in the ECO), finish and sign-off, SIGNOFF PASS (extracted)
     - +1.3
     - 0.0
     - +4.6 (FF), +27.1 (SS)
     - 0
     - 0
     - 7,640
   * - top-38
     - the top of signoff-13 on partition-35's views; the data slew repair found no pin over 320 ps, the trim kept every wire; routed, ECO, finished and signed off, SIGNOFF PASS; clock slew 44.8 ps at TT (extracted)
     - +16.1
     - 0.0
     - +3.0 (FF)
     - 0
     - 0
     - 8,023
