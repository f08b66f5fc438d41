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
set to 8. The first synthesis and placement records in ``runs/`` give the
cell count that confirmed it.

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

At eight lanes a tuple spans at most two reads, so the assembly stage holds
one read's lane results one read longer. At six lanes an eight-attribute
tuple can span three reads, and such a kernel is refused.

Kernel reads have the first claim on a bank. Output words wait in the
compaction stage for a cycle in which their bank is not read; at eight
lanes in the rotating window that is the next cycle. The sequencer stops
issuing reads when the compaction stage could not take the words of the
next read. Ingress writes and egress reads take the slots left.

A pass reads only the input area and writes only the output area, and a
kernel has at most one projecting pass, so no pass reads what another
writes. Passes therefore issue back to back.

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
``ring_clk``) and the top six of its own; each partition chain has its own
pin pair at the cluster. Scan is inserted after synthesis by an odb
script, which swaps flip-flops to ``SDFHx*`` cells and stitches them by
location. The RTL declares ``scan_in`` and ``scan_out`` and ties the
outputs low. Clock gates are ``ICGx*`` cells behind ``spu_clock_gate``
with the test enable on ``test_mode``.
