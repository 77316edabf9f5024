Palisade-VRF integration notes
==============================

Palisade-VRF is the vector compress-scatter unit and banked register file of one core, and the chip places one in each of its 48 cores.
It abuts the core's datapath on its south edge and the load-store unit on its north edge, and it is delivered as a hardened block in two revisions that differ only at the north edge.
The ports and registers are specified in Palisade-VRF interface, and the timing budgets in Palisade-VRF design plan, Clocks and modes.

Clocking
--------

``clk`` runs at 800 MHz (1.25 ns).
``aclk`` runs at 400 MHz (2.5 ns) and comes from the chip's divider on the same source as ``clk``.
Every rising edge of ``aclk`` must coincide with a rising edge of ``clk``, on every other ``clk`` edge.
The two clocks enter on separate pins on the west edge, and the block has no divider or clock mux of its own.

The paths between the two domains are synchronous and timed, so the chip must hold the skew between the ``clk`` and ``aclk`` pins within 25 ps, in either direction and at every corner.
It is added to the uncertainty of the paths between the two clocks.

In scan shift both clocks run at 10 ns (100 MHz) with coincident rising edges, and ``aclk`` must toggle, because chain 15 is on it.
The insertion delay of each clock pin, from the pin to the mean arrival at the block's registers, was measured by the routed tops' sign-off runs (run r46), in ps.
The Liberty models also carry a clock-tree path arc for each clock pin.

.. list-table::
   :header-rows: 1

   * - Clock
     - Revision
     - SS
     - TT
     - FF
   * - ``clk``
     - A
     - 505
     - 380
     - 309
   * - ``clk``
     - B
     - 469
     - 354
     - 288
   * - ``aclk``
     - A
     - 519
     - 400
     - 330
   * - ``aclk``
     - B
     - 508
     - 394
     - 326

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain.
Both are active low and asynchronous at the pin, and both are synchronised inside the block on assertion and on release.
A reset therefore acts only while its clock runs, and it must be held low for at least four edges of its own clock (Palisade-VRF interface, Clocks and resets).

Either reset can be asserted alone at any time, and the two need no sequencing.
What a reset of one domain does is given in the same section of the interface.
Neither reset clears the SRAMs, so a register that has not been written since power-up reads as undefined data.

Scan
----

The block has full scan with 16 chains, ``scan_in[15:0]`` and ``scan_out[15:0]``, shifted while ``scan_en`` is high.
``scan_en`` must be held low in functional operation.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
   * - 0 to 14
     - ``clk``
   * - 15
     - ``aclk``

Every clock gate is open while ``scan_en`` is high, so every register shifts.
The reset pins do not disturb shifting, because every register takes its reset synchronously.
The SRAMs are not isolated during shift, so their contents are undefined after a scan load.
On the placed top, chains 0 to 11 hold about 1,765 flops each, chains 12 to 14 about 1,352 and chain 15 holds 83.
The chain order stands in the delivered netlist.

Datapath rules
--------------

Beats and commands.
Beats are given to commands in order of acceptance, and a command for ``N`` beats takes the next ``N`` beats, whether they arrive before or after it.
Up to two beats are held without a command, after which ``in_ready`` stays low until a command takes them.
``in_reg`` must equal the command's ``cmd_reg``, and a beat that differs is written to ``cmd_reg`` and counted in ``MISMATCH``.
Up to four commands can be outstanding until their dones are taken, and dones come in command order.

Reads.
Read responses have no backpressure, so the datapath must take ``rd_data`` in the cycle in which ``rd_data_valid`` is high.
An ordinary read of a register that an unfinished compress writes is answered only after that compress has been written.
The datapath must therefore deliver a compress's beats without waiting for the response to such a read.
``cmd_ready`` falls at every edge that accepts a read and stays low until every accepted read has issued, so a steady stream of reads keeps commands out.

Source reads.
A read that fetches the source register of a compress is marked with ``rd_source``, and its response with ``rd_data_source``.
A source read waits only for compresses whose beats have all been accepted, so a compress can fetch its own source, and an in-place compress its own destination.
The datapath must present the source reads of a compress within the window given in the Palisade-VRF interface, Ordering.
A source read can pass one waiting ordinary read.
While an accepted compress still has beats to come, the datapath must keep at most one ordinary read outstanding (accepted and not yet answered).
A second ordinary read that must wait holds the read port and keeps out the source reads that the compress needs, and neither then completes.

Pins
----

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
   * - south
     - ingress (``in_*``) and read port (``rd_*``)
   * - east
     - command and done (``cmd_*``, ``done_*``)
   * - west
     - ``clk``, ``aclk``, ``rst_n``, ``aresetn``, ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
   * - north
     - AXI4-Lite (``s_axi_*``)

The south pins follow the datapath's element-major order.
Slot 0 is at the west end and slot 15 at the east end, each slot taking about 21.9 um of the edge.
The bits of slot ``s`` stand together: ``in_data[32s+31:32s]``, ``in_mask[s]`` and ``rd_data[32s+31:32s]``.
The control pins of both ports (``in_valid``, ``in_ready``, ``in_reg``, ``rd_valid``, ``rd_ready``, ``rd_reg``, ``rd_beat``, ``rd_source``, ``rd_data_valid``, ``rd_data_source``) stand between slots 7 and 8.
Every west and east pin lies below 90% of the die height.
The AXI4-Lite pins stand on M5 and M7 within the x-span of the channel between bank groups 1 and 2, near the middle of the north edge.
The pin layers and exact positions are those of the delivered LEF.

Power
-----

The supply pins (``VDD``, ``VSS``) are the block's M7 straps, which run across the die.
The block uses M1 to M7, and the chip connects to the M7 straps from M8 and may route over the block on M8 and above only.
The static drop inside the block is at most 2% of the supply, counted from the M7 pins, and the chip's own drop to those pins comes on top.
The routed tops' sign-off runs (run r46) read the block's power at TT, with the activity of the testbench's sustained workload, at 139.7 mW for revision A and 139.6 mW for revision B. Of that, 134.5 mW are the partitions', whose sixteen SRAMs are counted at 5 mW each from a typical-only model, so these figures are estimates.

Hand-off
--------

Each revision is delivered with the following views, which the Makefile builds from a checkout.

.. list-table::
   :header-rows: 1

   * - View
     - Content
   * - GDS
     - the routed layout
   * - LEF
     - the abstract, with pins, obstructions and supply pins
   * - Liberty
     - timing models at the SS, TT and FF corners
   * - netlist
     - the gate-level Verilog, with scan stitched
   * - SPEF
     - the extracted parasitics of the top level
   * - SDC
     - the constraints, one file for each mode (func and shift)

The routed databases and a pin comparison between the revisions come with them.
``make palisade_vrf-views`` and ``make palisade_vrf_b-views`` build every view but the GDS from the routed top, under ``build/palisade_vrf/views/`` and ``build/palisade_vrf_b/views/``, and ``make palisade_vrf-gds`` and ``make palisade_vrf_b-gds`` build the GDS.
The Liberty models are written from the routed top with its extracted parasitics and the partitions' own models, so their arcs run through the partitions.
The partitions' views, which the tops read, come from ``make vrf_bank_group-views`` and ``make vrf_compress-views``.
None of these files is committed.

Revision B
----------

Revision B gives up a strip of 6% of the die's height along the north edge for the load-store unit, whose change awaits that unit's floorplan approval.
The die is 350 x 183.33 um in the base revision and 350 x 172.26 um in revision B, a cut of 11.07 um (Palisade-VRF design plan, Revision B).
Every south, east and west pin stays on its track, which the pin comparison shows.
The AXI4-Lite pins move only in y, to the new north edge, and keep their x positions and layers, so the chip's AXI4-Lite wiring changes only in its length in y.
Both revisions meet the same targets.
