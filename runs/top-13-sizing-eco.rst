Top run 13: sizing ECO on top-11's routed top
=============================================

This run took top-11's routed database (``9_detail_route`` of commit
e817204 on partition-16's views) through the ECO of commit e2162bb, then
the finish, the sign-off command, the instance drop, the gate-level checks,
the cluster checks and the hand-off views. Two ECO changes came from
top-11 and signoff-02:

- ``ECO_SIZING``: setup is repaired by sizing and pin swaps alone, there is
  no slew repair, and the hold repair keeps 20 ps of setup, because the
  session times new nets without wires.
- ``ECO_REROUTE=all``: every net is routed again from its guides, because
  routing only the changed nets stopped on ``DRT-1231`` in signoff-02.

Its global route is top-11's, with critical nets on the upper layers, which
the stock route of signoff-02 beat once extracted. The next
``make signoff`` (signoff-03) routes the top the stock way.

The ECO
-------

.. code-block:: text

   ECO: before repair
   worst slack max -97.6
   tns max -291.8
   worst slack min -8.3
   [INFO RSZ-0051] Resized 14 instances: 1 up, 2 up match, 0 down, 11 VT
   [INFO RSZ-0046] Found 735 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 284 hold buffers.
   ECO: repaired in 0.4 min
   ECO: 44908 nets to route again
   ECO: 0 violations

The route of every net from its guides ended with no violation after
about 50 minutes on 8 threads beside other runs.

Sign-off
--------

SIGNOFF_RESULT

Against top-11 on the same routed database:

.. list-table::
   :header-rows: 1

   * - figure
     - top-11 (ECO with slew repair)
     - top-13 (sizing ECO)
   * - setup WNS at SS, registers
     - -108.3 ps, 235 endpoints
     - -0.4 ps, 1 endpoint
   * - setup WNS at SS, outputs
     - -95.1 ps (``scan_out[64]``), 3 endpoints
     - -97.1 ps (``scan_out[36]``), 3 endpoints
   * - hold WNS at FF
     - -3.1 ps, 6 endpoints
     - -5.7 ps, 20 endpoints
   * - pins over the slew limit at SS
     - 206
     - 145

The receive buffer's read path is met again. What is left has three
causes:

- The scan outputs of the far partitions, as in top-11. Their paths need
  a shorter route inside the partition or a register at the top's west
  edge.
- Hold at the receive link's inputs. The ECO's session, with both corners
  loaded, read hold at +5.0 ps after its repair, and sign-off reads
  -5.7 ps at FF. The port budgets count from the mean register clock
  arrival, which that session probably takes from the slow corner. This
  was not confirmed in this run. A hold repair of those inputs in a session
  at FF alone would settle it.
- Slew on the routed top, from the global route's estimate of long wires.
  ``runs/top-11-eco-repair`` gives a repair on global-route parasitics that
  left 20 pins over the limit.

Drop
----

``make instance-drop`` on the finished top, with partition-16's signed-off
drop (0.254% VDD, 0.246% VSS) and 62.46 mW in every instance, read at
most 1.935% at 1.25 times the virus power, against 3.03 to 4.06% on the
first full pass. The M8 and M9 grid is the same as top-11's, so the
figures repeat. The macro power is an estimate. The maps are in
``doc/images/ir_final/``.

CHECKS_RESULT
