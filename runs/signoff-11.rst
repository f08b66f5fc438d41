Sign-off run 11: the open nets and the data slew fixed, three invocations
========================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
1a08fa6 with an empty build folder, on 8 flow threads, 6 sign-off jobs
for the partition and 10 for the top. Its partition is partition-29 in
the run table and its top is top-34. It did not run as one make session:
it was invoked three times in the same checkout and build folder, each
time with the steps still to run (``SIGNOFF_GROUPS`` on the command
line), as follows.

1. 02:07, at 1a08fa6, every step. partition-finish passed (47.4 min) and
   partition-views passed (1.8 min). Beside partition-finish ran top-33
   (``runs/top-33-data-slew``) on 4 threads from 02:20 to 02:57, so that
   the machine held 12 threads on 15 cores. That trial added the data slew
   repair and check to the top's ECO stage (commit ebefa0d). The make
   session of the step top-finish had read ``flow/top_route.mk`` at 02:56,
   two minutes before the clone came to ebefa0d, so the run was stopped at
   02:59, with the partition's sign-off and the top's synthesis under way,
   and the top's build folder was removed.
2. 03:02, at ebefa0d, from partition-signoff and top-finish on.
   partition-signoff passed (23.2 min). top-finish failed after 112.2 min:
   the data slew repair, at 300 ps then, took two nets under the limit
   (306.1 and 305.2 ps) and their route stopped with DRT-1231 on a pin
   beside a new buffer. The next group's steps then began to build the
   top's ECO again through make's prerequisites, and the run was stopped
   at 04:58. The repair's threshold went to the 320 ps limit (commit
   5d16d84), and ``9_eco.odb`` was removed; the top's stages up to the
   detailed route were kept.
3. 05:00, at 5d16d84, from top-finish on: top-finish (the top's ECO stage
   and the finish), then top-signoff beside scan-shift, reset-xcheck and
   bist-gate, then cluster-checks beside handoff. bist-gate found its
   target built by the second invocation and ran nothing again.

Commits ebefa0d and 5d16d84 change only the top's ECO recipe in
``flow/top_route.mk``, three new scripts that only that recipe reads, and
the README; the partition's stages and the top's stages up to the detailed
route read nothing they change. Every file that the run read is therefore
5d16d84's, which is the commit this run stands for. The CI of 1110566 ran
from 04:18 to 04:40 beside the top's ECO route, and that of 0e7d802 from
06:04 beside the top's sign-off.

This is not one ``make signoff`` in one session, and its wall time is the
sum of its steps' (below), not a measured total.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - invocation
     - result
     - wall time
   * - partition-finish (the whole partition flow)
     - 1
     - PASS
     - 47.4 min
   * - partition-views
     - 1
     - PASS
     - 1.8 min
   * - partition-signoff, beside top-finish
     - 2
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 23.2 min
   * - top-finish, up to the detailed route (then the ECO stage failed as
       above)
     - 2
     - its stages up to ``9_detail_route`` kept
     - 112.2 min to the failure
   * - top-finish (the ECO stage and the finish)
     - 3
     - PASS
     - 52.8 min
   * - top-signoff, beside the gate-level checks, on 10 cores
     - 3
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 54.5 min
   * - scan-shift, reset-xcheck, bist-gate
     - 3 (bist-gate's target built in 2)
     - PASS
     - 9.3, 2.1 and 1.4 min
   * - cluster-checks, beside handoff
     - 3
     - FAIL: only the start utilization (55.43%); flat timing, clock insertion, SLVT share, channels and instance drop pass
     - 21.4 min
   * - handoff, beside cluster-checks
     - 3
     - PASS: every view written and read back, the manifests pass, and the cluster's Liberty view against flat timing passes
     - 23.8 min

The third invocation took 131.2 minutes and ended FAIL, on the
utilization alone. The top's stages up to its detailed route took 58
minutes in the second (03:02 to 04:00). Counted once each, with the
partition's sign-off beside the top's flow as ``make signoff`` runs it,
the steps come to about 238 minutes (47.4 + 1.8 + 58 + 52.8 + 54.5 +
23.8); this was not measured as one run.

The partition
-------------

Partition-29 signs off with 29 checks: setup +2.2 ps at SS (from
``u_sequencer/access_address[1]`` to ``u_sequencer/acknowledge_data[7]``),
hold +3.0 ps at FF (``scan_in[1]`` into ``u_sequencer/reduce_value[11]``),
62.59 mW on the virus window, 7,442.0 um2 of cell area, 52,187 placed
cells, and 0.234% VDD and 0.249% VSS of drop. Its core clock arrives at
255.3 ps with 51.9 ps of skew at SS. Its ECO routed on the first run. It
differs from partition-28 (signoff-10, +1.2 ps at SS, 52,206 cells), built
from the same partition sources: a rebuild at a fixed thread count did not
repeat here either (runs/signoff-10). Top-33 ran beside its flow on
4 threads, 12 threads on 15 cores in all.

The top
-------

Top-34's ECO balanced the spine's clock pads, then repaired clock pin
slew: ``u_host_tx/host_tx_data[33]`` (65.8 ps at SS on the flow's
extraction) moved from the level-2 net to the leaf net 1.7 um away, and
three leaf drivers went up to BUFx12 or BUFx16f. It repaired slew (564
and 66 buffers), setup by sizing, and hold (266 buffers), and routed every
net again in 40.5 minutes with 0 markers. The data slew repair found no
pin over 320 ps and left the database as it was. The threshold trim read
setup +9.5 ps at SS and hold -0.3 ps at FF, swapped 4 cells for setup
(+22.5 ps) and took 28 launching flops to the regular threshold for hold
(+3.0 ps), and every routed net kept its wire. The clock slew check read
51.4 ps at worst at SS (``u_host_rx/head_data[100]``) and the data slew
check 0 pins over 320 ps; both passed.

Its sign-off reads SIGNOFF PASS, 29 checks:

- slack: all 30 items pass. Setup +21.2 ps at SS in func (``scan_in[52]``
  into ``u_partition_6/scan_in[0]``), the far scan outputs +26.7 ps
  (``u_partition_7/scan_out[4]`` to ``scan_out[63]``), hold +3.0 ps at FF
  (``u_host_rx/port_data[478]`` to ``g_entry[4].stored[478]``), +13.5 ps
  at TT and +25.3 ps at SS.
- clocks: the clock slew at TT is 45.6 ps at worst
  (``u_host_rx/head_data[100]``), against 60 ps.
- routing, lvs and parasitics: 0 of 45,822 signal nets open, 0 shorts,
  and every loaded net has its parasitics.
- electrical: 0 pins over their slew limit at every corner.
- power 546.86 mW on the virus window at TT; drop 1.228% VDD and 1.510%
  VSS against the top's 2.0% share (estimates: the macro power is the
  requirements' estimate).
- DRC (258 rules, 0 markers, 54.3 minutes), mutants (26 of 30 and 14 of
  20), coverage (98.8% of lines, 98.0% of branches), gate-level
  simulation, IR, levels, goals and the rest pass.

The cluster checks
------------------

On top-34 and partition-29 (``make cluster-checks``):

- flat timing: passes in both modes. In func, setup +2.2 ps and hold
  +22.3 ps at SS, setup +182.8 ps and hold +3.0 ps at FF; in shift, setup
  +5,421.5 ps and hold +25.7 ps at SS, +5,615.8 ps and +4.7 ps at FF;
  setup TNS 0.0 everywhere.
- clock insertion: 583.8 ps and 67.3 ps of skew at SS, 475.2 and 54.8 ps
  at TT, 417.3 and 48.9 ps at FF, against 595 ps and 100 ps: pass, with
  11.2 ps of margin at SS against the 15 ps asked (582.8 ps on
  signoff-10).
- SLVT share 22.65% of all cells (93,282 of 411,754), each partition copy
  counted: pass.
- channels between partitions 9.072 um: pass.
- instance drop: at most 1.943% at 1.25 times the virus power, on
  ``u_partition_0``'s VSS (partition-29's 0.249% and the top's 1.305%
  there), against 3%: pass (estimates: the macro power is estimated).
- utilization at the start: 55.43% against 53.8 +- 1.0%, as before: fail
  (57.34% placed, 61.01% routed).

The hand-off
------------

``make handoff`` wrote every view of both levels and read it back, and
the manifests pass. The cluster's Liberty view reads setup +26.7 ps at SS
in func against flat timing's +2.2 ps (24.5 ps apart: flat timing's worst
path, +2.2 ps, is the partition's own worst path inside a copy, which a
view of the cluster's ports does not hold) and hold +3.0 ps at FF, equal to flat
timing's. The comparison step reads and prints both figures and sets no
limit on their difference; it passes.

Against the baseline
--------------------

``runs/baseline.rst`` now holds this run's rows. Every top row in func
and every flat row is better than the first full pass; the top is lower,
though met, at setup in shift at SS and TT, and the partition at setup at
TT and FF and at hold at SS and TT (``signoff/pending``,
timing_against_baseline).

Not done in this run
--------------------

- The run is three invocations, not one ``make signoff`` in one session,
  so it does not show the five hours on its own.
- The data slew stage has no second attempt on a pin without an access
  point; with the repair at 300 ps it failed on one.
- Whether the partition's results depend on the load beside them or on
  the folder name was not found.
