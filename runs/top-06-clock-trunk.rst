Top run 06: clock trunk trials
==============================

The top's clock stage (``make -f Makefile -f flow/top_route.mk top-cts``)
replaces the port nets of ``core_clk`` and ``ring_clk`` with a trunk built
by script. The trials below were run on a top placed around interim
partition views, written with propagated clocks from an earlier clock tree
of the partition, with placement parasitics at SS. They chose the trunk's
cells and topology, the way the spine is balanced, and two repair settings.
Clock wires are estimated as M6 and M7 (12 ohm/um) in every trial.

Trunk and H-tree
----------------

The trunk runs from the port at the southwest corner up the west strip
and along the spine's centre line to the middle of the four partition
columns (469 um), then through an H-tree to the eight partition pins
(207 um). The longest Manhattan path from the port to a pin is 679 um, so
the H-tree adds no wire to the far pins, and only the delay per micron can
be bought down.

.. list-table::
   :header-rows: 1

   * - trial
     - ``core_clk`` partition pins at SS (ps)
   * - ``BUFx24`` every 94 um, one buffer for both arms of each level, one tap for both pins of a column
     - 356.4 to 358.5
   * - ``BUFx16f`` every 117 um, a repeater halfway along each arm
     - 321.8 to 323.9
   * - the same with a tap buffer beside each partition pin
     - 318.3 to 319.7
   * - one buffer for each arm at the root and one for each leg at the branch point
     - 300.0 to 303.4

A ``BUFx24`` stage took about 40 ps over 94 um, 25 ps of it in the cell,
so larger buffers did not help. The root buffer that drove both 125 um arms
left 70.8 ps of slew at the branch buffers, and the one for each direction
cured that. The last trial was kept, with ``BUFx16f`` in SLVT throughout.

Spine balance
-------------

The spine's registers are balanced to the partitions' registers, which
the partition clocks after its pin. Their target is the mean partition pin
arrival plus the middle of the insertion range in the partition's slow view.
Each column of the H-tree has one root for its ungated registers and one for
its clock gates, and pad buffers go in ahead of each ungated root and each
gate.

The first padding measured one pad and added the rest at once. The gates
then overshot by up to 40 ps, because a pad at one gate also loads the tree
net that feeds its neighbours. Padding now runs in rounds that add or take
out pads and measure again on the legalized placement (six rounds, about
135 pads). With the roots behind one more spine buffer at each column, the
gates of ``u_stop_west_outer`` and ``u_stop_west_inner`` stayed 25 to 30 ps
over the target with no pad at all, so the roots now hang on the leg nets
themselves.

Repair
------

Setup repair took 26 repeaters out, among them those of six scan nets from
the west edge to partitions 3 and 7. Their pins then saw 1.26 to 1.39 ns of
slew and func setup read -149.1 ps at SS (``scan_in[50]`` to
``u_partition_7/scan_in[0]``). Setup repair now keeps its buffers
(``-skip_buffer_removal``). Hold repair needs one buffer on nearly every
scan path of the spine (7,315 for 6,621 endpoints) and stopped at the 20%
limit (RSZ-0060), which is 30% now.

Global route
------------

The global router takes a hardened partition as a blockage on every layer,
although the view obstructs only M1 to M6. With the partitions removed from
a copy, the host link nets over partitions 1 and 2 routed without overflow,
and taking the view's M6 obstruction out changed nothing. The host link nets
therefore stay out of the global route and get guides written by the stage:
up M7 from the pin to the port buffer's row, across on M6 where needed, and
down to the buffer. Their pins are moved to M7 tracks at least 0.4 um from
the centre of any M7 strap, since a pin under a strap has no way out.

The spine's horizontal layers then kept 18,830 of overflow at placement
with the partition's layer derating (M4 0.2, M6 0.15), all west of the
centre where the receive buffer's traffic crosses. With M2 0.4, M3 0.3,
M4 0.1, M5 0.1, M6 0.05 and M7 0.1 the router cleared it in ten iterations.
