Marcasite-SPU interface
=======================

This document gives what is seen at the ports and registers of the cluster
(``marcasite_spu``) and of one query partition (``spu_partition``). A
testbench or a reference model can be written from it alone. The
architecture, the pipeline and the physical plan are in the specification.

Throughout, a *beat* is one transfer on a valid/ready or credited port, an
*attribute* is a 32-bit field of a tuple, and a *word* is a 64-bit bank
word holding two attributes (the even one in bits 31:0, the odd one in bits
63:32).

Cluster ports
-------------

Every signal is sampled and driven on the rising edge of its clock. Every
output is driven from a register.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 12 52

   * - port
     - dir
     - width
     - clock
     - function
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 943 ps
   * - ``ring_clk``
     - in
     - 1
     -
     - register ring clock, 4 ns, asynchronous to ``core_clk``
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core domain reset, active low
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring domain reset, active low
   * - ``test_mode``
     - in
     - 1
     - static
     - 0 in function, 1 in scan shift and capture
   * - ``scan_en``
     - in
     - 1
     - static
     - scan shift enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 66
     - both
     - scan chains: bits 9:0 the top's own (0 to 8 on ``core_clk``, 9 on
       ``ring_clk``), bit 10 + 7p + j chain j of ``u_partition_p``
   * - ``ring_in_valid``
     - in
     - 1
     - ring
     - request present
   * - ``ring_in_ready``
     - out
     - 1
     - ring
     - request taken when both are high
   * - ``ring_in_write``
     - in
     - 1
     - ring
     - 1 write, 0 read
   * - ``ring_in_addr``
     - in
     - 16
     - ring
     - bits 15:12 target (0 to 7 partition, 8 cluster registers), bits
       11:0 word address
   * - ``ring_in_data``
     - in
     - 32
     - ring
     - write data
   * - ``ring_out_valid``
     - out
     - 1
     - ring
     - response present
   * - ``ring_out_ready``
     - in
     - 1
     - ring
     - response taken when both are high
   * - ``ring_out_data``
     - out
     - 32
     - ring
     - read data (0 for a write or an error)
   * - ``ring_out_error``
     - out
     - 1
     - ring
     - the request was refused
   * - ``host_rx_valid``
     - in
     - 2
     - core
     - half h of the beat is present
   * - ``host_rx_tag``
     - in
     - 6
     - core
     - destination partition of half h in bits 3h+2:3h
   * - ``host_rx_last``
     - in
     - 2
     - core
     - half h ends its partition's batch
   * - ``host_rx_data``
     - in
     - 512
     - core
     - half h in bits 256h+255:256h, eight attributes each
   * - ``host_rx_credit``
     - out
     - 1
     - core
     - one receive credit returned in this cycle
   * - ``host_rx_link_up``
     - out
     - 1
     - core
     - the receive link accepts beats
   * - ``host_tx_valid``
     - out
     - 2
     - core
     - half h of the beat is present
   * - ``host_tx_tag``
     - out
     - 6
     - core
     - source partition of half h
   * - ``host_tx_last``
     - out
     - 2
     - core
     - half h ends its partition's result
   * - ``host_tx_count``
     - out
     - 8
     - core
     - valid attributes of half h (0 to 8) in bits 4h+3:4h
   * - ``host_tx_data``
     - out
     - 512
     - core
     - half h in bits 256h+255:256h
   * - ``host_tx_credit``
     - in
     - 1
     - core
     - one transmit credit granted by the host in this cycle
   * - ``host_tx_link_up``
     - out
     - 1
     - core
     - the transmit link may send

Partition ports
---------------

The partition has ``core_clk``, ``ring_clk``, ``core_rst_n``,
``ring_rst_n``, ``test_mode``, ``scan_en`` as at the cluster, seven scan
chains (``scan_in[6:0]``, ``scan_out[6:0]``, chain 6 on ``ring_clk``), and
the ports below. All of them sit on its spine edge.

.. list-table::
   :header-rows: 1
   :widths: 24 6 6 10 54

   * - port
     - dir
     - width
     - clock
     - function
   * - ``partition_id``
     - in
     - 3
     - static
     - position in the cluster, tied at the top
   * - ``in_valid``, ``in_ready``
     - in, out
     - 1
     - core
     - ingress handshake, a beat moves when both are high
   * - ``in_data``
     - in
     - 256
     - core
     - attribute j of the beat in bits 32j+31:32j
   * - ``in_last``
     - in
     - 1
     - core
     - the beat ends the batch
   * - ``out_valid``, ``out_ready``
     - out, in
     - 1
     - core
     - egress handshake
   * - ``out_data``
     - out
     - 256
     - core
     - attribute j of the beat in bits 32j+31:32j, zero above
       ``out_count``
   * - ``out_count``
     - out
     - 4
     - core
     - valid attributes in the beat, 0 to 8
   * - ``out_last``
     - out
     - 1
     - core
     - the beat ends the result
   * - ``ring_in_*``, ``ring_out_*``
     - in, out
     -
     - ring
     - cluster ring flit: ``valid``, ``response``, ``write``, ``error``
       (1 bit each), ``target`` (4), ``addr`` (12), ``data`` (32)

Ingress handshake
~~~~~~~~~~~~~~~~~

Ingress follows the usual valid/ready rules: a beat moves in a cycle in
which ``in_valid`` and ``in_ready`` are both high, valid never waits for
ready, and a raised valid holds its beat until it moves. ``in_ready`` comes
from a register, and ``in_valid``, ``in_last`` and ``in_data`` go into
registers before any logic. Behind those registers one skid entry holds a
beat that the striping unit cannot take at once. ``in_ready`` in cycle
t + 1 is set at the end of cycle t when none of the following holds:

- the partition's core logic is, or in cycle t + 1 will be, in reset, or
  BIST runs;
- the skid entry will be full in cycle t + 1 and ``in_ready`` was high in
  cycle t;
- the skid entry will be full in cycle t + 1, or ``in_ready`` was high in
  cycle t, and the striping unit's own ready will be low in cycle t + 1.

A partition that is not held up by its striping unit is therefore ready in
every cycle and takes a beat a cycle.

Egress handshake
~~~~~~~~~~~~~~~~

Egress uses a permission two cycles ahead of the beat:

- A beat moves in cycle t exactly when ``out_valid`` is high in t and
  ``out_ready`` was high in t - 2 (a permitted cycle). The receiver takes
  every such beat and cannot refuse it.
- Each cycle with ``out_ready`` high permits one beat. A permission that
  finds no beat is lost and is not carried over.
- In a cycle that is not permitted, ``out_valid`` high is a request: the
  partition holds at least one beat, already read from its banks (or the
  single beat of an empty result), that it has not sent. ``out_data``,
  ``out_count`` and ``out_last`` carry nothing then.
- In a permitted cycle the partition sends its next beat if it has one,
  and ``out_valid`` low means that it had none.
- ``out_valid`` is low in every cycle in which the partition's core logic
  is in reset, from the first one on.

With ``out_ready`` high in every cycle the partition sends a beat a cycle.
The first beat of a result leaves three cycles after ``out_valid`` first
rises when the spine stop grants at once.

Boundary registers
~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 38 32

   * - port
     - first or last register
     - note
   * - ``in_valid``, ``in_last``
     - ``u_stripe/port_valid``, ``u_stripe/port_last``
     -
   * - ``in_data``
     - ``u_stripe/port_data``
     - clock gate enabled by ``in_valid`` alone
   * - ``in_ready``
     - ``u_stripe/in_ready``
     -
   * - ``out_ready``
     - ``u_egress/permitted``
     -
   * - ``out_valid``, ``out_last``, ``out_count``, ``out_data``
     - ``u_egress/out_valid``, ``u_egress/out_last``,
       ``u_egress/out_count``, ``u_egress/out_data``
     -
   * - ``ring_in_*``
     - ``u_ring_stop/arriving_*`` (same suffix)
     -
   * - ``ring_out_*``
     - ``u_ring_stop/ring_out_*``
     -
   * - ``core_rst_n``, ``ring_rst_n``
     - ``u_core_reset_sync``, ``u_ring_reset_sync``
     - first stage of a synchronizer
   * - ``partition_id``
     - ``u_sequencer/held_id``
     - static, also compared in the ring stop
   * - ``test_mode``, ``scan_en``
     - none
     - static, to every clock gate's test enable and every scan
       flip-flop's scan enable through buffers
   * - ``scan_in[j]``, ``scan_out[j]``
     - first and last flip-flop of chain j
     - stitched after synthesis

Host links
----------

Link-up
~~~~~~~

``host_rx_link_up`` and ``host_tx_link_up`` are low while the core reset
is asserted. Counting the first ``core_clk`` edge that samples
``core_rst_n`` high as edge 1, both rise together at edge 19 (one edge
later when the reset synchronizer resolves late), by which time every
partition is out of reset. Both fall at the fourth ``core_clk`` edge
after ``core_rst_n`` falls.

While ``host_rx_link_up`` is low the cluster ignores ``host_rx_valid``, and
the host must clear its credit count and drop any partly sent batch. While
``host_tx_link_up`` is low the host must clear the credits it has granted
and keep ``host_tx_credit`` low, and the cluster sends nothing.

Receive link
~~~~~~~~~~~~

The receive buffer holds 8 host beats. In the 8 cycles that follow the
first cycle of link-up, ``host_rx_credit`` is high, one credit each.
Afterwards it is high for one cycle each time a buffer entry is freed. The
host may use a credit in the cycle in which it arrives. It may start a
beat (``host_rx_valid`` not zero) only while it holds a credit, and each
beat costs one credit, whatever its halves carry. A beat sent without a
credit is stored if an entry happens to be free and dropped otherwise,
which leaves the stored beats intact.

Each half is routed by its tag: partitions 0, 1, 4 and 5 lie on the west
side of the spine, 2, 3, 6 and 7 on the east. Halves for different sides
move on in the same cycle. Two halves for one side leave one cycle apart,
half 0 first. Beats of one partition arrive there in the order sent, and
the host may interleave the batches of different partitions beat by beat.
A half with ``host_rx_valid[h]`` low carries nothing and its other fields
are ignored.

Transmit link
~~~~~~~~~~~~~

The cluster holds a transmit credit count, 0 after link-up rises, one more
for each cycle with ``host_tx_credit`` high while link-up is high, and one
less for each beat it sends. A credit and a beat in the same cycle leave
the count unchanged, and a credit that arrives while the count is 255 is
lost. The cluster sends a beat only while the count is above zero.
Half 0 of a beat comes from the west egress bus and half 1 from the east;
a beat may carry one half only. Each half carries its source partition in
its tag, the number of valid attributes in ``host_tx_count`` and the end of
that partition's result in ``host_tx_last``. Beats of one partition leave
in order; beats of different partitions on one side may interleave.

Partition ingress
-----------------

A batch is a run of beats ending with ``in_last``. Beat b carries
attributes 8b to 8b+7 of the batch in host order, where attribute k is
attribute k mod A of tuple k / A for tuples of A attributes.

The batch is written into the input area through the ingress descriptor,
which the partition latches when it takes the first beat of each batch.
``INGRESS`` names two descriptors, D0 and D1, and an alternate bit. With
the bit clear every batch uses D0. With it set, the batches whose first
beats are taken after the write use D0, D1, D0 and so on, starting with D0.
Every batch counts in this order, a dropped one included. Attribute k goes
to word k / 2 (half k mod 2), and word w to bank w mod 8 at row
base + w / 8. The batch takes ceil(N x A / 8) beats for the descriptor's
N tuples of A attributes. Beats beyond that, up to and including ``in_last``, are taken
and dropped, and the sticky flag ``in_overflow`` is set. A batch whose
descriptor lies in the output area, or has A = 0 (as every descriptor has
after reset), is dropped whole, sets ``in_overflow`` and does not become
the held batch. A descriptor with N = 0 drops every beat and sets
``in_overflow``, and its batch is held with no tuples. The batch holds
min(N, floor(8 x beats / A)) tuples, which ``INGRESS`` reports once its
last beat is written.

The striping unit takes no beat while BIST runs, while the next row to be
written still belongs to a run (see Ownership), and while a held batch and
a whole waiting batch are present and the next beat starts a third batch.
A waiting batch then stops with at most two beats taken after the one for
that row.
It also pauses for a few cycles while its two-entry write buffer waits for
bank slots, and before the first beat of each batch until every beat of the
batch before it has left that buffer. ``in_ready`` follows it by the rule
under Ingress handshake, so it can fall only after one more beat has been
taken. The first beat of a third batch therefore waits, unwritten, in the
skid entry behind the port registers until the run ends, and no further
beat moves until then.

Partition egress
----------------

When a run that contained a projecting micro-op ends, its result is sent
on egress: the ``RESULT`` attribute count C from the output descriptor's
base row, eight attributes a beat in host order, in max(1, ceil(C / 8))
beats. ``out_count`` is 8 on every beat but the last, which carries
C - 8 x (beats - 1), and 0 when the result is empty. ``out_last`` marks the
last beat. Attributes above ``out_count`` are zero. A run in which no
projecting micro-op ran, a refused one included, sends nothing.

Register ring
-------------

Cluster port
~~~~~~~~~~~~

The ring master takes one request at a time on ``ring_in_*`` and answers
it on ``ring_out_*`` before it takes the next. ``ring_in_ready`` is low
while a request is outstanding, while the ring reset is asserted and for
four ring cycles after the master's synchronized reset is released, so
that every ring stop is out of reset before the first flit. A
request to target 9 to 15, or to an address that the target does not
decode, gets an error response. Each request gets exactly one response,
except one that is in flight when the ring reset is asserted.

Cluster ring
~~~~~~~~~~~~

The master and the eight ring stops form one ring on ``ring_clk``, each
stop two register stages (its input and output registers), in the order
master, partitions 0, 1, 2, 3, 7, 6, 5, 4, master. The master sends a
request flit (``response`` = 0) with the target and address. The stop
whose ``partition_id`` equals the target takes the flit off the ring,
carries out the access and later puts a response flit (``response`` = 1,
the request's target, address and write bit, ``data`` the read data or 0
for a write or an error, ``error`` set on refusal) into the next empty
slot. Every other flit passes unchanged. A request
that comes back to the master unanswered gets an error response.

Every access to a partition spends 16 ring cycles passing the eight stops,
and the master answers targets 8 to 15 itself. A
partition's core registers are reached through a request and acknowledge
crossing into ``core_clk``, which adds some ring cycles more. While the
partition's core logic is in reset (see Resets) every access to it is
answered with an error and has no effect, and so is an access still in
progress when the logic enters reset. An access carried out before then
keeps its answer, and the reset clears what it wrote. The stop sees the
reset through the
partition's core reset synchronizer and then a two-flop synchronizer on
``ring_clk``, so an access that reaches it within three ring cycles after
``core_rst_n`` rises may still be refused. Later accesses are served.
The ring reset also clears the core side of the crossing, so the crossing
needs it at power-up.

Cluster registers (target 8)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 12 14 10 64

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``CLUSTER_ID``
     - read
     - 0x5350_0008
   * - 0x001
     - ``CLUSTER_STATUS``
     - read
     - bit 0 ``host_rx_link_up``, bit 1 ``host_tx_link_up``, bit 2 core
       reset asserted, each synchronized into ``ring_clk``

A write to a cluster register is refused with an error.

Partition registers
~~~~~~~~~~~~~~~~~~~

Registers marked *locked* accept a write only while the ring holds the
program lock, and answer a write without it with an error, leaving the
register unchanged. A write to a read-only register is refused with an
error. Reads never change state.

.. list-table::
   :header-rows: 1
   :widths: 12 14 12 62

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - read
     - bits 31:16 0x5350, bits 15:12 ``LANES``, bits 2:0 ``partition_id``
   * - 0x001
     - ``STATUS``
     - read
     - bit 0 kernel busy (armed or running), bit 1 lock held, bit 2 BIST
       running, bit 3 input batch held, bit 4 result held for egress
       (from the run's end until its last beat is sent), bit 5 ``in_overflow``, bit 6 ``out_overflow``, bit 7
       ``kernel_error``, bit 8 BIST failed, bit 9 BIST done
   * - 0x002
     - ``LOCK``
     - read, write
     - write 1 to take the program lock, 0 to release it (never
       refused); bit 0 reads the lock
   * - 0x003
     - ``KERNEL``
     - read, write
     - write: bits 5:0 first micro-op, bits 23:8 further runs R, bit 30
       share, bit 31 cancel (see Kernels); read: bits 15:0 the count of
       runs finished since the core reset (wraps at 65,536), bits 31:16
       the runs still to come after the current one
   * - 0x004
     - ``INGRESS``
     - read, write
     - bits 3:0 descriptor D0, bits 7:4 descriptor D1, bit 8 alternate
       (all reset 0); reads these bits and, in bits 27:16, the tuples
       held by the last batch that was not dropped
   * - 0x005
     - ``CLEAR``
     - read, write
     - write bit 0 = 1 to clear ``in_overflow``, ``out_overflow`` and
       ``kernel_error``, reads 0
   * - 0x006
     - ``RESULT``
     - read
     - bits 15:0 attributes written by the last run, bits 31:16 the
       tuples kept by its projecting pass, or by its last pass when none
       projects
   * - 0x007
     - ``CYCLES``
     - read
     - core cycles of the current or last run, from its first micro-op
       issue to its last write-back (saturates at 0xFFFF_FFFF)
   * - 0x008
     - ``BIST``
     - read, write
     - write bit 0 = 1 to start; reads bits 8:0 failing macros (bit i
       bank i, bit 8 micro-op RAM), bit 16 running, bit 17 done
   * - 0x010 to 0x017
     - ``CONST0`` to ``CONST7``
     - read, write locked
     - kernel constants, reset 0
   * - 0x020 to 0x027
     - ``GROUP0`` to ``GROUP3``
     - read
     - 64-bit group results, low word at 0x020 + 2g, high word at
       0x021 + 2g
   * - 0x030 to 0x03F
     - ``DESC0`` to ``DESC15``
     - read, write locked
     - stream descriptors, reset 0
   * - 0x100 to 0x17F
     - ``UOP``
     - read locked, write locked
     - micro-op i: bits 31:0 at 0x100 + 2i, bits 63:32 at 0x101 + 2i

A write of a micro-op's low word is held in the ring stop, and the write of
its high word writes the whole 64-bit entry, so the low word must be
written first. The held low word is the last one written to any entry, and
a ring reset clears it to 0. Reads of ``UOP`` are refused without the lock,
since the sequencer owns the read port while a kernel runs. Every ``UOP``
access is refused while BIST runs, with or without the lock.

The lock is granted only while no kernel is armed or running and BIST is
idle, and refused with an error otherwise. While the lock is held a
``KERNEL`` write that arms a kernel is refused.

Stream descriptor
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - bits
     - field
   * - 7:0
     - base row
   * - 19:8
     - N, tuples (0 to 2048)
   * - 23:20
     - A, attributes per tuple (1 to 8)
   * - 31:24
     - reserved, read as 0

A descriptor lies in the input area when its base row is below 128 and in
the output area otherwise. A write is refused, leaving the descriptor
unchanged, when A is 0 or above 8, when N exceeds 2048, or when
base + ceil(N x A / 16) runs past the end of its area (row 128 or row 256).
A 520-tuple four-attribute descriptor at row 0, or 300 tuples at row 64, is
therefore refused.

Micro-op
~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 14 18 68

   * - bits
     - field
     - meaning
   * - 63
     - ``END``
     - last micro-op of the kernel
   * - 62
     - ``RELEASE``
     - hand input rows back to ingress as this pass reads them
   * - 61
     - ``PROJECT``
     - write the projected attributes of kept tuples to the output
   * - 60
     - ``AGG``
     - accumulate kept tuples into a group register
   * - 59
     - ``COUNT``
     - with ``AGG``, add 1 for each kept tuple in place of the value
   * - 57:56
     - ``GROUP``
     - group register 0 to 3
   * - 51:48
     - ``DST``
     - output descriptor, used with ``PROJECT``
   * - 47:45
     - ``FATTR``
     - attribute tested by the filter
   * - 44:42
     - ``FOP``
     - 0 keep all, 1 equal, 2 not equal, 3 below, 4 at or above, 5 at or
       below, 6 above, 7 keep none
   * - 41:39
     - ``FCONST``
     - constant register compared with
   * - 38:36
     - ``AATTR``
     - attribute accumulated
   * - 35:33
     - ``MCONST``
     - constant register ANDed with the value
   * - 32:30
     - ``ACONST``
     - constant register added to the masked value
   * - 29:22
     - ``PMASK``
     - attributes kept in the output, bit a for attribute a
   * - others
     -
     - ignored

Comparisons are unsigned: a tuple is kept when
attribute ``FATTR`` ``FOP`` ``CONST[FCONST]`` holds. The accumulated value
is ((attribute ``AATTR`` AND ``CONST[MCONST]``) + ``CONST[ACONST]``) modulo
2^32, zero-extended and added modulo 2^64 into group ``GROUP``. The output
holds, for each kept tuple in host order, its attributes whose ``PMASK``
bit is set, in ascending order. ``PMASK`` bits at or above A are ignored.

Kernels
-------

A ``KERNEL`` write with bit 31 clear arms a kernel at the micro-op address
in bits 5:0 for R + 1 runs, where R is bits 23:8, and is refused while a
kernel is armed or running, while BIST runs or while the lock is held.
With bit 30 (share) set, the kernel's windowed passes give way to waiting
ingress writes and egress reads (see Ownership). Bits 29:24 and 7:6 are
ignored. With R = 0 the kernel runs once.

A run starts when the input area holds a whole batch, and ``GROUP0`` to
``GROUP3`` and ``CYCLES`` are cleared then. The run steps through the
micro-ops in address order, wrapping from 63 to 0, up to the first one
with ``END``. Each micro-op is one pass over every tuple of the held batch.
A kernel without an ``END`` micro-op repeats its micro-ops until one of
them is refused (see below) or the core is reset. When the last pass has
drained, the lanes' group registers are added into ``GROUP0`` to
``GROUP3``. The run then ends: ``RESULT`` is written, the finished count
rises by one, the input area is released, and the output (if any) passes
to egress. A run that projects ends only after egress has sent any
earlier result. If runs remain, the kernel is armed again at the same
micro-op for the next batch, and the count of runs to come falls by one.
The kernel stays busy (armed or running) until its last run has ended, so
the lock, BIST and another arming ``KERNEL`` write are refused until then.

The first run clears the lanes' group registers, and later runs keep
them. Because ``GROUP0`` to ``GROUP3`` are cleared at every run's start and
its reduction adds the lanes' registers of each group into them, after
run i they hold the sums over runs 0 to i (after runs that sum 10 and 5,
``GROUP`` reads 15). ``CYCLES`` counts from the run's first read and stops
at its last write-back, before the reduction. Every run counts its kept
tuples and written attributes from zero, so ``RESULT`` describes the
latest run that has ended. A ring read during a run can see ``GROUP`` at
0 or partly summed and ``CYCLES`` still counting. The two words of a group
are read by two accesses, so they belong together only when no reduction
falls between them, which is certain while no kernel is busy.

A ``KERNEL`` write with bit 31 set is a cancel. It is never refused and
ignores the other bits. A kernel that is armed and holds no whole batch
yet (a batch is whole once its last beat is written) is dropped at once: it becomes idle without a run, and the finished count
stays as it was. A kernel that is running, or armed with a held batch,
ends after its current run. Either way the count of runs to come reads 0
from the cancel on. A cancel without a kernel does nothing.

A micro-op is refused, the run stops there and ``kernel_error`` is set,
when ``FATTR`` is not below A while ``FOP`` is 1 to 6, when ``AATTR`` is
not below A while ``AGG`` is set, when ``PROJECT`` names an
output descriptor that lies in the input area, or when a second micro-op
of the kernel projects. A stopped run ends as above, with what the
earlier micro-ops produced, and no further run follows (the count of runs
to come reads 0).

Output words are written in order from the output descriptor's base row.
The output holds at most N x A attributes of that descriptor; further ones
are dropped and set ``out_overflow``. A last partial word is written when
its pass ends, with zero in its unused half.

Ownership and order where requests meet
---------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - resource
     - outcome
   * - one bank in one cycle
     - Kernel read first, then output write-back, then ingress write, then
       egress read. While an ingress write or egress read waits, a
       whole-row pass does not read, and a windowed pass of a kernel armed
       with the share bit reads only in cycles after one in which it did
       not read. BIST runs alone. Ingress
       writes four banks of one row half at once, and egress reads four at
       once, so each waits until all four are free.
   * - input area rows
     - The partition has at most two batches: the held batch, which the
       current or next run reads, and one waiting batch behind it. From
       the first beat of the held batch until its run ends, ingress may
       write a row of the waiting batch when the row lies outside the rows
       that the held batch wrote (base row to base + ceil(W / 2) - 1 for
       W written beats, which is ceil(N x A / 16) rows for a full batch),
       or once the run has released it. A pass with ``RELEASE`` releases
       each row once it has read all of it, and the count of released rows
       starts again from zero at every run. ``RELEASE`` belongs on the last
       pass that reads the batch, since a later pass can read rows that
       the waiting batch has already written. When the run ends, the
       waiting batch becomes the held batch. The first beat of a third
       batch waits in the skid entry behind the port registers until then,
       and no later beat moves, so the rows of a waiting batch are never
       written by another batch, whatever ``INGRESS`` names. Two batches
       can therefore alternate between two descriptors while runs go on.
   * - output area rows
     - Egress sends one result at a time and latches its base and count C
       when it starts. From the end of a run that projects until egress has
       sent that result, the write-back of any later run may write a row
       only after egress has read all of it, and a later run that projects
       ends only after egress has sent the earlier result. At most one
       result therefore waits for egress. A later run that does not
       project ends without waiting and rewrites ``RESULT`` (bits 15:0
       then read 0), which leaves the result on egress unchanged.
   * - micro-op RAM
     - Written by the ring only under the lock and while BIST is idle, and
       by BIST while it runs. Read by the sequencer while a kernel runs, by
       BIST while it runs, and by the ring under the lock while BIST is
       idle. The lock and BIST rules keep these apart, so no two of them
       meet.
   * - descriptors and constants
     - Written only under the lock, so never while a kernel is armed or
       running. A kernel uses the values present at its start. A run
       takes A and N of its batch from the descriptor latched for that
       batch. Ingress latches its descriptor when it takes the first beat
       of a batch, and
       a batch whose first beat is taken in the cycle in which a ``DESC``
       write is carried out, or in the cycle after, uses the old value.
   * - ingress descriptor
     - Written at any time, without the lock. Latched when the first beat
       of each batch is taken, so a later ``INGRESS`` write takes effect at
       the next batch. The write takes effect over three core cycles. A
       batch whose first beat is taken in them uses the old D0, the old D1
       or the new D0, and the new order starts at D0 with the
       first batch whose first beat is taken in the last of them or later.
       The write's response comes much later, so the first batch sent
       after it uses the new D0.
   * - sticky flags and ``CLEAR``
     - An ``in_overflow``, ``out_overflow`` or ``kernel_error`` event in
       the cycle in which a ``CLEAR`` write is carried out is cleared with
       the flags. A beat that the striping unit drops after a ``CLEAR``
       sets ``in_overflow`` again, even if the port took it before the
       ``CLEAR``.
   * - ``KERNEL`` cancel and a run's end
     - A cancel in the cycle in which a run ends, or in which an armed
       kernel takes its batch, lets that run finish and stops the kernel
       after it. The finished count is the same whichever comes first.
   * - west and east ingress buses
     - Independent while the receive buffer has room. Once its oldest
       entry waits for a stopped bus, the other bus waits too. On one bus, beats for different partitions keep the
       order in which the distributor took them, and a partition that is
       not ready stops the bus behind it.
   * - west and east egress buses
     - Each partition's beats keep their order. A spine stop gives each
       slot of its egress queue to one asking source. It keeps a pointer to
       one of the positions upstream (0), south partition (1), upstream
       (2) and north partition (3), grants the first asking position after
       the pointer and moves the pointer there. The pointer is at 3 after
       reset, so position 0 is checked first. The inner stops serve
       partitions 1 and 5 (west) and 2 and 6 (east), with the outer stop
       upstream. The outer stops serve 0 and 4 (west) and 3 and 7 (east),
       and nothing asks at their upstream positions. When all four
       partitions of a side ask, each gets a quarter of the side's slots.
   * - collector
     - Half 0 of each sent beat takes the oldest west beat and half 1 the
       oldest east beat, in the same cycle.
   * - ring accesses
     - One at a time in the cluster. An access meets a kernel or BIST only
       through the lock and BIST rules above, and meets a run's results as
       described under Kernels.

Resets
------

Each reset acts on its own domain and leaves the other running. A reset
must last at least eight cycles of its own clock with that clock running.

.. list-table::
   :header-rows: 1
   :widths: 24 76

   * - reset
     - effect
   * - ``core_rst_n`` alone
     - Clears the core control state of the cluster and the partitions:
       kernels, descriptors, constants, the lock, the ingress and output
       areas, link-up, credits and the buses. Data registers keep their
       values: bank contents, staged and queued data words, and the lanes'
       group registers, which a kernel start clears. ``RESULT``,
       ``CYCLES``, ``GROUP0`` to ``GROUP3``, the finished count, the tuple
       count in ``INGRESS`` and the sticky flags read 0. Beats in flight
       are lost. Ring accesses to a partition get an error, and have no
       effect, while its core logic is in reset, and so does an access
       still in progress when the logic enters reset. The cluster
       registers still answer, with
       ``CLUSTER_STATUS`` bit 2 set. BIST stops and its flags read 0. The
       host sees link-up fall and restarts from the link-up handshake. The
       micro-op RAM and the micro-op low word held in the ring stop keep
       their contents.
   * - ``ring_rst_n`` alone
     - Clears the ring master and the ring stops, including the held
       micro-op low word, and the core side of each register crossing. An
       access in flight is lost without a response, and a write in flight
       may or may not have been carried out. The first access after the
       reset is served normally. A running BIST waits
       for the reset to end before its next micro-op RAM write and then
       completes. Kernels, links, the lock and the core registers are
       untouched.
   * - both
     - Everything above.

No port takes a transfer while the logic behind it is in reset:
``in_ready``, ``host_rx_link_up`` and ``ring_in_ready`` stay low, and
``out_valid``, ``host_tx_valid`` and ``ring_out_valid`` stay low. A
partition's ``in_ready`` and ``out_valid`` are low from the first cycle in
which its core logic is in reset, which follows the third ``core_clk``
edge after ``core_rst_n`` falls, because the logic takes the synchronized
reset one cycle after the port handshake registers see it. A beat taken in
the cycle before is lost with the others in flight.

BIST
----

A ``BIST`` write with bit 0 set is refused unless the ring holds the lock
and the partition is quiet: no batch arriving or held, no result held for
egress, no kernel and no BIST already running. While BIST runs
``in_ready`` stays low and every ``UOP`` access is refused. Releasing the
lock does not stop it. It runs March
C- on the eight banks together (all-zero and all-one data) and MATS+ on the
micro-op RAM, whose writes cross to ``ring_clk`` one at a time. It sets a
bit of the fail mask for each macro that read a wrong value, and the done
bit when it ends. Afterwards every bank and every micro-op entry holds zero,
so the micro-op RAM must be written again.
