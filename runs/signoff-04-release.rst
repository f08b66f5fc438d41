Sign-off run 04: release 1.0
============================

``make signoff`` ran from a clean clone of commit 602813c with an empty
build folder, on 8 flow threads and 6 sign-off jobs, while other runs
(top-14, top-15, partition-18) shared the 15 cores. Its partition is
partition-19 in the run table and its top is top-16. The run before it,
signoff-03 at e2162bb, had signed off its partition and was in the top's
ECO when the machine's session ended, which stopped it; it left no top.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition-finish (synthesis to GDS, ECO included)
     - PASS
     - 45.0 min
   * - partition-views
     - PASS
     - 1.9 min
   * - partition-signoff, beside top-finish
     - SIGNOFF PASS, 30 checks
     - 25.2 min
   * - top-finish
     - PASS
     - 106.8 min
   * - top-signoff, beside the gate-level checks
     - SIGNOFF FAIL
     - 86.2 min
   * - scan-shift, reset-xcheck, bist-gate
     - PASS
     - 10.3, 2.6 and 1.5 min
   * - cluster-checks
     - FAIL on the listed items: flat setup at SS, clock insertion and skew at SS, start utilization
     - 21.6 min
   * - handoff
     - PASS
     - 25.9 min
   * - total
     - FAIL
     - 287.2 min

The partition
-------------

The partition signed off: SIGNOFF PASS with 30 checks, setup +4.2 ps at SS,
hold +5.0 ps at FF (+26.5 ps at SS, +13.0 ps at TT), 62.50 mW on the virus
window, a drop of 0.248%, a mean clock latency of 253.0 ps and 59.7 ps of
skew. Its netlist is partition-17's apart from the checkout's path in the
source attributes, and every stage through the clock tree read the same
slack; from the global route on the two differ (setup -8.1 ps against
-19.3 ps at global route, +4.2 ps against +1.4 ps signed off). The cause
was not traced: the runs repeat at a fixed thread count within one
checkout, but not across checkouts in other folders.

The top
-------

The top's global route read -58.1 ps (TNS -127.4 ps) and -39.1 ps of hold.
Its ECO, with the parasitics read ahead of the constraints, saw -82.8 ps
and -13.4 ps, resized 6 cells, inserted 347 hold buffers and routed every
net again in 37.8 minutes with no violation. The finished top has 41,837
cells without fill and taps.

The sign-off command passed lock, size, structure, design, crossings,
equivalence, RTL, bench, coverage, mutants (26 of 30 and 14 of 20),
gate-level simulation, parasitics, placement, corners, grid, macros, power
(546.1 mW), IR (1.53% on the worse rail), LVS, exceptions, constraints,
clocks, SDC, routing and goals. It failed:

- slack: the far partitions' scan outputs miss output setup by 94.8 ps at
  SS (5 endpoints, 183.0 ps in all, ``u_partition_7/scan_out[5]`` to
  ``scan_out[64]``) and by 2.1 ps at TT (1 endpoint). Setup at the
  registers and hold at every corner are met (hold +2.6 ps at FF, +13.7 ps
  at TT, +23.8 ps at SS), so the two pending rows for them are stale.
- electrical (open): 67 pins over the 320 ps slew limit at SS, 5 at TT and
  2 at FF, the worst ``host_tx_data[315]`` at 425.4 ps.
- drc: no marker in the 449 windows that the deck ran on (of the die's
  2,244); the pending row for M6.W.3 is stale.
- levels: passes in itself; the pending row is stale.
- record: ``runs/signoff.csv`` still holds the top's figures of the first
  full pass, and no top run has been recorded since.

The cluster
-----------

``make flat-timing`` on both sign-off runs' netlists and parasitics:
setup -103.6 ps at SS in func (TNS -398.0 ps) on ``scan_out[64]`` and
``scan_out[36]`` and on scan inputs into partition chains, hold +17.3 ps
at SS and +2.6 ps at FF; +59.2 ps of setup at FF; shift met at SS
(+5,394.3 ps, hold +17.2 ps) and FF (+5,565.4 ps, hold +5.5 ps).

``make clock-insertion``: 602.3 ps of insertion and 110.5 ps of skew at
SS, 491.1 and 87.2 ps at TT, 431.6 and 75.0 ps at FF. The latest flop is
again in ``u_partition_1``, behind the column 1 leg that top-15 found
displaced.

``make slvt-share``: 22.63%. ``make utilization``: 55.43% at the start,
60.77% routed, channels 9.072 um.

``make handoff`` wrote and read back the views of both levels (GDS, LEF,
Liberty at SS, TT and FF, netlist, SPEF of each corner, SDC of each mode,
manifest). Timed on the partition's Liberty view, the top read setup
-94.8 ps at SS and hold +2.6 ps at FF in func, against -103.6 ps and
+2.6 ps flat: the view is 8.8 ps optimistic at SS and equal at FF.

The whole run took 287.2 minutes, within the five hours asked for, while
the machine also ran top-14, top-15 and partition-18.

What changed since
------------------

The top's flow now fixes the trunk cells on free sites, keeps the trunk's
wires in the ECO and repairs slew there (``runs/top-15-trunk-sites``), and
the partition's chains end at their pins (``runs/partition-18-scan-ends``).
Neither is in this release.
