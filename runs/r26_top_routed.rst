r26: the top routed on the routed partitions
============================================

The top was taken through its whole back end in the build folder by ``make palisade_vrf-gds``, with 4 threads for the tree and finish stages and 8 for routing and the ECO round.
It read the bank groups' signed-off views (r23) and the compress partition's views from its finish stage of r22, written before the compress ECO round of r25; the make rules copy the views once per invocation, so every stage of this run read the same ones.

Global route after the tree.
Three attempts of the route stage stopped in global route, and each was traced to its cause before the next.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Setting
     - Result
   * - 1
     - a quarter of every layer held back, overflow allowed (10 passes)
     - 1,540 tracks of overflow, 490 global-route cells over bank groups with no capacity; four nets, one of them a net of the clock tree, ran straight across a bank group between two channels
   * - 2
     - the same reserve, overflow not allowed (30 passes)
     - stopped with 635 tracks of overflow on M6
   * - 3
     - a quarter held back on M2 and M3, 0.15 above, as in r24
     - stopped with 570 tracks of overflow on M6

The top has no horizontal layer over a bank group, and global route does not search far enough outside a net's bounding box to take such a net round through the middle channel.
The tree stage (``flow/top_cts.tcl``) now finds every net with cells in two of the channels between bank groups above the bank row's bottom edge, and gives each signal net a buffer at the foot of its driver's channel and one at the foot of each other channel that it reaches, kept from timing repair.
A first version also buffered the tree's own nets: the branches behind those buffers came up to 300 ps late (spread at the flops 410 ps, slow) and hold repair inserted 6,798 buffers, so a clock net now moves the tree's buffer at the far end to the foot of its channel instead.
With pins taken as high only from 20 um above the bank row, five nets just above its edge were still drawn across and global route stopped with 433 tracks on M6; with the edge itself as the bound, the tree stage took 20 nets round with 20 buffers and moved 9 clock buffers, and global route after the tree ended without overflow after 12 passes (2 minutes 50 seconds).

.. code-block:: text

   nets taken round the bank groups: 20, with 20 buffers and 9 clock buffers moved
   round 0: clk 451.3 aclk 189.8 u_bank_group_0 334.4 u_bank_group_1 382.6 u_bank_group_2 430.3 u_bank_group_3 462.7 u_compress 437.0
   mean flop arrivals after 21 delay buffers: clk 451.3 aclk 455.3 u_bank_group_0 455.3 u_bank_group_1 455.3 u_bank_group_2 454.6 u_bank_group_3 462.7 u_compress 461.6
   [INFO RSZ-0032] Inserted 1228 hold buffers.

   6_cts of palisade_vrf
   cells 17355 (flops 3509, clock gates 68, buffers 4590), SLVT 0.0%
   worst setup slack 16.9 ps, TNS 0.0 ps (slow), worst hold slack -15.8 ps (fast)

   7_grt of palisade_vrf
   cells 20050 (flops 3509, clock gates 68, buffers 7285), SLVT 0.0%
   worst setup slack -17.4 ps, TNS -83.8 ps (slow), worst hold slack -6.9 ps (fast)
   overflow_gcells 0

Detailed route took about an hour in 8 threads and ended with no router marker.

.. code-block:: text

   router markers: 0, antenna violations: 0

   8_finish of palisade_vrf
   cells 20050 (flops 3509, clock gates 68, buffers 7285), SLVT 0.0%
   worst setup slack -46.0 ps, TNS -274.0 ps (slow), worst hold slack -24.7 ps (fast)
   clock  corner sinks  count      min     mean      max   spread
   clk    slow  flop    3426    357.0    459.5    563.4    206.5
   clk    slow  partition      5    448.1    472.1    500.9     52.8

With the routed wires the partitions' flops spread over 52.8 ps instead of 8.0 ps at the tree, and the top's own over 206.5 ps instead of 157.4 ps.
The worst setup path runs from the command queue's write pointer to its write targets.

.. code-block:: text

   Startpoint: u_command_queue.write_pointer[0]_reg    Endpoint: u_command_queue.write_target[94]_reg   (slow)
    15   23.7   47.2   60.7  437.1 ^ clkbuf_leaf_27_clk_regs/Y (BUFx8_ASAP7_75t_L)
     6   10.1  101.3  137.9  576.5 ^ u_command_queue.write_pointer[0]_reg/QN (SDFHx2_ASAP7_75t_R)
    19   21.5  122.3   85.3  663.1 ^ place1255/Y (BUFx3_ASAP7_75t_R)
    32   47.4  163.7   95.9  772.7 ^ place1253/Y (BUFx5_ASAP7_75t_R)
   ...
    20   38.0   98.4   83.2 1470.6 v place711/Y (BUFx5_ASAP7_75t_R)
                272.1  88.3 1558.9 v _17262_/C (OA211x2_ASAP7_75t_L)
                           1713.5   data arrival time
                            -46.0   slack (VIOLATED)

The write pointer selects among the 24 queue entries' targets through a fanout tree of placement buffers, and the last of them drives a 272 ps slew across the command queue's region.

Scan shift.
``make scan-sim`` on the routed top (its finish stage's database) with the partitions' final databases flushed a pattern through all 16 chains of the assembled top, each running through the partitions' chains:

.. code-block:: text

   palisade_vrf: scan shift on build/palisade_vrf/8_finish.odb
   PASS chain 0: 1766 flops, the pattern arrives after 1766 shifts, not inverted
   ...
   PASS chain 15: 83 flops, the pattern arrives after 83 shifts, inverted
   SCAN SHIFT PASS: 16 chains, 3591 cycles

The bank group's and the compress partition's final databases passed with 3 chains each.
``make check-vt`` found no SLVT cell in the routed top, 35 (0.18%) in the compress partition and none in the bank group.
