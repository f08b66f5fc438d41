Sign-off run 01: make signoff from a clean checkout
===================================================

``make signoff`` ran from a clean clone of commit 4dedac4, with an empty
build folder, on 8 flow threads and 6 sign-off jobs, while other runs
shared the 15 cores. The commit held the registered partition boundary,
the queued batch set-up, the new scan plan, the partition's first grid and
tree changes, the top's chains ordered by clock branch, its 5.4 um M7
straps and the ECO stages. It did not yet hold the standing kernel's
released-row fix, the virus's derived transmit figures, the later
partition grid and tree changes, the top's leaf-ordered chains or the
top's slew repair at global route. The partition is partition-15 and the
top top-10 in the run table.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition-finish (synthesis to GDS, ECO included)
     - PASS
     - 54.2 min
   * - partition-views
     - PASS
     - 1.8 min
   * - partition-signoff, beside top-finish
     - SIGNOFF FAIL, 22 checks passed
     - 16.1 min
   * - top-finish
     - not finished: the ECO's hold repair was still in its first pass
       after 65 minutes on one thread when the run was stopped
     -

The top reached the routed database in 47 minutes from synthesis: its
clock stage spent 725 hold buffers (top-08: 7,228), and the detailed
route ended with no violation after 33 minutes.

Partition (partition-15)
------------------------

The partition signed off setup at +3.0 ps at SS and hold at +5.0 ps at FF
in both modes, and passed DRC (no marker), LVS, routing, electrical,
clocks (mean latency 255.4 ps, skew 58.1 ps at SS) and crossings. Its
sign-off failed on the two failing bench runs of that commit
(``virus`` and ``alternate,pairs``), and on what follows from them:
coverage, mutants, power and drop (no virus window), and gatesim, which
failed every run from every random start in cycle 1 because the bench's
port record started with random counts. The slack check failed only on
its two pending rows, which then covered nothing.

Top (top-10)
------------

Extracted after the detailed route, before the ECO, the top read setup
-135.8 ps at SS (TNS -574.4 ps, 4 endpoints), hold -32.3 ps with 1,435
endpoints under repair, and 545 slew violations. The ECO stage
(``make top-eco``) repaired slew and setup first and then ran
``repair_timing -hold`` on the 1,435 endpoints, which had not left its
first pass 65 minutes later on one thread (``EST-0027``: the new nets of
the repair are timed on wire load models, since the session holds only
the extracted parasitics). The top was not finished or signed off in this run, so
flat timing, clock insertion, the instance drop and the gate-level checks
did not run on it.

What follows
------------

The partition's figures of this run are replaced by partition-16, which
holds every fix of the closure's first round. The top must be built again
on partition-16's views with the leaf-ordered chains and the slew repair
at global route, and its ECO stage must be bounded in time before the
next ``make signoff``.
