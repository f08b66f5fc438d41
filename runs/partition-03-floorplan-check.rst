Partition run 03: floorplan check on a rotated bank
===================================================

``make partition-check-fault`` copies the globally placed partition of run
02, turns the first west bank from MY to R0 with ``tests/cases/rotate_bank.tcl``
and runs ``scripts/check_floorplan.tcl`` on the copy. The check must fail,
and it did:

.. code-block:: text

   FAIL g_bank\[0\].u_bank/u_ram in the west column, MY, against the core edge (R0)
   FAIL chain 0 holds 1602 flops, at most 1500
   FAIL chain 1 holds 1602 flops, at most 1500
   FAIL chain 2 holds 1603 flops, at most 1500
   FAIL chain 3 holds 1602 flops, at most 1500
   FAIL chain 4 holds 1603 flops, at most 1500

The first line is the planted fault. The chain lines fail on the unchanged
design too (run 02). odb turns an instance about its origin, so the rotated
bank also moved one bank width into the core, where it met the pin-side
keep-out of the true bank position, and that check passed by chance. The
orientation and edge check is the one that catches this fault.
