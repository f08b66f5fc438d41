Marcasite-SPU specification
===========================

Marcasite-SPU is one streaming query cluster of a database offload
accelerator. Four clusters make up the accelerator's query engine. A
cluster contains eight identical query partitions (``spu_partition``,
instances ``u_partition_0`` to ``u_partition_7``) around a spine of shared
logic in the top level ``marcasite_spu``. The host streams tuple batches
into the partitions over a 512-bit credit-based link, each partition runs
filter, project and aggregate kernels over its batch, and the results
stream back over a second 512-bit link. Kernels, descriptors and status are
reached over a register ring.

The block is built in the ASAP7 kit. The core clock runs at 1.06 GHz
(943 ps) and the register ring at 250 MHz. What is seen at the ports and
registers is given in the interface document, "Marcasite-SPU interface".
This document gives the architecture, the timing and physical plan, and
the budgets derived from them.

The RTL was frozen at commit 6546056. Every later change to the RTL
names, in its commit message, the report, review finding or failing test
that calls for it, and this document follows the RTL with those changes.

Partition
---------

Data flow
~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - function
   * - ingress buffer and striping
     - ``spu_stripe``
     - registers the ingress port with one skid entry, takes 256-bit
       ingress beats into a two-entry write buffer, writes each as four
       words into one half-row of banks, stops at the descriptor's length,
       drains to ``in_last`` and flags the overflow
   * - stream memory
     - ``spu_bank`` (8)
     - wrapper of ``fakeram_256x64``, rows 0 to 127 input area and 128 to
       255 output area
   * - field crossbar
     - ``spu_field_crossbar``
     - one registered 16-to-1 select of a 32-bit bank half for each lane
   * - lanes
     - ``spu_lane`` (``LANES``)
     - compare, mask and add, tuple assembly, 64-bit accumulate into four
       group registers
   * - compaction and egress
     - ``spu_compact``, ``spu_egress``
     - pack the projected attributes of kept tuples into output words,
       stage them until their bank is free, read results out as 256-bit
       beats into the registered egress port
   * - kernel sequencer
     - ``spu_sequencer``
     - micro-op fetch, sixteen descriptors, eight constants, read issue,
       area ownership, program lock, core registers, group reduction
   * - bank schedule
     - ``spu_bank_schedule``
     - grants each bank in each cycle to the kernel read, the output
       write-back, an ingress write or an egress read, in that order, or
       to BIST alone
   * - BIST
     - ``spu_bist``
     - March C- on the banks and MATS+ on the micro-op RAM
   * - micro-op RAM
     - ``spu_uop_ram``
     - wrapper of ``fakeregfile_64x64``, written on ``ring_clk``, read on
       ``core_clk``
   * - ring stop
     - ``spu_ring_stop``
     - ``ring_clk`` stop on the cluster ring with registered ring ports,
       request and acknowledge crossing into ``core_clk``
   * - synchronizer, clock gate
     - ``spu_sync``, ``spu_clock_gate``
     - two-flop synchronizer, wrapper of the kit's integrated clock gate

The stream memory follows the stream register file of "Microblaze-based
coprocessor for data stream management systems" (section 2.2.4, Stream
Register File): tuples are striped across banks so that one access of
every bank gives consecutive attributes of the stream, and the host order
is kept in the memory address. Here a 64-bit word holds two 32-bit
attributes, word w of a batch lies in bank w mod 8 at row base + w / 8,
and one bank row holds sixteen attributes. Each bank holds 256 rows of
64 bits, so the eight banks hold 8 KB of input and 8 KB of output.

Lane count
~~~~~~~~~~

``LANES`` is a parameter of ``spu_partition`` in the range 6 to 8. It is
set to 6, the value whose expected placed cell count lies nearest the
planned 26,000. At eight lanes the partition synthesized to about 53,000
cells and at six to about 44,600 (45,900 once its control paths were
registered for timing, and 48,940 with the registered boundary), against
21,000 planned, so even six lanes lie far above the plan. The 8,107
flip-flops alone, each mapped to a flip-flop and an inverter in this kit,
account for about 16,000 cells. The synthesis records in ``runs/`` give
the counts. A 512-tuple, four-attribute batch then takes 2048 / 6 = 342
reads.

Read schedule
~~~~~~~~~~~~~

A pass reads the held batch in host order. In the rotating window, read r
covers attributes ``LANES`` x r to ``LANES`` x r + ``LANES`` - 1, that is
``LANES`` / 2 words in consecutive banks, each bank at its own row, and lane
i takes attribute ``LANES`` x r + i. At eight lanes the window alternates
between banks 0 to 3 and 4 to 7. At six lanes it covers three banks and
moves on by three. An odd lane count keeps the unused half of the last
word in a carry register. A pass therefore takes ceil(N x A / ``LANES``)
reads for any tuple width.

A pass that does not project, and whose tuples use few attributes, reads
whole rows: all eight banks in one cycle, and the crossbar steers only the
used attributes to the lanes. A pass reads whole rows when all of these
hold:

- it does not project (``PROJECT`` is 0), so it needs no write slot;
- A divides 16 (A is 1, 2, 4 or 8), so every row starts a tuple;
- U x 16 / A is at most ``LANES``, where U is the number of distinct
  attributes among ``FATTR`` (unless ``FOP`` is 0 or 7) and ``AATTR``
  (when ``AGG`` is set), at least 1.

A whole-row pass takes ceil(N x A / 16) reads. A pass that projects, or
fails the rule, uses the rotating window. The rule keeps every used
attribute of a row within the lanes at any alignment.

Pipeline
~~~~~~~~

From the read edge to the write edge a result takes six cycles:

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - cycle
     - stage
   * - 0
     - the sequencer issues the read; bank address and enable are
       registered at the bank pins, with the lane roles (attribute index,
       tuple number, filter, aggregate and project flags)
   * - 1
     - bank read, 16-way crossbar select, lane operand register
   * - 2
     - compare, mask and add
   * - 3
     - tuple assembly: a tuple's keep flag is gathered from the lane that
       holds its filter attribute, which may lie in the next read
   * - 4
     - 64-bit accumulate
   * - 5
     - compaction into output words
   * - 6
     - write-back data at the bank pins, written at the edge that ends
       the cycle

A tuple of A attributes starts at a multiple of A, so it begins at most
``LANES`` - gcd(A, ``LANES``) places into a read and spans at most two
reads for every A up to 8 and ``LANES`` from 6 to 8. The assembly stage
therefore holds one read's lane results one read longer.

Kernel reads have the first claim on a bank, except when an ingress write
or egress read is waiting. A whole-row pass then skips its read, and a
windowed pass of a kernel armed to share the banks reads only in cycles
after one in which it did not read (see Bank sharing). Output words wait
in the compaction stage for a cycle in which their bank is not read, which
at eight lanes in the rotating window is the next cycle. The sequencer
stops issuing reads when the compaction stage could not take the words of
the next read. Ingress writes and egress reads take the slots left, in
that order, and an ingress write and an egress read on different
half-rows go in the same cycle.

A pass reads only the input area and writes only the output area, and a
kernel has at most one projecting pass, so no pass reads what another
writes. Passes therefore issue back to back: the sequencer fetches and
checks the next micro-op while the current pass reads, which takes six
cycles from the start of the pass. A later pass issues its first read at
most max(1, 7 - r) cycles after the last read of a pass of r reads. The
pass after the projecting pass can start up to two cycles later still,
while the projecting pass's last words wait for banks that it reads.
Waits for ingress writes, egress reads and output rows that egress still
owns come on top.

A 512-tuple, four-attribute batch passes a project-and-aggregate kernel at
six lanes in 342 reads plus about six cycles of fill, which ``CYCLES``
reports (348 cycles in the testbench run ``+test=workload``). With nothing
overlapping, one batch takes about 256 cycles of ingress at the link's
share, 342 plus fill of kernel, and 256 of egress. The sustained rate is
therefore set by the host links, which serve eight partitions.

Group results
~~~~~~~~~~~~~

Each lane accumulates into its own four 64-bit group registers, so the
accumulate loop is one lane's 64-bit add. The first run of a kernel clears
them. ``GROUP0`` to ``GROUP3`` are cleared when each run starts, and when
its last pass has drained the sequencer adds the lanes' registers of each
group into them, one lane a cycle (4 x ``LANES`` cycles).

Register crossing
~~~~~~~~~~~~~~~~~

The ring stop holds a request (address, write flag, data) stable and
raises a request line, which reaches ``core_clk`` through ``spu_sync``. The
core carries out the access, holds the read data and error stable and
raises an acknowledge line, which reaches ``ring_clk`` through
``spu_sync``. The stop then takes the result and drops its request, and the
core drops its acknowledge (four-phase). The core side of the crossing is
cleared only by the ring reset, which reaches ``core_clk`` through a
second ``spu_sync``. It serves a request only after it has seen the line
low since that reset, and the stop comes out of its reset waiting for the
acknowledge to be low.

The core reset decides, on the core side, whether an access is carried
out. While the core logic is in reset the crossing answers every request
with an error and carries nothing out, and an access still in progress
when the reset arrives is answered with an error in the same cycle. An
answer already given is held until the request falls. The core reset
also reaches the stop through ``spu_sync``, so that the stop answers an
access that arrives during the reset at once, without raising its
request. A request already raised always waits for the core's answer, so
the stop and the core agree on every access whatever the length and phase
of the reset.

A micro-op RAM write is approved by the core through the same crossing
(lock held), and then written by the stop on ``ring_clk``. BIST writes to
the micro-op RAM cross the other way, one write at a time, through a
second four-phase pair.

Registered boundary
~~~~~~~~~~~~~~~~~~~

Every input of the partition reaches a flip-flop before any logic, and
every output is driven from a flip-flop, so no timing path crosses the
partition's edge and the spine in one cycle. The exceptions are the static
``partition_id``, the raw resets, which go straight into the partition's
own synchronizers, and the test controls. ``test_mode`` reaches the test
enable of every clock gate and ``scan_en`` the scan enable of every scan
flip-flop through buffers only, and ``scan_in[j]`` feeds the scan input of
the first flip-flop of chain j. All three are constant in each mode. The
interface document lists the first or last register of every port.

The first register of a port costs a cycle, so each handshake is built
around it:

- Ingress stays a plain valid/ready port. ``in_ready`` comes from a
  register that promises room for a beat in the same cycle. The port
  registers take every beat, and one skid entry behind them holds a beat
  that the striping unit cannot take at once. The ready rule (interface
  document, Ingress handshake) gives full rate with that single entry.
  Because ``in_ready`` cannot fall before the beat after a batch's last
  beat, the first beat of a third batch can arrive while two batches are
  present. It then waits in the skid entry until the held batch's run
  ends.
- Egress uses a permission that leads the beat by two cycles. The spine
  stop raises ``out_ready`` in cycle t, the partition registers it, loads
  its output register in t + 1 and shows the beat in t + 2, and the stop
  takes every beat that arrives in a permitted cycle. ``out_ready``
  reaches only one flip-flop, and the egress read issue starts from that
  flip-flop rather than from the spine stop's grant.
- The ring ports pass through one ``ring_clk`` register on the way in,
  and the ring stop drives them from registers on the way out.

The first registers of ``in_valid``, ``in_last``, ``in_data``,
``out_ready`` and the ring inputs carry no reset, because the kit's
flip-flops reset through a gate in front of D. Whether their content
counts is decided behind them, by registers that do reset: a beat counts
only where ``in_ready`` was high, a permission loads only a beat that is
held, and a ring flit is taken only by a stop out of reset.

The partition's core logic takes its reset one cycle after the output of
its reset synchronizer, through a third flip-flop. ``in_ready`` and
``out_valid`` look at the synchronizer's output directly, so both are low
from the first cycle in which the logic is in reset and rise only after it
has left it. The ring stop sees the core reset from the same synchronizer
output.

The boundary registers add one core cycle on ingress (two when a beat
waits in the skid entry), two core cycles on egress, where the first beat
of a result moves three cycles after ``out_valid`` first rises and the
following beats stream at one a cycle, and one ring cycle a stop on the
ring, eight ring cycles (32 ns) on every access. All three lie outside the
kernel pipeline, so they leave the six-cycle bound from read edge to write
edge and the ``CYCLES`` and ``batch_cycles`` figures, which count from the
first micro-op issue to the last write-back, as they are.

The partition's egress keeps its two queue entries as the skid of that
port. A half-row read lands two cycles after it issues, and a read issues
only while the queue and the reads in flight hold at most one beat beyond
the one that the current permission takes. With a permission in every
cycle, one read issues a cycle, and when the permissions stop, the two
reads in flight land in the two entries.

Batch set-up
~~~~~~~~~~~~

A ring access to a partition register takes about 26 ring cycles
(104 ns), and the ring serves one access at a time. With one ``INGRESS``
and one ``KERNEL`` write for every batch, eight partitions would need 16
accesses, about 1.7 us, for every round of eight 128-beat batches, which
the links carry in 512 cycles (0.48 us), so the ring would hold the links
below 30%. Batch set-up is therefore queued ahead of the batches:

- A ``KERNEL`` write carries a run count R, and the kernel runs on R + 1
  consecutive batches without another write.
- An ``INGRESS`` write carries two descriptors and an alternate bit, so
  that batches fall alternately into two areas of the input rows.

One ``INGRESS`` write and one ``KERNEL`` write then serve a whole stream of
batches, and the ring carries no access while it runs. A cancel bit in
``KERNEL`` ends such a standing kernel after its current run, and a share
bit lets its windowed passes give way to ingress and egress (see Bank
sharing). The lanes' group registers are cleared at the first run only,
so a standing aggregate kernel sums over all its batches. ``GROUP0`` to
``GROUP3`` are cleared at each run's start and its reduction adds the
lanes' registers into them, so they give the sum over every run so far.
``RESULT`` and ``CYCLES`` are written for each run, the finished count
rises by one a run, and the output of every projecting run passes to
egress under the usual ownership rules.

A standing kernel goes from the end of one run straight back to armed,
and the waiting batch becomes the held batch in that cycle. The sequencer
clears its count of released rows when the kernel is armed, as it does
when the kernel is idle, so a batch behind the new held batch waits for
the next run's releasing pass. The register fields are given in the
interface document. With R = 0 and the alternate bit clear, a kernel runs
once and every batch uses D0.

Top
---

.. list-table::
   :header-rows: 1
   :widths: 22 22 56

   * - unit
     - module
     - function
   * - host receive link
     - ``spu_host_rx``
     - registered port, eight-beat receive buffer (seven entries and a
       head register), credit return, link-up
   * - batch distributor
     - ``spu_distributor``
     - sends each half of a host beat to the west or east ingress bus by
       its tag, a two-entry queue (``spu_skid_buffer``) for each side
   * - spine stops
     - ``spu_spine_stop`` (4)
     - for each facing pair of partitions, a register slice
       (``spu_skid_buffer``) on its side's ingress bus and a four-entry
       queue on its egress bus, whose slots it grants to the partitions
       and the upstream stop
   * - result collector
     - ``spu_collector``
     - fills half 0 from the west egress bus and half 1 from the east
   * - host transmit link
     - ``spu_host_tx``
     - registered credit input, transmit credits, link-up, output
       register
   * - ring master
     - ``spu_ring_master``
     - takes chip ring requests one at a time, runs the cluster ring,
       answers the cluster registers

Partitions 0, 1, 4 and 5 hang on the west buses and 2, 3, 6 and 7 on the
east. The stop next to the centre serves partitions 1 and 5 (west) or 2
and 6 (east), and the outer stop 0 and 4 or 3 and 7. An ingress bus
passes through its inner stop to its outer stop. The egress bus runs the
other way, from the outer stop through the inner one to the collector.
The ingress slice of each stop is a skid buffer with registered ready, so
no combinational path crosses the spine.

Egress slots
~~~~~~~~~~~~

Each spine stop owns the slots of its egress queue. Every cycle it gives
the slot two cycles ahead to at most one of its three sources, the upstream
stop and its two partitions, and raises that partition's ``out_ready``, or
for the upstream stop its ready two cycles later. A source asks for slots
with its valid: a partition raises ``out_valid`` while it holds a beat
already read from its banks, and the upstream queue while it is not empty.
A partition that sends the last beat of a result in its slot does not ask
in that cycle. A beat that arrives in an owned slot is always taken, so a
slot is given only while the queue has room for it and for every slot
already given:

q + g1 + g2 + 1 must not exceed 4, where q is the queue's occupancy after
this cycle and g1 and g2 count the slots given one and two cycles earlier,
whose beats have not yet arrived. The queue holds four beats. In full flow
one beat sits in the queue's head while two more are on their way, so four
entries keep one slot a cycle, and three would halve the rate. The stop
keeps a pointer to one of four positions, which stand for the upstream stop
(0), the south partition (1), the upstream stop (2) and the north partition
(3). It grants the slot to the source of the first asking position after
the pointer, and sets the pointer to that position. The pointer starts at
3, so the upstream stop is checked first after reset. The outer stops have
no upstream stop, so their two partitions share the slots. At the inner
stop the upstream bus, which carries two partitions, then gets half the
slots, and each of the four partitions of a side a quarter when all ask.
When an inner partition stops asking, the other three get a third each, and
when an outer one stops, the other outer partition gets half and the inner
ones a quarter each. A granted source that has no beat when its slot comes
leaves it empty. This happens in the three slots granted while the last
beat of a result is on its way, and in two more at the inner stop for a
result of an outer partition. The inner stop's queue feeds the collector
with a plain valid/ready handshake.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1
   :widths: 14 14 14 14 44

   * - clock
     - port
     - ``func``
     - ``shift``
     - registers
   * - core
     - ``core_clk``
     - 943 ps
     - 10 ns
     - kernels, spine, host links
   * - ring
     - ``ring_clk``
     - 4 ns
     - 10 ns
     - ring master, ring stops, micro-op RAM write port

The clocks are asynchronous. Setup uncertainty is 28 ps and hold
uncertainty 8 ps on both, in both modes. ``func`` has ``test_mode`` and
``scan_en`` at 0; ``shift`` has both at 1 and both clocks at 100 MHz.

``core_rst_n`` and ``ring_rst_n`` are asynchronous and active low. Each
level synchronizes its own copy in each domain by two flip-flops
(``spu_sync``), and every register resets through its D input, since the
kit's scan flip-flops have no asynchronous reset. Every clock gate is open
while its domain's synchronized reset is asserted or ``test_mode`` is high,
so gated registers see the reset.

The synchronized core reset is registered once more before it reaches the
logic. In the partition a third flip-flop feeds the core logic (see
Registered boundary). In the top each core unit (receive link,
distributor, each spine stop, transmit link) takes its own registered copy,
so the reset does not cross the spine in one cycle. Link-up rises 16
cycles after these copies are released, well after every partition has
left its reset. The ring master holds ``ring_in_ready`` low for four ring
cycles after its reset ends, because each ring stop synchronizes the ring
reset on its own and can leave it a cycle later.

Test
----

Every flip-flop is on a scan chain except the first stage of a
synchronizer. Chains hold one clock each and are at most 1,500 flip-flops
long. The partition has seven chains (0 to 5 on ``core_clk``, 6 on
``ring_clk``) and the top ten of its own (0 to 8 on ``core_clk``, 9 on
``ring_clk``). Each partition chain has its own pin pair at the cluster,
where chain j of ``u_partition_p`` takes bit 10 + 7p + j of ``scan_in`` and
``scan_out``, which are 66 bits wide. Scan is inserted after synthesis by
an odb script, which swaps flip-flops to ``SDFHx*`` cells and stitches
them by clock branch and location. The RTL declares ``scan_in`` and
``scan_out`` and ties the outputs low. Clock gates
are ``ICGx*`` cells behind ``spu_clock_gate`` with the test enable on
``test_mode``.

Floorplan
---------

Cluster
~~~~~~~

Two rows of four partitions face a central east-west spine that holds the
top logic. The south row (``u_partition_0`` to ``u_partition_3``) is
placed mirrored about the x axis (MX) and the north row
(``u_partition_4`` to ``u_partition_7``) unmirrored (R0), both numbered
from west to east, so every partition's spine edge faces the spine.

.. list-table::
   :header-rows: 1
   :widths: 20 30 50

   * - item
     - size
     - placement
   * - partition
     - 115.344 x 198.720 um
     - two rows of four, spine edge facing the spine
   * - channel
     - 9.072 um
     - between neighbours in a row, no standard cells
   * - spine
     - 40 um high, full width
     - top logic, spine stops next to the partitions they serve
   * - west strip
     - 15 um wide
     - clock entry buffers, ring, reset and test pins
   * - cluster
     - 503.712 x 438.480 um
     - fixed at RTL freeze

The plan drew a 103 x 175 um partition and a 457 x 390 um cluster. The
partition's outline follows from its synthesized area at 54% utilization
(see Partition below), so the six-lane partition came out at 115.344 x
198.720 um, and the cluster at about 15 + 4 x 115 + 3 x 9 = 503 um wide
and 2 x 199 + 41 = 438 um high. Each spine cut carries one 256-bit ingress
and one 256-bit egress bus of its side (about 520 nets), which is 38% of the
M4 and M6 tracks of a 40 um spine.

The host link pins sit on the south edge on M7 over the two middle south
partitions, and run straight north on M7 across them to the link registers
in the spine. Each wire keeps its pin's own track, and the pins stand at
least two tracks apart, so that no two host wires run side by side: the
top obstructs every other free M7 track over those two partitions. A
host wire between two neighbours carries about twice the capacitance of
one with none, and over its 2.5 kOhm of wire that breaks the 320 ps slew
limit at SS. Partitions route on M1 to M6 and leave M7 free for these
wires and the grid. The top routes on M1 to M7. M8 and M9 carry power
only. The clocks, the ring, the resets and the test pins enter at the
southwest corner and along the west edge.

Each partition chain has its own scan pin pair on the west edge, so the
far partitions' scan wires cross about 450 um of the spine. Their nets, from
each partition scan pin through its repeaters to the port, are routed on M6
and M7 with the clock trunk, before the other nets. On M2, which has about
four times M6's resistance, a repeater stage of 85 um took 80 to 89 ps at SS
and the far scan outputs missed the test ports' budget of 40% of the period.

Partition
~~~~~~~~~

The partition is drawn with its spine edge south (R0). The banks stand in
two columns of four along the west and east edges, each bank 16.72 x 42 um,
so the four-high stack needs 168 um of the height. The west column is placed
MY and the east column R0, so both pin edges face the centre column, which
is about 63 um wide and carries 3 um halos on the pin sides for the hold
buffers and the write registers. The crossbar and lanes sit in the middle
of the centre column, halfway up, which halves the longest bank wire. Port
registers, striping, egress, ring stop, sequencer and micro-op RAM sit at
the spine end. Every pin lies on the spine edge.

The outline follows from the synthesis at 54% utilization, counting
standard cells and macros over the core, at an aspect of about 1.7. At six
lanes the core is 112.752 x 194.400 um (53.8%), which leaves a centre
column of about 73 um between the halos. It is fixed at RTL freeze, and the
floorplan scripts give it, and the cluster outline, as fixed figures.

Power grid and static drop
--------------------------

VDD and VSS bumps form a staggered 50 um array over the whole cluster: VDD
at (25 + 50i, 25 + 100j) um and VSS at (50 + 50i, 75 + 100j) um from the
southwest corner, so each rail has a bump every 5,000 um2. The bump pad
size is not given. A 16 um square pad landing on M9 is assumed, and is
modelled as feed points on the M9 wires under it.

M9 runs vertical straps under each bump column, M8 horizontal straps, and
M7 vertical straps between the top's signal tracks down to the partitions'
M6 pins and the spine grid. The partition grid has M1 and M2 rails, M5 and
M6 straps, and a macro grid from the banks' M4 rails to M5, with block pins
on M6. Its straps are denser where the banks meet the lanes.

The target is 3% static drop per rail at 1.25 times the virus power.
Drop scales with current, so this is 2.4% at the virus power itself. It is
shared as 0.4% to the partition (its pins to its cells) and 2.0% to the
top (bumps to the partition pins and the spine cells). The top takes the
larger share because the banks of neighbouring partitions face each other
across the channels, so six strips 43 um wide carry about 2.2 W/mm2 from
the macros alone, and because M8 and M9 can be widened freely where M5
and M6 inside the partition are shared with the crossbar.

The virus power comes from the testbench run ``+test=virus`` (see Power
virus below), with 2.0 mW added for each bank and 0.5 mW for each micro-op
RAM. Both figures are estimates, since the macros carry no power data.
The partition layout
serves eight positions against the bump array (the 124.848 um partition pitch
is not a multiple of the 50 um bump period), so the drop is reported for
each instance: the top's worst drop over that instance's pins plus the
partition's own drop, scaled by 1.25, against 3%.

Power virus
-----------

The requirements' peak load has all eight partitions running aggregate
kernels on alternating-bit data, every bank read in every cycle and both
host links streaming. At six lanes these cannot all hold at once. The
testbench run ``+test=virus`` builds the nearest load that the design
reaches. Its figures, and the power for the drop analysis, are taken
over the virus window, from the end of every partition's second run to
the earliest end of a sixth run, two before the last of eight.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - item
     - setting in every partition
   * - input descriptors
     - D0 base row 0 and D1 base row 64, each 256 tuples of 4
       attributes (64 rows, 128 beats); ``INGRESS`` names both with the
       alternate bit set
   * - output descriptor
     - base row 128, 256 tuples of 4 attributes
   * - constants
     - ``CONST1`` = 0xFFFF_FFFF (the mask), ``CONST2`` = 0x5555_5555
       (the addend)
   * - data
     - every attribute of beat b of a batch is 0xAAAA_AAAA when
       floor(b / 2) + i is even and 0x5555_5555 otherwise, where i is the
       partition's place on its bus (0 for partitions 0 and 3, 1 for 1
       and 2, 2 for 4 and 7, 3 for 5 and 6)
   * - standing kernel
     - one ``KERNEL`` write with the share bit set and R one less than
       the batches sent; micro-op
       0 a whole-row aggregate pass (keep all, ``AGG`` on attribute 1 into
       group 1, ``MCONST`` 1, ``ACONST`` 2), micro-op 1 a projecting pass
       (keep all, ``PMASK`` 0xF, ``AGG`` on attribute 0 into group 0,
       ``MCONST`` 1, ``ACONST`` 2) with ``RELEASE`` and ``END``
   * - host traffic
     - batches sent back to back to all eight partitions, the two halves
       of each host beat to one west and one east partition in turn

With this pattern a bank holds opposite values in consecutive rows, so
every whole-row read changes every bank output, crossbar output and lane
operand. The accumulated value is the attribute plus 0x5555_5555, so the
adders and group registers switch on every read.

Link data
~~~~~~~~~

On the receive link the testbench sends the four partitions of a side in
turn, in the order of their places on the bus (0, 1, 2, 3 on the west
side and 1, 0, 3, 2 on the east), all at the same beat b of their
batches. Within such a round the places alternate in parity, so every
beat after the first changes every data bit. From the last beat of one round to the first of
the next, floor(b / 2) stays the same when b is even, and the data change
again, but it rises by one when b is odd, and they do not. Seven of every
eight beats on each receive half therefore change every data bit.

On the transmit link the order of the beats is set by the spine stops,
not by the data. A stop grants a slot only to a source that holds a beat,
and a partition's result starts when its run ends, so two partitions that
follow each other on a half are at unrelated beats of their results. A
beat of another partition then changes every data bit in half of the
cases and none in the other half. The next beat of the same partition
changes them after an odd beat only, which is again half of the cases.
About half of the beats on each transmit half therefore change every data
bit and the rest change none, which is the activity of random data. The
virus window holds about 2,000 beats on each half, so the share spreads by
a few points from run to run, more than for independent beats because a
partition often sends two beats in a row. The testbench asserts 40%, ten
points below the expected half.

No data pattern does better while the banks alternate from row to row.
Since a beat on a transmit half can be followed by any beat of any
partition on that side, every beat would change every bit only if each
partition sent one value throughout its result. The output of the
keep-all projecting pass is a copy of its batch, so each bank would then
hold that value in every row, and whole-row reads would leave the banks,
the crossbar and the lanes static. The virus keeps the row alternation,
which the banks, the crossbar and the lanes need, and accepts the activity
of random data on the transmit link.

Bank sharing
~~~~~~~~~~~~

A whole-row read takes all eight banks. An ingress write or an egress read
takes the four banks of one half-row. In the keep-all projecting pass at
six lanes, each cycle reads three banks and writes the three output words
of an earlier read, and the two banks left free are neighbours, never a
whole half-row. A waiting ingress write or egress read therefore goes first
in a whole-row pass, which skips its read in that cycle. A kernel armed
with the share bit of ``KERNEL`` also reads only every other cycle in a
windowed pass while one waits. The gaps reach the write-back six cycles
later, and from then on every other cycle leaves only the words staged
from the cycle before, which touch at most two neighbouring banks, so that
one half-row is free for ingress or egress. The share bit is clear by
default, because it stretches a windowed pass that meets ingress or
egress, which ``CYCLES`` and the batch-cycle figure would then count.

Per 128-beat batch a partition needs these bank accesses:

.. list-table::
   :header-rows: 1
   :widths: 46 18 36

   * - access
     - count
     - bank-cycles
   * - ingress writes of one batch
     - 128
     - 512
   * - egress reads of one result
     - 128
     - 512
   * - reads of one whole-row pass
     - 64
     - 512
   * - reads of the projecting pass
     - 171
     - 513
   * - output words written
     - 512
     - 512

The links carry one batch of every partition in 512 cycles, which is
4,096 bank-cycles. Filling them needs four whole-row passes besides the
fixed 2,049 accesses, and the cycles do not allow it: the four passes take
256 cycles of all eight banks, the projecting pass 171 cycles in which two
banks cannot be used, and the 256 half-row accesses at least 128 cycles
even when every ingress write meets an egress read in the other half,
which is 555 cycles. The reduction (24 cycles) adds to that. No
construction within these rules reaches a full bank duty with both links
streaming, so the virus keeps both links streaming and reads as much as
that allows.

One run then takes, cycle by cycle:

.. list-table::
   :header-rows: 1
   :widths: 50 16 34

   * - step
     - cycles
     - note
   * - start (arm, fetch, first issue)
     - 5
     -
   * - whole-row pass
     - 64 + 32
     - about a quarter of the 256 half-row accesses fall in it, each
       costing one read cycle
   * - projecting pass
     - up to 342
     - every other cycle while a half-row access waits, which is nearly
       always
   * - drain, reduction, finish
     - 32
     - the reduction reads four groups of six lanes
   * - run
     - about 475
     - within the 512 cycles of one batch on the links

The kernel keeps pace with the links, so the partitions, not the ring,
carry the period, and both links stream. A second whole-row pass would add
about 96 cycles and make the run about 571 cycles, which holds both links
near 512 / 571 = 90%. With one pass, 2,561 bank accesses fall in a period
of about 512 to 540 cycles, a bank access duty of about 60%.

The losses from full rate are slots that a spine stop grants to a
partition that has just run dry (at most three at the end of each result,
and two more at the inner stop for a result of an outer partition) and
partitions that drift out of step. The transmit side loses more. Under the
share bit an egress read still comes last among the bank's requests, so a
partition's egress read waits for a free half-row in about two cycles of
five while its projecting pass runs, and its stop then finds it without a
beat. Each transmit half therefore carries a beat in about 92% of the
cycles (3,921 halves in 2,117 cycles of the first run of this virus). The
west and east halves lose their cycles independently, so a sent beat
holds both halves in about 0.92 x 0.92 = 85% of the cycles, which the run
measured at 86.4%.

The testbench asserts over the virus window that at least 90% of the
cycles carry two halves on the receive link and at least 85% on the
transmit link, that the bank access duty is at least 55%, that every data
bit of a receive half changes between consecutive beats in at least 75%
of the beats and of a transmit half in at least 40%, and that ``GROUP0``
is not zero and grows with every run. The ring carries no access in the
window. The requirements' peak load, with every bank read in every cycle
and both links at full rate, is therefore not reached, and the shortfall
stays listed among the open items.

Clock tree
----------

The core clock enters at the southwest corner and must reach every flop
within 595 ps at SS with a skew of at most 100 ps. The tree is a designed
trunk: from the corner up the west strip to the spine, along the spine to
its centre, then a balanced H-tree along the spine to the eight partition
clock pins (the centre of each spine edge) and to the spine's own
registers.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - segment
     - budget at SS
     - basis
   * - corner to partition pin
     - 300 ps
     - about 610 um of trunk
   * - partition pin to farthest flop
     - 260 ps
     - 226 um through the clock gates
   * - margin
     - 35 ps
     -

Partition pins are matched within 25 ps and the skew inside a partition is
held to 50 ps. The trunk uses wide buffers on M7 and M6 with the clock wire
RC of those layers, and the partition runs a clock spine at double spacing
from its pin to its centre. The spine runs north, so it lies on M5, the
vertical layer of that pair, since M6 runs east-west in this kit. Clock
wires keep the default width, because the deck forbids M4 to M7 wires whose
width is an even multiple of the minimum (the W.3 rules), and the route
step refuses such a rule. The top's trunk is balanced to the latency that
the partition's clock tree reports. The SRAM clock pins hang on the
register tree.

Insertion and skew are figures of the whole cluster, timed flat with every
partition copy and the parasitics of each level. The arrival at a clock
pin is the latest rising edge from the ``core_clk`` port, with the late
derate, as a setup check sees it. Insertion is the latest arrival, and
skew is the latest less the earliest, over the clock pins of every
``core_clk`` flip-flop and SRAM in the cluster. Clock gates, clock buffers
and the partition clock pins are not counted. Insertion must be at most
595 ps at SS, and skew at most 100 ps at SS, TT and FF
(``make clock-insertion``).

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 56 20

   * - path (SS, 5% OCV)
     - estimate
     - total of 943 ps
   * - bank read to lane operand
     - clock-to-output 218 ps x 1.1 = 240, wire up to 150 um 80, 16-way
       select 140, setup and uncertainty 60
     - 520 ps
   * - 64-bit accumulate
     - clock-to-output 50, 64-bit parallel-prefix adder 300, group select
       40, scan mux 18, setup and uncertainty 60
     - 470 ps
   * - host link input
     - 425 outside, up to 175 um of M7 and a buffer 70, setup and
       uncertainty 60
     - 555 ps

The bank figures rest on the kit's typical-only SRAM view with a 10%
derate, so they are estimates. Placed timing at SS, with scan flip-flops,
clock gates, OCV and uncertainty, must lie within about 5% of the period
(47 ps) before the first full pass.

The partition's ports are timed against the spine stop registers that
launch its inputs and capture its outputs across up to about 60 um of
spine. Each direction is given 150 ps outside the partition: about 55 ps of
clock-to-output or setup, 25 ps for a repeater, 10 ps of wire and 50 ps of
clock skew between the levels. The ring ports take 1.6 ns of the 4 ns ring
period, as at the cluster, and the test and static ports 40% of their
clock. These budgets are kept in the partition's own sign-off
configuration.
