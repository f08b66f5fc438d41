ECO port reference: the top's input hold at FF
==============================================

Read on top-13's databases (the routed top of top-11 and its sizing ECO),
with ``openroad`` sessions of their own that report the path from
``host_rx_data[429]`` to ``u_host_rx/port_data[429]`` at FF in func. The
scripts were scratch scripts and are not kept; the order of reads is the
only difference between the sessions below.

Cause
-----

The constraints set each port's budget against the register nearest the mean
clock arrival (``at_mean_arrival`` in the sign-off command's SDC helper),
which is chosen as the constraints are read. ``flow/common/eco.tcl`` read the
constraints before the parasitics, so the choice was made on a timing
without wires. On the top's routed database (``9_detail_route``, SS and FF
loaded as in the ECO):

.. list-table::
   :header-rows: 1

   * - order of reads
     - reference register
     - its clock at FF (ps)
     - hold slack (ps)
   * - constraints, then parasitics (the ECO as it was)
     - ``u_stop_west_inner/g_queue[0].stored[125]``
     - 368.7
     - +5.1
   * - parasitics, constraints, parasitics
     - ``u_stop_west_outer/u_ingress_slice/out_data[20]``
     - 360.6
     - -2.9

The ECO's hold repair (margin 5 ps) therefore left these inputs alone. After
the ECO routed every net again, the same path read -5.7 ps on the finished
top in three sessions: the ECO's order with both corners on ``9_eco``, and
FF alone on ``10_final`` with the flow's extraction and with sign-off's own
FF parasitics. All three chose the reference at 353.4 ps and the port
register's clock at 413.7 ps (417.5 ps before the reroute), and the
sign-off command read the same -5.7 ps on 20 receive link inputs.

Fix
---

The top's ECO reads the routed parasitics ahead of the constraints as well
as after them (``ECO_PARASITICS_FIRST=1`` in ``flow/top_route.mk``), as the
hand-off's timing views already do. The partition's ECO keeps its order:
the partition signed off with it (partition-16, partition-17), and a change
there waits for its next rebuild.

Not yet measured: the top's hold at FF after an ECO with this order. The
release run of this commit gives it.
