r24: the top's tree and route stage on the signed-off bank group
================================================================

The top was taken through floorplan, placement, global route, its clock tree (``flow/top_cts.tcl``) and the start of its route stage, in a scratch build folder with the stage scripts run one by one.
The bank groups were read from their signed-off views (r23, one corner a session).
The compress partition's routed database did not exist yet, so its views were written from its global route after the tree (``7_grt.odb``, r22), with the clock tree built and the wires estimated from the global route, and its insertion delay taken from that stage's clock report (313.2 ps at the slow corner).
The top's timing at the compress boundary is therefore an estimate.

An earlier trial with the compress partition's placed abstract, which has no tree, balanced every branch to about 590 ps and needed 9,434 hold buffers.
That view's clk pin carried the load of every flop (118.7 fF) and its clock-to-output arcs had no latency, so the tree stage now refuses a view whose clock tree paths do not contain the partition's measured insertion delay.

.. code-block:: text

   5_grt of palisade_vrf
   cells 15322 (flops 3509, clock gates 68, buffers 2708), SLVT 0.0%
   worst setup slack -94.9 ps, TNS -681.8 ps (slow), worst hold slack -38.1 ps (fast)
   overflow_gcells 0

   round 0: clk 440.2 aclk 180.1 u_bank_group_0 334.4 u_bank_group_1 382.6 u_bank_group_2 430.3 u_bank_group_3 462.7 u_compress 449.7
   round 1: clk 470.5 aclk 469.8 u_bank_group_0 455.3 u_bank_group_1 455.3 u_bank_group_2 454.6 u_bank_group_3 462.7 u_compress 449.7
   [INFO RSZ-0032] Inserted 3720 hold buffers.

   6_cts of palisade_vrf
   cells 19823 (flops 3509, clock gates 68, buffers 7068), SLVT 0.0%
   worst setup slack 1.9 ps, TNS 0.0 ps (slow), worst hold slack -20.8 ps (fast)
   clock  corner sinks  count      min     mean      max   spread
   aclk   slow  flop      83    480.2    483.2    486.7      6.5
   clk    slow  flop    3426    375.1    465.8    519.4    144.3
   clk    slow  partition      5    450.0    456.0    462.9     13.0

The branches are balanced within 16 ps, and the partitions' flops are clocked 10 ps before the mean of the top's own.
The top's own register tree spreads over 144 ps, from the gated command-queue entries to the ungated counters.
In the earlier trial, 1,151 of the 2,039 hold failures that did not touch the compress partition were at inputs: an input's minimum delay counts from the mean arrival, whose reference takes the early derate while the capturing flop takes the late one, so an input loses about a tenth of the insertion delay (about 35 ps at the fast corner). The endpoints of this run's 3,720 hold buffers were not counted by kind.

Route stage.
The first global route after the tree needed 30 extra iterations (15 minutes) to clear local overflow and then used 17% of the resources.
Repair at global route fixed 307 slew violations with 135 buffers, and hold repair found 1,987 endpoints, worst -279.8 ps, nearly all at scan inputs of the command queue's entries:

.. code-block:: text

   0 |  0 |  0 | 0 | +0.0% | -279.813 | -35562.160 | u_command_queue.g_entry[0].grants_q[25]_reg/SI
   final | 0 | 58 | 0 | +0.5% | -79.184 | -369.572 | u_command_queue.g_entry[0].grants_q[31]_reg/SI
   [WARNING RSZ-0064] Unable to repair all hold checks within margin.

The top's chains are stitched by location at placement and not stitched again by clock leaf after the tree, as the partitions' are (``flow/scan_restitch.tcl`` stops at the first partition segment of a top chain).
Neighbours in a chain therefore sit on leaves up to the tree's spread apart, and with global-route parasitics on the long gated entry clocks the shift paths miss hold by up to 280 ps.
The incremental global route after that repair ran for about 110 minutes in one thread without finishing and was stopped, so the top has no routed database yet.

Follow-up (commit bed2073).
``flow/top_scan_restitch.tcl`` now orders the top's own run of each chain by clock leaf after the register trees, with the partition segment and the chain's ends kept.
On a copy of this run's tree stage, hold repair found 1,449 endpoints instead of 1,893 and inserted 2,743 hold buffers instead of 3,720 (18,846 cells), setup stayed at +1.9 ps, and ``SCAN SHIFT PASS: 16 chains`` held with unchanged chain lengths; with one scan input rewired the shift check failed on that chain.
Changes of clock leaf along the chains fell from 2,196 to 527, and the worst shift-path hold before repair from -92.0 to -71.8 ps (placement parasitics).
Whether this removes the shift-path misses seen at global route is not yet measured.
The scan-shift check reads each level's listing from ``build/<level>/scan_chains.txt`` even when ``DATABASE_<level>`` names a database elsewhere, so a database from another folder is checked against the wrong listing.

Next: pull the ungated command-queue registers onto an earlier branch, and route the top on the compress partition's routed views.
