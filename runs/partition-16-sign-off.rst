Partition run 16: the closure's first round signed off
=======================================================

This run built the partition of commit 62e93b3 from a clean clone, with
``make partition-finish partition-views partition-signoff ROUTED=9_eco``
on 6 threads, and signed it off after a fast-forward to 92613f4, which
changed only the testbench's port record and documents. It holds every
partition fix of the closure's first round: the registered boundary and
queued batch set-up with the standing kernel's released-row fix, the
seven-chain scan plan with chains stitched by clock branch, the SRAM input
registers in the pin-side halos with each SRAM clock pin on its own
buffer, the trimmed clock tree, and the denser M5 straps over the banks
and the micro-op RAM (partition-14 records).

Stages
------

.. list-table::
   :header-rows: 1

   * - stage
     - ended
     - setup at SS (ps)
     - hold (ps)
   * - placement
     - 18:04
     -
     -
   * - clock tree
     - 18:09
     -
     -
   * - global route and repair
     - 18:20
     - -19.3 (one endpoint)
     - +7.4
   * - detailed route, no violation
     - 18:40
     - -12.7 (extracted, before the ECO)
     - +4.6
   * - ECO: 6 cells resized, 37 nets routed again, no violation
     - 18:52
     -
     -
   * - sign-off (extracted)
     - 19:17
     - +1.4
     - +2.7 (FF)

Sign-off
--------

The sign-off command passed 28 checks, among them bench, coverage,
mutants (96.7% of all and 95.0% of control mutants caught), gatesim from
every random start, equivalence, crossings, DRC with no marker, LVS,
routing, electrical, clocks and the die-area goal. It failed on two items:
the slack check, whose pending rows for setup and hold now covered
nothing, and the record check, whose recorded figures were partition-12's.
Both rows were dropped, and a second sign-off run on the same database,
``signoff run signoff/spu_partition.toml -D partition_build=... --record``
at commit 1387de7, wrote the figures to ``runs/signoff.csv`` and read
SIGNOFF PASS with 29 checks passed (frozen, antenna, rebuilt, levels and
record not applicable). The partition is signed off on this database.

.. list-table::
   :header-rows: 1

   * - figure
     - partition-13
     - partition-16
   * - setup at SS, func
     - -11.7 ps
     - +1.4 ps, ``u_compact/compacted_start`` to a bank's write data
   * - hold at FF
     - -0.6 ps
     - +2.7 ps, ``u_stripe/port_data`` to its skid entry
   * - setup at TT and FF
     - +254.5 and +352.7 ps
     - +217.2 and +339.0 ps
   * - clock mean latency and skew at SS
     - 244.3 ps, 72.2 ps
     - 251.6 ps, 54.8 ps
   * - drop at the virus load, VDD and VSS
     - 0.35%, 0.34%
     - 0.254%, 0.246% (limit 0.4%)
   * - virus power at TT
     - 67.6 mW (old virus)
     - 62.5 mW, of which 44.9 mW macros (estimate)
   * - cells placed, cell area
     - 44,872, 7,325.8 um2
     - 51,460, 7,387.9 um2

The new virus draws less than the old one, because the old window read
the banks while the links stood still and the new one spends cycles on
the links (bank access duty 58.1% against 78.6%). The macros' share is
the requirements' fixed estimate either way. Paths through the SRAMs and
the macro power rest on the SRAMs' typical-only views and are estimates.

Not run on this partition: flat timing, the cluster's clock insertion and
the instance drop, which need a top built on its views, and the
gate-level scan shift and BIST runs on its final netlist.
