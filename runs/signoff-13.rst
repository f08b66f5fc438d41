Sign-off run 13: the partition's scan inputs, one make signoff
===============================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, from a clean clone of
commit 0f64561, on 8 flow threads, 6 sign-off jobs for the partition and
10 for the top, from 21:48. Its partition is partition-35 in the run table
and its top is top-38. The RTL is that of signoff-12 (commit 2e1ba9f);
only the partition's scan stitching (commit da0b7e5) and its ECO (commits
0bb3e00 and 0f64561) changed.

The build folder held, copied in before the run, the partition's stages
from synthesis to the detailed route of partition-32 (the first attempt
below, from a clean clone of da0b7e5). Every file that those stages read
is equal at da0b7e5 and 0f64561, which differ only in
``flow/common/eco.tcl``, ``flow/route.mk`` and the new
``flow/spu_partition/eco_settings.tcl``, all read from the ECO on. The
copies were given new dates in stage order, so make ran the partition from
its ECO and everything after it, the top from synthesis. Beside it ran the
CI of 0f64561 (21:48 to 22:07) and the analysis sessions named below, on
one or two threads each.

Cause
-----

Signoff-12's top missed setup at SS by 30.8 ps from ``scan_in[63]`` into
``u_partition_7/scan_in[4]``. Its partition (partition-31) began chain 4
on a port register behind an entry clock gate, 48 um from the pin and
clocked at 288.7 ps at SS against a median of 257.5 ps, and the hold
repairs put five buffers and the input buffer on that input. The view
asked for that input 44 to 56 ps earlier than for the other core chains.

Changes
-------

.. list-table::
   :header-rows: 1
   :widths: 15 45 40

   * - commit
     - change
     - what it gave
   * - da0b7e5
     - ``flow/common/scan_stitch.tcl`` begins each partition chain on the
       flop nearest its ``scan_in`` pin that no clock gate drives, taken
       from whichever part of its clock holds it, as the chains already
       ended on the flop nearest their ``scan_out`` pin.
     - Partition-32: the seven chains begin 7.1 to 11.4 um from their
       pins. Each core chain's input then carried four hold buffers and
       the input buffer, with 17.2 ps of hold slack at FF where one buffer
       gives 11.3 ps, and the SS view asked for a falling scan input 61.5
       to 63.8 ps ahead of the clock pin on every core chain (28.2 ps on
       chain 4 and 77.5 to 97.0 ps on the others before). Read with that
       view, top-35's routing had setup -7.7 ps at worst, on six far
       scan inputs.
   * - 0bb3e00
     - The partition's ECO takes a hold buffer off a scan input while the
       worst hold slack from the port, less that buffer's delay, stays at
       3 ps or more (``ECO_SCAN_INPUT_HOLD_MARGIN``).
     - Partition-33, the ECO alone on partition-32's routed database: one
       buffer came off each of chains 1 to 5, their hold at FF is +5.5 to
       +6.5 ps read as sign-off reads, and the SS view asks for them 88.8
       to 90.8 ps ahead. Top-35's routing read with that view had +9.3 ps
       at worst, on chain 0's inputs, whose hold (+14.3 ps) left no buffer
       to take.
   * - 0f64561
     - The partition's ECO repairs setup to a margin of 15 ps
       (``flow/spu_partition/eco_settings.tcl``); it repaired to zero.
     - Partition-34, the ECO of 0bb3e00 in a clone of its own, read +2.2 ps
       in the ECO and -4.8 ps at SS once routed and extracted (into
       ``g_bank[4].u_bank/data_pin[4]``; partition-32 read -4.4 ps there).
       Partition-35 reads +15.4 ps in the ECO and +1.3 ps once routed.

The ECO reads the nets that its repairs change without wires until they
are routed again, so its figure runs ahead of the routed one: 14.1 ps on
partition-35's worst path, through a long-wire buffer
(``u_bank_schedule/wire7808``) that the ECO itself inserted on the bank's
write data, whose nets it read without wires.

Attempts
--------

- From 20:12, ``make signoff`` from a clean clone of da0b7e5:
  partition-32 finished in 49.6 minutes and its views in 2.2. Its views
  and its own setup (-4.4 ps at SS) showed the two misses above, and the
  run was stopped at 21:27, with the partition's sign-off under way and
  the top (top-36) in its global route.
- From 21:27, ``make signoff`` from a clean clone of 0bb3e00 with
  partition-32's stages to the detailed route copied in: partition-34
  finished in 10.7 minutes, read -4.8 ps at SS, and the run was stopped at
  21:47 with the top (top-37) in its clock tree stage.
- From 21:48, this run.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition-finish (the partition's ECO, extraction and finish)
     - PASS
     - 12.6 min
   * - partition-views
     - PASS
     - 2.2 min
   * - partition-signoff, beside top-finish
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 27.2 min
   * - top-finish
     - PASS
     - 115.9 min
   * - top-signoff, beside the gate-level checks, on 10 cores
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 46.4 min
   * - scan-shift, reset-xcheck, bist-gate
     - PASS
     - 9.7, 2.3 and 1.4 min
   * - cluster-checks, beside handoff
     - FAIL on the start utilization alone (55.99%); flat timing, clock
       insertion, SLVT share, channels and instance drop pass
     - 19.1 min
   * - handoff, beside cluster-checks
     - PASS: every view written and read back, the manifests pass, and
       the cluster's Liberty view against flat timing passes
     - 21.1 min

The run took 198.3 minutes from start to summary, as one ``make signoff``
in one session, and ended FAIL on the start utilization, which stays in
``signoff/pending``.

The partition
-------------

Partition-35 signs off with 29 checks: setup +1.3 ps at SS (from
``u_compact/compacted_start[2]`` to ``g_bank[4].u_bank/data_pin[6]``),
hold +4.6 ps at FF (``g_bank[2].u_bank/address_pin[3]`` into its SRAM's
address pin), 63.12 mW on the virus window, 7,640.3 um2 of cell area,
53,933 placed cells (53,807 on partition-31), and 0.278% VDD and 0.236%
VSS of drop. Its core clock arrives at 241.7 ps with 44.3 ps of skew at
SS, and its clock slew is 29.2 ps at TT. Mutants: 29 of 30 and 20 of 20;
coverage 99.0% of lines and 97.8% of branches.

The SS view asks for chains 1 to 5's falling scan inputs 88.8 to 90.8 ps
ahead of the clock pin, and for chain 0's 61.5 ps ahead; the FF view's
hold arcs on the core chains are 98.7 to 115.3 ps. Its setup margin is
1.3 ps, against 8.2 ps on partition-31: the restitched chains moved the
placement, and the ECO's repair to 15 ps read 15.4 ps before its nets
were routed again.

The top
-------

Top-38 signs off with 29 checks:

- slack: setup +16.1 ps at SS in func, from ``scan_in[59]`` into
  ``u_partition_7/scan_in[0]`` (chain 0, which kept its hold buffers),
  +132.3 ps at TT and +193.9 ps at FF; the far scan outputs +42.1 ps at
  SS (``u_partition_7/scan_out[2]`` to ``scan_out[61]``); hold +3.0 ps
  at FF (``u_host_rx/port_data[98]`` into ``g_entry[3].stored[98]``),
  +13.3 ps at TT and +27.7 ps at SS; shift +5,413.0 ps at SS.
- clocks: the clock slew at TT is 44.8 ps at worst
  (``u_host_rx/head_data[100]``), against 60 ps.
- routing, lvs and parasitics: 0 of 46,423 signal nets open, 0 shorts.
- electrical: 0 pins over their slew limit at every corner (worst
  37.2 ps at SS on ``u_partition_7/scan_in[0]`` against its 40 ps).
- power 551.43 mW on the virus window at TT; drop 1.210% VDD and 1.531%
  VSS against the top's 2.0% share (estimates: the macro power is the
  requirements' estimate).
- DRC (258 rules, 46.2 minutes), mutants (27 of 30 and 15 of 20),
  coverage (99.2% of lines, 98.1% of branches), gate-level simulation,
  IR, levels, goals and the rest pass.

The ECO read -14.4 ps before its repair and +1.4 ps after balancing the
spine's clock pads (17 taken out). It sized four clock leaf drivers up
and moved one pin to a leaf for clock pin slew, repaired slew (626 and 70
buffers), swapped 8 cells to a faster threshold for setup and inserted
826 hold buffers, and routed every net again in 37.7 minutes with 0
violations. The data slew repair found no pin over 320 ps. The threshold
trim took setup to +16.1 ps at SS with 8 swaps and took 26 launching
flops to the regular threshold for hold, and every routed net kept its
wire.

The cluster checks
------------------

On top-38 and partition-35 (``make cluster-checks``):

- flat timing: passes in func at SS (setup +1.3 ps, inside every
  partition copy from ``u_compact/compacted_start[2]`` to
  ``g_bank[4].u_bank/data_pin[6]``, as in the partition; hold +24.0 ps)
  and at FF (setup +190.0 ps, hold +3.0 ps), and in shift (setup
  +5,409.8 and +5,614.6 ps, hold +23.2 and +5.4 ps at SS and FF).
- clock insertion: 587.5 ps and 77.0 ps of skew at SS, 476.3 and 61.7 ps
  at TT, 417.3 and 57.0 ps at FF, against 595 ps and 100 ps: pass, with
  7.5 ps of margin at SS against the 15 ps asked (14.6 ps on
  signoff-12).
- SLVT share 23.04% of all cells (96,198 of 417,572), each partition copy
  counted: pass.
- channels between partitions 9.072 um: pass.
- instance drop: at most 1.940% at 1.25 times the virus power, on
  ``u_partition_0``'s VSS, against 3%: pass (estimates: the macro power
  is estimated).
- utilization at the start: 55.99% against 53.8 +- 1.0%: fail (57.89%
  placed, 61.92% routed).

The hand-off
------------

``make handoff`` wrote every view of both levels and read it back, and
the manifests pass. The cluster's Liberty view reads setup +30.3 ps at SS
in func against flat timing's +1.3 ps (29.0 ps apart: the view holds the
cluster's ports, and the worst flat path lies inside a partition copy)
and hold +3.0 ps at FF against +3.0 ps. The comparison step sets no limit
on the difference; it passes.

Against the baseline
--------------------

``runs/baseline.rst`` now holds this run's rows. Every func row of the
top and of flat timing is at or above the baseline. The partition's setup
at TT and FF and its hold at SS, the top's setup in shift at SS and TT,
and flat timing's setup in shift at SS are lower, though met;
``signoff/pending`` lists them.

Not done in this run
--------------------

- The start utilization still fails, at 55.99%.
- The partition's setup margin is 1.3 ps at SS, and the cluster's clock
  insertion margin 7.5 ps against the 15 ps asked; both pass their
  limits. The partition's ECO reads the nets that it changes without
  wires, so its repair to 15 ps left 1.3 ps once they were routed.
- Chain 0's scan input kept its four hold buffers (hold +14.3 ps at FF),
  and it carries the top's worst setup path (+16.1 ps at SS).
- The partition's stages up to the detailed route were not rebuilt in
  this run; they come from partition-32, built from a clean clone of
  da0b7e5, whose files read by those stages equal 0f64561's.
- At eight lanes ``+test=lock,cancel`` still fails its ``CYCLES`` bound;
  it is not run in ``make bench-lanes8``.
