r02: bank group placed and globally routed
==========================================

``vrf_bank_group`` went through synthesis, floorplan, power grid, placement with scan and global route (``make vrf_bank_group-grt``, 4 threads).

Sizes.
Synthesis gave 10,818 cells, of which 3,293 flops (DFFHQNx1) and 76 clock gates, and 1,581 um² of standard cells besides the four SRAMs.
Counting every flop as its scan twin (SDFHx1, 0.365 um² against 0.292 um²), the cells take 1,878 um² and the SRAMs 2,809 um² (LEF size).
At 53% that needs 8,843 um² of core, so at the fixed width of 80 um (78.92 um of core) the core is 112.32 um tall, 416 rows, and the partition is 80 x 113.4 um.
That is 16.6 um lower than the planned 130 um, because the plan's estimate of 20,000 cells is almost twice the synthesised count.

.. list-table::
   :header-rows: 1

   * - Figure
     - after placement
     - after global route
   * - cells (no taps)
     - 10,839
     - 10,839
   * - flops, clock gates, buffers
     - 3,293, 76, 874
     - same
   * - cell area, utilisation
     - 1,952 um², 53.7%
     - same
   * - setup WNS (slow, ideal clock)
     - +109.3 ps
     - +106.9 ps
   * - hold WNS (fast, ideal clock)
     - +1.7 ps
     - +2.0 ps
   * - overflowing gcells
     -
     - 0
   * - SLVT
     - 0%
     - 0%

The worst path is a port path: ``u_bank_1.u_sequencer.row_read_reg`` to ``credit_return[1]``, 203 ps against the 310 ps that the partition's budget leaves inside.

Faults found.
``scan_en`` reached global route with its 3,370 loads unbuffered (``GRT-0281 Net scan_en has a large fanout of 3370 terminals``, and a capacitance of 14,047 fF against 320 fF).
The functional constraints hold it at 0, and ``repair_design`` leaves a constant net alone.
The placement script now lifts the case while it repairs, and sets it again for timing.
The congestion picture failed (``GUI-0078 Failed to write image``): OpenROAD's image writer fails offscreen on this machine for every format tried, so the pictures are now drawn by KLayout from a table that OpenROAD writes.
