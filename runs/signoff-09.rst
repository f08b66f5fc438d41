Sign-off run 09: one clean checkout, both levels signed off
===========================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
4c14636 with an empty build folder, on 8 flow threads and 6 sign-off jobs,
from 14:32 in one make session. Nothing in its checkout changed while it
ran. Its partition is partition-27 in the run table and its top is
top-28. Beside it ran, on 4 threads, the threshold trim trial of top-29
(about 14:45 to 15:05, on top-26's database in a copy of its own), and,
on one thread each after the top's flow, a flat timing session at SS and
FF in func, a clock insertion session at SS, and four timing sessions on
the clock pin that failed, which read the run's databases and sign-off
parasitics.

4c14636 adds to signoff-08's flow two changes: the partition's timing view
takes its setup arcs at the slowest input edge each pin allows and writes
that edge as the pin's ``max_transition`` (``runs/top-25-view-slew``), and
the top's ECO balances the spine's clock pads, keeping each chain's head
(``runs/top-26-pad-balance``).

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition-finish (the whole partition flow)
     - PASS
     - 54.6 min
   * - partition-views
     - PASS
     - 2.2 min
   * - partition-signoff, beside top-finish
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 27.1 min
   * - top-finish (the whole top flow)
     - PASS
     - 112.0 min
   * - top-signoff, beside the gate-level checks
     - SIGNOFF FAIL, 28 checks passed, clocks failed; record written (not
       compared)
     - 90.9 min
   * - scan-shift, reset-xcheck, bist-gate
     - PASS
     - 9.5, 2.4 and 1.3 min
   * - cluster-checks
     - FAIL: utilization at the start fails; flat timing, clock insertion,
       SLVT share, channels and instance drop pass
     - 22.6 min
   * - handoff
     - PASS: every view written and read back; the hierarchical and flat
       timing compared (setup at SS in func +21.9 against +2.2 ps, hold at
       FF +0.8 ps in both)
     - 25.7 min

The steps ran from 14:32 to 19:40, 307.9 minutes in all (the summary
reads ``total FAIL``). That is 7.9 minutes over the five hours asked for.
The top's ECO route took 42.4 min (48.3 min on signoff-08).

The hand-off comparison reads the cluster's Liberty view against flat
timing: 19.7 ps apart at SS, the view the more optimistic, since the
hand-off views still take their arcs at an ideal input edge
(``doc/integration.rst``). The top's own sign-off, on the partition's
timing view with input slews, reads +11.9 ps on the worst input path.

The partition
-------------

Partition-27 signs off with 29 checks and the figures of partition-24, on
the same partition flow: setup +2.2 ps at SS (from
``u_sequencer/access_address[1]`` to ``u_sequencer/acknowledge_data[7]``),
hold +3.0 ps at FF, 62.593 mW on the virus window, 7,442.0 um2 of cell
area, 48,940 synthesized cells, and 0.234% VDD and 0.249% VSS of drop.
Its timing views differ from signoff-08's, as 4c14636 writes them.

The top
-------

Top-28's ECO balanced the spine's clock pads first (31 pads taken out, no
chain head), then repaired slew on the global route's estimate (564
buffers on 291 nets), and again on the extracted parasitics with a 10%
margin (66 buffers on 67 nets), repaired setup to its 20 ps margin (10
threshold swaps), put in 267 hold buffers for 802 endpoints within the
5 ps hold margin, and routed every net again in 42.4 min with 0 markers.
Its flow figures equal top-26's, on the same inputs and thread count.

Its sign-off reads SIGNOFF FAIL, on one item group:

- clocks: the clock slew at TT is 63.4 ps at
  ``u_host_tx/host_tx_data[33]$_DFF_P_/CLK``, against 60 ps, on 1 of
  12,829 clock pins (in func and in shift). The register hangs on the
  level-2 net of the host transmit link's gated tree,
  ``clknet_2_0_0_u_host_tx/output_clk``, with 18 BUFx8 leaf buffers over
  56 um, driven by a BUFx12 25 um east of it. Signoff-08 read 49.7 ps at
  the same pin on the same net and cells; the flow's reading at SS is
  67.8 ps on top-28's ECO extraction and 55.6 ps on top-23's. The
  flow checks no clock pin's slew after its clock stage. Port skew and
  the tree pass.
- slack: all 30 items pass. Setup +11.9 ps at SS in func (``scan_in[52]``
  into ``u_partition_6/scan_in[0]``), the far scan outputs +21.9 ps (to
  ``scan_out[63]``), hold +0.8 ps at FF (``u_host_rx/port_data[112]`` to
  ``u_host_rx/g_entry[3].stored[112]``) and +25.9 ps at SS.
- electrical: no pin over its limit at any corner; the worst against its
  limit is the partition's ``scan_in[2]`` input on ``u_partition_5``,
  31.1 ps against the 40 ps that the view now carries.
- power 546.88 mW on the virus window at TT; drop 1.224% VDD and 1.510% VSS
  against the top's 2.0% share. The macro power is the requirements'
  estimate, so the power and drop figures are estimates.
- DRC, LVS as the command traces it, routing, levels, mutants (26 of 30
  and 14 of 20), goals and the rest pass.

The cluster checks
------------------

On top-28 and partition-27 (``make cluster-checks``):

- flat timing: passes in both modes at SS and FF. Setup +2.2 ps at SS in
  func (-13.3 ps on signoff-08), +179.5 ps at FF; hold +0.8 ps at FF and
  +22.1 ps at SS; shift hold +24.7 ps at SS and +3.9 ps at FF. The view
  (+11.9 ps) and flat timing (+2.2 ps) now differ by 9.7 ps at SS,
  against 32.7 ps on signoff-08.
- clock insertion: 583.6 ps and 66.6 ps of skew at SS (latest register
  ``u_partition_0/u_compact/compacted[2][21]``, earliest
  ``u_partition_7/u_stripe/port_data[80]`` at 517.0 ps), 475.0 and
  54.1 ps at TT, 417.1 and 48.3 ps at FF, against 595 ps and 100 ps: pass,
  with 11.4 ps of margin at SS against the 15 ps asked.
- utilization at the start: 55.43% against 53.8 +- 1.0%, as before: fail.
- SLVT share 22.65%, channels 9.072 um: pass.
- instance drop at 1.25 times the virus power: at most 1.943%
  (``u_partition_0`` VSS, 1.305% of it at the top), every rail within 3%:
  pass. The figures equal signoff-08's to the third place at most rails.

Against the baseline
--------------------

Against the first full pass (``runs/baseline.rst``): the partition's rows
are signoff-08's (the same partition), better at setup at SS and hold at
FF and lower, though met, at setup at TT and FF and at hold at SS and TT.
The top is better at setup in func at every corner (+11.9, +124.9 and
+186.5 ps against -13.5, +108.7 and +152.6 ps) and at hold at every corner
(+25.9, +13.3 and +0.8 ps against +7.7, -2.5 and -15.3 ps), and lower,
though met, at setup in shift at SS (+5,416.5 against +5,417.7 ps) and TT
(+5,535.4 against +5,535.8 ps). Every flat row is better (setup in func
+2.2 and +179.5 ps against -65.0 and +155.1 ps, hold +22.1 and +0.8 ps
against -2.6 and -15.3 ps; shift setup +5,421.7 and +5,615.7 ps, hold
+24.7 and +3.9 ps). The table in ``runs/baseline.rst`` still holds
release 1.0's figures and was not brought forward.

Pictures
--------

``doc/images/marcasite_spu_10_final.png`` shows top-28's finished layout,
drawn by ``flow/common/dump_layout.tcl`` and ``flow/common/plot_layout.py``
(the commands of ``make top-route-images``) from its ``10_final.odb``
after its flow. The instance drop maps of ``make instance-drop`` at 1.25
times the virus power are in ``doc/images/ir_final/``.

What stays open
---------------

The partition signs off; the top fails its sign-off on one clock pin's
slew at TT, so this run does not close the work. Flat timing and the
cluster's clock insertion now pass; the start utilization fails as
before. The cause of the clock slew, as far as it was read: the net
``clknet_2_0_0_u_host_tx/output_clk`` had the same driver, the same 19
sinks within a few um and 26.0 fF against 26.1 fF on top-23, but its wire
to the register took 15.4 ps against 11.3 ps at SS, and the slew there
rose from 49.6 to 60.3 ps (flow extraction of each ECO result, read with
``report_checks -format full_clock_expanded``). The route of that net
changed; its layers were not read. Fixes to weigh, none run: hang the
register on its nearest leaf buffer (``clkbuf_leaf_0``, 1.4 um away),
which moves its clock about 20 ps and with it the port budgets' reference;
a larger driver in the tree stage; or a check of every clock pin's slew
after the ECO against the specification's 60 ps, so that a flow run shows
it before sign-off. The top's view-based setup margin is +11.9 ps;
``runs/top-29-vt-trim`` records a threshold trim that took top-26's to
+22.0 ps, not in this run.
