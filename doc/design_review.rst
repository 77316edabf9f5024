Palisade-VRF design review
==========================

The design plan of Palisade-VRF was reviewed before design work began, by working concrete cases through it: traffic in normal operation, limits, resets and mode changes, and the area, wiring, timing and power budgets.
Rows R1 to R15 are the faults found then.
Rows R16 to R20 come from a second review of the plan as amended, and their fixes added the source reads, the synchronised reset assertion and the per-bank completion tracking that the plan and the interface now specify.

Every fix is in the current plan (Palisade-VRF design plan) or interface (Palisade-VRF interface).
Tests are runs of the top bench ``tb/palisade_vrf_tb.sv`` with ``+test=NAME``, and the Murphi models are run by ``make model``.
None of the tests or runs in the last column has been run yet, and the test names may still change.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 32 17

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run (planned)
   * - R1
     - A credit came back only when an entry left the queue, but an element that finds the queue empty bypasses it.
       At depth 8, eight one-element compresses to bank 0, ten cycles apart, all bypass, the counter reaches 0, and the ninth beat is never granted, so ``in_ready`` stays low.
     - serious
     - One credit for every element as its RMW starts, from the queue or the bypass (plan, Grant and credits).
     - ``sparse``, with at least 2 x ``WRITE_QUEUE_DEPTH`` spaced one-element compresses per bank, and ``credit_protocol.m``
   * - R2
     - Ranks were fixed for the whole beat.
       At depth 8 a beat with 13 active lanes and ``base mod 16`` = 13 finds credit in banks 13 to 15 only.
       ``R`` = 3 grants ranks 0 to 2, the next cycle ``R`` = 10 grants ranks 3 to 9 and charges 10 credits, and ranks 10 to 12 are lost when the beat retires.
     - serious
     - The lanes not granted subtract ``R`` from their rank, granted lanes clear their valid bit, and the base advances by ``R`` (plan, Grant and credits).
     - ``sparse``, with sparse masks and uneven credits at depth 8, and ``credit_protocol.m``
   * - R3
     - A bank took row and half from its own element counter and a register number sent once per compress.
       A dense compress to v1 followed at once by one to v2 finds each bank still holding 9 elements of v1 when v2's first beat is granted, and 144 elements land in v2.
     - serious
     - The compress partition's bank output register carries each element's row and half, so every queue entry has its own address (plan, vrf_compress).
     - ``back_to_back``, into different registers and into one register
   * - R4
     - Each bank arbitrated its own port between reads and RMWs.
       A one-element compress to bank 0 holds the port at the edge where banks 1 to 15 serve a read, bank 0 answers a cycle later, and slot 0 of the response is stale.
     - serious
     - A read takes all sixteen ports at one fixed edge, an RMW keeps its merged row in a register and writes at the next free edge, and the read priority acts only where the top issues reads (plan, vrf_bank_group and Ordering).
     - ``read_phases``, with reads at every phase of an RMW, and ``rmw_sequencer.m``
   * - R5
     - A read waited only for the compress outstanding when it arrived.
       Compress C1 to v5 is accepted, a read of v5 waits, and compress C2 to v5 is accepted.
       When C1 completes, the read returns ten slots written by C2 and six by C1.
     - serious
     - A read sees every compress ordered before it and none after, and ``cmd_ready`` is low while any read waits (interface, Ordering).
     - ``overlap``, a read and then a compress to one register, with the origin of every slot checked
   * - R6
     - The top's skid buffer fed a compress input register that had no room for a beat during a replay.
       At depth 8 the counters reach 0 at edge 16, the compress input and rank registers hold, but the top still sees ready and loads beat 15 over beat 14.
     - serious
     - A two-entry buffer with a registered ready at every boundary that a replay can stall (plan, Partition interfaces).
     - ``workload`` and ``back_to_back``, every element checked, at depth 8 and at the chosen depth
   * - R7
     - The ready outputs were registers that took the synchronous reset only at the next edge.
       ``rst_n`` falls 0.3 ns after an edge with ``in_valid`` and ``in_ready`` high, the next edge counts the beat as accepted outside while the skid buffer is cleared, and the AXI4-Lite readies behave alike after ``aresetn``.
     - serious
     - Every ready and valid output is the AND of its register and its domain's synchroniser output (plan, Resets).
     - ``reset_clk`` and ``reset_axi``, each reset alone in mid-traffic with valid held high, and an access in the first cycle after release
   * - R8
     - A read of a register waited for the done of the compress to it.
       Compresses A to v1 and B to v2 are accepted with ``done_ready`` low until cycle 100, and a read of v2 accepted at cycle 20 returns at about cycle 105, although B was written by cycle 8.
     - serious
     - The read hazard clears when the compress's last element is written, and the done order serves reporting only (plan, Ordering).
     - ``done_backpressure``, reads of a written register returning within the read latency while ``done_ready`` is low
   * - R9
     - The status counters counted on ``aclk``.
       Sixteen beats accepted on consecutive ``clk`` edges are seen at eight ``aclk`` edges, and ``BEATS`` reads 8.
     - serious
     - The counters count in the ``clk`` domain and are read over the timed crossing, and a ``clk`` reset clears them (interface, AXI4-Lite).
     - ``counters``, every counter after a dense compress and after back-to-back dones
   * - R10
     - A 220 um compress partition centred in a 350 um die left top regions of 65 x 35 um at each end, against top channels of at most 12 um.
     - serious
     - The compress partition spans the die less two edge channels (about 330 x 15 um), and the top's logic stands in channels (plan, Floorplan).
     - floorplan check of channel widths on the placed top
   * - R11
     - Rotation by base sends up to 16 lanes of 33 bits across the centre line, 528 wires and about 570 with the selects, through a 15 um band that holds about 630 usable horizontal tracks before its local wiring.
     - serious
     - The crossing is split.
       Slots 8 to 15 reach the west banks inside the partition, and slots 0 to 7 reach the east banks through ``east_data``, fed by a top bus along the south channel (plan, Floorplan).
     - global routes of ``vrf_compress`` and the top in ``runs/``, with the overflow at the centre line
   * - R12
     - The depth was a parameter of the bank partition, and the compress partition's counters were set apart from it.
       A bank group built with 12 entries against 16 credits accepts more elements than its queue holds, and the queue overflows.
     - minor
     - One constant ``WRITE_QUEUE_DEPTH`` in ``vrf_pkg``, imported by both partitions and never overridden (plan, Levels).
     - queue occupancy assertions in every bench run, with bench builds at depths 8 and 24 besides the chosen one
   * - R13
     - The grant loop (credit registers, rotation, run length, broadcast of ``R``, rank comparison and update) takes about 1.38 ns in RVT at the SS corner, against about 1.21 ns available.
     - minor
     - LVT and SLVT cells on the loop, within the 25% SLVT limit (plan, Levels).
     - placed timing of ``vrf_compress`` at the SS corner, in ``runs/``
   * - R14
     - Choosing the depth to reach a cell count can add queue entries that no figure needs, and hold and scan buffers add some 12,700 cells after synthesis.
     - minor
     - No change of rule, because the depth is the design's sizing parameter within its accepted range.
       The placed count with scan is the one matched, and a remaining miss corrects the planned size instead of padding (plan, Levels).
     - cell counts at synthesis and after placement, in ``runs/``
   * - R15
     - The bands added up to 176 um on a 175 um die, so the revision B edge fell 0.5 um inside the bank groups.
     - minor
     - Bands of 12 + 15 + 6 + 130 + 12 = 175 um, with 1.5 um to spare above the bank groups in revision B (plan, Floorplan and Revision B).
     - floorplan check of pin sides and of the revision B strip
   * - R16
     - Write completions were counted in command order over all banks.
       Twelve one-element compresses to v1 to v12, all landing in bank 0, are followed by a dense compress to v13.
       The writes of v13 in banks 1 to 15 are counted against the one-element compresses still queued in bank 0, which are reported done, and whose reads are released, before their elements are written.
     - serious
     - Completion is tracked for each bank, against grant counts stored with each command at its retire (plan, Top, Completion).
     - ``overlap``
   * - R17
     - The reset synchroniser's output was asserted asynchronously.
       It then falls at any point in the cycle, reaches the registers that use it synchronously inside their setup and hold window, and drops the ready pins inside the 440 ps that the datapath takes of the cycle, where no budget covers it.
     - serious
     - Assertion is synchronised as well as release, by two flops without asynchronous clear, so the output changes only at a clock edge and is timed (plan, Resets).
     - ``reset_clk``, ``reset_axi``, and the crossings check of ``signoff``
   * - R18
     - The datapath fetches a compress's source through the read port.
       A read of the compress's destination that waits in the only request register blocks those source reads, so the compress never gets its beats and the read never issues.
       An in-place compress hangs at its first source read, which waits for the compress itself.
     - serious
     - Source reads (``rd_source``, ``rd_data_source``) wait only for compresses whose beats have all been accepted, and a parking register lets them pass a waiting ordinary read (interface, Read port and Ordering).
       This adds two ports to the architecture plan's port list.
     - ``source_reads``
   * - R19
     - The top's drop analysis loaded its grid with the top's own cells only, although its M7 straps feed every partition (the sixteen SRAMs alone are counted at 80 mW), so the top's drop could pass at a fraction of its real value.
     - serious
     - The top's drop analysis loads each partition with its own signed-off power, SRAMs included (plan, Power grid).
     - drop check of the top's sign-off run, not built yet
   * - R20
     - The skew between the ``clk`` and ``aclk`` pins was neither limited nor in the timing.
       With ``aclk`` 30 ps after ``clk`` at the pins, a ``clk`` to ``aclk`` path with 20 ps of hold slack, timed with 10 ps of uncertainty, fails hold on the chip.
     - serious
     - A pin-to-pin skew limit (Palisade-VRF integration notes, Clocking), added to the setup and hold uncertainty between the two clocks in both directions (plan, Clocks and modes).
     - timing sign-off in func and shift
