Sign-off run 02: release candidate stopped at the top's ECO
===========================================================

``make signoff`` ran from a clean clone of commit e817204 with an empty
build folder, on 8 flow threads and 6 sign-off jobs, while other runs
shared the 15 cores. It was meant as the release run. The partition is the
same as partition-16's: its inputs had not changed, and every figure of
its sign-off repeated to the last digit. The top is top-12 in the run
table.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition-finish (synthesis to GDS, ECO included)
     - PASS
     - 45.3 min
   * - partition-views
     - PASS
     - 1.6 min
   * - partition-signoff, beside top-finish
     - SIGNOFF PASS, 30 checks
     - 23.9 min
   * - top-finish
     - FAIL: the ECO's detailed route stopped on ``DRT-1231``
     - 64.3 min
   * - top-signoff
     - FAIL: no finished top (the ECO ran again and stopped the same way)
     - 6.2 min
   * - scan-shift, reset-xcheck
     - FAIL: no top netlist
     - 0.5 min
   * - bist-gate
     - PASS
     - 1.2 min

The partition signed off setup at +1.4 ps at SS and hold at +2.7 ps at FF,
with a mean clock latency of 251.6 ps and 54.8 ps of skew, 62.46 mW at TT
on the virus window and a drop of 0.254% on VDD and 0.246% on VSS.

The top's ECO
-------------

The top reached its routed database 58 minutes after its synthesis
started, 34.8 minutes of them in the detailed route, with no violation.
Extracted, with both corners loaded and the scan controls free, it read
setup -56.6 ps (TNS -108.2 ps), hold -14.1 ps and 165 slew violations.
The ECO inserted 165 buffers for slew and 349 for hold on 472 endpoints,
resized 15 cells, and then routed the 1,050 nets whose pins had changed or
moved, in the same session. The detailed route stopped 53 seconds into its
first pass:

.. code-block:: text

   ECO: 15 cells resized
   ECO: 1050 nets to route again
       Completing 10% with 1002 violations.
   [ERROR DRT-1231] Pin u_stop_east_inner/u_ingress_slice/out_data\[1\]$_DFF_P_/SE does not have access point
   Error: eco.tcl, 131 DRT-1231

The pin belongs to the scan enable net, which the repair had not touched.
A cell that the repair added or moved beside it took the access point of
its routed wire. The top's ECO now routes every net again from its guides
(``ECO_REROUTE=all`` in ``flow/top_route.mk``). Routing only the changed
nets had taken 34.9 minutes on top-11, about as long as the whole route.

What follows
------------

The top was not finished, so its sign-off, flat timing, clock insertion,
instance drop, the gate-level scan and reset checks and the hand-off views
did not run on it. The ECO fix and the one in ``runs/top-11-eco-repair``
are in commit e2162bb, whose clean-checkout ``make signoff`` (signoff-03)
was started after this run. Its partition signed off again, and its top
was still in the flow when this record was written.
