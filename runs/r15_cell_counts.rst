r15: cell counts at the deepest queue
=====================================

Cells were counted at ``WRITE_QUEUE_DEPTH`` = 24 after synthesis (``1_synth_stat.txt``) and after placement with scan, port buffers and repair buffers, without taps and end caps (``4_place.rpt``), on the runs of r11, r12 and r14.

.. list-table::
   :header-rows: 1

   * - Level
     - Copies
     - Plan, each
     - Synthesis, each
     - Placed with scan, each
     - Placed, all copies
   * - ``vrf_bank_group``
     - 4
     - 20,000
     - 14,559
     - 14,750
     - 59,000
   * - ``vrf_compress``
     - 1
     - 19,000
     - 16,074
     - 18,013
     - 18,013
   * - ``palisade_vrf``, own cells
     - 1
     - 12,000
     - 12,670
     - 13,856
     - 13,856
   * - all levels
     -
     - 111,000
     - 86,980
     -
     - 90,869

The placed total is 90,869 cells, 20,131 (18%) below the planned 111,000, with the queue depth already at the top of its accepted range.
The bank group is 26% below its estimate.
The plan took 3,300 flops and 16,700 other cells for it at a depth of 16, and synthesis at a depth of 24 gives 4,613 flops and 9,946 other cells, since a queue entry is a flop with little logic around it.
The compress partition is 5% below its estimate, and the top 15% above it, 670 cells of that at synthesis and the rest port and repair buffers.

The flop counts are 4,613 for each bank group (1,320 more than at a depth of 16), 3,374 for the compress partition and 3,491 for the top, of which 83 are on ``aclk``.
No level uses SLVT cells.

By the plan's rule the depth stays at 24, and the planned size is to be corrected from these figures.
The routed counts will be higher by the clock trees and hold buffers, which are not built yet.
