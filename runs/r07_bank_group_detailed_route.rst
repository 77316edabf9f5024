r07: bank group detailed route, slow to converge
================================================

``vrf_bank_group`` was taken from its tree (r06) through global route, repair and detailed route with ``flow/route.tcl``, 4 threads, routing layers M2 to M6 (clock M4 to M6).
Global route showed no overflow and closed timing with global-route parasitics, so detailed routing was started.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              188532         43418           23.03%             0 /  0 /  0
   M3              271374        103851           38.27%             0 /  0 /  0
   M4              207404         20477            9.87%             0 /  0 /  0
   M5              227972         41896           18.38%             0 /  0 /  0
   M6              172638          3039            1.76%             0 /  0 /  0
   worst setup slack 24.8 ps, TNS 0.0 ps (slow), worst hold slack 9.7 ps (fast)

Detailed routing then ran far slower than the platform's usual rate for this size.
Pin access took about 12 minutes, the first pass 41 minutes and the second 66 minutes:

.. code-block:: text

   [INFO DRT-0195] Start 0th optimization iteration.
       Completing 100% with 3992 violations.
       elapsed time = 00:41:09, memory = 7669.32 (MB).
   [INFO DRT-0199]   Number of violations = 5638.
   [INFO DRT-0195] Start 1st optimization iteration.
   [INFO DRT-0199]   Number of violations = 687.
   [INFO DRT-0195] Start 2nd optimization iteration.

Diagnosis.
The global demand is low, so the markers come from pin access where the cells are packed.
In 10 um bins the queue region below the SRAMs holds 420 to 485 cells a bin at a local density of 0.67 to 0.75, and 90 to 200 of those cells are hold buffers on scan-in paths (r06).

The same tree repaired with no hold margin at either stage added 2,002 hold buffers instead of 5,675 and reached global route at 56.3% with no setup or hold miss (+24.7 ps, 0.0 ps).
Its first detailed-routing pass was hardly quicker, so the hold buffers cost area but are not what slows the router:

.. list-table::
   :header-rows: 1

   * - Hold margin (tree, global route)
     - Cells at global route
     - Utilisation
     - First pass
     - Markers after it
   * - 10 ps, 10 ps
     - 21,466
     - 58.7%
     - 41.1 min
     - 5,638
   * - 0 ps, 0 ps
     - 17,942
     - 56.3%
     - 38.5 min
     - 5,520

The second run was stopped after its first pass.
The rows of queue flops are dense before any repair, so their placement density, rather than the back end's additions, sets the router's time.

Not done.
The first run had not finished detailed routing when this record was written, so the fill, final database, GDS, timing views and the whole sign-off run of the bank group were not reached.
The compress partition overflows at global route (r06) and was not routed.
The fill, GDS and view stages were run only on stand-in databases (the tree database as the final one), which checked the scripts up to extraction and nothing of the results.

Next.
Spread the queue flops (a lower placement density in the queue rows, or cell padding there) before the tree, and stitch the scan chains again after the tree, in order of clock arrival within each leaf, so that the scan-in paths need few hold buffers.
