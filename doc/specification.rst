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

The RTL is frozen at commit 6546056, whose ``rtl/`` tree every later run
builds. A change to the RTL after it names, in its commit message, the
report, review finding or failing test that calls for it.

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
     - takes 256-bit ingress beats, writes each as four words into one
       half-row of banks, stops at the descriptor's length and drains to
       ``in_last``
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
       beats
   * - kernel sequencer
     - ``spu_sequencer``
     - micro-op fetch, sixteen descriptors, eight constants, bank
       schedule, area ownership, program lock, core registers, group
       reduction
   * - BIST
     - ``spu_bist``
     - March C- on the banks and MATS+ on the micro-op RAM
   * - micro-op RAM
     - ``spu_uop_ram``
     - wrapper of ``fakeregfile_64x64``, written on ``ring_clk``, read on
       ``core_clk``
   * - ring stop
     - ``spu_ring_stop``
     - ``ring_clk`` stop on the cluster ring, request and acknowledge
       crossing into ``core_clk``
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
registered for timing), against 21,000 planned, so even six lanes lie far
above the plan; the flip-flops alone, each mapped to a flip-flop and
an inverter in this kit, account for about 15,000 cells. The synthesis
records in ``runs/`` give the counts. A 512-tuple, four-attribute batch then
takes 2048 / 6 = 342 reads.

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

Kernel reads have the first claim on a bank, except in a whole-row pass,
where a waiting ingress write or egress read goes first. Output words wait in the
compaction stage for a cycle in which their bank is not read; at eight
lanes in the rotating window that is the next cycle. The sequencer stops
issuing reads when the compaction stage could not take the words of the
next read. Ingress writes and egress reads take the slots left.

A pass reads only the input area and writes only the output area, and a
kernel has at most one projecting pass, so no pass reads what another
writes. Passes therefore issue back to back: the sequencer fetches and
checks the next micro-op while the current pass reads. A pass of fewer
than about five reads can leave a gap of a few cycles before the next one,
since the fetch takes that long.

A 512-tuple, four-attribute batch passes a project-and-aggregate kernel at
eight lanes in 256 reads plus about eight cycles of fill, which ``CYCLES``
reports. With nothing overlapping, one batch takes about 256 cycles of
ingress at the link's share, 256 plus fill of kernel, and 256 of egress;
the sustained rate is set by the host links.

Group results
~~~~~~~~~~~~~

Each lane accumulates into its own four 64-bit group registers, so the
accumulate loop is one lane's 64-bit add. When the last pass has drained,
the sequencer adds the lanes' registers of each group into ``GROUP0`` to
``GROUP3``, one lane a cycle.

Register crossing
~~~~~~~~~~~~~~~~~

The ring stop holds a request (address, write flag, data) stable and
raises a request line, which reaches ``core_clk`` through ``spu_sync``. The
core carries out the access, holds the read data and error stable and
raises an acknowledge line, which reaches ``ring_clk`` through
``spu_sync``. The stop then takes the result and drops its request, and the
core drops its acknowledge (four-phase). The core serves a request only
after it has seen the line low since its own reset ended, and the stop
comes out of its reset waiting for the acknowledge to be low. The core
reset also crosses into the stop through ``spu_sync``; while it is
asserted the stop answers at once with an error and abandons a pending
request.

A micro-op RAM write is approved by the core through the same crossing
(lock held), and then written by the stop on ``ring_clk``. BIST writes to
the micro-op RAM cross the other way, one write at a time, through a
second four-phase pair.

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
     - eight-entry receive buffer, credit return, link-up
   * - batch distributor
     - ``spu_distributor``
     - sends each half of a host beat to the west or east ingress bus by
       its tag, a two-entry queue for each side
   * - spine stops
     - ``spu_spine_stop`` (4)
     - one register slice for each facing pair of partitions on its
       side's ingress bus and egress bus
   * - result collector
     - ``spu_collector``
     - fills half 0 from the west egress bus and half 1 from the east
   * - host transmit link
     - ``spu_host_tx``
     - transmit credits, link-up, output register
   * - ring master
     - ``spu_ring_master``
     - takes chip ring requests, runs the cluster ring, cluster registers

Partitions 0, 1, 4 and 5 hang on the west buses and 2, 3, 6 and 7 on the
east. The stop next to the centre serves partitions 1 and 5 (west) or 2
and 6 (east), and the outer stop 0 and 4 or 3 and 7. An ingress bus
passes through its inner stop to its outer stop. The egress bus runs the
other way, from the outer stop through the inner one to the collector.
Each stop's slices are skid buffers with registered ready, so no
combinational path crosses the spine.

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

Test
----

Every flip-flop is on a scan chain except the first stage of a
synchronizer. Chains hold one clock each and are at most about 1,500
flip-flops long. The partition has six chains (0 to 4 on ``core_clk``, 5 on
``ring_clk``) and the top eight of its own (0 to 6 on ``core_clk``, 7 on
``ring_clk``); each partition chain has its own pin pair at the cluster. Scan is inserted after synthesis by an odb
script, which swaps flip-flops to ``SDFHx*`` cells and stitches them by
location. The RTL declares ``scan_in`` and ``scan_out`` and ties the
outputs low. Clock gates are ``ICGx*`` cells behind ``spu_clock_gate``
with the test enable on ``test_mode``.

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
in the spine. Partitions route on M1 to M6 and leave M7 free for these
wires and the grid. The top routes on M1 to M7. M8 and M9 carry power
only. The clocks, the ring, the resets and the test pins enter at the
southwest corner and along the west edge.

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

The virus power comes from the testbench run ``+test=virus``, with 2.0 mW
added for each bank and 0.5 mW for each micro-op RAM. In that run every
partition runs kernels of one projecting pass followed by whole-row
aggregate passes on alternating-bit data. Input batches alternate between
two descriptors of the input area and results stream out, so both host
links stream while ingress writes, egress reads and whole-row kernel reads
fill every bank slot. Both figures are
estimates, since the macros carry no power data. The partition layout
serves eight positions against the bump array (the 124.848 um partition pitch
is not a multiple of the 50 um bump period), so the drop is reported for
each instance: the top's worst drop over that instance's pins plus the
partition's own drop, scaled by 1.25, against 3%.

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
RC of those layers, and the partition runs a double-width clock spine from
its pin to its centre. The spine runs north, so it lies on M5, the vertical
layer of that pair, since M6 runs east-west in this kit. The top's trunk is balanced to the latency that
the partition's clock tree reports. The SRAM clock pins hang on the
register tree.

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
