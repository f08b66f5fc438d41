Sign-off run 05: stopped in the top's detailed route
====================================================

``make signoff SIGNOFF_RECORD=--record`` ran from a clean clone of commit
0c56b5e with an empty build folder, on 8 flow threads and 6 sign-off jobs.
That commit added two things to release 1.0's successors: the host link
nets routed with double spacing on M7 (a ``host_link`` non-default rule set
in the top's global route), and the ``SIGNOFF_RECORD`` switch. Its
partition is partition-20 in the run table and its top is top-17. The run
was stopped 4 h 17 min in, with the top still in its detailed route, since
it could not have ended within the session.

Steps
-----

.. list-table::
   :header-rows: 1

   * - step
     - result
     - wall time
   * - partition-finish
     - PASS
     - 41.8 min
   * - partition-views
     - PASS
     - 1.7 min
   * - partition-signoff, beside top-finish
     - SIGNOFF PASS, 29 checks passed, record written (not compared)
     - 21.4 min
   * - top-finish
     - stopped in the detailed route after 191 min
     -

The partition
-------------

Partition-20 signs off with the same figures as partition-18, which ran
the same partition flow in another checkout: setup +1.7 ps at SS, hold
+5.0 ps at FF, 62.46 mW. Its main figures are the ones now in
``runs/signoff.csv`` for ``spu_partition``.

The top
-------

Top-17 is the first top on a partition whose chains end at their pins.
At global route it read -10.0 ps of setup (TNS -10.0 ps) and -31.5 ps of
hold before the ECO, against -66.8 ps (TNS -145.4 ps) for top-15 on the
earlier partition; the slew repair there took 86 pins to 0, with no
overflow.

The detailed route then ran far slower than before:

.. list-table::
   :header-rows: 1

   * - iteration
     - signoff-04 (top-16)
     - top-15
     - top-17 (host link rule)
   * - 0
     - 10.5 min
     - 17.6 min
     - 47.3 min
   * - 1
     - 11.2 min
     - 45.4 min, 3,618 markers left
     - 66.0 min, 3,868 markers left, 289 of them M7 spacing
   * - 2
     - 6.0 min
     - 9.7 min
     - over 75 min, unfinished

A second partition run (partition-21) shared the machine during
iteration 0 and part of iteration 1, on 6 threads, so part of the
slowdown is load; iteration 2 ran with the machine otherwise near idle for
most of its time. The M7 markers and the guides point at the cause: each
host link net has an M7 guide one global-route cell wide (0.57 um, about
nine M7 tracks) in its pin's column. Up to four pins share a column (their
pitch is 0.128 um at the least), and at double spacing four nets need
eight tracks, fewer where a 0.544 um strap stands in the column, so the
router had to break the rule or leave the guide. The rule is taken out again; the host
transmit outputs' slew stays open (``signoff/pending``).

What the run left open
----------------------

No top was finished, so the top's sign-off, the cluster checks and the
hand-off views did not run, and the top's figures in ``runs/signoff.csv``
are still the first full pass's.
