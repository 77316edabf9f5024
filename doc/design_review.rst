Palisade-VRF design review
==========================

The design plan of Palisade-VRF was reviewed before design work began, by working concrete cases through it: traffic in normal operation, limits, resets and mode changes, and the area, wiring, timing and power budgets.
Rows R1 to R15 are the faults found then.
Rows R16 to R20 come from a second review of the plan as amended, and their fixes added the source reads, the synchronised reset assertion and the per-bank completion tracking.
Rows R21 to R35 come from a third review of the amended plan, made independently and from the requirements and the plan alone.
Rows R36 and R37 are faults that the global routes of the placed levels showed.

Every fix is in the current plan (Palisade-VRF design plan) or interface (Palisade-VRF interface).

Tests and runs
--------------

The bench runs are those of ``make bench``, each a run of the top bench ``tb/palisade_vrf_tb.sv`` with ``+test=NAME``.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
   * - ``workload``
     - a dense compress on an idle unit, a stream of dense compresses, and a steady mix of compresses and reads
   * - ``latency``
     - one-beat compresses and reads, each alone
   * - ``reset_clk+write_reset``, ``reset_axi``
     - each reset alone in mid-traffic with every valid held high, and an access at the first edge allowed after release, and the clk reset asserted so that it reaches the bank groups at the read edge, the write edge and the edge after the write of an RMW on an idle unit
   * - ``read_phases``
     - reads at every phase of an RMW, and a read followed by a compress to its register
   * - ``back_to_back``
     - back-to-back compresses to one register and to different registers, dense and sparse
   * - ``sparse``
     - sparse and empty masks, spaced one-element compresses, and uneven credits under a read stream
   * - ``done_backpressure``
     - ``done_ready`` held low while reads of written registers return
   * - ``misuse+counters``
     - the misuse cases of the interface, every AXI4-Lite register and counter, the enables and the read priority
   * - ``source_reads+overlap+empty_writes``
     - source reads, in-place compresses, one-element compresses to bank 0 overlapping a dense compress, and reads behind compresses that write nothing, with the empty command in each command-queue entry
   * - ``cases``
     - the scripted cases in ``tests/cases/`` that ``tests/cases/index.txt`` lists
   * - ``credits+completion+priority``
     - a dense stream that stalls after exactly ``2 * WRITE_QUEUE_DEPTH + 2`` beats, the exact done edges when one bank writes the last element of a compress while the next bank writes a later one, and the write-first hold

``make bench-depth DEPTH=8`` and ``make bench-depth DEPTH=24`` run the same twelve runs with the queue depth changed in a copy of the RTL.
``make model`` runs the Murphi models ``credit_protocol.m`` and ``rmw_sequencer.m``, and ``make sim-x`` runs the four-state simulation after reset.

At commit c79802f all twelve runs pass at a depth of 24 (``make bench``) and at a depth of 8 (``make bench-depth DEPTH=8``).
Both Murphi models report no error, and ``make sim-x`` passes.
Every run also checks the RTL's assertions, among them queue occupancy, credit range and the port schedule of every bank.

In the status column, "passing" means that every test and run of the row passes, the bench runs at the commit above and the flow runs as recorded in ``runs/``.
"Rule" marks a row whose fix is a rule for the datapath that no test at the ports can check.
"Planned" marks a row whose run needs a clock tree, a routed database or a power analysis, none of which exists yet.
"Open" marks a row whose fix is not yet chosen or not yet measured.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 33 7 27 18 10

   * - Id
     - Failing case
     - Severity
     - Fix, or reason for none
     - Test or run
     - Status
   * - R1
     - A credit came back only when an entry left the queue, but an element that finds the queue empty bypasses it.
       At depth 8, eight one-element compresses to bank 0, ten cycles apart, all bypass, the counter reaches 0, and the ninth beat is never granted, so ``in_ready`` stays low.
     - serious
     - One credit for every element at its RMW read edge, from the queue or the bypass (plan, vrf_bank_group and Grant and credits).
     - ``sparse``, ``cases`` (``r1_bypass_credit.case``, ``bypass_credit.case``), at depths 8 and 24, and ``make model``
     - passing
   * - R2
     - Ranks were fixed for the whole beat.
       At depth 8 a beat with 13 active lanes and ``base mod 16`` = 13 finds credit in banks 13 to 15 only.
       ``R`` = 3 grants ranks 0 to 2, the next cycle ``R`` = 10 grants ranks 3 to 9 and charges 10 credits, and ranks 10 to 12 are lost when the beat retires.
     - serious
     - The lanes not granted subtract ``R`` from their rank, granted lanes clear their valid bit, and the base advances by ``R`` (plan, Grant and credits).
     - ``sparse``, ``cases`` (``r2_partial_grant.case``), at depths 8 and 24, and ``make model``
     - passing
   * - R3
     - A bank took row and half from its own element counter and a register number sent once per compress.
       A dense compress to v1 followed at once by one to v2 finds each bank still holding 9 elements of v1 when v2's first beat is granted, and 144 elements land in v2.
     - serious
     - The compress partition's bank output register carries each element's row and half, so every queue entry has its own address (plan, vrf_compress).
     - ``back_to_back``, ``cases`` (``r3_register_boundary.case``)
     - passing
   * - R4
     - Each bank arbitrated its own port between reads and RMWs.
       A one-element compress to bank 0 holds the port at the edge where banks 1 to 15 serve a read, bank 0 answers a cycle later, and slot 0 of the response is stale.
     - serious
     - A read takes all sixteen ports at one fixed edge, an RMW write waits for the first edge without a read, and the read priority acts only where the top issues reads (plan, vrf_bank_group and Ordering).
     - ``read_phases``, and ``make model`` (``rmw_sequencer.m``)
     - passing
   * - R5
     - A read waited only for the compress outstanding when it arrived.
       Compress C1 to v5 is accepted, a read of v5 waits, and compress C2 to v5 is accepted.
       When C1 completes, the read returns ten slots written by C2 and six by C1.
     - serious
     - A read sees every compress ordered before it and none after, and ``cmd_ready`` stays low until every accepted read has issued (interface, Ordering).
     - ``read_phases``, ``source_reads+overlap+empty_writes``, ``cases`` (``r5_read_then_compress.case``), with the origin of every slot checked
     - passing
   * - R6
     - The top's skid buffer fed a compress input register that had no room for a beat during a replay.
       At depth 8 the counters reach 0 at edge 16, the compress input and rank registers hold, but the top still sees ready and loads beat 15 over beat 14.
     - serious
     - A two-entry buffer with a registered ready at every boundary that a replay can stall (plan, Partition interfaces and vrf_compress).
     - ``workload`` and ``back_to_back``, every element checked, at depths 8 and 24
     - passing
   * - R7
     - The ready outputs were registers that took the synchronous reset only at the next edge.
       ``rst_n`` falls 0.3 ns after an edge with ``in_valid`` and ``in_ready`` high, the next edge counts the beat as accepted outside while the skid buffer is cleared, and the AXI4-Lite readies behave alike after ``aresetn``.
     - serious
     - Every ready and valid output is the AND of its register and its domain's synchroniser output (plan, Resets).
     - ``reset_clk+write_reset``, ``reset_axi``, and the reset in ``source_reads+overlap+empty_writes``
     - passing
   * - R8
     - A read of a register waited for the done of the compress to it.
       Compresses A to v1 and B to v2 are accepted with ``done_ready`` low until cycle 100, and a read of v2 accepted at cycle 20 returns at about cycle 105, although B was written by cycle 8.
     - serious
     - The read hazard clears when the compress's last element is written, and the done order serves reporting only (plan, Ordering).
     - ``done_backpressure``, ``cases`` (``r8_held_done_read.case``)
     - passing
   * - R9
     - The status counters counted on ``aclk``.
       Sixteen beats accepted on consecutive ``clk`` edges are seen at eight ``aclk`` edges, and ``BEATS`` reads 8.
     - serious
     - The counters count in the ``clk`` domain and are read over the timed crossing, and a ``clk`` reset clears them (interface, AXI4-Lite).
     - ``misuse+counters``
     - passing
   * - R10
     - A 220 um compress partition centred in a 350 um die left top regions of 65 x 35 um at each end, against top channels of at most 12 um.
     - serious
     - The compress partition spans the die less two edge channels (330 um wide), and the top's logic stands in channels (plan, Floorplan).
     - the placed top (run r14), whose channels are at most 11.3 um wide, and the floorplan check of channel widths
     - passing: the check measures each channel as the largest empty square that fits in it, and gives 11.2 um for the placed top, the south channel (``make check-floorplan-levels``); ``make check-channels-fault`` raises the compress partition by 3 um, and the check fails at 14.2 um
   * - R11
     - Rotation by base sends up to 16 lanes of 33 bits across the centre line, 528 wires and about 570 with the selects, through a 15 um band that holds about 630 usable horizontal tracks before its local wiring.
     - serious
     - The crossing is split.
       Slots 8 to 15 reach the west banks inside the partition, and slots 0 to 7 reach the east banks through ``east_data``, fed by a top bus along the south channel (plan, Floorplan).
     - global routes of ``vrf_compress`` (run r13) and of the top (run r14), with the overflow at the centre line
     - passing: 455 guides cross the compress partition's centre line against 738 usable tracks, and no cell within 10 um of it overflows at either level (the overflow inside the halves is R36)
   * - R12
     - The depth was a parameter of the bank partition, and the compress partition's counters were set apart from it.
       A bank group built with 12 entries against 16 credits accepts more elements than its queue holds, and the queue overflows.
     - minor
     - One constant ``WRITE_QUEUE_DEPTH`` in ``vrf_pkg``, imported by both partitions and never overridden (plan, Levels).
     - queue occupancy and credit range assertions in every run, at depths 8 and 24
     - passing
   * - R13
     - The grant loop (credit registers, rotation, run length, broadcast of ``R``, rank comparison and update) takes about 1.38 ns in RVT at the SS corner, against about 1.21 ns available.
     - minor
     - LVT and SLVT cells on the loop, within the 25% SLVT limit (plan, Levels).
     - placed timing of ``vrf_compress`` at the SS corner, in ``runs/``
     - partly: the loop closes at placement in LVT and RVT (runs r04, r05 and r11), not yet checked after clock tree and routing
   * - R14
     - Choosing the depth to reach a cell count can add queue entries that no figure needs, and hold and scan buffers add some 12,700 cells after synthesis.
     - minor
     - No change of rule, because the depth is the design's sizing parameter within its accepted range.
       The placed count with scan is the one matched, and a remaining miss corrects the planned size instead of padding (plan, Levels).
     - cell counts at synthesis and after placement, in ``runs/``
     - passing: 90,869 placed cells at depth 24 (run r15), to which the plan's size is corrected
   * - R15
     - The bands added up to 176 um on a 175 um die, so the revision B edge fell 0.5 um inside the bank groups.
     - minor
     - The die's height is the sum of the bands, and the north reserve is 6/94 of the die below it plus 1.5 um, so the cut stays 1.44 um above the bank groups (plan, Floorplan and Revision B).
     - the placed top (run r14), whose bands add up to 11.88 + 18.63 + 5.94 + 134.19 + 12.42 = 183.06 um with a cut of 10.98 um, and the floorplan check of pin sides and of the revision B strip
     - passing
   * - R16
     - Write completions were counted in command order over all banks.
       Twelve one-element compresses to v1 to v12, all landing in bank 0, are followed by a dense compress to v13.
       The writes of v13 in banks 1 to 15 are counted against the one-element compresses still queued in bank 0, which are reported done, and whose reads are released, before their elements are written.
     - serious
     - Completion is tracked for each bank, against grant counts stored with each command at its retire (plan, Top, Completion).
     - ``source_reads+overlap+empty_writes``, ``cases`` (``completion_global_count.case``), and ``make model``
     - passing
   * - R17
     - The reset synchroniser's output was asserted asynchronously.
       It then falls at any point in the cycle, reaches the registers that use it synchronously inside their setup and hold window, and drops the ready pins inside the 440 ps that the datapath takes of the cycle, where no budget covers it.
     - serious
     - Assertion is synchronised as well as release, by two flops without asynchronous clear, so the output changes only at a clock edge and is timed (plan, Resets).
     - ``reset_clk+write_reset``, ``reset_axi``, and the crossings check of ``signoff``
     - partly: the bench runs pass, and the crossings check needs a routed database
   * - R18
     - The datapath fetches a compress's source through the read port.
       A read of the compress's destination that waits in the only request register blocks those source reads, so the compress never gets its beats and the read never issues.
       An in-place compress hangs at its first source read, which waits for the compress itself.
     - serious
     - Source reads (``rd_source``, ``rd_data_source``) wait only for compresses whose beats have all been accepted, and a parking register lets them pass a waiting ordinary read (interface, Read port and Ordering).
       This adds two ports to the architecture plan's port list.
     - ``source_reads+overlap+empty_writes``
     - passing
   * - R19
     - The top's drop analysis loaded its grid with the top's own cells only, although its M7 straps feed every partition (the sixteen SRAMs alone are counted at 80 mW), so the top's drop could pass at a fraction of its real value.
     - serious
     - The top's drop analysis loads each partition with its own signed-off power, SRAMs included (plan, Power grid).
     - drop check of the top's sign-off run
     - planned
   * - R20
     - The skew between the ``clk`` and ``aclk`` pins was neither limited nor in the timing.
       With ``aclk`` 30 ps after ``clk`` at the pins, a ``clk`` to ``aclk`` path with 20 ps of hold slack, timed with 10 ps of uncertainty, fails hold on the chip.
     - serious
     - A pin-to-pin skew limit (Palisade-VRF integration notes, Clocking), added to the setup and hold uncertainty between the two clocks in both directions (plan, Clocks and modes).
     - timing sign-off in func and shift
     - planned
   * - R21
     - ``cmd_ready`` is a register and was still high in the cycle after the edge that accepted a read.
       A read of v4 is accepted at edge 0 and a command for v4 at edge 1, so the compress is ordered after the read, but the read, not yet issued, sees the unwritten command and waits for it.
       A read held in write-first mode widens the window.
     - serious
     - ``cmd_ready`` falls at every edge that accepts a read and stays low until every accepted read has issued (interface, Ordering).
     - ``read_phases``, with a command to the read's register offered 0 to 4 edges after the read, and ``cases`` (``same_edge_read_and_command.case``)
     - passing
   * - R22
     - Compress C1 to v2 is accepted and still needs its beats.
       An ordinary read of v2 waits in the parking register and a second ordinary read that must wait holds the request register, so ``rd_ready`` stays low.
       The source reads that C1 needs cannot be accepted, so C1 never gets its beats and neither read issues.
     - serious
     - While an accepted compress still has beats to come, at most one ordinary read may be outstanding (interface, Ordering, and integration notes, Datapath rules).
       No hardware is added.
     - rule, not testable at the ports, and every bench run keeps it
     - rule
   * - R23
     - The last beat of compress C5 to v3 has been accepted, but its command is held because the command queue is full.
       A source read of v3 for the next compress is accepted, finds no command for v3 in the queue, issues at once and misses C5's writes.
     - serious
     - The datapath presents the source reads of a compress only within the window given in Palisade-VRF interface, Ordering, which opens once both the command and the last beat of the previous compress have been accepted.
     - rule, not testable at the ports, and ``source_reads+overlap+empty_writes`` presents its source reads that way
     - rule
   * - R24
     - Completion tested each bank's write count for equality with the stored grant count.
       A compress of 17 elements to v3 is followed by one element to v1 and two to v2.
       While v3 waits for its second element in bank 0, bank 1 writes the element of v2 as well, its count passes the count stored for v3, and v3 is never written.
     - serious
     - A bank has caught up when its write count minus the stored grant count, taken modulo 256, is below 128 (plan, Top, Completion).
     - ``cases`` (``completion_global_count.case``), ``back_to_back``, ``source_reads+overlap+empty_writes``
     - passing
   * - R25
     - The plan could be read as writing an RMW from a merged-row register at the second edge after its read, which gives each element three port edges.
       A dense compress's sixteenth RMW in a bank then reads at edge 51 and writes at edge 53, and the done comes at about edge 55, past the limit of 48.
     - serious
     - The write takes the edge after the read through the merge multiplexer whenever no read takes that edge, and only the kept half of the row is registered for the case in which a read does (plan, vrf_bank_group).
     - ``workload`` (39 cycles), ``latency`` (9 cycles), ``read_phases``, and ``make model``
     - passing
   * - R26
     - With compress enable at 0, ``in_ready`` fell while an accepted command still waited for its beats, so that compress never completed.
       With read enable at 0, ``rd_ready`` stayed low, so the source reads that such a compress needs could not be accepted either.
     - serious
     - Compress enable at 0 lowers ``cmd_ready`` only, and ``in_ready`` still takes the beats that accepted commands need.
       With read enable at 0, ``rd_ready`` stays high while an accepted ordinary read waits (interface, AXI4-Lite).
     - ``misuse+counters``
     - passing
   * - R27
     - The reset text placed the first transfer after release one edge early and gave no reset value for the ready registers, so a bench written from it expected a transfer that the block cannot take.
     - minor
     - The ready registers reset to 0 and rise at the first edge after the synchroniser releases, so the first transfer completes at the second edge after release (interface, Clocks and resets, and plan, Resets).
     - ``reset_clk+write_reset``, ``reset_axi``
     - passing
   * - R28
     - The plan did not say where the empty beat of a zero-beat command goes.
       Sent behind beats held in the skid buffer, which belong to later commands, it lets a later command's beat be paired first, and the dones of the two commands swap their element counts.
     - minor
     - The pairing stage sends the empty beat as soon as its command is the oldest with beats to pair, ahead of any held beat (plan, Top).
     - ``misuse+counters``, and ``make model``
     - passing
   * - R29
     - ``dense_compress_cycles`` had no defined start state.
       Measured behind an earlier dense compress, the same compress finishes 55 cycles after its first beat, and a bench could report either figure.
     - minor
     - The figure is measured on an idle unit, and a stream of dense compresses is given as a second figure, one done every 32 cycles (interface, Ordering, and plan, Sign-off).
     - ``workload`` (39 and 32 cycles)
     - passing
   * - R30
     - The top's register estimate of 2,800 flops left out the skid buffer output register at edge 1 (537 flops), and so understated the top's area in the south channel.
     - minor
     - The top's registers are recounted stage by stage, about 3,500 flops, and the channel areas follow (plan, Levels and Floorplan).
     - the top's cell counts at synthesis and after placement (run r15)
     - passing: 3,491 flops, 13,856 cells placed
   * - R31
     - Spread along the north edge, the AXI4-Lite pins stand over the bank groups, where the top has only vertical M7.
       Once revision B removes the north reserve, no horizontal layer is left to reach them.
     - minor
     - The pins stand within the x-span of the channel between bank groups 1 and 2 on M5 and M7, and revision B moves them only in y (plan, Floorplan and Revision B).
     - floorplan check of pin sides on the placed top (run r14), and the pin comparison of the two revisions
     - partly: the pin sides pass on the placed top, and revision B has not been built
   * - R32
     - A register with a reset value behind a clock gate whose enable stays low during reset keeps its old value through the reset.
     - minor
     - Such a register has the reset in its gate's enable (plan, Resets).
     - ``make sim-x``, ``reset_clk+write_reset``
     - passing
   * - R33
     - Nothing tied the partitions' clock insertion delays together, so the two ends of a partition boundary could see different clock arrivals, which the 310 ps budget on either side does not allow for.
     - minor
     - Both partitions are built to one insertion delay target, set at clock tree synthesis (plan, Clocks and modes).
     - flat timing across the hierarchy after clock tree synthesis
     - planned
   * - R34
     - The plan did not say what holds a read between the accepting edge and its issue, so the read latency could be taken as 4 or 5 cycles, and a bench could not check it.
     - minor
     - The request register takes the read at edge 0 and the issue register at edge 1, and the read latency is 5 cycles (interface, Ordering, and plan, Pipeline).
     - ``latency`` (5 cycles)
     - passing
   * - R35
     - A read and a write of one AXI4-Lite register at the same ``aclk`` edge had no defined outcome.
     - minor
     - The read returns the value from before the write (interface, AXI4-Lite).
     - ``misuse+counters``
     - passing
   * - R36
     - Each half of the crossbar wires every data bit of its sixteen lanes to the multiplexers of all eight of its banks, so any vertical cut inside a half is crossed by about 512 lane wires, while the plan's track budget counted only the centre line.
       At 50% (330 x 18.63 um) the global route of ``vrf_compress`` leaves 2,239 overflowing cells inside the halves, most in the east half, and the worst setup slack falls from +40.1 ps as placed to -283 ps.
       The same netlist at 42% routes with 96 overflowing cells and -11.3 ps.
     - serious
     - Each bank's element is gathered by two chains of AND-OR steps along the band, one from each side of the bank, so a cut inside a half carries one partial element of each of its eight banks (256 wires) rather than every lane (plan, Floorplan).
       The first pass's tree crossbar, with 5% of M4 and M6 held back and a 30 ps hold budget at the inputs, still overflowed by 378 tracks after the tree and did not route (runs r18, r20); with the chains the global route after the tree has no overflow and detailed routing ends with no marker (run r22).
     - global and detailed route of ``vrf_compress`` (runs r13, r18, r20, r22)
     - passing: no overflow after the tree and no router marker after ten passes (run r22)
   * - R37
     - Two single-cycle paths crossed the die at the top's global route.
       A waiting read's register was compared with every command's register and held ``cmd_ready`` low in the same cycle, from the read port near the centre to the command queue at the east edge (-792 ps).
       Bank 0's ``write_done`` decided, through the all-bank completion test, the written state kept at the east edge (-425 ps).
     - serious
     - Commit c79802f: ``cmd_ready`` takes a register (``reads_issued``), placed with the command logic at the east edge, and the completion test uses only the registered write counts, so a done follows the last ``write_done`` by two edges (plan, Top and Resets).
       The write latency becomes 9 cycles and the dense compress 39.
       Commit d9201d4 registers each bank's completion result for the next cycle, with the differences taken between registers and the die-crossing inputs selecting among precomputed results, so the all-bank decision is an AND of seventeen flags, at the same latency.
     - global route of the top (runs r14, r16, r17), and ``latency``, ``workload`` and ``credits+completion+priority`` for the new edges
     - partly: the bench passes, and the top has no overflow and misses by 56.5 ps after global route, on one completion flag before any timing repair (r17); routed timing is open
