Sign-off run 07: a clean checkout, brought forward ahead of the top's stages
==========================================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
aef64fc with an empty build folder, on 8 flow threads and 6 sign-off jobs,
beside top-21 (``runs/top-21-scan-wires``) for its first two hours. Its
partition is partition-23 in the run table and its top is top-22.

The clone was brought forward by ``git pull --ff-only`` three times while
the run went on, each time before any stage that reads a changed file had
started:

.. list-table::
   :header-rows: 1

   * - time
     - commit
     - files changed
     - the run then
   * - 18:53
     - aef64fc
     - (start)
     - partition synthesis
   * - 19:35
     - 6a3031a
     - ``flow/marcasite_spu/global_route.tcl``, ``signoff/pending``,
       ``doc/specification.rst``
     - partition ECO; the top's global route started at 20:05
   * - 20:30
     - 28b8526
     - ``flow/common/eco.tcl``, ``flow/top_route.mk``
     - top detailed route; the top's ECO started at about 20:40
   * - 20:31
     - afc4012
     - ``flow/common/eco.tcl``, ``flow/top_route.mk``,
       ``flow/marcasite_spu/eco_settings.tcl``
     - top detailed route

The make process of the top's steps had read ``flow/top_route.mk`` at
19:47, so its ECO recipe is the one of aef64fc; afc4012's recipe differs
from it only in a prerequisite, and the ECO read its margin from
``eco_settings.tcl`` (``ECO: setup repaired to a margin of 20 ps`` in
``9_eco.log``).

The change to ``flow/common/eco.tcl`` also made the partition's ECO, which
that file serves too, newer than its output. At the end of top-finish, make
ran the partition's ECO (two runs of the stage, the first stopped on
DRT-1231 as before), its finish and its views again, from 21:28 to 21:47.
Its netlist, LEF and the three Liberty views came out byte for byte equal
to partition-22's, but they were newer than every top stage, so the
top-signoff step started to build the whole top again, from synthesis.
That step was stopped at 22:01 in its global route. The top synthesis it
had written equals top-20's but for the source paths, and its placement
database equals top-20's byte for byte. The top's databases and reports
from 7_cts to 10_final were then touched in stage order, so that make took
the first build as current (``make -n top-signoff`` then ran the sign-off
command alone), and top-signoff and the hand-off step ran side by side from
22:02, followed by the cluster checks. The first build's global route log
was overwritten by the stopped second build; its figures below come from
this session's reading of it.

Signoff-07 is therefore not one ``make signoff`` from a clean checkout:
every stage ran on the content of afc4012, but in three make sessions with
a by-hand step between them.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition-finish (the whole partition flow)
     - PASS
     - 52.0 min
   * - partition-views
     - PASS
     - 1.8 min
   * - partition-signoff, beside top-finish
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 24.6 min
   * - top-finish (the whole top flow, beside top-21's routes)
     - PASS
     - 119.3 min
   * - top-signoff, beside the gate-level checks in the first make
       session, stopped as it rebuilt the top (see above), then run alone
       in its own make session
     - SIGNOFF FAIL, 27 checks passed; electrical and levels failed
     - 85.4 min
   * - scan-shift, reset-xcheck, bist-gate
     - PASS
     - 8.6, 2.0 and 1.1 min
   * - handoff, beside top-signoff (its own make session)
     - FAIL: ``build/signoff/spu_partition is older than
       build/flow/spu_partition/10_final.odb``, since the partition's finish
       had run again after its sign-off; the top's views stopped the same
       way, as its sign-off was still running
     - 2.2 min
   * - cluster-checks, beside top-signoff once its parasitics and drop
       were written (its own make session)
     - FAIL: utilization at the start, flat timing at SS in func and the
       clock insertion at SS fail; SLVT share, channels, the other flat
       timing rows, TT and FF insertion and the instance drop pass
     - 22.2 min
   * - partition-signoff again, for the hand-off (its own make session)
     - SIGNOFF FAIL, 28 checks passed: faults failed, since the project
       was now over 3 GB and the sign-off's copy for the fault lacked the
       partition's finished netlist; with that netlist among the fault's
       needs (06bb229), ``signoff run --only faults`` passed on the same
       build
     - 23.2 min

The partition
-------------

Partition-23 signs off with 29 checks: setup +1.2 ps at SS, hold +3.2 ps
at FF, 62.593 mW on the virus window, 7,443.4 um2 of cell area, 48,940
synthesized cells: the figures of partition-22, and ``runs/signoff.csv``
is unchanged by its record.

The top
-------

Top-22's detailed route took 32.1 min and its ECO's route 38.6 min on 8
threads, both with 0 markers. The ECO repaired to its 20 ps margin (112
cells resized, 80 hold buffers) and read +2.4 ps before it. Its sign-off
reads:

- slack: all 30 items pass. Setup +20.4 ps at SS (the far scan outputs,
  which top-20 missed by 23.6 ps, are met), hold +2.1 ps at FF.
- electrical: three pins over the 320 ps slew limit at SS, in func and in
  shift: 333.1 ps at ``u_distributor/u_east_queue/_1816_/A2`` and 333.0 ps
  at ``skid_data[58]$_DFF_P_/D``, both on ``u_distributor/east_beat[58]``,
  and 320.4 ps at ``u_partition_4/ring_in_data[9]``. ``east_beat[58]`` runs
  157.8 um on M6 from an ``AO21x2`` in top-20 and in top-22 alike; the
  flow's extraction gives it 43.7 fF here against 40.9 fF on top-20, and
  311.1 ps against 333.1 ps at the same pin. The ECO checks slew on the
  parasitics of the route before its own (``9_eco_slew_after.rpt`` lists
  only ``u_partition_4/ring_in_data[25]`` at 329.9 ps) and then routes
  every net again, so a change of a net's neighbours in that route is seen
  only on the final layout. The extra capacitance is taken to come from
  the new neighbours on M6; that is not shown.
- levels: ``spu_partition: no run of its own has judged this GDS``. The
  partition's finish wrote its GDS again at 21:45, after its sign-off, and
  the second partition sign-off, which ran beside the top's, failed (see
  above). For the same reason the top counts each partition with only
  what its Liberty view states: the run's cluster power reads 46.242 mW,
  against 546.96 mW on top-20, so its power and IR figures do not stand,
  and they are not written into ``runs/signoff.csv``, which keeps top-20's.
- DRC on the deck's 449 windows, LVS, routing, clocks, mutants, goals and
  the rest pass.

The cluster checks
------------------

On top-22 and partition-23 (``make cluster-checks``):

- flat timing: setup -25.9 ps at SS in func (TNS -50.2 ps), on five first
  flops of ``u_partition_7`` and ``u_partition_3`` chains, the worst from
  ``scan_in[59]``. From the top's last repeater to that flop the path runs
  through the partition's four hold buffers and its input buffer (227.6 ps),
  and the flop is clocked at 469.5 ps, 80 ps before the cluster's mean.
  Top-20 read -38.6 ps. Setup at FF (+163.5 ps), hold (+1.5 ps at FF,
  +7.6 ps at SS in func) and shift pass.
- clock insertion: 595.5 ps and 79.8 ps of skew at SS against 595 ps and
  100 ps (top-20: 598.3 and 75.8 ps, read in this session on signoff-06's
  build); TT 482.6 and 63.1 ps, FF 422.6 and 55.3 ps pass.
- utilization at the start: 55.43% against 53.8 +- 1.0%, as before.
- SLVT share 22.66%, channels 9.072 um, instance drop at most 1.941% at
  1.25 times the virus power: pass. The drop check read the partition
  power of partition-23's first sign-off run (62.59 mW) and reports a
  total power of 0.528 W.


Picture
-------

``doc/images/marcasite_spu_10_final.png`` shows top-22's finished layout,
drawn by ``make top-route-images`` from its ``10_final.odb``: the eight
partitions in two rows, the spine between them and the west strip.
