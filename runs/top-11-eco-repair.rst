Top run 11: the top's ECO on extracted parasitics
=================================================

This run built the top of commit e817204 on partition-16's views, from
synthesis to GDS on 8 threads, to try the top's ECO stage ahead of the
release candidate (signoff-02). Its global route carried one trial, and
its ECO showed a fault of the repair itself.

Scan outputs at global route
----------------------------

The worst setup paths of the routed top are the far partitions' scan
outputs, which run up to 450 um along the spine to the test pins at the
west edge under the 40% output budget that func mode gives the test ports.
Extracted, ``u_partition_3/scan_out[5]`` spends 553 ps inside the
partition's view from its clock pin and 342 ps on the top's wires and
repeaters to ``scan_out[36]``, where 173 um stretches between repeaters
take 118 and 132 ps.

The trial routed the top with ``-critical_nets_percentage 2
-resistance_aware``, so that the critical nets would take the upper layers.
At global route the estimate improved a great deal, but the routed and
extracted top did not follow it:

.. list-table::
   :header-rows: 1

   * - global route
     - setup WNS at SS, global route estimate
     - repair time
     - first pass of the detailed route
     - extracted before the ECO, setup WNS and TNS, hold WNS
   * - stock (signoff-02's top, the same clock tree database)
     - -119.3 ps
     - 7.0 min
     - 22,192 violations
     - -56.6 ps, -108.2 ps, -14.1 ps
   * - critical nets, resistance aware
     - -8.0 ps
     - 9.3 min
     - 36,378 violations
     - -97.6 ps, -291.8 ps, -8.3 ps

The estimate reads the long stretches at the layer resistance of the
platform's RC table, about half of what extraction gives them. The trial
was not kept. The scan output paths need a shorter path inside the
partition (its chains end where the stitcher leaves them, up to about
250 ps of wire from the pin) or a register at the top's west edge, and
neither was tried in this run.

The ECO
-------

Extracted with both corners loaded and the scan controls free, the routed
top read setup -97.6 ps and hold -8.3 ps on 735 endpoints. The ECO
(``flow/common/eco.tcl`` as of e817204) took half a minute to repair and
34.9 minutes to route its 1,075 changed nets with no violation left:

.. code-block:: text

   [INFO RSZ-0034] Found 196 slew violations.
   [INFO RSZ-0038] Inserted 192 buffers in 196 nets.
   [INFO RSZ-0046] Found 735 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 327 hold buffers.
   ECO: 1075 nets to route again
   ECO: routed in 34.9 min
   ECO: 0 violations

The extracted result was worse than before the ECO. At SS in func the
setup WNS fell to -108.3 ps with a TNS of -12,229 ps, on the receive
buffer's read path:

.. code-block:: text

   u_host_rx/wire5486/Y (BUFx3_ASAP7_75t_L)     61.7 fF   45.7 ps
   u_host_rx/_09117_/Y (BUFx3_ASAP7_75t_SL)     11.6 fF  561.3 ps
   u_host_rx/head_data[313]$_DFF_P_/D                      -108.3 ps slack

``wire5486`` is one of the slew repair's new buffers. It stands at one end
of a new 124 um net to seven loads. The session holds only the extracted
parasitics, so the repair timed each new net without its wire
(``EST-0027``) and chose a ``BUFx3``. The top's ECO now repairs by sizing
alone (``ECO_SIZING``): setup by sizing and pin swaps, no slew repair, and
hold with 20 ps of setup kept. On this run's routed database that gave
setup -50.9 ps and hold +5.0 ps with 284 hold buffers, in 35 seconds.

Without the slew repair, the routed top keeps its own slew misses: 128
pins over 320 ps at SS, extracted before the ECO, the worst on the east
queue's skid data (461 ps), the host transmit outputs (429 ps) and the
receive link's input buffers (385 ps). A trial on the same database
repaired slew on global-route parasitics with a 40% margin, where the new
nets get their estimated wires, and then read the extracted parasitics
again: 596 buffers in 311 nets, and 20 pins left over the limit at SS and
FF, all but a few on the host link nets, whose hand-written guides have no
global route to estimate. That repair is not yet in the flow.

Sign-off and drop
-----------------

The sign-off command on this run's top (``-j 4``) failed on slack, with
the receive buffer's read path at -108.3 ps (235 endpoints), the scan
outputs at -95.1 ps (``scan_out[64]``, 3 endpoints) and hold at -3.1 ps at
FF on 6 receive link inputs, and on electrical with 206 pins over the slew
limit at SS, the worst on the same new net (1.224 ns). It passed size,
structure, design, placement, crossings, grid, macros, bench, equivalence,
coverage, RTL, parasitics, corners, power, LVS, exceptions, clocks,
constraints and SDC. Its hold row at TT had nothing left under it.

``make instance-drop`` on this run's finished top, with partition-16's
signed-off drop and 62.46 mW in every instance, read at most 1.935% at
1.25 times the virus power (``u_partition_0`` on VSS), against 3.03 to
4.06% on the first full pass. The macro power is an estimate.
