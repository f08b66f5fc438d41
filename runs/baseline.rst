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

Each later run is held against this baseline. The rows are now
signoff-13's (``runs/signoff-13``, commit 0f64561): the partition's
from the sign-off run of partition-35, the top's from the sign-off run of
top-38 on partition-35's views, at every
corner, and the flat rows from its ``make flat-timing`` on both. All are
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
     - +1.3
     - +28.1
     - +27.1
   * - partition
     - func
     - TT
     - +248.0
     - +239.0
     - +13.3
     - +14.2
   * - partition
     - func
     - FF
     - +359.7
     - +343.9
     - +1.8
     - +4.6
   * - partition
     - shift
     - SS
     - +5,265.3
     - +5,710.4
     - +28.1
     - +27.1
   * - partition
     - shift
     - TT
     - +5,461.9
     - +5,781.1
     - +13.3
     - +14.2
   * - partition
     - shift
     - FF
     - +5,566.7
     - +5,821.8
     - +1.8
     - +4.6
   * - top
     - func
     - SS
     - -13.5
     - +16.1
     - +7.7
     - +27.7
   * - top
     - func
     - TT
     - +108.7
     - +132.3
     - -2.5
     - +13.2
   * - top
     - func
     - FF
     - +152.6
     - +193.9
     - -15.3
     - +3.0
   * - top
     - shift
     - SS
     - +5,417.7
     - +5,413.0
     - +7.7
     - +27.7
   * - top
     - shift
     - TT
     - +5,535.8
     - +5,534.5
     - -2.5
     - +13.2
   * - top
     - shift
     - FF
     - +5,586.8
     - +5,612.4
     - -15.3
     - +3.0
   * - flat
     - func
     - SS
     - -65.0
     - +1.3
     - -2.6
     - +24.0
   * - flat
     - func
     - FF
     - +155.1
     - +190.0
     - -15.3
     - +3.0
   * - flat
     - shift
     - SS
     - +5,410.7
     - +5,409.8
     - +2.9
     - +23.2
   * - flat
     - shift
     - FF
     - +5,600.7
     - +5,614.6
     - -0.4
     - +5.4

Setup TNS is 0.0 at every corner of every row but two: the top's func
row at SS (-30.8 ps) and the flat func row at SS (-38.5 ps), each a
single scan path into ``u_partition_7``'s chain 4. Against the baseline:

- The partition is better at setup at SS (+8.2 against -22.2 ps), at hold
  at FF (+5.3 against +1.8 ps) and TT (+16.0 against +13.3 ps) and at
  setup in shift, and lower, though met, at setup at TT (+234.9 against
  +248.0 ps) and FF (+331.1 against +359.7 ps) and at hold at SS (+27.9
  against +28.1 ps). The registered boundary added the port registers and
  skid entries, and the bank write registers now sit in the SRAMs' halos.
- The top is better at hold at every corner (+22.8, +13.5 and +3.0 ps
  against +7.7, -2.5 and -15.3 ps) and at setup at FF in both modes. It
  is worse at setup at SS in func (-30.8 against -13.5 ps, on the scan
  input of ``u_partition_7``'s chain 4), and lower, though met, at setup
  at TT in func (+88.8 against +108.7 ps, the same path) and in shift at
  SS (+5,403.4 against +5,417.7 ps) and TT (+5,523.0 against
  +5,535.8 ps).
- Flat timing is better at hold in every row and at setup in shift, and
  at setup in func at SS (-38.5 against -65.0 ps) though that still
  fails; it is lower at setup in func at FF (+146.2 against +155.1 ps).

These misses are listed in ``signoff/pending`` (timing_against_baseline,
top_scan_input_setup).
