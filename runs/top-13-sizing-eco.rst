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
52.4 minutes on 8 threads beside other runs, against 34.9 minutes for the
changed nets alone on top-11.

Sign-off
--------

The sign-off command ran on the finished top with ``-j 6`` beside other
runs. It passed size, structure, design, placement, crossings, grid,
macros, bench, equivalence, coverage, RTL, parasitics, corners, power, LVS,
gate-level simulation (24 of 24), exceptions, clocks, constraints, SDC and
routing. Its own drop reads 1.17% on VDD and 1.55% on VSS at 546 mW for the
cluster, within the top's 2.0% share, so the IR check failed only on the
pending row that had nothing left under it, as the hold row at TT did.
It failed slack and electrical:

.. code-block:: text

   fail output_setup/func/SS: -0.097063 ns, u_partition_3/scan_out[5] to scan_out[36]; 3 of 634 endpoints miss
   fail setup/func/SS: -0.000429 ns, scan_in[63] to u_partition_7/scan_in[4]; 1 of 28238 endpoints miss
   fail hold/func/FF: -0.005664 ns, host_rx_data[429] to u_host_rx/port_data[429]$_DFF_P_/D; 20 of 28220 endpoints miss
   fail slew/func/SS: 145 pins over; worst u_distributor/u_east_queue/_1832_/A2 0.4902 ns (at most 0.32)

The run then stopped before its DRC and mutant checks, when the script
that had started it was stopped, and wrote no report. The DRC was started
again on its own (``--only drc``) and had not finished when this record
was written. Read from the timing reports of every mode and corner:

.. list-table::
   :header-rows: 1

   * - mode
     - corner
     - setup WNS (ps)
     - setup TNS (ps)
     - hold WNS (ps)
   * - func
     - SS
     - -97.1
     - -178.7
     - +9.7
   * - func
     - TT
     - +3.1
     - 0.0
     - +2.8
   * - func
     - FF
     - +64.4
     - 0.0
     - -5.7
   * - shift
     - SS
     - +5,337.1
     - 0.0
     - +9.7
   * - shift
     - TT
     - +5,437.3
     - 0.0
     - +2.8
   * - shift
     - FF
     - +5,498.6
     - 0.0
     - -5.7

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
figures repeat. The macro power is an estimate. Its maps were in
``doc/images/ir_final/`` until release 1.0's replaced them
(``runs/signoff-04-release``).

Cluster checks and views
------------------------

The checks of the project ran on this top, with partition-16's finished
database and sign-off run:

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``scan-shift``
     - PASS, every chain of both finished netlists
   * - ``reset-xcheck``, ``bist-gate``
     - PASS
   * - ``flat-timing``
     - FAIL: setup -103.7 ps at SS in func (TNS -581.4 ps, the far
       partitions' scan outputs and scan inputs), hold -2.5 ps at FF on one
       scan hop between spine stops; shift met
   * - ``clock-insertion``
     - FAIL at SS: 622.0 ps and 115.0 ps of skew against 595 and 100 ps;
       TT 512.0 and 92.6 ps, FF 455.8 and 83.3 ps
   * - ``slvt-share``
     - PASS, 22.63% of all cells (placed levels)
   * - ``utilization``
     - FAIL: 55.43% at the start against 53.8 +- 1.0%; channels 9.072 um
   * - ``instance-drop``
     - PASS, 1.935% at most at 1.25 times the virus power
   * - ``handoff``
     - PASS: every view of both levels written and read back

``make handoff`` timed the top on the partition's Liberty against flat
timing of both netlists, in func:

.. code-block:: text

   FIGURE func SS setup_wns_ps -97.1 setup_tns_ps -178.7 hold_wns_ps 9.7 hold_tns_ps 0.0
   FIGURE func FF setup_wns_ps 64.2 setup_tns_ps 0.0 hold_wns_ps -6.0 hold_tns_ps -45.8
   FIGURE handoff_hold_func_FF hierarchical_ps -6.0 flat_ps -2.5 difference_ps -3.5

The flat run read setup -103.7 ps at SS and +71.3 ps at FF, and hold
+5.6 ps at SS and -2.5 ps at FF.
