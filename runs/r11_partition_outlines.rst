r11: partition outlines sized for what placement adds
=====================================================

Both partitions were run again at ``WRITE_QUEUE_DEPTH`` = 24 (``make vrf_bank_group-grt vrf_compress-place``, 4 threads each, side by side).
In r04 and r05 the outline was sized from the synthesised area alone, and both partitions came out of placement at about 54% against the specification's 53% and 50%.

Cause.
Placement adds cells that synthesis does not have: a ``BUFx4`` at every signal port, the taps and end caps of every row, and the buffers of design repair on high-fanout nets (the scan enable above all).
In the r04 bank group these were 33 um² of port buffers, 66 um² of taps and end caps (the rows beside the SRAMs are cut in three, each with two end caps) and 24 um² of repair buffers, 6.5% on top of 1,878 um² of synthesised cells.
In the r05 compress partition they were 153 um² of port buffers (1,501 ports), 15 um² of taps and 80 um² of repair buffers, 9.6% on top of 2,592 um².

Fix.
``flow/floorplan.tcl`` now sizes the core from the synthesised area (every flop as its scan twin, macros at their LEF size) plus an allowance for each of the three:

- port buffers: the number of signal ports times the area of ``BUFx4_ASAP7_75t_L`` (0.102 um²), counted from the netlist;
- taps and end caps: measured on a trial layout at the height without them, as area per um of core height, which is then solved for together with the height;
- repair buffers: a fraction of the synthesised cell area (``repair_allowance``), measured on the level's last placement as the cells beyond the synthesised area, port buffers and taps. It is 1.3% for the bank group (r04) and 3.1% for the compress partition (r05).

The height is rounded to the nearest row.
The widths stay at the slot pitch: 80 um for the bank group and 330 um for the compress partition.

.. code-block:: text

   vrf_bank_group
   outline: cells 2622.1 um2 with scan twins, repair 34.1 um2, 322 port buffers 32.9 um2, taps 73.9 um2, macros 2809.0 um2
   outline: core 78.920 x 133.110 um, utilisation 51.7% as synthesised, 53.0% expected after placement
   vrf_compress
   outline: cells 2617.7 um2 with scan twins, repair 81.1 um2, 1508 port buffers 153.9 um2, taps 16.5 um2, macros 0.0 um2
   outline: core 328.920 x 17.550 um, utilisation 45.3% as synthesised, 49.7% expected after placement

.. list-table::
   :header-rows: 1

   * - Figure
     - ``vrf_bank_group`` r04
     - ``vrf_bank_group`` r11
     - ``vrf_compress`` r05
     - ``vrf_compress`` r11
   * - queue depth
     - 16
     - 24
     - 16
     - 24
   * - cells after synthesis
     - 10,818
     - 14,559
     - 16,089
     - 16,074
   * - flops
     - 3,293
     - 4,613
     - 3,304
     - 3,374
   * - outline
     - 80 x 113.40 um
     - 80 x 134.19 um
     - 330 x 17.01 um
     - 330 x 18.63 um
   * - cells placed, with scan (no taps)
     - 10,992
     - 14,750
     - 17,789
     - 18,013
   * - utilisation as placed
     - 54.3%
     - 53.0%
     - 54.2%
     - 50.0%
   * - worst setup slack, slow
     - +109.3 ps
     - +59.9 ps
     - -8.6 ps
     - +40.1 ps

The bank group measured 1.2% of repair buffers against the 1.3% allowed, and the compress partition 3.9% against 3.1%, which the rounding to a whole row absorbed.
One row of the compress core is 1.5% of its area, so the row rounding sets the accuracy there.
The compress figures of r11 include the fixes of r12.

The bank group is now 134.19 um tall, 4.2 um more than the plan's 130 um, because the deeper queues added 1,320 flops.
Its worst path is still the credit return: ``u_bank_2.u_sequencer.row_read_reg`` to ``credit_return[2]``, 250 ps against the 310 ps that the partition keeps.
The global route of the bank group has no overflow, and its setup slack there is +57.9 ps.

Not checked here: the utilisation of a routed database, which the clock tree and hold repair will raise.
