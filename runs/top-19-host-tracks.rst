Top-19: host link nets on their pins' own M7 tracks
===================================================

Cause
-----

The host link pins stand on M7 at the die's south edge, at least two
tracks apart, and each net runs 199 um straight up M7 over a south
partition to its port buffer in the spine's south rows. The guides that
the top's global route writes for these nets are one 0.57 um column wide,
and the detailed router's track assignment puts each net's long segment on
any free track of its column, not on its pin's track.

On top-15's detailed route (``9_detail_route.odb``, extracted with the
extraction rules and via resistances that the sign-off command uses, and
timed at SS with top-15's partition view), ``host_tx_data[420]`` and
``[422]`` left their pins' tracks 1 um from the edge and ran the other
198 um on the two tracks beside ``host_tx_data[423]``. That net's SPEF
shows 23.3 fF of coupling to each of them, 54.3 fF in all, against 24 to
28 fF for a net with no neighbour beside it; its wire is 2.48 kOhm. Seven
host outputs were so placed between two neighbours, at 424.6 to 426.1 ps
of slew against the 320 ps limit, and 50 of the 533 host outputs read
more than 300 ps (one neighbour beside them).

A stronger port buffer does not reach the limit. On top-15's extracted
final wires, with the host transmit port buffers swapped in the timing
session, the worst net read 426.4 ps with ``BUFx4``, 389.5 ps with
``BUFx6f``, 371.9 ps with ``BUFx8``, 354.1 ps with ``BUFx12`` and
345.5 ps with ``BUFx16f``: the wire sets the slew.

Fix
---

``flow/marcasite_spu/host_tracks.tcl``, sourced by the top's global route,
puts a minimum-width M7 obstruction on every track over the south
partitions under the two host link groups that the router could use and
that no host pin stands on, from 1.5 um inside each partition's south edge
to 1.5 um inside its north edge. The only free M7 tracks there are then
the pins' own. Tracks within the wide-metal spacing of the M7 straps are
left alone, and an obstruction of the minimum width keeps the minimum
spacing (0.032 um) to the tracks beside it, where a wider one would take
the 0.072 um rule of wide metal. The global router already takes the
partitions as blockages on every layer, so no other net is moved.

Trial on top-15's global route (top-19a)
----------------------------------------

Top-15's ``8_global_route.odb`` took the obstructions over the span of
each host group only (1,515 tracks), and was detailed-routed again on 6
threads beside other runs:

.. list-table::
   :header-rows: 1

   * - figure
     - top-15
     - top-19a
   * - detailed route
     - 42 min on 8 threads, 0 markers
     - 40.4 min on 6 threads, 0 markers
   * - host outputs over 320 ps at SS
     - 7 (424.6 to 426.1 ps)
     - 0
   * - worst host output slew at SS
     - 426.1 ps
     - 319.1 ps (``host_tx_data[511]``), next 285.7 ps, then 217.1 ps
   * - 50th worst
     - 300.8 ps
     - 214.1 ps
   * - mean over the 533 host outputs
     - 216.8 ps
     - 199.5 ps

The slews come from one OpenROAD session a database, which extracts with
the kit's rules and the sign-off command's via resistances and times at
SS; it is not the sign-off command's own check. ``host_tx_data[511]`` is
the last pin of its group, and ``host_tx_data[509]`` jogged onto the free
track beyond it (23.3 fF between them). The obstructions now cover the
partition's full width (1,577 tracks on top-15's database).

Top-19 on partition-21's views
------------------------------

Top-19 is the top flow with the full-width obstructions (1,577 tracks),
run from top-18's clock tree database (the same top flow up to that stage)
on partition-21's views, on 6 threads beside other runs. Its detailed
route took 43.6 min and left 0 markers. Extracted and timed at SS in the
same way as above, its detailed route reads at most 217.2 ps on every one
of the 533 host outputs (``host_tx_data[383]``), 214.1 ps at the 50th, and
199.3 ps on average: no host wire has a neighbour beside it.

At global route, setup read -51.0 ps against top-18's -22.2 ps on the
same clock tree database. The global route's slew repair resized and
buffered the same cells in both (696 resized, 1,145 buffers in 598 nets),
so the other nets' routes are the same, and the difference lies in the
host link nets, which have guides but no global route, and which top-18
carried with its double-spacing rule. Before the ECO, on the extracted
detailed route, top-19 reads -10.7 ps of setup (TNS -18.5 ps) and
-14.9 ps of hold.

After its ECO (0 markers, 48.8 min) and finish, the top's sign-off run
(``signoff run signoff/marcasite_spu.toml``, 6 jobs) was stopped in its
DRC group, to leave the machine to signoff-06; its levels, record and
faults groups did not run either. Of the groups that ran, these did not
pass:

- electrical: 2 pins over the 320 ps slew limit at SS in each mode, both
  on one spine net (``u_distributor/u_east_queue/_1816_/A2`` at 331.2 ps
  and the ``skid_data[58]`` register input at 331.0 ps). No host link pin
  is over.
- slack: setup at SS in func, -7.8 ps on one endpoint, ``scan_in[32]``
  to ``u_partition_3/scan_in[1]``, whose path crosses the die through four
  ``BUFx16f`` repeaters and meets 140.5 ps of setup at the partition pin;
  and the two pending rows on the scan outputs' budget, which it meets
  (``u_partition_7/scan_out[5]`` to ``scan_out[64]`` at +9.6 ps).

The other groups that ran passed, among them clocks, IR, LVS, routing and
mutants. Top-20, the top of signoff-06 on partition-22's views, met slew
at every corner and setup at ``scan_in[32]``, and missed the scan output
budget instead (``runs/signoff-06-resumed``): both margins lie within
about 30 ps of zero from one top placement to the next.
