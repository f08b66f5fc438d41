Design review
=============

The plan was reviewed against the requirements alone before design work.
Concrete cases were worked through it for three classes of failure
(ordinary operation, limits and mode changes, budgets), and only faults
shown by a failing case were kept. A second review of the plan, made by
reading alone, added the cases S1 to S6. A review of the registered
partition boundary and the queued batch set-up, worked through the
requirements and the specification, added the cases P1 to P9. Every fault below changed the plan,
and the last column names the testbench run (``+test=NAME``) or the flow
run that shows the fix.

.. list-table::
   :header-rows: 1
   :widths: 6 34 9 31 20

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - With write-back first on a bank, a filter that drops tuple 0 makes
       every later write span both bank halves, so reads and stalls
       alternate and a 512-tuple batch takes 511 cycles.
     - serious
     - Kernel reads come first. Output words wait in the compaction stage
       for a cycle in which their bank is not read. A partial word is
       written when its pass ends and its count is kept.
     - ``cycles``: keep-all, keep-none, drop-first and project-two-of-four,
       each within 2048 / ``LANES`` + 16 cycles
   * - O2
     - Two batches back to back land on the same rows, and the second
       overwrites row 0 before the kernel reads it. A second kernel's
       write-back overwrites results that egress has not read.
     - serious
     - One owner per area. Ingress writes a row of the next batch only
       after the kernel released it, and write-back writes an output row
       only after egress read it.
     - ``back_to_back``
   * - O3
     - A three-attribute tuple split over two reads is accumulated before
       its filter attribute is read.
     - serious
     - A tuple assembly stage (cycle 3) holds a read's lane results one
       read longer, which covers every tuple width at six to eight lanes.
     - ``widths``: three-, five-, six- and eight-attribute tuples
   * - O4
     - A host beat feeds one partition as two 256-bit beats, so both links
       run at half rate, and a busy partition blocks the other seven.
     - serious
     - Each half of a host beat has its own tag. West and east ingress
       buses are fed in the same cycle, and the collector fills each half
       from one egress bus.
     - ``two_sided``: 512 bits a cycle on both links
   * - O5
     - Kernels read four banks a cycle and only egress reads the rest, so
       the specified power virus cannot happen.
     - serious
     - Passes that do not project and use few attributes read whole rows.
       The virus runs them on all partitions with both links streaming.
     - ``virus``, with the bank access duty printed
   * - L1
     - The credit links have no reset handshake, so a beat sent right
       after reset is lost, and after a core reset alone the spent credits
       never return.
     - serious
     - Registered ``host_rx_link_up`` and ``host_tx_link_up``. Credits are
       granted only after link-up, and the host clears its count while it
       is low.
     - ``core_reset``: mid-traffic, with a transfer in the first cycle
       after link-up
   * - L2
     - A gated unit whose enable starts at 0 never clocks in its reset.
     - serious
     - Each gate's enable is the OR of the function enable, the
       synchronized reset and ``test_mode``. Resets last eight cycles with
       the clock running.
     - gate-level runs from random starts, four-state reset simulation
   * - L3
     - A ring write of a micro-op while the kernel fetches it returns
       mixed bits, and nothing reports it.
     - serious
     - A program lock granted only while the sequencer is idle, values
       latched at kernel start, and an error for writes without the lock.
     - ``lock``
   * - L4
     - A ring write during a core reset alone lands in the freshly reset
       registers, and after a short ring reset a stale acknowledge
       returns old data.
     - serious
     - The core side of the crossing answers with an error, and carries
       nothing out, while the core is in reset. The stop resets into
       waiting for the acknowledge to be low, and the core serves a
       request only after seeing it low since the ring reset, which alone
       clears the crossing.
     - ``core_reset`` and ``ring_reset``, each with an access in the
       first cycle after the reset
   * - L5
     - A 520-tuple batch, or 300 tuples at row 64, runs past row 127 into
       the results.
     - serious
     - Descriptors that run past their area are refused. Striping stops
       at the descriptor's length, drains to ``in_last`` and sets a sticky
       overflow flag.
     - ``oversize``
   * - B1
     - The farthest flop lies 226 um from the partition's clock pin, about
       255 ps at SS with the clock gate, against a 220 ps share.
     - serious
     - 300 ps trunk, 260 ps partition, 35 ps margin, with wide clock
       buffers and a double-width M6 clock spine in the partition.
     - the project's flat insertion and skew script, every corner
   * - B2
     - The banks of neighbouring partitions face across the channels, so
       the top's drop over those strips is near 1.8% against a 1.6%
       share.
     - serious
     - 0.4% partition and 2.0% top at virus power, with M8 and M9 sized
       for the bank strips. The 16 um pad stays an assumption.
     - top-only IR run on the first floorplan, per-instance drop script
   * - B3
     - Eight 258-net egress ports cannot cross the spine to the collector
       (1,290 of about 1,373 tracks at one cut).
     - serious
     - Egress chained through the spine stops, one 256-bit bus a side.
     - global route of the top with no overflow in the spine
   * - B4
     - Two 16.72 um bank columns and a 70 um centre column exceed the
       103 um partition width.
     - minor
     - A 63 um centre column with 3 um pin-side halos.
     - the floorplan script and the floorplan check
   * - B5
     - Hold buffers on every SRAM input and scan hold repair add about
       5,000 cells a partition.
     - minor
     - ``LANES`` is chosen on the expected placed count, with hold and
       port buffers as their own line in the budgets.
     - first synthesis and placement records in ``runs/``
   * - S1
     - A whole-row pass that projects leaves compaction no write slot
       until its reads end, and 512 output words overflow the staging.
     - serious
     - Whole-row reads only for passes that do not project. The sequencer
       stops reads when the compaction stage could not take the next
       read's words.
     - ``cycles`` (project-two-of-four)
   * - S2
     - A whole-row read of six-attribute tuples that use attributes 0, 1
       and 2 delivers nine operands to eight lanes.
     - serious
     - Whole-row reads only when A divides 16 and U x 16 / A is at most
       ``LANES``.
     - ``widths``
   * - S3
     - An empty result sends no beat, and results of one and two
       surviving tuples look alike at the host.
     - serious
     - ``out_count`` and ``host_tx_count`` carry the valid attributes of
       each beat, and an empty result sends one last beat with count 0.
     - ``cycles`` (keep-none, one and two survivors)
   * - S4
     - In a two-pass kernel the first pass releases input rows that the
       second still reads, and a second pass waiting for the first's
       partial word hangs the kernel.
     - serious
     - Rows are released only by a pass with ``RELEASE``. Every pass
       reads only the input area, at most one pass projects, and its
       partial word is written when the pass ends.
     - ``back_to_back`` (two-pass kernel)
   * - S5
     - BIST started while a batch arrives or a result waits overwrites
       live data and reports a good bank as faulty.
     - serious
     - BIST is refused unless the partition is quiet, and ``in_ready``
       stays low while it runs.
     - ``bist``
   * - S6
     - After a short core reset, a ring write answered with an error can
       still execute: the stop sees the reset two ring flops late, after
       the core has left its reset and served the request.
     - serious
     - The core decides. Its side of the crossing, cleared only by the
       ring reset, answers with an error while the core is in reset, and
       the stop waits for that answer once it has raised its request.
     - TESTNAME
   * - P1
     - The virus sets every attribute of beat b by the parity of b alone,
       so each bank holds one value in every row, whole-row reads leave the
       crossbar and lanes static, and a bus that carries four partitions
       at the same beat changes once in four cycles.
     - serious
     - The value follows floor(b / 2) plus the partition's place on its
       bus, so a bank alternates from row to row and the buses change
       between partitions.
     - ``virus``: every data bit of a receive half changes in at least 75%
       of the beats, and of a transmit half, whose order the spine stops
       set, in at least 40%
   * - P2
     - The virus names no constants, so CONST0 = 0 masks every value and
       the accumulate loop adds zero.
     - serious
     - ``CONST1`` = 0xFFFF_FFFF as the mask and ``CONST2`` = 0x5555_5555
       as the addend, named in each micro-op.
     - ``virus``: ``GROUP0`` is not zero and grows with every run
   * - P3
     - A standing kernel whose run 0 keeps 1,024 attributes and run 1 keeps
       16 could end run 1 while result 0 is still sent, change ``RESULT``
       under it, and let run 2 overwrite row 128 before result 1 leaves.
     - serious
     - Stated per run: egress latches C when it starts a result, and a
       projecting run ends only after egress has sent the earlier result,
       so at most one result waits. The RTL already held a projecting
       run's end until egress was idle.
     - ``back_to_back`` with a standing kernel whose runs keep different
       counts
   * - P4
     - An ``INGRESS`` write in mid-stream, or the alternate bit clear,
       appears to let a third batch write over a batch that waits behind
       the held one, and "until the first kernel ends" deadlocks a
       standing kernel when read literally.
     - serious
     - Stated per run, with at most a held and a waiting batch: the first
       beat of a third batch waits in the port registers, and no later
       beat moves, until the run ends. The test of
       this case then showed that a standing kernel kept the released-row
       count of its last run when it armed again, so the third batch
       overwrote the new held batch. The count is now cleared when the
       kernel arms for its next run.
     - ``alternate`` with an ``INGRESS`` write between batches and with
       the bit clear
   * - P5
     - "From the source after the last one granted" in the order U, S, U,
       N never reaches N after a U grant, so the north partition starves.
     - serious
     - A pointer to one of four positions, set to the granted position.
       The RTL uses such a pointer.
     - ``two_sided`` and ``virus``, every partition's results complete
   * - P6
     - The virus period of 715 cycles stops both links for the projecting
       pass (72%), and no construction within the bank rules reaches every
       bank every cycle with both links streaming.
     - serious
     - A kernel armed with the share bit of ``KERNEL`` reads only every
       other cycle in a windowed pass while an ingress write or egress
       read waits, which frees a half-row in every other cycle. The bit is
       clear by default, since it stretches ``CYCLES``. The virus sets it
       and runs one whole-row pass and one projecting pass, which keeps
       the run within the 512 cycles of a batch; the bound on the bank
       duty is derived in the specification.
     - ``virus``: at least 90% on the receive link and 85% on the
       transmit link, whose halves lose cycles independently, bank access
       duty at least 55%
   * - P7
     - A registered ``in_ready`` or ``out_valid`` stays high in the first
       cycle of a core reset, so a beat moves into or out of logic that is
       being cleared.
     - minor
     - The core logic takes its reset through a third flip-flop, and the
       port handshake registers see the synchronizer's output one cycle
       earlier.
     - ``core_reset`` with a beat offered in the first reset cycle
   * - P8
     - A one-beat result leaves three granted slots empty, and a partition
       whose egress reads are locked out would keep asking for slots.
     - minor
     - The figure is corrected to three slots at the partition's stop and
       two more at the inner stop. A partition asks only for beats already
       read from its banks, and not with the last beat of a result.
     - ``two_sided``: transmit link at least 95%
   * - P9
     - With the lanes keeping their registers across runs, accumulating
       into ``GROUP`` again would count run 0 twice (10 + 15 = 25).
     - minor
     - ``GROUP`` is cleared when each run starts, and the run's reduction
       adds the lanes' registers, so after runs that sum 10 and 5 it reads
       15.
     - ``alternate``: two runs with known sums
