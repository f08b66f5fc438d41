Bench run 01: registered boundary, queued batch set-up and the virus
====================================================================

The first full pass left two misses in the RTL. Flat timing read -65.0 ps
at SS from ``u_stop_west_outer/grant[2]`` through ``out_ready`` into the
bank address registers of ``u_partition_4``, because ``out_ready`` reached
the bank schedule through the egress occupancy. The virus window of the
bench (``+test=virus``) ran the receive link at 40.7%, the transmit link at
36.8% and the bank access duty at 78.6%, because every batch needed an
``INGRESS`` and a ``KERNEL`` write on the register ring, and the ring, not
the links, set the rate. The virus therefore understated the power for the
drop analysis.

Changes
-------

Both changes were reviewed against the requirements and the specification
before their RTL was written (rows P1 to P9 of the design review).

- Every partition input goes into a register before any logic and every
  output comes from a register. Ingress stays valid/ready with a registered
  ``in_ready`` and one skid entry. Egress takes a permission that leads the
  beat by two cycles, and each spine stop grants the slots of a four-entry
  egress queue. The ring ports pass through one register. The interface
  document lists each port's first or last register.
- ``KERNEL`` carries a run count, a cancel bit and a share bit, and
  ``INGRESS`` two descriptors with an alternate bit, so that one write of
  each serves a stream of batches and the ring carries no access while it
  runs.
- The virus is rebuilt on a standing kernel of one whole-row aggregate pass
  and one keep-all projecting pass, with batches alternating between rows
  0 and 64 and data that alternates from row to row.
- The new scan flops of the boundary made the partition's five core chains
  1,562 flops long and the top's core flops 12,729, so the partition now
  has six core chains and the top nine (66 scan bits).

The new tests (``standing``, ``cancel``, ``zero_fields``, ``pairs``,
``stream8``, ``backpressure`` and the review's cases in ``back_to_back``,
``alternate`` and ``core_reset``) found one RTL fault. A standing kernel
kept the released-row count of its last run when it armed again, so a
third batch aimed at the waiting batch's rows overwrote the new held batch
(partition 5's egress beats 448 to 451 read ``3c57f81f`` where ``8004c2aa``
was expected). The count is now cleared when the kernel arms.

Figures
-------

From the sign-off bench at commit 62e93b3 (``signoff run
signoff/marcasite_spu.toml --only lock,design,bench``), all twelve runs
passing:

.. list-table::
   :header-rows: 1

   * - figure
     - first full pass
     - now
     - asserted
   * - virus receive link, cycles with two halves
     - 40.7%
     - 92.8%
     - at least 90%
   * - virus transmit link, cycles with two halves
     - 36.8%
     - 86.4%
     - at least 85%
   * - virus bank access duty
     - 78.6%
     - 58.1%
     - at least 55%
   * - virus receive halves changing every data bit
     -
     - 87.5%
     - at least 75%
   * - virus transmit halves changing every data bit
     -
     - 46.4% and 53.2%
     - at least 40%
   * - ring accesses in the virus window
     - two for every batch
     - none
     - none
   * - stream8 receive and transmit link
     -
     - 99.9% and 96.8%
     - at least 95%
   * - ``batch_cycles``
     - 348
     - 348
     - at most 2048 / 6 + 16

The bank access duty is lower than before because the old virus counted
kernel reads in cycles in which the links stood still. The requirements'
peak load, with every bank read in every cycle and both links at full
rate, is not reached. At six lanes the keep-all projecting pass leaves no
half-row free for ingress or egress unless it yields every other cycle
(the share bit), and filling every bank slot would need 555 cycles per
batch against the 512 that the links give. On the transmit side an egress
read comes last among a bank's requests, so each half carries a beat in
about 92% of the cycles, and the west and east halves lose cycles
independently. The first text of the specification claimed 90% on both
links and 75% toggles on both, and the run read 86.4% and about 50% on the
transmit link. The specification now derives both figures, and the
shortfall stays in ``signoff/pending``. The macros' power is the
requirements' fixed estimate of 2.0 mW a bank and 0.5 mW a micro-op RAM
whatever their duty, so the shortfall lowers only the logic's share of
the virus power.

Coverage and mutants were measured before the two failing runs were fixed,
with those runs replaced: the partition caught 29 of 30 mutants (18 of 20
control) and the top 25 of 30 (14 of 20), one short of the 26 that the
specification's limit asks for. The final CI run gives the figures at the
landed commit.

The bound port checker (``tb/spu_port_bind.sv``), which the sign-off bench
refuses because it reaches inside the design, runs all twelve runs in
``make port-check`` and fails on ``tests/cases/egress_drop_request.patch``
(``make port-check-fault``).
