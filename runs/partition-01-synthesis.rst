Partition run 01: first synthesis
=================================

The first synthesis of ``spu_partition`` at ``LANES`` = 8 read the RTL with
slang and mapped it for 943 ps at WC, with the adder map left empty,
``SYNTH_ARGS = -noabc``, the ABC speed script and ``ASAP7_USE_VT = LVT RVT
SLVT``. Hierarchy was kept down to the smallest module, and ``DFFHQx4`` was
kept out of the mapping.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - standard cells
     - 62,616
   * - flops
     - 8,680
   * - buffers and inverters
     - 5,456 and 7,797
   * - standard cell area
     - 7,499 um2
   * - macro area (eight banks, one micro-op RAM)
     - 5,852 um2
   * - LVT, RVT, SLVT share of cells
     - 19.3%, 54.3%, 26.4%

The plan's estimate was 26,000 cells and 18,000 um2 of core. The synthesized
count is 2.4 times that, so the 54% rule gives a core of 120.96 x 207.36 um in
place of 103 x 175 um, and the cluster grows to about 530 x 460 um. The
8,680 flops also give the five ``core_clk`` chains about 1,700 flops each,
over the 1,500 target. Both figures bear on the choice of ``LANES``.

SLVT stays under the 32% bar. The count is within the limits file's
``cells`` bar (52,000 with 1.5 times that allowed in the synthesized netlist,
buffers and ties aside).
