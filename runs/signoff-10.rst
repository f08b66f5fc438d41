Sign-off run 10: the clock pin slew fixed, eight open nets at the top
=====================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
f81036a with an empty build folder, on 8 flow threads, 6 sign-off jobs
for the partition and 10 for the top, from 20:44 in one make session. Its
partition is partition-28 in the run table and its top is top-31.

Its checkout did not stay at f81036a. A trial of the same commit's ECO on
signoff-09's routed top (top-30) stopped with STA-0116 in the new clock
slew repair, so the clone was fast-forwarded twice while the partition
ran and the top was in its detailed route, before any top stage read the
changed files:

- 21:13, during partition-finish, to 00cb75c, which changes only
  ``flow/common/clock_slew.tcl`` (one library's cell is named when a leaf
  driver is sized up);
- 22:25 and 22:28, during the top's detailed route, to 06f8de0 and then
  188baa5, which change ``flow/common/vt_trim.tcl`` (the extraction read
  again after each round of swaps, and the hold step) and the comments of
  ``flow/top_route.mk``.

The top's ECO and trim read these files when they ran, and the make
session had read ``flow/top_route.mk`` at 21:49 with recipes equal to
188baa5's. Every file that the run read is therefore 188baa5's, which is
the commit this run stands for. Beside it ran top-30 on 8 threads
(20:46 to 22:09), so that the machine held 16 threads on 15 cores while
the partition was built.

A clean clone does not give signoff-09's layout again, though the
synthesized netlists equal signoff-09's but for the source paths in their
attributes: the partition's results part at its clock tree stage (the
placement's length after the tree's legalization reads 387,845.4 um
against 387,845.2 um), and the partition differs from partition-27 from
there on. Whether the folder name or the threads' load beside the run
decides this was not found. The statement that a rebuild at a fixed thread
count repeats exactly holds for signoff-08 and signoff-09 but not here.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition-finish (the whole partition flow)
     - PASS
     - 62.6 min
   * - partition-views
     - PASS
     - 2.4 min
   * - partition-signoff, beside top-finish
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 31.0 min
   * - top-finish (the whole top flow)
     - PASS
     - 115.2 min
   * - top-signoff, beside the gate-level checks, on 10 cores
     - SIGNOFF FAIL, 25 checks passed; routing, lvs, parasitics and
       electrical failed; record written (not compared)
     - 55.5 min
   * - scan-shift, reset-xcheck, bist-gate
     - PASS
     - 9.8, 2.6 and 1.5 min
   * - cluster-checks, beside handoff
     - FAIL: flat timing stopped on the open net ``scan_in[55]`` (an unread driver in its annotation) in every mode and corner, and the start utilization fails; clock insertion, SLVT share, channels and instance drop pass
     - 21.5 min
   * - handoff, beside cluster-checks
     - FAIL: every view written and read back, and the manifests pass; the timing comparison has no flat figure, for the same open net (the cluster's Liberty view reads setup +25.4 ps at SS and hold +3.0 ps at FF)
     - 24.4 min

The steps ran from 20:44 to 01:04, 260.1 minutes in all, within the five
hours asked for (307.9 on signoff-09). The top's
sign-off took 55.5 minutes on 10 cores against 90.9 on 6 (signoff-09), its
deck 3,325 s against 5,444 s, and the cluster checks and the hand-off
views now run side by side.

The partition
-------------

Partition-28 signs off with 29 checks: setup +1.2 ps at SS (from
``u_compact/new_valid[2]`` to ``u_stripe/current_rows[3]``), hold +3.2 ps
at FF (``scan_in[1]`` into ``u_sequencer/reduce_value[11]``), 62.59 mW on
the virus window, 7,443.4 um2 of cell area, 52,206 placed cells, and
0.253% VDD and 0.248% VSS of drop. Its core clock arrives at 257.6 ps with
49.2 ps of skew at SS. Its ECO stopped once on a pin without an access
point and passed on the recipe's second run (``9_eco_run1.log``).

The top
-------

Top-31's ECO balanced the spine's clock pads (31 taken out), then repaired
clock pin slew: ``u_host_tx/host_tx_data[33]`` (54.6 ps at SS on the
flow's extraction) moved from the level-2 net to the leaf net 1.7 um away,
and three leaf drivers went to BUFx12 or BUFx16f, which took
``u_host_rx/head_data[100]`` from 60.4 to 49.5 ps. It then repaired slew
(560 and 70 buffers), setup by sizing, and hold (206 buffers), and routed
every net again in 37.3 min with 0 markers. The threshold trim read setup
+15.0 ps at SS and hold +0.5 ps at FF, swapped 4 cells for setup
(+21.0 ps) and took 30 receive link port registers to the regular
threshold for hold (+3.0 ps). The clock slew check read 52.0 ps at worst
at SS, at ``u_host_tx/host_tx_valid[0]``, and passed.

Its sign-off reads SIGNOFF FAIL:

- clocks: pass. The clock slew at TT is 45.9 ps at worst
  (``u_host_tx/host_tx_valid[0]``), against 63.4 ps on signoff-09.
- slack: all 30 items pass. Setup +21.1 ps at SS in func
  (``scan_in[52]`` into ``u_partition_6/scan_in[0]``), the far scan
  outputs +25.4 ps, hold +3.0 ps at FF (``u_host_rx/port_data[146]`` to
  ``g_entry[5].stored[146]``), +14.2 ps at TT and +26.9 ps at SS.
- routing, lvs and parasitics: 8 of 45,738 nets are open in the GDS and
  in the database, all on the repeaters of scan ports:
  ``scan_in[55]`` (``input1733/A`` does not reach the port), ``net1732``
  (``wire3274/A`` does not reach ``input1733/Y``), ``net1702``
  (``wire3356/A`` does not reach ``input1703/Y``), ``net2994``
  (``wire2995/Y`` does not reach ``output1845/A``), ``net3370``
  (``wire3371/Y`` does not reach ``wire3370/A``) and three more. The
  ECO's route reported 0 markers, and the flow's own extraction of the
  ECO result joins each of these nets' pins in one network. After the
  run the cause was read (``runs/top-32-trim-wires``): the 8 nets have no
  wire at all in ``9_eco.odb`` after the threshold trim and in
  ``10_final``; the trim's 4 setup swaps by the resizer had taken the
  wires off their cells' nets. The trim now swaps by ``replace_cell`` and
  stops if any net's wire changed; no ``make signoff`` has run with it.
- electrical: 3 pins over the 320 ps slew limit at every corner, the
  worst ``u_distributor/u_west_queue/_1459_/A`` at 329.6 ps at SS and
  ``_1437_/A`` at 329.2 ps; whether an open net drives them was not read.
- power 546.78 mW on the virus window at TT; drop 1.185% VDD and 1.511%
  VSS against the top's 2.0% share (estimates: the macro power is the
  requirements' estimate).
- DRC, mutants (26 of 30 and 14 of 20), coverage, gate-level simulation,
  IR, levels, goals and the rest pass.

The cluster checks
------------------

On top-31 and partition-28 (``make cluster-checks``):

- flat timing: no figure. Each of the four sessions stopped on
  ``scan_in[55]``, whose driver the sign-off parasitics leave unread,
  since the net is open. The check fails, as it must when it can't time
  every net.
- clock insertion: 582.8 ps and 66.8 ps of skew at SS, 473.9 and 54.1 ps
  at TT, 418.1 and 50.6 ps at FF, against 595 ps and 100 ps: pass, with
  12.2 ps of margin at SS against the 15 ps asked (583.6 ps on
  signoff-09).
- utilization at the start: 55.43% against 53.8 +- 1.0%, as before: fail.
- SLVT share 22.66%, channels 9.072 um: pass.
- instance drop at 1.25 times the virus power: at most 1.941%, every rail
  within 3%: pass.

Against the baseline
--------------------

The table in ``runs/baseline.rst`` now holds signoff-10's partition and
top rows, and signoff-09's flat rows. The top is better than the first
full pass at every func row, at setup (+21.1, +126.7 and +191.0 ps) and
at hold (+26.9, +14.2 and +3.0 ps), and lower, though met, at setup in
shift at SS and TT (+5,416.4 and +5,532.6 ps against +5,417.7 and
+5,535.8 ps). The partition is better at setup at SS and FF and at hold at
FF, and lower, though met, at setup at TT and at hold at SS and TT.

Pictures
--------

``doc/images/marcasite_spu_10_final.png`` shows top-31's finished layout,
drawn by ``flow/common/dump_layout.tcl`` and ``flow/common/plot_layout.py``
(the commands of ``make top-route-images``) from its ``10_final.odb``.
The instance drop maps in ``doc/images/ir_final/`` and the instance table
in the README stay signoff-09's; this run's maps were not committed.

What stays open
---------------

The clock slew that failed signoff-09 is fixed at its cause, and the
flow now checks it. The top fails on eight open nets and three slew pins,
new in this run; the start utilization fails as before. The open nets
came from the threshold trim, which took the wires off the nets of the
cells it swapped; that is fixed and checked in the trim
(``runs/top-32-trim-wires``) but not yet signed off. Whether an open net
drives the three slew pins was not read. ``make signoff`` took 260.1
minutes.
