Timing baseline of the first full pass
======================================

These figures are the baseline that the final run must not fall below. Both
levels are routed and extracted. The partition's come from the sign-off run
of partition-12, whose views the top was built on, and the top's from the
sign-off run of top-08 on those views. The flat figures come from
``make flat-timing`` on both sign-off runs' netlists and parasitics, with
the partition's in every copy. Paths through the SRAMs rest on their
typical-only views.

Slack in ps, with 5% OCV and the specification's uncertainty. TNS is the sum
of the negative setup slacks.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup WNS
     - setup TNS
     - hold WNS
   * - partition
     - func
     - SS
     - -22.2
     - -23.3
     - +28.1
   * - partition
     - func
     - TT
     - +248.0
     - 0.0
     - +13.3
   * - partition
     - func
     - FF
     - +359.7
     - 0.0
     - +1.8
   * - partition
     - shift
     - SS
     - +5,265.3
     - 0.0
     - +28.1
   * - partition
     - shift
     - TT
     - +5,461.9
     - 0.0
     - +13.3
   * - partition
     - shift
     - FF
     - +5,566.7
     - 0.0
     - +1.8
   * - top
     - func
     - SS
     - -13.5
     - -31.6
     - +7.7
   * - top
     - func
     - TT
     - +108.7
     - 0.0
     - -2.5
   * - top
     - func
     - FF
     - +152.6
     - 0.0
     - -15.3
   * - top
     - shift
     - SS
     - +5,417.7
     - 0.0
     - +7.7
   * - top
     - shift
     - TT
     - +5,535.8
     - 0.0
     - -2.5
   * - top
     - shift
     - FF
     - +5,586.8
     - 0.0
     - -15.3
   * - flat
     - func
     - SS
     - -65.0
     - -2,382.7
     - -2.6
   * - flat
     - func
     - FF
     - +155.1
     - 0.0
     - -15.3
   * - flat
     - shift
     - SS
     - +5,410.7
     - 0.0
     - +2.9
   * - flat
     - shift
     - FF
     - +5,600.7
     - 0.0
     - -0.4

The partition misses setup at SS on the register read of a ring access
(``u_sequencer/access_address[0]`` to ``acknowledge_data[31]``). Its next
pass, partition-13, mends that path and reads -11.7 ps at SS and -0.6 ps of
hold at FF, but the top has not been built on its views yet.

The top misses setup at SS from a ring stop's grant into a partition's
``out_ready`` (``u_stop_west_outer/grant[2]`` to ``u_partition_4``), whose
view carries 413 ps of setup inside the partition. It misses hold at TT and
FF on scan hops from the spine's slices and queues into the host receive
buffer, 407 endpoints at FF. No repair ran on the routed top.

Flat timing joins the two. The grant path continues into the bank address
registers of ``u_partition_4`` (-65.0 ps), and the same hold misses show at
FF. In shift mode the flat run leaves the registers behind the clock gates
untimed, since OpenSTA passes no edge through a gate whose SE is held at 1,
so the top's sign-off figures for shift are the ones to hold against.

Against the latest runs
-----------------------

Each later run is held against this baseline. The figures now are release
1.0's (``make signoff`` of commit 602813c, signoff-04): the partition's
from the sign-off run of partition-19, the top's from the sign-off run of
top-16 on partition-19's views, at every corner, and the flat figures from
``make flat-timing`` on both sign-off runs' netlists and parasitics, all
extracted with 5% OCV, against partition-12, top-08 and the flat baseline
above. A top's setup figure is its worst endpoint, output ports included.

.. list-table::
   :header-rows: 1

   * - level
     - mode
     - corner
     - setup WNS, baseline
     - setup WNS, now
     - hold WNS, baseline
     - hold WNS, now
   * - partition
     - func
     - SS
     - -22.2
     - +4.2
     - +28.1
     - +26.5
   * - partition
     - func
     - TT
     - +248.0
     - +233.6
     - +13.3
     - +13.0
   * - partition
     - func
     - FF
     - +359.7
     - +354.8
     - +1.8
     - +5.0
   * - partition
     - shift
     - SS
     - +5,265.3
     - +5,677.3
     - +28.1
     - +26.5
   * - partition
     - shift
     - TT
     - +5,461.9
     - +5,749.0
     - +13.3
     - +13.0
   * - partition
     - shift
     - FF
     - +5,566.7
     - +5,792.5
     - +1.8
     - +5.0
   * - top
     - func
     - SS
     - -13.5
     - -94.8
     - +7.7
     - +23.8
   * - top
     - func
     - TT
     - +108.7
     - -2.1
     - -2.5
     - +13.7
   * - top
     - func
     - FF
     - +152.6
     - +54.6
     - -15.3
     - +2.6
   * - top
     - shift
     - SS
     - +5,417.7
     - +5,339.4
     - +7.7
     - +23.8
   * - top
     - shift
     - TT
     - +5,535.8
     - +5,432.1
     - -2.5
     - +13.7
   * - top
     - shift
     - FF
     - +5,586.8
     - +5,488.8
     - -15.3
     - +2.6
   * - flat
     - func
     - SS
     - -65.0
     - -103.6
     - -2.6
     - +17.3
   * - flat
     - func
     - FF
     - +155.1
     - +59.2
     - -15.3
     - +2.6
   * - flat
     - shift
     - SS
     - +5,410.7
     - +5,394.3
     - +2.9
     - +17.2
   * - flat
     - shift
     - FF
     - +5,600.7
     - +5,565.4
     - -0.4
     - +5.5

Setup TNS is 0.0 at every corner of the partition. At the top it is
-183.0 ps at SS in func, all of it on five scan outputs (baseline
-31.6 ps), and flat -398.0 ps (baseline -2,382.7 ps). Hold is better than
the baseline at every top and flat row.

These are misses against the baseline, listed in ``signoff/pending``:

- The partition's setup at TT and FF and its hold at SS and TT are lower,
  though met. The registered boundary added the port registers and skid
  entries, and the bank write registers now sit in the SRAMs' halos.
- The top's and the flat setup at SS and the top's at TT are worse, on the
  far partitions' scan outputs, which run up to 450 um along the spine
  under the 40% budget that func mode gives the test ports, and whose
  partition chains ended up to 84 um from the partition's pins
  (``runs/partition-18-scan-ends``).
- Setup at FF and in shift is lower at the top and flat, though met. The
  cause of the lower setup at FF was not traced.
