Sign-off run 12: six partition defects mended, one make signoff
=================================================================

``make signoff SIGNOFF_RECORD=--record`` ran once, from a clean clone of
commit 2e1ba9f with an empty build folder, on 8 flow threads, 6 sign-off
jobs for the partition and 10 for the top, from 15:56. Its partition is
partition-31 in the run table and its top is top-35. Every RTL change
since signoff-11 is in commit 638c97e, and the tests that show them are in
the bench and in ``make bench-lanes8``.

Beside it ran the end of partition-30 (a trial of the mended RTL with the
earlier bench, in a clone of its own, whose sign-off ended at 16:13), the
CI of 2e1ba9f (16:13 to 16:35) and the bench runs of the tests.

The mends
---------

Six defects at the partition's ports were shown by inputs that the
interface document allows. Each cause and its mend, with the test that
fails on commit 1378118 and passes on 2e1ba9f:

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - defect
     - cause and mend
     - test, and its failure on 1378118
   * - a batch whose first beat waits in the skid entry takes a
       descriptor written later
     - The striping unit chose the descriptor and the alternation step
       when it took the beat out of the skid entry, which for a third
       batch is when the run ends. The choice is now made when the port
       register shows a batch's first beat, and a parked beat keeps its
       descriptor in the skid entry (``spu_stripe``).
     - ``ingress_latch``: after an ``INGRESS`` write, and after a
       ``DESC0`` write, the third result has 9 attributes, not 40
   * - a ring access cut by a core reset: a read answered 0 without an
       error, a refused micro-op write carried out
     - The core reset cleared the crossing's held answer while the stop
       still saw the old acknowledge. The core side of the crossing is
       now cleared only by the ring reset, through a new ``spu_sync``
       into ``core_clk``, and holds every answer until the request falls
       (``spu_sequencer``, ``spu_partition``).
     - ``reset_crossing``: 11 of 26 reads of ``ID`` answered 0 without an
       error, 11 of 26 refused ``UOP`` writes answered without one and
       the entry reads 0xDEADBEEF
   * - a write cut by the shortest core reset is answered with an error
       and still carried out (design review case S6)
     - The stop saw the reset two ring flops late, after the core had
       left its reset and served the request, and then dropped it with an
       error. The core now answers with an error, carrying nothing out,
       while its logic is in reset, and the stop waits for the core's
       answer once it has raised its request (``spu_sequencer``,
       ``spu_ring_stop``).
     - ``reset_write``: 24 of 41 ``INGRESS``, ``LOCK`` and ``KERNEL``
       writes left registers that break their answer
   * - a result that ends at row 255 is overwritten by the next run
     - Egress reported the end of its rows in eight bits, so row 256
       wrapped to 0 and the write-back's ownership test never held. The
       free and end rows are now nine bits (``spu_egress``,
       ``spu_sequencer``).
     - ``last_row``: 161 wrong egress beats for rows 224 to 255 and 87
       for rows 240 to 255
   * - at eight lanes the last partial word of a projecting pass is also
       written over the word eight places back
     - A word that arrived for a bank in the cycle of that bank's staged
       write reloaded the data register under it. It is now staged in
       turn and loaded a cycle late from the pending half, which still
       holds it (``spu_compact``, ``spu_bank_schedule``).
     - ``partial_word`` in ``make bench-lanes8``: egress beat 40,
       attribute 4 reads 5 for 6; the sign-off bench builds six lanes,
       where the test passes on both
   * - ``STATUS`` reads 0x008 for one cycle at a run's end
     - The kernel went idle an edge before the batch was released and
       egress started. ``STATUS`` bit 0 now also reads the done cycle, so
       every field changes at one edge (``spu_sequencer``).
     - ``status_edge``: 0x008 at one read of the sweep, with and without
       projection

The reset tests ran at six other phases of the ring clock against the
core clock (0.3 to 3.6 ns) with the same results, and the data tests with
seeds 1, 2, 3 and 7. ``make bench-lanes8-fault`` puts the old data
register load back into a copy and the check fails on ``partial_word``.
Every earlier bench run still passes; at eight lanes ``+test=lock,cancel``
fails on its ``CYCLES`` bound (966 cycles against 832 reads and 16 of
fill), on 1378118 as on 2e1ba9f, and is not run there.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition-finish (the whole partition flow)
     - PASS
     - 47.5 min
   * - partition-views
     - PASS
     - 2.0 min
   * - partition-signoff, beside top-finish
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 22.2 min
   * - top-finish
     - PASS (the flow does not stop on a setup miss)
     - 98.4 min
   * - top-signoff, beside the gate-level checks, on 10 cores
     - SIGNOFF FAIL on slack alone, 28 checks passed, record written (not
       compared)
     - 42.8 min
   * - scan-shift, reset-xcheck, bist-gate
     - PASS
     - 8.8, 2.1 and 1.3 min
   * - cluster-checks, beside handoff
     - FAIL: flat timing at SS in func (-38.5 ps) and the start
       utilization (55.99%); flat timing elsewhere, clock insertion, SLVT
       share, channels and instance drop pass
     - 17.6 min
   * - handoff, beside cluster-checks
     - PASS: every view written and read back, the manifests pass, and
       the cluster's Liberty view against flat timing passes
     - 19.7 min

The run took 210.4 minutes from start to summary, as one ``make
signoff`` in one session, and ended FAIL.

The partition
-------------

Partition-31 signs off with 29 checks: setup +8.2 ps at SS (from
``u_compact/compacted_start[3]`` to ``g_bank[4].u_bank/data_pin[61]``),
hold +5.3 ps at FF (``g_bank[7].u_bank/address_pin[1]`` into its SRAM's
address pin), 63.14 mW on the virus window, 7,634.1 um2 of cell area,
53,807 placed cells (52,187 on partition-29), and 0.258% VDD and 0.256%
VSS of drop. Its core clock arrives at 244.5 ps with 46.8 ps of skew at
SS, and its clock slew is 36.4 ps at TT. Mutants: 29 of 30 and 20 of 20;
coverage 99.0% of lines and 97.8% of branches, with the new tests in the
bench.

Partition-30, the trial of the mended RTL with the earlier bench, ran the
same flow in another clone and folder from 15:04, on 8 threads beside the
bench runs of the tests. Its netlist is identical to partition-31's
(same checksum of ``10_final.v``), and its sign-off figures are equal
except coverage, which the new tests raise. The partition build therefore
repeated exactly here, on two folders and two loads.

The top
-------

Top-35 routed clean and passed its flow checks, but its sign-off fails
on one endpoint: setup at SS in func is -30.8 ps from ``scan_in[63]``
into ``u_partition_7/scan_in[4]`` (1 of 28,238 endpoints). The path
from the port to the far partition is five repeaters long (297 ps), as
before, but the partition's view now asks for that scan input 44 to
56 ps earlier than for the other core chains (setup -35.4 ps at SS against
-79.5 to -91.0 ps; on signoff-11 the worst top path, +21.2 ps, went into
``u_partition_6/scan_in[0]``).

The cause is inside the partition. Chain 4 now begins at
``u_stripe/g_entry[1].stored_data[53]``, the latest-clocked port register
(270.4 ps at SS, behind its entry clock gate), where the scan cut fell
after the RTL change. The three hold repairs of the partition flow put
five hold buffers and the input buffer on ``scan_in[4]`` (hold7282,
hold5443, hold7283, hold2997, input435, hold2998), 198 ps at SS. At FF
that input's hold slack is +30.5 ps, against +17.7 ps for ``scan_in[0]``
with three, so about two of them are more than its hold needs, and each
costs about 28 ps of setup at SS at the top. The top's ECO repairs setup
by sizing alone (its repeaters on this path are already the fastest
BUFx16f), and its threshold trim read -30.4 ps before and after its
swaps. The flow does not stop on a setup miss, so top-finish passed.

Every other check of top-35 passes (28 checks):

- slack: hold +3.0 ps at FF (``u_host_rx/port_data[19]`` into
  ``g_entry[6].stored[19]``), +13.5 ps at TT and +22.8 ps at SS; setup
  +88.8 ps at TT and +156.3 ps at FF, on the same scan path; the far scan
  outputs +30.5 ps at SS (``u_partition_7/scan_out[3]`` to
  ``scan_out[62]``); shift +5,403.4 ps at SS.
- clocks: the clock slew at TT is 46.7 ps at worst
  (``u_host_rx/head_data[100]``), against 60 ps.
- routing, lvs and parasitics: 0 of 45,912 signal nets open, 0 shorts.
- electrical: 0 pins over their slew limit at every corner (worst
  317.3 ps at SS against 320 ps).
- power 551.26 mW on the virus window at TT; drop 1.219% VDD and 1.529%
  VSS against the top's 2.0% share (estimates: the macro power is the
  requirements' estimate).
- DRC (258 rules, 42.7 minutes), mutants (27 of 30 and 15 of
  20), coverage (99.2% of lines, 98.1% of branches), gate-level
  simulation, IR, levels, goals and the rest pass.

The ECO balanced the spine's clock pads, sized three clock leaf drivers
up for clock pin slew, repaired slew (551 and 82 buffers), setup by
sizing (132 cells) and hold (325 buffers), and routed every net again in
39.3 minutes with 0 violations. The data slew repair found no pin over
320 ps. The threshold trim swapped 11 cells for setup and took 55
launching flops to the regular threshold for hold, and every routed net kept its
wire.

The cluster checks
------------------

On top-35 and partition-31 (``make cluster-checks``):

- flat timing: fails in func at SS, setup -38.5 ps (TNS -38.5 ps) into
  ``u_partition_7/u_stripe/g_entry[1].stored_data[53]``, the same scan
  path as the top's miss, read flat; hold +14.0 ps. It passes in func at
  FF (setup +146.2 ps, hold +2.0 ps) and in shift (setup +5,430.8 and
  +5,622.4 ps, hold +8.1 and +2.0 ps at SS and FF).
- clock insertion: 580.4 ps and 69.7 ps of skew at SS, 471.8 and 55.1 ps
  at TT, 416.8 and 54.6 ps at FF, against 595 ps and 100 ps: pass, with
  14.6 ps of margin at SS against the 15 ps asked.
- SLVT share 23.04% of all cells (96,196 of 417,537), each partition copy
  counted: pass.
- channels between partitions 9.072 um: pass.
- instance drop: at most 1.965% at 1.25 times the virus power, on
  ``u_partition_0``'s VSS, against 3%: pass (estimates: the macro power
  is estimated).
- utilization at the start: 55.99% against 53.8 +- 1.0%: fail (57.89%
  placed, 61.89% routed; 55.43% before the mends).

The hand-off
------------

``make handoff`` wrote every view of both levels and read it back, and
the manifests pass. The cluster's Liberty view reads setup -16.6 ps at SS
in func against flat timing's -38.5 ps (21.9 ps apart: the view holds the
cluster's ports, and the miss lies inside a partition copy behind one) and
hold +3.0 ps at FF against +2.0 ps. The comparison step sets no limit on
the difference; it passes.

Against the baseline
--------------------

``runs/baseline.rst`` now holds this run's rows. The top's func row at SS
and the flat func row at SS fail on the scan path above; the other
differences are listed there and in ``signoff/pending``.

Not done in this run
--------------------

- The top does not sign off and flat timing fails at SS, both on the
  scan input of ``u_partition_7``'s chain 4. The ways out are to begin
  each core chain at a register on an early clock, to take the surplus
  hold buffers off the partition's scan inputs, or to let the top's ECO
  buffer its port paths; each needs another full run.
- The start utilization still fails, now at 55.99%.
- At eight lanes ``+test=lock,cancel`` fails its ``CYCLES`` bound, before
  and after the mends; it is not run in ``make bench-lanes8``.
- The ``partial_word`` test can fail only at eight lanes, so the sign-off
  bench, at six, cannot catch a return of that defect; ``make
  bench-lanes8`` in CI does.

