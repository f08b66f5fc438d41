Top-25: the partition view's input slew, and a balance round that was dropped
=============================================================================

Signoff-08's top sign-off, on the partition's timing view, read +19.4 ps at
SS on ``scan_in[35]`` into ``u_partition_3/scan_in[4]``, where flat timing
of both netlists read -13.3 ps on the same path: a gap of 32.7 ps. This
record finds the gap's cause, fixes the view, and tries the clock pad
balance in a round of its own.

The gap
-------

The view (``flow/spu_partition/abstract.tcl``, OpenSTA's
``write_timing_model``) holds scalar setup and hold arcs, taken at the
input transition of the session that writes it. That session set none, so
every arc assumed an ideal edge. At the top the far partitions' inputs come
in slowly: top-23 at SS, timed on the view with the flow's extraction, gave
these slews at the partition pins:

.. list-table::
   :header-rows: 1

   * - pins (8 partitions)
     - median slew (ps)
     - largest slew (ps)
     - worst setup slack on the view (ps)
   * - ``in_data`` (2,048)
     - 117.8
     - 213.9
     - +370.1
   * - ``ring_in_*`` (416)
     - 145.7
     - 307.7
     - +3,597.3
   * - ``scan_in`` (56)
     - 80.1
     - 180.5
     - +21.7

Partition-24's finished database, timed alone at SS with the view's
constraints and ``set_input_transition`` on ``scan_in[4]``, took its path
to the chain head 31.5 ps longer at a 107 ps edge (the edge top-23 gave at
that pin) than at an ideal one, all of it in the first hold buffer: 336.6
against 368.1 ps of slack. The 15.9 ps by which the top's reference
register is clocked later than the flat one's (563.1 against 547.2 ps)
works the other way, and the rest of the gap is the partition's internal
wire into that buffer, which the view drives ideally.

Written with ``set_input_transition -max`` at 40, 80 and 160 ps and
``-min 0``, the view's setup arcs at SS grew by 14.2, 26.1 and 42.3 ps and
its hold arcs did not change.

The fix
-------

``flow/spu_partition/abstract.tcl`` now writes the setup arcs at the
slowest edge that each pin allows and the hold arcs at an ideal edge, so
that both checks are pessimistic, and gives each input pin of the view that
edge as its Liberty ``max_transition``, which binds the top's repairs and
its sign-off there (OpenSTA's SDC sets no limit on a pin): 40 ps at the
scan inputs, and the kit's 320 ps elsewhere, where the slack above leaves
room (the setup arcs grew by about 62 ps at 320 ps). The hold arcs are
unchanged from partition-24's view, and its SS view written again without
the change matched the released view arc for arc.

Top-25 on partition-24's views
------------------------------

Top-25 ran the top from synthesis on partition-24's finished database with
the new views (``make top-finish`` on 8 threads). Its placement found 771
slew misses against 757 on top-23, the 14 more at the partition scan
inputs. Routed, and timed at SS with the flow's extraction, the scan inputs
of the far partitions read up to -13.1 ps (``u_partition_6/scan_in[4]``):
the top's input buffer is a BUFx2 and the slew repair put a second BUFx2
near the pin, 50.9 and 65.9 ps. The top's own timing on the view now agrees
with what flat timing read on top-23.

Top-25's routed database then went through the released ECO recipe
(sizing to a 20 ps setup margin, hold repair, every net routed again) and
the finish, on 6 threads, in a copy of its own (top-25-eco). The ECO's
sizing took the scan inputs from -12.9 to +7.0 ps on its estimate, and
routed again they read 0.0 ps. Timed with the flow's extraction:

.. list-table::
   :header-rows: 1

   * - top-25-eco, finished, flow extraction
     - on the view (top)
     - flat, both netlists
   * - setup WNS at SS, func
     - -1.1 ps (``flow/marcasite_spu/stage_report.tcl``); 0.0 ps on
       ``u_partition_6/scan_in[0]`` (``report_checks``)
     - +2.2 ps (``scripts/flat_timing.tcl``)
   * - hold WNS at FF, func
     - -0.8 ps
     - -0.8 ps, ``u_host_rx/port_data[109]`` to
       ``u_host_rx/g_entry[3].stored[109]``, a path inside the top
   * - setup WNS at FF
     - +179.9 ps
     - +182.1 ps
   * - hold WNS at SS
     - +19.3 ps
     - +6.5 ps
   * - spine registers at SS
     - 529.6 to 596.7 ps
     -

The view and flat timing now agree on the scan inputs within 2 ps, the
view on the safe side, and flat timing passes at SS where signoff-08 read
-13.3 ps. The scan inputs' top paths are left at no margin: the worst runs
through the port's BUFx2 (42.9 ps), three repeaters and a BUFx2 that the
slew repair put near the pin (65.9 ps), which the ECO's sizing did not
grow. This is the flow's extraction; the sign-off's reads a few ps apart
(top-20). The flat figures use partition-24's finished netlist and the
flow's parasitics of both levels, not the sign-off's.

The balance round
-----------------

The same run then tried the spine's clock pad balance as a round of its own
between the detailed route and the ECO: the round read the extracted
parasitics, took 32 pads out, routed the changed nets in the same session,
and was extracted before the ECO, so that the ECO's hold repair would see
the balanced clock on extracted parasitics (top-24 had left -12.0 ps at FF
with the balance inside the ECO). It did not work:

- The round's detailed route, on the routed top with only the changed
  nets taken off, stopped on a pin of an untouched register without an
  access point (DRT-1231) in each of its first two runs
  (``u_host_rx/g_entry[0].stored[137]`` D, then
  ``u_host_rx/g_entry[5].stored[194]`` SI), and on another in a second
  trial. Taking the wires off every signal net of the 431 cells beside the
  removed pads did not stop it. The third run routed, after 55 minutes of
  the three.
- Timed at SS, the balanced database had ``u_partition_1`` and
  ``u_partition_5``'s clock pins at 355.6 and 354.0 ps against 299.5 and
  299.1 ps before, and the spine's latest register at 608.6 ps. Pad 238,
  the head of a free root's chain, hangs on ``core_clk_branch_1``; taking
  it out merged its input, the trunk branch itself, into the changed nets,
  and the branch, routed again, came 55 ps later at taps 1 and 5.

The round was dropped from the flow. The second cause also explains part
of top-24's hold miss, whose ECO routed every changed net again from its
guides, the merged branch nets among them. ``flow/marcasite_spu/pad_balance.tcl``
now takes pads out from the point's end of each chain and keeps the head,
so that no net of the trunk changes; top-26 tries that inside the ECO.
