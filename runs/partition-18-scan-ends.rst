Partition run 18: scan chains that end at their pins
=====================================================

Cause
-----

On top-13 and the release top the far partitions' scan outputs missed the
40% output budget of the test ports at SS (-97.1 ps on top-13). Of the path
from ``u_partition_3``'s clock pin to ``scan_out[36]``, 553 ps lay inside
the partition's view and about 340 ps in the top's wire to the west edge.
Inside the partition, the stitcher ended each chain where its walk over the
clock branches ended: chain 5's last flop drove its end cell and a
``BUFx16f`` wire buffer at (76, 84) um, and chains 1 and 4 ended at 66 and
86 um up the partition, all of it to come back to the pins at the spine
edge (y = 0.2 um).

Change
------

``flow/common/scan_stitch.tcl`` now ends each partition chain on the flop
that reset sets nearest its ``scan_out`` pin, taken from whichever part of
the chain's clock holds it. The hop into that flop runs only in shift. The
top keeps the end of its walks: its scan outputs meet the budget, and the
nearest flops to its west-edge pins stand 41 to 49 um from them, up to
450 um from a walk's far end. Restitched on partition-16's global
placement (a test session on the database, not a flow run), the new ends
stood 5.3 to 6.8 um from the core chains' pins and 14.6 um from the ring
chain's, every chain of 1,298 to 1,303 flops; the top's chains came out as
before.

The run
-------

Partition-18 is the partition of commit 6334d63's flow: the partition
flow of the release commit with that change, on 4 threads beside the
release run. A first pass left out the partition's ECO (``ROUTED`` was
not given), and its views read, at SS from the clock pin:

.. list-table::
   :header-rows: 1

   * - pin
     - partition-16 (ps)
     - partition-18 without its ECO (ps)
   * - ``scan_out[0]``
     - 319.3
     - 350.9
   * - ``scan_out[1]``
     - 410.9
     - 351.0
   * - ``scan_out[2]``
     - 387.9
     - 339.1
   * - ``scan_out[3]``
     - 397.5
     - 349.8
   * - ``scan_out[4]``
     - 393.6
     - 339.0
   * - ``scan_out[5]``
     - 503.4
     - 339.2
   * - ``scan_out[6]`` (ring clock)
     - 248.3
     - 219.4

The figures are the largest ``cell_rise`` and ``cell_fall`` entries of each
pin's arc in the Liberty view. Chain 0 already ended near its pin and now
reads 31.6 ps more; the other core chains read 39 to 164 ps less. Each
arc is now about the partition's clock insertion plus one flop, one end
cell and the port buffer. The partition was then built again with its
ECO, as ``make signoff`` builds it (``ROUTED=9_eco``), and its views came
out with the same arcs.

Sign-off
--------

The sign-off command on partition-18 with its ECO (4 jobs): SIGNOFF PASS,
30 checks. Setup +1.7 ps at SS, hold +5.0 ps at FF and +21.2 ps at SS,
62.46 mW on the virus window, a drop of 0.249%, a mean clock latency of
257.1 ps and 51.5 ps of skew, 51,283 placed cells. No top has yet been
built on its views, so the scan outputs' slack at the top is still to be
measured; on top-15's timing the view's arc would come about 160 ps
shorter on ``scan_out[64]``, which missed by 67.6 ps there.
