r06: clock trees of the partitions
==================================

The clock tree stage (``flow/cts.tcl``) was first run on copies of the placed and globally routed databases of both partitions, with 4 threads, before the back end was run on the bank group.
Figures are at the slow corner unless marked, from the mean of the early and late arrival at each clock pin (``flow/clock_report.tcl``).

Tree settings
-------------

The stock tree on ``vrf_bank_group`` put the 108 clock gates on a tree of their own and the 257 ungated flops on another, and balanced the two with delay buffers.
Each gate drives about 41 flops.
With leaf clusters of 24 sinks within 12 um, most gates needed a two-level subtree, and the flops' arrivals spread over 71 ps.
Clusters of 40 sinks within 20 um let one leaf buffer serve a gate's flops.

.. list-table::
   :header-rows: 1

   * - Leaf clusters
     - Mean arrival, slow
     - Spread, slow
     - Spread, fast
     - Worst hold before repair, fast
   * - 24 sinks, 12 um
     - 260.3 ps
     - 71.4 ps
     - 46.7 ps
     - -41.6 ps
   * - 40 sinks, 20 um
     - 243.7 ps
     - 40.0 ps
     - 26.0 ps
     - -26.5 ps

The root buffer is BUFx12 and the tree uses BUFx4 and BUFx8.
The tree builder gives every branch point the root buffer, so a BUFx8 root made the spread worse (90.7 ps) and was not kept.
The clock wire is estimated on M5 in the bank group, whose branches run mostly north, and on M6 in the 330 um long compress partition, whose trunk runs east.

SRAM clock pins
---------------

The four SRAM clock pins are taken off the clock net before the tree is built and each is given a BUFx4 beside its pin, fed from the net that feeds the nearest ungated leaf buffer.
The ungated flops stand near the south edge, so the feeding net runs up to 67 um to the northern SRAMs, and the SRAMs are clocked 24 ps after the flops' mean (294.2 ps against 269.7 ps after the tree).
That costs hold margin at the SRAM inputs, which hold repair covers.

Insertion delay
---------------

Both partitions are built to a mean insertion delay of 280 ps at the slow corner, within 15 ps, from their ``clk`` pin to their flops.
The compress partition's own tree reached 277.9 ps (trial on its overflowing placement), and the bank group's 243.9 ps.
The stage therefore delays the bank group's root with one BUFx4, which brought it to 268.1 ps after the tree and 278.4 ps at global route.

Scan enable
-----------

The first trial with ``::scan_enable_free`` read a setup slack of -820.3 ps on ``scan_en`` to the clock gates' SE pins, through the chain of 18 BUFx16f that placement built.
Both sign-off modes hold ``scan_en`` constant, so the flow now cuts the paths from ``scan_en`` in its own session, and the scan-in paths keep their hold repair.

Hold repair
-----------

With 25 ps of hold margin, repair stopped at the buffer limit:

.. code-block:: text

   [INFO RSZ-0046] Found 4940 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 7286 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

Almost every endpoint was a scan-in pin, fed straight from the previous flop's QN.
With the HB delay cells allowed for hold repair and 10 ps of margin it inserted 5,675 buffers (7.2% of cell area), and placement utilisation went from 53.0% to 58.6%.
The margin sets the count, because most scan-in paths miss it by a few picoseconds:

.. list-table::
   :header-rows: 1

   * - Hold margin
     - Endpoints below it
     - Hold buffers
     - Cell area added
   * - 10 ps
     - 4,614
     - 5,675
     - 7.2%
   * - 0 ps
     - 1,298
     - 2,002
     - 2.5%

The chains are stitched by location before the tree, so neighbours in a chain often sit on different leaves.
Stitching them again after the tree, leaf by leaf in order of arrival, would remove most of these paths.
The stage now repairs hold without margin, and the route stage with 5 ps (r07).

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vrf_bank_group`` after the tree
     - at global route
   * - mean arrival at the flops, slow / fast
     - 269.7 / 155.2 ps
     - 278.4 / 160.4 ps
   * - spread at the flops, slow / fast
     - 47.2 / 26.8 ps
     - 49.5 / 28.3 ps
   * - SRAM clock pins, slow
     - 294.2 ps
     - 300.2 ps
   * - worst setup slack, slow
     - +21.5 ps
     - +24.8 ps
   * - worst hold slack, fast
     - +6.2 ps
     - +9.7 ps
   * - cells, of which buffers
     - 21,347, 7,660
     - 21,466, 7,779
   * - utilisation
     - 58.6%
     - 58.7%

The figures in the table are those of the run with 10 ps of margin, which went on to detailed routing (r07).

Compress partition
------------------

The compress partition's global route at a depth of 24 overflows in 2,239 gcells and misses setup by 283.2 ps, so it was not taken past the tree trial.
On that placement the tree's arrivals spread over 120.7 ps (259.1 to 379.8 ps), which is above the 5% of the period that sign-off allows at the port registers.
