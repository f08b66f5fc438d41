Partition run 14: bank clock and write registers
================================================

Each bank's address, enable and write data are registered in its wrapper
(``address_pin``, ``enable_pin``, ``write_pin``, ``data_pin``), and the plan
puts those registers in the 3 um halo on the bank's pin side. Partition-13's
sign-off missed setup at SS by 11.7 ps on the write data of bank 4::

    Startpoint: u_compact/compacted_start[0]$_DFF_P_
    Endpoint: g_bank[4].u_bank/data_pin[55]$_DFF_P_

The path runs through the placement repair's fanout buffers, and its
capture clock arrives 31 ps before its launch clock.

Figures marked partition-13 flow come from a build of the same netlist with
the flow as it stood before this run (commit 981493b), which reproduces
partition-13's figures at placement and at the clock stage (44,872 placed
cells, 6,989 hold buffers). Run 14 was built from the power
grid to the global route with ``make partition-grt`` on 3 threads, and
judged with ``make partition-cts-report`` and ``make partition-grt-report``.

Cause
-----

On the partition-13 flow's clock stage the 64 ``data_pin`` registers of
each east bank stood at x = 24 to 48 um, beside the compaction unit and 50
to 70 um from their bank's pins at x = 97.3 um. Global placement had pulled
them to their fan-in, and the long wire followed the register. They are
clocked by the bank's data gate, which stood with them, on a branch that
the tree builder left at 247 to 250 ps at SS. The SRAM clock pins hung on
the nearest register leaf, whose 25 fF pin load slowed that leaf by 10 to
15 ps, so the banks were clocked at 284 to 315 ps, 35 to 65 ps after their
write data registers. At global route this put 1,326 hold buffers on SRAM
inputs, and the traced path reads::

    launch  u_compact/compacted_start[0]$_DFF_P_/CLK            255.1
    capture g_bank[4].u_bank/data_pin[55]$_DFF_P_/CLK  (1167.0 - 943)  224.0
            slack (MET)                                              4.8

Fix
---

``flow/common/detail_place.tcl`` now moves, after global placement and
before the repair, every register whose output reaches one SRAM input
alone, with the inverter between, onto the SRAM's pin-side halo at the
pin's height, and legalization spreads them there. It then moves every
clock gate whose registers all moved beside one SRAM to their centroid.
The run moved 594 registers (all 74 inputs of each bank and two of the
micro-op RAM) and 9 gates (the eight banks' data gates and the micro-op
RAM's write data gate). The top has no SRAM, so nothing moves there.

``flow/common/cts.tcl`` now gives each SRAM clock pin a ``BUFx12`` of its
own beside the pin, driven from the clock input of the gate that clocks
most of the SRAM's input registers (the bank's data gate), or, for an SRAM
without gated input registers on its clock, from the parent net of the
earliest register leaf within 30 um. The SRAM then leads its write
registers by about the depth of their gated branch. The micro-op RAM's
read clock takes the second rule.

Results
-------

Global route, SS, func, with global-route parasitics (run 14 as committed,
and the trial of this run with a halo pair beside the micro-op RAM, which
had the same placement and tree):

.. list-table::
   :header-rows: 1

   * - figure
     - partition-13 flow
     - run 14 trial
     - run 14
   * - ``compacted_start[0]`` to ``data_pin[55]``, slack (ps)
     - +4.8
     - +25.8
     - +99.9
   * - its launch and capture clock (ps)
     - 255.1, 224.0
     - 268.0, 217.0
     - 269.8, 216.8
   * - worst setup of the stage (ps)
     - +4.8 (this path)
     - -20.0
     - -0.3
   * - bank SRAM clock pins (ps)
     - 291.3 to 323.8
     - 211.8 to 271.5
     - 211.7 to 271.9
   * - hold buffers on SRAM inputs
     - 1,326
     - 34
     - 34
   * - hold at FF on ``g_bank[5]`` ``addr_in[6]`` (ps)
     - +14.3
     -
     - +36.7

The path's gain comes from its data path, 130 ps shorter: the global
route's repair now sized the launching flop and the fanout buffers to
SLVT. Its capture clock still arrives 53 ps before the launch, against
31 ps, because the write data registers stay at the early end of the
register window (238 to 240 ps at the clock stage for bank 4) while the
compaction registers that launch into them arrive at 253 to 270 ps.
Delaying the data gates' branches by one buffer would close that gap and
widen the SRAM's lead over its write registers. It was not tried.

The worst path of the stage is now ``u_sequencer/compact_limit[5]`` to
``u_compact/compacted[0][24]`` (-0.3 ps), which crosses 53 um of the
centre column from the sequencer to the compaction unit into a gated
branch at the early end of the window.

Not run
-------

The partition was not routed or extracted, so the sign-off figure of this
path is not known. The stage report of run 14 was read at the clock tree
and global route only. The SRAM timing rests on the typical-only view.
