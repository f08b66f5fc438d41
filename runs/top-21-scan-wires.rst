Top-21: test port paths on M6 and M7, and a setup margin in the ECO
===================================================================

Cause
-----

Each partition chain has its own scan pin pair on the west edge, so the
scan wires of the far partitions cross about 450 um of the spine. On
top-20 (signoff-06) the top's sign-off read:

.. code-block:: text

   fail output_setup/func/SS: -0.023625 ns (at least 0), u_partition_7/scan_out[5] to scan_out[64]; 3 of 634 endpoints miss

and flat timing on the same layout read -38.6 ps at SS in func on
``scan_out[64]``, and -22.9 ps on ``scan_in[63]`` into the first flop of a
``u_partition_7`` chain. The path from ``u_partition_7/scan_out[5]`` runs
through five ``BUFx16f`` repeaters about 85 um apart and the port buffer;
each stage after the first took 80 to 89 ps at SS, 470 ps across the die.
Top-20's ``10_final.odb`` holds these nets mostly on M2 (68.9, 44.1, 84.7
and 95.2 um of M2 on four of the six nets), whose resistance in the
platform's RC table is 46 ohm/um, against 11.9 ohm/um on M6. The router
took them among the other nets, as any signal net of M2 to M7.

Fix
---

``flow/marcasite_spu/global_route.tcl`` finds every net from a partition's
scan pin through cells of one input and one output (repeaters, inverters,
hold buffers) to its port, and stops with an error where a path reaches
no port. These nets are routed with the clock trunk, alone and ahead of
the other nets, with both layer ranges on M6 and M7, and their guides are
put back after the main route, as the trunk's are.

Trial on top-20's clock tree database (top-21)
----------------------------------------------

Top-20's ``7_cts.odb`` (signoff-06, on partition-22's views) took the new
global route and was detailed-routed on 6 threads beside signoff-07's
partition flow:

.. list-table::
   :header-rows: 1

   * - figure
     - top-20
     - top-21
   * - global route: paths and nets held for M6 and M7
     -
     - 112 paths (8 partitions, 7 chains, in and out), 495 nets
   * - global route: first pass, trunk and test nets on M6 and M7
     -
     - 515 nets, 0 overflow
   * - global route: overflow after the main route and its repair
     - 0
     - 0
   * - global route: estimated setup at SS (final)
     - -38.5 ps, TNS -107.2 ps
     - +73.3 ps, TNS 0.0 ps
   * - detailed route
     - 34.2 min on 8 threads, 0 markers
     - 41.0 min on 6 threads, 0 markers
   * - ``net2997`` (``wire2998`` to ``wire2997``) on the routed top
     - M2 44.1, M4 40.2, M3 8.5, M6 0.5 um
     - M6 79.6, M4 4.9, M5 3.3, M3 0.4, M2 0.3 um
   * - extracted setup at SS before the ECO, worst endpoint
     - -48.1 ps
     - +2.4 ps (``scan_out[60]``), then ``u_partition_3/scan_in[5]``
       +5.3 ps
   * - extracted setup at SS, ``scan_out[64]``
     - -20.6 ps after the ECO (sign-off: -23.6 ps)
     - +38.0 ps before the ECO
   * - ECO route (repair to zero)
     - 42.3 min, 0 markers
     - 47.2 min on 6 threads, 0 markers

The extracted figures come from the flow's own extraction
(``flow/common/extract.tcl``) of each ``9_detail_route.odb``, timed at SS in
func with partition-22's SS view, one corner a session. On M6 a repeater
stage still takes 73 to 94 ps: the first stage behind the partition pin
takes 42 to 45 ps, so about 34 ps of each later stage is the wire, against
about 46 ps on M2. The gain is about 12 ps a stage and 60 ps a path, less
than the resistance ratio suggests.

Setup margin in the ECO
-----------------------

The top's ECO repaired setup to zero, so the test paths at +2.4 to +5.3 ps
were left alone, and sign-off's extraction had read ``scan_out[64]`` 3.0 ps
worse than the flow's on top-20 (-23.6 against -20.6 ps on its
``9_eco``). A trial of the ECO's repair on top-21's ``9_detail_route``,
repairing setup by sizing to a margin of 20 ps and stopped before the
route, swapped six repeaters to SLVT (``RSZ-0051 Resized 6 instances: 0
up, 0 up match, 0 down, 6 VT``) and inserted 80 hold buffers; it then read
+23.8 ps of setup at SS, the far scan outputs at +30.9 ps and more and the
scan inputs into the partitions at +23.8 ps and more, and +5.1 ps of hold,
on the extracted parasitics with the repaired nets' estimated wires. The
top's ECO now repairs to 20 ps, which ``flow/marcasite_spu/eco_settings.tcl``
sets; the partition keeps 0.

Signoff-07 carries both changes; its record has the routed and signed-off
figures.

A tool trap met here
--------------------

Top-21's ECO session wrote ``9_eco.odb`` and then stopped with an error:

.. code-block:: text

   Error: eco.tcl, 303 invalid command name "
         puts $handle [string range $pin 0 [expr {[string last / $pin] - 1}]]
       "

``flow/common/eco.tcl`` had been edited in the worktree while the session
ran, ten lines added ahead of the route. The error names a line that the
old file did not have and quotes a loop's body as a command, so the
session read the rest of its script from the edited file at the old
offsets. The database was written
before the error; the session's later lines were lost. A script must not
change while a stage that runs it is in progress.
