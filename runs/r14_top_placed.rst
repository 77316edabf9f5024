r14: top level placed on the partitions' abstracts
===================================================

``palisade_vrf`` was synthesised with the partitions as black boxes and placed on their placed abstracts (LEF and one Liberty view per corner, each written in a session with one corner loaded and no driving cell on any input).
Stages were run with 4 threads, beside the partitions' own runs.

Floorplan
---------

The die is 350 um wide, and its height is the sum of the bands, with the partitions' placed heights:

.. code-block:: text

   bands: south 11.88, compress 18.63, middle 5.94, bank row 134.19, north 12.42 um
   north reserve 12.42 um, revision B cut 10.98 um

The north reserve is sized as 6/94 of the die below it plus 1.5 um, so revision B's cut of 6% of the die's height (10.98 um of 183.06 um) stays inside it with 1.44 um to spare.
The core ends at the bank row's top, so the reserve has no rows and holds routing only.
A placement blockage there was tried first, and the global placer counted it as fixed area inside the AXI4-Lite region, set that region's density to -0.02 and diverged (``GPL-0305``).

Pins follow the plan: the south edge in element-major slot order with each slot's ``in_data``, ``in_mask`` and ``rd_data`` together and the control pins of both ports between slots 7 and 8, command and done on the east edge beside the compress band and the middle channel, clocks, resets and scan on the west edge, all below 90% of the die height (164.75 um), and the AXI4-Lite pins on M5 and M7 in turn within the channel between bank groups 1 and 2 (172.2 to 177.8 um).
The project's floorplan check passes everything but ``channels`` (see below).

Power: the core grid has M1 and M2 rails, M5 and M6 straps in the channels and M7 straps across the die, and the supply pins are the M7 straps.
A grid of the partitions' own M7 straps stood apart from the core grid (``PSM-0069``, every partition's M6 pins unconnected), so the partitions now take only M6 to M7 connections under the core grid's straps.
With a cut pitch of {0.34 0.08} those connections came out as 3 x 2 arrays, and both nets pass ``check_power_grid``.

Top logic placement
-------------------

The AXI4-Lite registers and the logic that serves only them (520 cells) are kept by a region and its group at the north end of the channel between bank groups 1 and 2, with 4 um of rows above it for the port buffers.
Command and done (1,004 cells) are kept the same way in the east edge channel and the east end of the middle channel.
A region whose cells are added to it directly is not seen by the global placer, and a group is needed.

The skid buffers and response registers need no region, since their pins hold them.
As placed, every cell of the skid buffers and of the output register towards the compress partition (1,632 flops and clock gates) stands in the south channel, and 519 of the 528 response register cells, and 2,102 of these 2,160 lane cells stand within 5 um of their slot's span.
Each of the 264 east copy nets of slots 0 to 7 has one buffer, and all 264 stand in the south channel.

Completion counting was first kept in the middle channel, as the plan places it:

.. code-block:: text

   region completion: 4441 cells, 669.6 um2 in 340.4 x 3.9 um at (0.5, 31.5)
   worst setup slack -214.7 ps, TNS -13308.3 ps (slow)
   Startpoint: u_command_queue.writes[34]_reg
   Endpoint: u_command_queue.write_target[15]_reg

The path is in the RTL's completion test: each bank's write count is compared with its stored grant count, the sixteen results are ANDed into one decision, and that decision reloads the stored grant counts of all sixteen banks from the next command, all in one cycle.
The logic takes 670 um², and the middle channel holds it only when spread over its whole length, so the decision crosses the die twice.
Left to the placer, the same logic gathers in the east half (333 of its cells in the middle channel, 330 in the south channel and 233 in the channel between bank groups 2 and 3) and meets timing as placed, so the committed plan gives it no region.

.. list-table::
   :header-rows: 1

   * - Figure
     - AXI4-Lite region only
     - AXI4-Lite, completion and command regions
     - AXI4-Lite and command regions (committed)
   * - cells placed (no taps)
     - 13,674
     - 13,889
     - 13,856
   * - worst setup slack, slow
     - -47.7 ps
     - -214.7 ps
     - +65.2 ps
   * - TNS, slow
     - -444.5 ps
     - -13,308.3 ps
     - 0
   * - worst hold slack, fast
     - +2.2 ps
     - +2.3 ps
     - +2.2 ps
   * - worst path
     - ``done_ready`` to ``u_command_queue.done_count[0]_reg``
     - ``u_command_queue.writes[34]_reg`` to ``write_target[15]_reg``
     - ``in_valid`` to the enable of a skid buffer lane's clock gate

In the first column the done port was spread between the south channel and the bank channels, and ``done_ready``, which arrives 625 ps into the cycle, selects the next command's done register through the queue's head pointer in the same cycle.
Kept in the east edge channel beside its pins, the same logic meets timing.
A further trial kept command and done in the middle of the middle channel (70 x 3.9 um at the die's centre), next to the read port, and missed by 261.3 ps as placed, because the completion logic that stood there moved out (``u_command_queue.write_target[9]_reg`` to ``write_target[5]_reg``).

Placement at the top first stopped in tie-cell repair (``[ERROR EST-0104] inconsistent parasitics state``) after ``repair_tie_fanout`` had added two tie cells to nets whose parasitics were already estimated.
Tie cells are now repaired before the estimate, at every level.
Legalisation then failed on 105 cells (``DPL-0036``), port buffers of the AXI4-Lite pins and cells left by global placement over the AXI4-Lite region, more than 100 rows from a legal site. The region now ends 4 um below the bank row's top, and the displacement limit is raised.

Scan: 16 chains. Chains 0 to 14 each take one partition segment and then 226 to 228 of the top's ``clk`` flops, and chain 15 takes the 83 ``aclk`` flops.
The first stitching left one ``clk`` synchroniser's second stage in two chains, because its two stages fell into different shares (``chains: ... {chain 12 reaches 2 scan inputs after 2 flops} {chain 9 reaches 0 scan inputs after 21 flops}``).
Every second stage is now taken out of all chains before it is put back after its first stage, and the chain check passes.
The chains are not balanced: a bank group chain holds about 1,765 flops and a compress chain about 1,352.

Global route
------------

The first global routes overflowed over the whole compress band (9,048 overflowing cells, 268 tracks in every row of cells), with 242 of the guides that cross the band on M3 and 2 on M7.
The global router blocks the top routing layer over a macro that obstructs the layer below it, since it cannot leave such a layer, so M7 over the partitions had no capacity (358,704 against 882,092 with it open).
``flow/grt.tcl`` now adds M8 with no capacity at the top, so M7 stays open over the partitions.

.. list-table::
   :header-rows: 1

   * - Figure
     - AXI4-Lite region only, M7 blocked
     - completion region, M7 blocked
     - completion region, M7 open
     - committed, M7 open
   * - overflowing gcells (tracks)
     - 9,048 (12,000)
     - 19,978 (34,865)
     - 10 (10)
     - 870 (1,700)
   * - within 10 um of the centre line
     - 202 (538)
     - 706 (1,300)
     - 0
     - 0
   * - worst setup slack, slow
     - -2,740.3 ps
     - -6,441.7 ps
     - -1,085.0 ps
     - -791.7 ps
   * - TNS, slow
     - -378,984 ps
     - -811,796 ps
     - -127,052 ps
     - -18,531 ps

The centre line of the committed layout:

.. code-block:: text

   overflowing gcells: 870 (1700 tracks), within 10 um of the centre line: 0 (0 tracks)
   centre line at x = 174.990 um (die centre 175.000 um)
   layer tracks usable demand excess
   M2     3373   2529    487      0
   M4     3156   2367    198      0
   M6     2196   1647     87      0

Nothing overflows at the centre line.
The tracks counted there include the channel between bank groups 1 and 2, which the line runs through, so the margin that matters is the south channel's, where the east copy bus crosses.
There 302 guides cross the line (96 on M2, 133 on M4, 73 on M6) against about 480 usable tracks (252, 236 and 155 less the quarter kept back), and 73 cross in the middle channel.
The remaining overflow lies east of x = 300 um: 799 tracks over the compress band's east end and its edge channel, 784 in the bank row's east channels and 78 in the middle channel, around the command and done block, whose region is 68% full.

Setup fails after global route where single-cycle paths cross the die:

- ``u_read_port.request_reg[4]_reg`` to ``u_command_queue.ready_q_reg``, -791.7 ps. A waiting read's register is compared with every command's register, and the result holds ``cmd_ready`` low in the same cycle. The read port stands near the centre and the command queue at the east edge, and the last net alone takes 261 ps around the congestion there.
- ``u_bank_group_0`` to ``u_command_queue.write_pointer[1]_reg`` and ``entry_written``, -425 ps and -394 ps. Bank 0's ``write_done`` leaves the west end of the bank row and decides, through the all-bank completion test, the written state kept in the command queue at the east edge.

Both come from the RTL, which decides them in one cycle across blocks that the plan places at opposite ends of the die.
A register on ``read_pending`` and on each bank's reached bit would take them off the die's width, at the cost of a cycle that the write path has spare (9 of 10 cycles), and the read hazard stays correct only if ``cmd_ready`` is then held low for the extra cycle.
No SLVT cell was used, since no repair runs after global route yet.

Not checked here: ``channels`` of the floorplan check fails on every layout of this plan (``widest channel 170.1 um at 1.04 1.04``).
It takes the shorter of the free runs across a point, and where the south channel meets the 2.5 um strip west of bank group 0 both runs are long, although no channel is wider than 11.3 um.
