r42: both tops with 16 ps of hold margin at the partitions' inputs; the ECO round's detailed route and the partitions' views read
==================================================================================================================================

A trial on the machine of r41, in a second checkout of commit f6a5947 with its own copy of r41's
build folder: ``::partition_input_hold_margin_ps`` was raised from 12 to 16 ps in
``flow/config/palisade_vrf_backend.tcl`` (with comments that name the tree stage among the readers
of the late-register margin), and ``make -j2 palisade_vrf-gds palisade_vrf_b-gds`` built both
tops again on r41's partitions. Revision B was then run through ``signoff`` and ``make
flat-timing-palisade_vrf_b``. Nothing of this build is kept as a signed-off database; what it
showed went into commit 8581e02.

Revision B
----------

Routed with no router marker; the ECO round swapped 443 cells (18 clock buffers for hold, 86 for
port skew) and routed nothing. Its whole run passes:

.. code-block:: text

   SIGNOFF PASS palisade_vrf_b: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   figures: ... cell_area_um2=3110.4 ... setup_slack_ns=0.030686 hold_slack_ns=0.001898 ...

Linked flat (``make flat-timing-palisade_vrf_b``), setup now passes at the slow corner (+21.5 ps;
r41 read -1.4 ps), and hold still misses at the fast corner in functional mode by 0.2 ps:

.. code-block:: text

   PASS func slow setup: WNS 21.5 ps, TNS 0.0 ps
   PASS func slow hold: WNS 12.5 ps, TNS 0.0 ps
   PASS shift slow setup: WNS 868.9 ps, TNS 0.0 ps
   PASS shift slow hold: WNS 23.0 ps, TNS 0.0 ps
   PASS func fast setup: WNS 233.1 ps, TNS 0.0 ps
   FAIL func fast hold: WNS -0.2 ps, TNS -0.2 ps
   PASS shift fast setup: WNS 1001.9 ps, TNS 0.0 ps
   PASS shift fast hold: WNS 3.3 ps, TNS 0.0 ps

The miss runs from ``u_ingress.g_out_lane[11].data_q[29]_reg`` through one inverter into
``u_compress/beat_data[381]`` and on through three buffers of the partition into
``u_upper_lanes.entry_data_0[125]_reg``. Sign-off through the partition's view read that pin at
+15.5 ps. The two reports, with the clock paths expanded (OpenROAD on the final database with its
SPEF, and sta on the stitched flat netlist), agree up to the partition's clk pin (104.1 and 103.3
ps at FF). The view's hold check at the pin is 168.6 ps; flat, the partition's clock path to the
register takes 217.8 ps under the late derate and its input buffers 40.0 ps under the early one, so
the check stands at 217.8 + 7.3 - 40.0 = 185.1 ps. Without the 5% derates it would be 172.6 ps, so
most of the 16.5 ps is the derates, which the view's arcs appear to leave out; the rest was not
traced. The top's hold margin at the partitions' inputs is therefore 24 ps in commit 8581e02.

The path of r41's setup miss (``in_valid`` into ``u_ingress.ready_q_reg``) read +16.4 ps in r41's
sign-off of revision B, whose input budget counted from a reference register at 498.5 ps at SS,
and -1.4 ps flat, where it counted from 516.3 ps. Commit 8581e02 gives the clk inputs 25 ps more
setup margin in the top's back end through a flow-only switch of the SDC.

Revision A and the ECO round's detailed route
---------------------------------------------

The route stage ended with one marker after 64 passes, a short on M6 between ``net138`` and the
compress partition's obstruction at (339.70, 24.96) um, beside its ``scan_out[1]`` pin on its east
edge; ``net138`` runs from that pin to a buffer 79 um to the west, above the partition. The ECO
round's marker step took that net's wires off and, as written then, cleared the route guides of
every other net before the detailed route. The route reported 90 um of wire in all; the round's
extraction found 11 resistor segments on the whole die (198,457 wires after the finish stage), and
the round wrote the database as the level's final one, whose report read setup +124.6 ps and hold
-57.4 ps with 18 markers. This is the cause of open item 2 of r41's README: the round's detailed
route writes every net back, and a net without a guide comes back without its wires.

The same round on a copy of the finish database with every guide kept (eco.tcl of the trial with
the two ``clearGuides`` loops taken out, 8 threads) routed the die again in effect: 6,407
violations after the first pass, 31 after the fourth, 3 after the 64th (the short at the partition
edge and two shorts of ``net138`` with ``retire_count[3]`` on M4). The untouched nets kept 98.7% of
their wire data (2,287,998 before, 2,258,613 after, counted as the length of each net's wire
encoding), and the round's report read setup +3.7 ps and hold -22.3 ps, where its swaps had left
hold at -0.9 ps. Commit 8581e02 keeps every guide and stops the round when an untouched net loses
its wires or their data falls under 95%; a marker round at a top still costs the hold that this
trial lost.

That stop was seen to fail once on the bad input: the round of commit 8581e02 with the two
``clearGuides`` loops put back, run on another copy of the same finish database (4 threads), ended
the stage with

.. code-block:: text

   markers round: wire data of the nets that the round did not route again, 23104 nets: 2287998 before, 0 after the detailed route
   Error: stage.tcl, 3 markers round: the detailed route took the wires off 23104 nets that it was not to route again and left 0 of their 2287998 wire data

Its count still held the five nets of the cell that a DRT-1231 restart had given to the round
(``u_command_queue.g_entry[3].grants_q[49]_reg``); the commit after 8581e02 leaves such nets out of
both counts.

Flow figures (``runs/runs.csv``)
--------------------------------

======================  ===========  ==========  ===========  ========
database                setup (ps)   hold (ps)   markers      cells
======================  ===========  ==========  ===========  ========
A, finish               +0.8         -7.0        1            21,505
A, final (guides off)   +124.6       -57.4       18           21,505
A, final (guides kept)  +3.7         -22.3       3            21,505
B, finish               -13.0        -13.7       0            21,907
B, final                +30.7        -7.7        0            21,907
======================  ===========  ==========  ===========  ========

These are the flow's own figures over two corners with its extraction; only revision B's final
database was run through ``signoff``.
