r04: both partitions placed with scan
=====================================

Both partitions were run side by side from synthesis to global route with 4 threads each, after the fixes of r02 and r03.
Figures are at placement and global route with ideal clocks, the slow corner for setup and the fast corner for hold, 5% derates and 40 ps of setup uncertainty.

Sizes
-----

Each partition's width is fixed by the slot pitch and the die, and its height follows from the synthesised area, every flop counted as its scan twin, at the partition's utilisation.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vrf_bank_group``
     - ``vrf_compress``
   * - cells after synthesis
     - 10,818 (3,293 flops)
     - 16,216 (3,304 flops)
   * - cell area with scan twins
     - 1,878 um²
     - 2,611 um²
   * - SRAMs
     - 2,809 um²
     - none
   * - utilisation
     - 53%
     - 50%
   * - core (width fixed)
     - 78.92 x 112.32 um
     - 328.92 x 15.93 um
   * - outline (0.54 um margin)
     - 80 x 113.4 um
     - 330 x 17.01 um
   * - planned outline
     - 80 x 130 um
     - 330 x 15 um

The bank group is 16.6 um lower than planned, because it has about half the planned cells.
The compress partition is 2.0 um taller than planned (0.9 um of core).
With these heights the die's bands add up to 12 + 17.01 + 6 + 113.4 + 12 = 160.4 um, against 175 um planned.

Placed
------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vrf_bank_group``
     - ``vrf_compress``
   * - cells with scan, ports buffered
     - 10,992
     - 18,156
   * - buffers
     - 1,027
     - 4,108
   * - cell area, utilisation
     - 2,001 um², 54.3%
     - 2,878 um², 54.9%
   * - worst setup slack, placement
     - +109.3 ps
     - +15.4 ps
   * - worst hold slack, placement
     - +1.7 ps
     - +0.9 ps
   * - SLVT cells
     - 0%
     - 0%
   * - scan chains
     - 1,097 / 1,098 / 1,098
     - 1,101 / 1,101 / 1,102

Both partitions meet setup at placement without SLVT, against the phase's aim of no worse than -60 ps.
The worst paths of both are port paths, which have 310 ps inside the partition.

``vrf_bank_group``: ``u_bank_1.u_sequencer.row_read_reg`` to ``credit_return[1]``, 203 ps.

``vrf_compress``: ``u_east.bank_row[61]_reg`` to ``bank_row[125]``, 295 ps, of which 130 ps is a buffer tree.
Synthesis merged the row registers that hold equal bits for several banks (the row of bank b depends on b only through the low bits of the element number), so one flop drives up to five north pins up to 80 um apart.
That saves flops but puts the partition's output paths within 15 ps of their budget.
If later stages lose that margin, the row outputs should be kept as separate registers (a keep attribute on each bank's row register).

The grant loop closes at placement in LVT and RVT:

.. code-block:: text

   Startpoint: u_grant.base[2]_reg
   Endpoint: u_grant.waiting[0]_reg
     24  120.1  253.7 ^ place3472/Y (BUFx2_ASAP7_75t_R)
      3  129.2  834.2 ^ _14388_/Y (INVx2_ASAP7_75t_L)
               1118.2   data arrival time
                 62.9   slack (MET)

It spends 250 ps fanning ``base`` out to 24 and then 29 loads, and another 210 ps on the broadcast of the run length, so the clock tree's skew and the wire after routing will take most of the 63 ps.
