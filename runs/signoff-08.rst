Sign-off run 08: one clean checkout, both levels signed off
===========================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
aa3edd2 with an empty build folder, on 8 flow threads and 6 sign-off jobs,
from 00:25 in one make session. Nothing in its checkout changed while it
ran. Its partition is partition-24 in the run table and its top is
top-23. Beside it ran, on 4 threads each, the trials of partition-25 (its
clock stage and global route, 00:48 to 01:11, ``runs/partition-25-test-
input-budget``) and top-24 (an ECO on top-23's routed database, 02:27 to
04:05, ``runs/top-24-pad-balance``), a check of the clock stage script
(04:10 to 04:21) and timing sessions on 2 threads that read the run's
databases.

aa3edd2 adds to signoff-07's flow one change: the top's ECO repairs slew a
second time, with a 10% margin, on the extracted parasitics of the nets
that its first repair, on the global route's estimate, left alone.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition-finish (the whole partition flow)
     - PASS
     - 51.7 min
   * - partition-views
     - PASS
     - 2.1 min
   * - partition-signoff, beside top-finish
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 26.4 min
   * - top-finish (the whole top flow)
     - PASS
     - 115.7 min
   * - top-signoff, beside the gate-level checks
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 90.9 min
   * - scan-shift, reset-xcheck, bist-gate
     - PASS
     - 10.2, 2.8 and 1.6 min
   * - cluster-checks
     - FAIL: flat timing at SS in func, clock insertion at SS and
       utilization at the start fail; the rest pass
     - 24.1 min
   * - handoff
     - PASS: every view written and read back; the hierarchical and flat
       timing compared (setup at SS in func +19.4 against -13.3 ps, hold
       at FF +1.3 ps in both)
     - 28.0 min

The steps ran from 00:25 to 05:37, 312.5 minutes in all (the summary
reads ``total FAIL``, since the cluster checks failed). That is 12.5
minutes over the five hours asked for; the trials beside it shared the 15
cores with it for about two hours of the top's flow, and the top's ECO
route took 48.3 min against 38.6 min on signoff-07.

The partition
-------------

Partition-24 signs off with 29 checks: setup +2.2 ps at SS (from
``u_sequencer/access_address[1]`` to ``u_sequencer/acknowledge_data[7]``),
hold +3.0 ps at FF (``scan_in[1]`` into its chain head), 62.593 mW on the
virus window, 7,442.0 um2 of cell area, 48,940 synthesized cells, and
0.234% VDD and 0.249% VSS of drop. Its worst slew is 287.8 ps at SS.
The figures differ slightly from partition-23's (setup +1.2 ps, hold
+3.2 ps, 7,443.4 um2), on the same flow.

The top
-------

Top-23's ECO found 11 pins over the 320 ps limit on the extracted
parasitics after its first slew repair (up to 339.2 ps, on
``u_distributor/u_east_queue`` and ``u_partition_4/ring_in_data``, in
``9_eco_slew_after.rpt``); the second repair, on those parasitics with a
10% margin, put 65 buffers on 66 nets and left none
(``9_eco_slew_extracted.rpt``). The ECO then repaired setup to its 20 ps
margin (3 threshold swaps), put in 538 hold buffers for 1,600 endpoints
within the 5 ps hold margin, and routed every net again in 48.3 min with 0
markers.

Its sign-off reads:

- slack: all 30 items pass. Setup +19.4 ps at SS in func (``scan_in[35]``
  into ``u_partition_3/scan_in[4]``), the far scan outputs +30.9 ps, hold
  +1.3 ps at FF (``u_host_rx/port_data[433]`` to
  ``u_host_rx/g_entry[4].stored[433]``).
- electrical: every pin within 320 ps, the worst 311.6 ps at
  ``u_host_rx/_08020_/A`` at SS; signoff-07's top failed here.
- levels: pass, with each partition counted at the 62.59 mW of its own
  sign-off run.
- power 547.05 mW on the virus window at TT; drop 1.253% VDD and 1.526% VSS
  against the top's 2.0% share. The macro power is the requirements'
  estimate, so the power and drop figures are estimates.
- DRC on the deck's 449 windows (of 2,244), LVS as the command traces it,
  routing, clocks, mutants (26 of 30 and 14 of 20), goals and the rest
  pass.

The cluster checks
------------------

On top-23 and partition-24 (``make cluster-checks``):

- flat timing: setup -13.3 ps at SS in func (TNS -26.9 ps) on three chain
  heads, the worst from ``scan_in[35]`` into
  ``u_partition_3/u_stripe/g_entry[1].stored_data[27]``. From the port the
  top's input buffer and four BUFx16f repeaters take 274.0 ps; the
  partition's first hold buffer then reads 89.3 ps with the wire from the
  last repeater, its input buffer 33.5 ps and its second hold buffer
  55.7 ps. The flop is clocked at 472.2 ps against the reference arrival
  of 547.2 ps. The top's sign-off, on the partition's timing view, reads
  +19.4 ps on the same path; the 32.7 ps between the two was not traced.
  Setup at FF (+165.1 ps), hold (+1.3 ps at FF, +7.9 ps at SS) and shift
  (hold +8.6 ps at SS, +2.5 ps at FF) pass. Signoff-07 read -25.9 ps.
- clock insertion: 595.2 ps and 80.2 ps of skew at SS against 595 ps and
  100 ps; TT (481.3 and 62.5 ps) and FF (422.7 and 55.9 ps) pass. The
  latest register is in the spine (``runs/top-24-pad-balance``).
- utilization at the start: 55.43% against 53.8 +- 1.0%, as before.
- SLVT share 22.66%, channels 9.072 um, and instance drop at most 1.943%
  at 1.25 times the virus power (``u_partition_0`` VSS, 1.305% of it at
  the top): pass.

Against the baseline
--------------------

Against the first full pass (``runs/baseline.rst``), every top and flat row
of signoff-08 is better; the partition is better at setup at SS (+2.2
against -22.2 ps) and hold at FF (+3.0 against +1.8 ps), and lower, though
met, at setup at TT (+234.6 against +248.0 ps) and FF (+354.0 against
+359.7 ps), and at hold at SS (+21.1 against +28.1 ps) and TT (+10.6
against +13.3 ps).

Pictures
--------

``doc/images/marcasite_spu_10_final.png`` shows top-23's finished layout,
drawn by ``make top-route-images`` from its ``10_final.odb`` after the run.
The instance drop maps of ``make instance-drop`` at 1.25 times the virus
power are in ``doc/images/ir_final/``.

What stays open
---------------

Both levels sign off; the issue's closure also needs every project check,
and flat timing, clock insertion and the start utilization fail. The rows
of ``signoff/pending`` carry signoff-08's figures.
