Partition-25: a minimum delay on the test inputs, tried and set aside
====================================================================

Flat timing missed by 25.9 ps at SS in func on signoff-07's build, on the
scan input of a far partition's chain head, whose path inside the partition
ran through four hold buffers and the input buffer (227.6 ps). The hold
buffers come from the partition's own port budget: its test inputs carry a
minimum input delay of 0 from the mean register clock arrival, and the chain
heads are clocked after that mean.

Run
---

Partition-25 took partition-24's placement (``make signoff`` of
signoff-08, ``6_place.odb``) through the clock stage and the global route,
on 4 threads, with ``constraints/spu_partition.sdc`` changed to give the
test inputs (``scan_in``, ``scan_en``, ``test_mode``) a minimum input delay
of 50 ps in place of 0. The figures come from this session's timing of the
two clock tree databases (``7_cts.odb``, placement parasitics, propagated
clocks, func mode) and from the global route logs.

.. list-table::
   :header-rows: 1

   * - figure
     - partition-24 (minimum 0)
     - partition-25 (minimum 50 ps)
   * - hold buffers on ``scan_in[0]`` to its chain head
     - 4
     - 0
   * - hold slack from ``scan_in[0]`` at FF
     - +19.7 ps
     - +23.9 ps
   * - setup slack from ``scan_in[0]`` at SS
     - +343.4 ps
     - +453.2 ps
   * - hold buffers inserted by the clock stage
     - 2,457
     - 2,446
   * - global route, setup WNS at SS after repair
     - -11.8 ps
     - +16.0 ps
   * - global route, hold WNS
     - +6.9 ps
     - +7.5 ps

In partition-24 the head of chain 0 is clocked at 209.8 ps at FF against
a mean of 183.6 ps (302.1 against 261.7 ps at SS), so a minimum delay of 0
at the pin needs about 40 ps of hold buffering at FF inside the partition.

Why it was set aside
--------------------

The specification's limits on the partition's ports give the test and static
ports ``input_pct = [0, 40]`` in both modes, and the sign-off command reads
the first figure as the largest minimum input delay that the SDC may set
('signoff help timing', ``[[timing.port]]``). A minimum of 50 ps breaks
that limit, so the change was not taken into the flow, and the trial was
stopped before its detailed route. The global route figures differ in
other paths as well, which is placement noise rather than an effect of the
budget.

What it leaves
--------------

Within the limit, the partition needs the hold buffers on its test inputs
as long as a chain head is clocked after the mean. The remaining ways to
the flat setup margin are to choose chain heads clocked near the mean, or
to speed up the top's scan wires to the far partitions. Neither was tried
in this session.
