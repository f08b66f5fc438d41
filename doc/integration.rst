Marcasite-SPU integration notes
===============================

Marcasite-SPU (``marcasite_spu``) is one streaming query cluster, hardened
as a block of 503.712 x 438.480 um in the ASAP7 kit. It contains eight
copies of the query partition ``spu_partition`` (115.344 x 198.720 um) in
two rows around a spine of shared logic, and four clusters make up the
accelerator's query engine. You place it as a hard macro, feed it from the
bump array above it, and connect its host links on the south edge and its
clocks, resets, register ring and test pins at the southwest corner. What
is seen at the ports and registers is given in "Marcasite-SPU interface",
and the architecture and budgets in "Marcasite-SPU specification".

The cluster is not signed off yet. The figures below name the run that
made them (records in ``runs/``). Figures of the final run are not given
here until that run exists.

Clocks
------

Both clocks enter at the southwest corner, the only clock tap that the chip
gives the cluster. They are asynchronous to each other, and each must run
while its domain's reset is asserted.

.. list-table::
   :header-rows: 1
   :widths: 14 20 14 14 38

   * - clock
     - pin
     - ``func``
     - ``shift``
     - insertion from the pin to every flop
   * - ``core_clk``
     - south edge, M5, 4.0 to 8.0 um from the west corner
     - 943 ps
     - 10 ns
     - at most 595 ps at SS with at most 100 ps of skew
   * - ``ring_clk``
     - south edge, M5, beside ``core_clk``
     - 4 ns
     - 10 ns
     - not limited

The core clock insertion that the cluster presents was measured flat over
every flop of the cluster (``make clock-insertion``, on the sign-off
netlists and extracted parasitics of release 1.0, partition-19 and
top-16):

.. list-table::
   :header-rows: 1

   * - corner
     - latest flop (ps)
     - skew (ps)
   * - SS
     - 602.3
     - 110.5
   * - TT
     - 491.1
     - 87.2
   * - FF
     - 431.6
     - 75.0

The cap of 595 ps is what lets you balance the four clusters, so your
tree must bring each cluster's tap to the same time and add these figures
on top. At SS the cluster is over the cap and over its skew limit, an open
item of this release. The flow after the release fixes the trunk's cells
on free sites, and a top built with it (top-15) read 588.8 ps and
100.6 ps at SS. On top-13 the ring clock reached the top's registers in
389.6 to 396.2 ps at SS and 290.0 to 295.6 ps at FF; this was not
measured on the release.

Power
-----

The cluster is fed only from bumps in a staggered 50 um array over its
whole area, landing on its M9 straps. VDD bumps stand at (25 + 50i,
25 + 100j) um and VSS bumps at (50 + 50i, 75 + 100j) um from the block's
southwest corner, which gives 50 VDD and 40 VSS bump sites on this
outline. The pad size is not given, so a 16 um square pad is assumed and
modelled as feed points on the five M9 straps under it. If your bump
array or pad differs, the drop figures below no longer hold.

At the virus load (all eight partitions running aggregate kernels on
alternating-bit data with every bank read and both host links streaming)
the cluster draws 546.1 mW, each partition counted at the 62.50 mW of its
own sign-off run (top-16 and partition-19, release 1.0). This figure is
an estimate, because the SRAMs carry no power data, and 2.0 mW for each
bank and 0.5 mW for each micro-op RAM are added in their place. The virus run
streams the receive link in 92.8% and the transmit link in 86.4% of its
cycles and accesses each bank in 58.1% of them, so the figure still
understates the peak.

The cluster holds the static drop from the bumps to every cell within 3%
per rail at 1.25 times the virus power, shared as 2.0% to the top and 0.4%
to each partition at the virus power itself. Your package and bump drop
comes on top of that. In release 1.0 the top's own drop read 1.20% (VDD)
and 1.53% (VSS), and the eight instances at most 1.939% at 1.25 times the
power (``make instance-drop``).

Pins
----

Every pin lies on the south or west edge of the block, as the floorplan
script places it.

.. list-table::
   :header-rows: 1
   :widths: 30 10 12 18 30

   * - pins
     - count
     - edge
     - layer
     - place (um from the southwest corner)
   * - ``core_clk``, ``ring_clk``
     - 2
     - south
     - M5
     - 4.0 to 8.0
   * - ``core_rst_n``, ``ring_rst_n``
     - 2
     - west
     - M4 and M6
     - 4.0 to 8.0
   * - ``ring_in_*``, ``ring_out_*``
     - 86
     - west
     - M4 and M6, alternating
     - 12.0 to 194.7
   * - ``test_mode``, ``scan_en``, ``scan_in[65:0]``, ``scan_out[65:0]``
     - 134
     - west
     - M4 and M6, alternating
     - 199.8 to 238.6
   * - ``host_rx_*``
     - 524
     - south
     - M7
     - 140.5 to 253.9, over ``u_partition_1``
   * - ``host_tx_*``
     - 532
     - south
     - M7
     - 265.0 to 378.3, over ``u_partition_2``

The host link pins sit on the M7 tracks that are clear of the cluster's M7
straps, so you must reach them on M7 from the south.

Port budgets
~~~~~~~~~~~~

Each budget is the time allowed outside the cluster, counted from the mean
clock arrival at the cluster's registers. The delivered constraints name
the register at that mean for each clock (``-reference_pin``). The
cluster is timed with a ``BUFx4_ASAP7_75t_L`` driving every input, 5 fF on
every output, and a 320 ps slew limit.

.. list-table::
   :header-rows: 1
   :widths: 34 14 22 30

   * - ports
     - clock
     - ``func``, in and out
     - ``shift``, in and out
   * - ``host_rx_*``, ``host_tx_*``
     - ``core_clk``
     - 425 ps
     - 4 ns
   * - ``ring_in_*``, ``ring_out_*``
     - ``ring_clk``
     - 1.6 ns
     - 4 ns
   * - ``test_mode``, ``scan_en``, core chains
     - ``core_clk``
     - 377.2 ps (40%)
     - 4 ns
   * - ring chains (``scan_in[9]`` and ``scan_in[16 + 7p]``, with their
       ``scan_out``)
     - ``ring_clk``
     - 1.6 ns (40%)
     - 4 ns
   * - ``core_rst_n``, ``ring_rst_n``
     - none
     - reach the synchronizers within one core period
     - within 10 ns

The minimum delay outside is 0 on every clocked port, so every hold check
assumes that the outside adds no delay.

Resets and test
---------------

The two resets are asynchronous, active low, and independent, so you can
assert and release them in either order. Each must last at least eight
cycles of its own clock with that clock running. Assert both at power-up,
since the ring reset also clears the core side of each partition's
register crossing. After ``core_rst_n`` is
released, ``host_rx_link_up`` and ``host_tx_link_up`` rise together 16 core
cycles after the cluster's synchronized reset. Until then the cluster
ignores host beats, and the host must hold both credit counts at zero. After ``ring_rst_n`` is released,
``ring_in_ready`` stays low for four ring cycles more. A ring access that
reaches a partition within three ring cycles of ``core_rst_n`` rising may
still be refused with an error.

In function you must hold ``test_mode`` and ``scan_en`` at 0. For scan
shift both are 1 and both clocks run at 100 MHz from their own pins. Only
function and shift are timed, so capture at speed is not covered. Every
chain holds one clock:

.. list-table::
   :header-rows: 1
   :widths: 24 24 14 38

   * - pins
     - chain
     - clock
     - length (flops)
   * - ``scan_in[8:0]``, ``scan_out[8:0]``
     - top chains 0 to 8
     - ``core_clk``
     - 1,415 at most (top-16, release 1.0)
   * - ``scan_in[9]``, ``scan_out[9]``
     - top chain 9
     - ``ring_clk``
     - in the chain list
   * - ``scan_in[10 + 7p + j]``, ``scan_out[10 + 7p + j]``, j from 0 to 5
     - chain j of ``u_partition_p``
     - ``core_clk``
     - 1,302 at most (partition-19, release 1.0)
   * - ``scan_in[16 + 7p]``, ``scan_out[16 + 7p]``
     - chain 6 of ``u_partition_p``
     - ``ring_clk``
     - in the chain list

The chain list of each level (``*_scan_chains.txt`` among the views) gives
every chain's flops in shift order, as the scan stitcher wrote them.

Layers
------

.. list-table::
   :header-rows: 1
   :widths: 14 43 43

   * - layer
     - partition
     - top
   * - M1, M2
     - cells and supply rails
     - cells and supply rails
   * - M3, M4
     - signals, and the SRAMs' own M4 rails
     - signals
   * - M5, M6
     - signals and supply straps, supply pins on M6
     - signals and supply straps
   * - M7
     - left free for the top
     - signals over the whole block, the host link wires, the clock trunk
       and vertical supply straps
   * - M8
     - none
     - horizontal supply straps, 2.0 um every 6 um
   * - M9
     - none
     - vertical supply straps, eight of each rail in every 50 um, under
       the bumps

The cluster uses every layer from M1 to M9 over its whole area, so you
can route nothing across it. The LEF abstract blocks M1 to M9 over the
whole block, apart from the pins.

Views
-----

``make handoff`` writes the views of each level from its finished
database into ``build/handoff/spu_partition/`` and
``build/handoff/marcasite_spu/``, and ``make signoff`` runs it after both
sign-off runs. Each folder has a ``MANIFEST.txt`` with the size and
sha256 of every file, the commit and whether the checkout was clean, the
stage, the sign-off run (``HANDOFF_RUN``) with its verdict, and the source
of the parasitics. Every view is then read back with the tool that you
would use:

.. list-table::
   :header-rows: 1
   :widths: 16 24 30 30

   * - view
     - file
     - written by
     - read back by
   * - layout
     - ``NAME.gds``
     - the flow's finish, the top's with the partition's layout merged
     - KLayout: one top cell of the level's name with the abstract's
       outline, no empty cell but the SRAM models, the partition placed
       eight times in the top
   * - abstract
     - ``NAME.lef``
     - ``write_abstract_lef -bloat_occupied_layers``
     - OpenROAD ``read_lef`` over the kit's LEF: a block of the right
       size with VDD, VSS and exactly the Liberty view's pins
   * - timing
     - ``NAME_SS.lib``, ``NAME_TT.lib``, ``NAME_FF.lib``
     - ``write_timing_model``, one session a corner, from the functional
       constraints without driving cells
     - OpenROAD ``read_liberty``: the LEF's pins and timing arcs. OpenSTA
       links the top's netlist with every partition copy on the
       partition's view
   * - netlist
     - ``NAME.v``
     - ``write_verilog`` without taps and fillers
     - OpenSTA ``link_design``: every cell has a Liberty view, every port
       is a pin of the level's view
   * - parasitics
     - ``NAME_SS.spef``, ``NAME_TT.spef``, ``NAME_FF.spef``
     - the sign-off run's extraction of each corner
     - OpenSTA ``read_spef -corner`` with no warning
   * - constraints
     - ``NAME_func.sdc``, ``NAME_shift.sdc``
     - ``write_sdc`` from the sign-off constraints of the mode, with the
       reference registers of the budgets resolved
     - OpenSTA ``read_sdc`` with no warning, both clocks defined
   * - scan chains
     - ``NAME_scan_chains.txt``
     - the scan stitcher
     -

For chip timing you can use the cluster's Liberty view alone. To time
across the hierarchy, read both netlists, link ``marcasite_spu``, and read
the top's parasitics and the partition's with ``read_spef -path
u_partition_N`` for each of the eight copies. ``make handoff`` times the
top on the partition's Liberty view against such a flat run, setup at SS
and hold at FF in ``func``, and prints the difference as ``FIGURE`` lines.
On release 1.0 (top-16 and partition-19) the Liberty view read setup at
SS 8.8 ps better than flat timing (-94.8 against -103.6 ps) and hold at FF
the same (+2.6 ps in both); on top-13 and partition-16 it had read setup
6.6 ps better and hold 3.5 ps worse. Leave at least 9 ps of setup margin
when you time the cluster on its views alone.
Note that ``write_timing_model`` counts a driving cell on the clock pin
into every arc, which is why the Liberty views are written without driving
cells, and that a view written with several corners loaded would carry the
slow corner's clock-to-output.

The hand-off views take every arc at an ideal input edge. Their setup arcs
are therefore optimistic at a slow edge: at the 107 ps edge that the top
brought to a far partition's scan input, the partition's path from that
pin took 31.5 ps longer than its ideal-edge arc said (``runs/top-25-view-slew``).
Drive the cluster's inputs with sharp edges or leave that margin. The
partition's own view, which the top's flow and sign-off read, takes its
setup arcs at the slowest edge each pin allows and carries that edge as the
pin's ``max_transition`` (40 ps at the scan inputs, 320 ps elsewhere).

The kit has one set of extraction rules, so the three parasitics files of
a level carry the same wire values. On a stage before the finish the views
are written from that stage's database, with placement-estimated
parasitics before detailed routing and no GDS, and the manifest says so.

Estimates
---------

These figures are estimates:

- Every timing figure through the banks or the micro-op RAM, and the
  Liberty arcs that pass through them, rests on the SRAMs' typical-only
  view, timed with a 10% derate at every corner.
- The virus power and every drop figure rest on the estimated SRAM power
  and on a virus run that streams the host links in about 90% of its
  cycles and accesses each bank in 58% of them.
- The drop figures also rest on the assumed 16 um pad.
