r25: compress partition ECO by Vt swaps, and its clock slew
===========================================================

The compress partition's whole sign-off run of r22 failed on slack (setup -65.0 ps at the east lanes' clock-gate enable, output setup -10.1 ps, hold -5.9 ps in func and -36.6 ps at the inputs in shift), on the data slew of 31 pins at the slow corner (373 ps against 320 ps), and on clocks (clock-pin slew 243 ps against 60 ps at the typical corner on 881 of 3,374 pins, port skew 68.8 ps against 62.5 ps).
This run took its routed database (``8_finish``, r22) through the ECO round three times, in a scratch copy of the build folder, with 8 threads.

Clock slew.
The slew at each register clock pin was read at the typical corner from the r22 database and its extraction, leaf net by leaf net (OpenSTA, one corner loaded):

.. code-block:: text

   worst pin slew (ps)  sinks  sink span x+y (um)  leaf net
   243.5                14     171.1               clknet_4_11__leaf_clk_regs (BUFx12)
   221.7                11     171.8               clknet_4_10__leaf_clk_regs (BUFx12)
   188.4                40     151.3               clknet_leaf_1_u_east_lanes.entry_clk_1 (BUFx8)
   148.0                41     143.9               clknet_leaf_1_u_upper_lanes.lane_clk (BUFx8)
   ...
   48.5                 40      40.3               clknet_leaf_4_u_west_lanes.lane_clk (BUFx8)

The tree builder's leaf clusters (at most 40 sinks within 20 um) are stretched along the 330 um band: 45 leaf nets span more than about 40 um, and every one of those is over 60 ps.
The slew comes from the wire: with every leaf buffer swapped to its SLVT twin the same analysis still found 39 leaf nets over 60 ps, the worst at 241.5 ps.

First round: leaves split.
``flow/eco.tcl`` was given a step that cut each leaf's sinks, in order along x, into runs of at most 30 um and gave every run but the nearest a copy of the leaf buffer, fed from the buffer's input net.
It split 121 leaf nets with 165 buffers, and the round routed 2,042 nets again (the split nets, the new buffers' nets and 1,903 nets that pass over the new cells on M1 or M2).
The detailed router reported 19,886 violations after its first pass and 2,318 after its second, and about 90 minutes in, during its third, stopped with ``[ERROR DRT-1231] Pin compress_total\[5\]_reg/D does not have access point``, a flop that no new cell touches.

Second round: repair cells.
Without the split, the round swapped 63 cells of the failing setup paths to their faster Vt twin and 94 cells of failing hold paths to their slower one, which left setup at +13.6 ps and hold at +0.5 ps.
It then inserted 26 buffers and resized 5 cells for the 31 slew violations, and hold repair added 21 buffers for the paths that those changed, so 638 nets were routed again.
The router reported 7,953 violations after its first pass and 1,189 after its second, and about 45 minutes in stopped with the same DRT-1231 on the same pin.

Third round, the one kept: swaps only.
The band is too dense for the router to take new cells on its routed database, so ``flow/eco.tcl`` now places no new cell on this partition and repairs it by the swaps alone.
A twin's layout differs only in its Vt layers, so the routing is the finish stage's, with its 0 router markers.

.. code-block:: text

   cells swapped to a faster Vt: 63
   cells swapped to a slower Vt: 94
   after the swaps: setup 13.6 ps, hold 0.5 ps, slew and load violations 31
   no new cells are placed on vrf_compress, so the misses after the swaps stand

   final of vrf_compress
   cells 19933 (flops 3374, clock gates 15, buffers 4718), SLVT 0.2%
   worst setup slack 13.6 ps, TNS 0.0 ps (slow), worst hold slack 0.5 ps (fast)

The same ``flow/eco.tcl`` on the bank group gave a DEF identical to that of r23 (72 hold swaps, no setup swap), so the bank group's sign-off stands.

The compress partition's shift-mode constraints now give its inputs the same 30 ps hold budget as the functional ones, since the same top registers drive them through the same wires in both modes.

What is left.
The clock-pin slew needs a tree whose leaves stay short along the band, which means building the partition's tree again and routing it again (about four hours for the route alone, r22).
The tree builder's own clustering does not give that here: on the partition's global route database (r22), with the tree alone built again in a scratch session and the leaf nets' sink spans measured, clusters of 40 sinks within 20 um left 73 leaf nets spanning more than 40 um, 30 within 15 um left 81, and 20 within 10 um left 74, and in all three the two leaves of the ungated register tree spanned 172 um.
The split of r25's first round, done in the tree stage before routing, is the candidate.
The 31 slew violations at the slow corner need new buffers or larger cells, and so a routing change that this database did not take.

Sign-off.
``signoff run signoff/vrf_compress.toml`` on this database (the views and GDS rewritten from it) passes everything but slack, clocks and electrical, and has no record row:

.. code-block:: text

   SIGNOFF OPEN vrf_compress (not signed off): 24 passed; open: slack, clocks, electrical, record; not applicable: frozen, macros, antenna, rebuilt, levels, goals
   fail hold/func/SS: -0.007832 ns (at least 0), east_data[118] to u_east_lanes.entry_data_1[118]_reg/D; 40 of 6763 endpoints miss
   fail hold/func/FF: -0.003108 ns (at least 0), beat_data[300] to u_upper_lanes.entry_data_0[44]_reg/D; 2 of 6763 endpoints miss
   fail slew/func/TT: 243.52 ps (at most 60), u_grant.returned[15]_reg/CLK; 878 of 3374 pins over
   fail port_skew/func/SS/clk: 0.068821 ns (at most 0.0625), u_grant.returned[15]_reg/CLK at 0.3703, mean 0.3014
   fail slew/func/SS: 31 pins over; worst place1713/A 0.3732 ns (at most 0.32)
   figures: ... power_mw=5.5012 period_ns=1.25 setup_slack_ns=0.006111 hold_slack_ns=-0.007832 timed_endpoints=14900

Setup now passes (+6.1 ps against -65.0 ps in r22), and the shift-mode input hold of -36.6 ps is gone with the inputs' 30 ps budget.
Hold fails by 7.8 ps at the slow corner on 40 inputs whose reference register is clocked 39 ps before the capturing one. The ECO round repairs hold at the fast corner, where it reached +0.5 ps; a trial of the round that also swapped for hold at the slow corner found only two more paths to swap there, so the flow's slow-corner timing of these inputs differs from sign-off's, and the difference is not yet traced.
The top that r26 built read the partition's views from before this round.
