Top run 14: slew repair in the ECO, constraints after the parasitics
====================================================================

This run took top-13's routed database (top-11's ``9_detail_route``, on
partition-16's views) through a trial ECO: the flow of commit 602813c,
which reads the extracted parasitics ahead of the constraints
(``runs/eco-port-reference``), and a slew repair on global-route
parasitics with a 40% margin ahead of the sizing (``ECO_SLEW_MARGIN``, on
a branch, not in the flow). It then ran the finish and the sign-off
command's timing group alone (``--only timing``, 4 jobs). The flow ran on
6 threads beside the release run.

The ECO
-------

.. code-block:: text

   ECO: before repair
   worst slack max -96.8
   worst slack min -12.6
   [INFO RSZ-0034] Found 408 slew violations.
   [INFO RSZ-0038] Inserted 596 buffers in 311 nets.
   ECO: after slew repair
   worst slack min -22.1
   [INFO RSZ-0046] Found 776 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 322 hold buffers.
   ECO: 45544 nets to route again
   ECO: routed in 52.1 min
   ECO: 0 violations

With the parasitics read first, the session saw hold at -12.6 ps before
repair, against -8.3 ps in top-13's ECO on the same database.

Sign-off (timing group)
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - top-13
     - top-14
   * - pins over the slew limit, SS / TT / FF
     - 145 / 59 / 57
     - 24 / 18 / 18
   * - setup at SS, registers
     - -0.4 ps, 1 endpoint
     - -7.9 ps, 1 endpoint (``scan_in[35]`` to ``u_partition_3/scan_in[4]``)
   * - output setup at SS (scan outputs)
     - -97.1 ps, 3 endpoints
     - -143.7 ps, 2 endpoints (``scan_out[64]``); -48.2 ps at TT
   * - hold at FF
     - -5.7 ps, 20 endpoints
     - -9.7 ps, 80 endpoints; the receive link inputs at -6.7 ps

The slew repair took the internal misses away. What is left at SS are
the host transmit outputs (up to 428.6 ps) and the receive link's input
buffers, whose nets run 199 um straight up M7 from the south edge as the
plan places them and carry no global route, and at every corner a few
receive buffer nets of ten loads over 160 um (``u_host_rx/_08252_/A``,
394 ps), which the global-route estimate reads within the limit.

Causes of the rest
------------------

- The clock trunk moved. Routed again from its guides, the net from
  ``core_clk_trunk_3`` to the two arm buffers took 15.2 um of M2 and
  11.6 um of M3 (top-13: 3.0 and 1.6 um), and each arm stage came about
  30 ps later at SS and FF (``core_clk_arm_west_buffer``: 91.6 ps against
  62.1 ps at SS). At FF the receive link's port register
  ``u_host_rx/port_data[478]`` then clocked at 446.8 ps and the register
  that its budget counts from at 378.7 ps (top-13: 413.7 and 353.4 ps for
  ``port_data[429]``), so the inputs still missed hold by 6.7 ps.
- The split nets read their old wires. After the slew repair the session
  read the extracted parasitics again for every net of the routed
  database, the nets that the repair had split included, so each of those
  carried its whole old wire. Paths through them read slower than they
  were, and the hold repair left them; 80 endpoints missed once routed.
  Timed on their estimated wires instead, the same repair read hold at
  -54.4 ps after the slew repair, not -22.1 ps.
- The scan outputs' top wire took 403 ps against 343 ps on top-13, most
  of it in two long stages (``wire3892`` 176.8 ps); the partition's own arc
  is unchanged at 541 ps.

The ECO on top-15 keeps the trunk nets' wires (``ECO_KEEP_NETS``) and
reads the extracted parasitics only for the nets whose pins the slew
repair left alone.
