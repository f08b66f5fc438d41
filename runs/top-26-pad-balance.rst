Top-26: the spine's clock pads balanced in the ECO, keeping each chain's head
=============================================================================

Top-24 balanced the spine's clock pads inside the ECO and took the spine's
latest register from 595.2 to 581.8 ps at SS, but left hold at FF at
-12.0 ps once routed. Top-25's balance round showed one cause: a chain's
head pad on a trunk branch, taken out, merges the branch into the changed
nets, and the ECO routes those again (``runs/top-25-view-slew``).
``flow/marcasite_spu/pad_balance.tcl`` now takes pads out from the point's
end of each chain and keeps the head.

Run
---

Top-26 ran the ECO on top-25's routed database (the top on partition-24's
views written with each pin's input slew), with the released recipe plus
``ECO_BALANCE_PADS=1``, then the finish, on 8 threads, in a copy of its own.
Top-25-eco is the same database through the same recipe without the
balance, on 6 threads. Both were timed with the flow's extraction:
``flow/marcasite_spu/stage_report.tcl`` on the view, and
``scripts/flat_timing.tcl`` and ``scripts/clock_insertion.tcl`` on both
levels' netlists, with partition-24's finished netlist and extraction.
Neither was signed off.

The balance took 31 pads out (32 on top-25's round, which could take a
head); the ECO then found 802 hold endpoints and put in 267 hold buffers
(1,143 and 443 on top-25-eco), and routed in 40.6 minutes with no marker.

.. list-table::
   :header-rows: 1

   * - finished, flow extraction
     - top-25-eco
     - top-26
   * - partition clock pins at SS (ps)
     - 291.0 to 302.6
     - 291.4 to 302.3
   * - spine registers at SS (ps)
     - 529.6 to 596.7
     - 529.8 to 581.6
   * - cluster insertion and skew at SS, flat (ps)
     -
     - 583.6 and 66.6 (latest register in ``u_partition_0``)
   * - setup WNS at SS on the view (ps)
     - -1.1
     - +1.5
   * - hold WNS at SS on the view (ps)
     - +19.3
     - +5.8
   * - hold WNS at FF on the view (ps)
     - -0.8
     - +0.8
   * - flat timing at SS, setup and hold WNS (ps)
     - +2.2 and +6.5
     - +2.2 and +22.1
   * - flat timing at FF, setup and hold WNS (ps)
     - +182.1 and -0.8
     - +179.5 and +0.8

With the heads kept, the trunk is untouched (the partition pins moved by
0.4 ps at most), the spine's registers come 15.1 ps earlier at their
latest, and the cluster's latest register is now a partition's, at 583.6
ps: 11.4 ps under the specification's 595 ps, short of the 15 ps of margin
asked for. The balance is now on in the ECO recipe. The figures are the
flow's extraction; the next ``make signoff`` decides them.
