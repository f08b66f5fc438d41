Partition run 09: global route
==============================

The clock tree of run 08 was routed globally on M2 to M6 (clocks on M4 to
M6), then repaired for slew, setup and hold on global-route parasitics with
the SS and FF libraries loaded together, legalized and routed again where
the repair touched it (``make partition-grt``). The figures come from one
session for each mode and corner (``make partition-grt-report``).

Congestion
----------

The lower layers were derated by 0.5 on M2, 0.35 on M3, 0.2 on M4 and 0.15
on M5 and M6, in place of the platform's 0.25 on every layer. The route had
no overflow at the first attempt, before or after repair, so no other
setting was tried.

.. list-table::
   :header-rows: 1

   * - layer
     - usage
   * - M2
     - 48.4%
   * - M3
     - 56.5%
   * - M4
     - 30.5%
   * - M5
     - 40.7%
   * - M6
     - 3.6%
   * - all
     - 35.9%

The route has 539,914 um of wire and 497,823 vias on 57,009 nets. M6 is
almost free, so the crossbar does not yet need it.

Clock figures
-------------

.. list-table::
   :header-rows: 1

   * - clock and pins
     - SS insertion (ps)
     - SS spread (ps)
     - FF insertion (ps)
     - FF spread (ps)
   * - ``core_clk``, 7,236 registers
     - 250.5 to 316.0
     - 65.5
     - 156.8 to 204.1
     - 47.3
   * - ``core_clk``, 9 SRAM pins
     - 291.5 to 330.2
     - 38.7
     - 181.1 to 217.9
     - 36.7
   * - ``ring_clk``, 249 registers
     - 111.9 to 141.8
     - 29.9
     - 69.4 to 90.0
     - 20.6

The routed clock wires add about 16 ps to the insertion that the placement
estimate gave.

Timing
------

.. list-table::
   :header-rows: 1

   * - mode, corner
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
   * - func, SS
     - -11.2
     - -202.9
     - +26.0
   * - func, FF
     - +221.4
     - 0.0
     - +5.7
   * - shift, SS
     - +5,213.6
     - 0.0
     - +26.0
   * - shift, FF
     - +5,555.1
     - 0.0
     - +8.3

Before repair the route read -34.6 ps of setup and -6.4 ps of hold.
Repair added 33 slew buffers and 638 hold buffers, resized 55 cells and
took 10 minutes. The design area is 13,259 um2.

All 21 failing endpoints are ``u_ring_stop/response_data[*]`` on
``ring_clk``, reached from the static ``partition_id[2]`` through the ring
stop's address compare. That path is bounded by the one-period
``set_max_delay`` of the core-to-ring crossing, but its input delay (40% of
the core period) is counted from the mean register arrival, so 653 ps of the
943 ps are gone at the port. Every other path meets setup. Timing was
judged nearly met and the route went on to detailed routing.

The stage took 19.7 minutes on 6 threads: pin access about 7, the route 1.1
and the repair 10.

Open
----

- The static ``partition_id`` port into the ring domain fails by up to
  11.2 ps. It is static in both modes, so its budget rather than the logic
  is the likely fix.
- Insertion at SS reaches 316 ps at the registers, over the specification's
  260 ps, and the register spread is 65.5 ps, over its 50 ps.
- The first report of this stage read the guide file back and lost the
  routes, and showed -41.4 ps of FF hold at the SRAM write data pins. The
  report now uses the routes kept in the database.
