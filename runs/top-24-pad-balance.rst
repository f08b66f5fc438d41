Top-24: the spine's clock pads balanced again in the ECO, tried and left off
==========================================================================

The cluster's core clock insertion read 595.5 ps at SS on signoff-07's
build against the specification's 595 ps, and the margin of 15 ps asked for
needs 580 ps or less. The latest register was in the spine. This record
finds where the spine's clock comes out later than the clock stage
estimates, and tries one fix.

Where the estimate goes wrong
-----------------------------

Top-23 is the top of signoff-08 (``runs/signoff-08``). Its clock stage,
global route and routed database (before the ECO, extracted by the flow)
were timed at SS in func with ``flow/marcasite_spu/stage_report.tcl``:

.. list-table::
   :header-rows: 1

   * - top-23 at SS
     - partition clock pins (ps)
     - spine registers (ps)
     - cluster estimate (ps)
   * - clock stage, placement parasitics
     - 297.5 to 298.7
     - 533.8 to 569.8
     - 578.6
   * - routed, before the ECO
     - 288.7 to 301.3
     - 525.9 to 592.6
     - 592.6
   * - after the ECO
     - 289.4 to 302.3
     - 526.4 to 595.2
     - 595.2

The cluster estimate is the later of the spine's latest register and the
latest partition pin plus the partition view's late insertion (279.9 ps);
``make clock-insertion`` measures the same on the flat netlists. The global
route's estimate is of no use here, since the trunk nets carry no global
route in that stage and the partition pins read 133 ps.

Timed point by point (each spine clock gate, and each free root behind
its pad buffers), the trunk itself is estimated within 8 ps. The errors
lie below it:

- the gates fed from the west gated tree (``core_clk_gated_0``) arrive 9
  to 16 ps later than estimated, through its clock buffers and pad chains;
- the gates on the east branches arrive 5 to 11 ps earlier, from the
  branch nets (``core_clk_branch_2`` routed 7.5 ps faster than estimated);
- below the gates, the eight 522-register trees of the host receive buffer
  and the west inner stop's ingress trees reach their latest register 15
  to 23 ps later than estimated.

So the host receive buffer's registers reach 592.6 ps, and the east stops'
registers come 5 ps early.

The attempt
-----------

``flow/marcasite_spu/pad_balance.tcl`` balances the pads again in the ECO,
on the extracted parasitics of the routed database, before the ECO's
repairs: for each padded point it takes out the pads that bring the middle
of its registers' arrival range nearest the clock stage's target (the mean
partition pin arrival plus the middle of the partition view's insertion,
542.8 ps on top-23). Pads are only taken out. Top-24 ran the ECO with it
(``ECO_BALANCE_PADS=1``) on top-23's routed database, on 4 threads, beside
signoff-08's later steps: 31 pads came out at 26 of the 43 points, the ECO
routed in 78.1 minutes with 0 markers, and the result was extracted by the
flow and timed as above.

.. list-table::
   :header-rows: 1

   * - after the ECO, flow extraction
     - top-23
     - top-24
   * - spine registers at SS (ps)
     - 526.4 to 595.2
     - 526.7 to 581.8
   * - partition pins at SS (ps)
     - 289.4 to 302.3
     - 291.1 to 306.1
   * - cluster estimate at SS (ps)
     - 595.2, skew 88.5
     - 586.1, skew 77.6
   * - setup WNS at SS, func (ps)
     - +21.7
     - +10.6
   * - hold WNS at SS, func (ps)
     - +17.3
     - +13.4
   * - hold WNS at FF, func (ps)
     - +1.3
     - -12.0 (TNS -2,256.1)
   * - hold endpoints found by the ECO, buffers inserted
     - 1,600, 538
     - 246, 265

The balance took the spine's latest register down by 13.4 ps, but the
ECO's hold repair found a sixth as many endpoints. The balance took one pad
(about 20 ps at SS) out ahead of each host receive buffer gate, and the
repair timed the changed clock nets on global-route estimates. Routed, the
capture clock of ``u_host_rx/g_entry[4].stored[401]`` came only 5.5 ps
earlier than on top-23 (407.5 against 413.0 ps at FF), and the path from
``u_host_rx/port_data[401]``, with one hold buffer, missed hold by
12.0 ps. The partition pins also came 3.8 ps later, so the latest
partition register (306.1 + 279.9 ps) now binds at 586 ps.

Result
------

The pad balance stays in the ECO script behind ``ECO_BALANCE_PADS``, and
the top's recipe leaves it off. Taking pads out where the repairs then see
their clock nets on estimates breaks hold; it needs a stage of its own,
routed and extracted before the ECO's repairs, which costs another
incremental route of the top (about 40 to 50 minutes on 8 threads). Even
then the partition pins' latest arrival plus the partition's late insertion
(about 582 to 586 ps) stays above 580 ps: the 15 ps margin also needs the
trunk's pin spread (12.9 to 15.0 ps routed, against 1.2 ps at the clock
stage) and the partition's late insertion brought down. Flat timing and
``make clock-insertion`` were not run on top-24.
