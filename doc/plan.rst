Palisade-VRF design plan
========================

Palisade-VRF is the vector compress-scatter unit and banked register file of one core.
It holds 32 vector registers of 256 elements of 32 bits in sixteen single-port SRAMs (``fakeram_256x64`` of the ASAP7 platform, 256 rows of 64 bits).
A compress streams a source register and its mask in 16-element beats, packs the active elements and writes them into a destination register.
A read returns one aligned beat of a register.
The block runs at 800 MHz on ASAP7 and is built in three levels: four copies of the bank partition ``vrf_bank_group``, one compress partition ``vrf_compress`` and the top ``palisade_vrf``.
The ports and registers are specified in the interface document (Palisade-VRF interface).

Element placement
-----------------

Element ``e`` of register ``r`` is stored in bank ``b = e mod 16`` at index ``j = e div 16``.
Its row is ``{r[4:0], j[3:1]}`` and it occupies bits ``[31:0]`` of the row when ``j`` is even and bits ``[63:32]`` when ``j`` is odd.
This is the stride permutation L(256,16) of the Universal FFT Core Generator thesis (chapter 2, definition of the stride permutation).
Slot ``s`` of beat ``k`` of a read comes from bank ``s``, row ``{r, k[3:1]}``, half ``k[0]``, so the read path has no crossbar.

The active elements of a compress receive consecutive destination numbers, so a beat sends at most one element to each bank, and each bank receives its elements in increasing order.
The SRAM has no write mask, so an element write is a read-modify-write (RMW) of one row that holds the bank's port for two edges.
A dense compress gives each bank 16 elements, 32 port edges, and the bank port sets the compress time.

Pipeline
--------

Cycle 0 is the edge that accepts a beat or a read request.

.. list-table::
   :header-rows: 1

   * - Edge
     - Write path
     - Read path
   * - 0
     - skid buffer entry (top)
     - request register (top)
   * - 1
     - skid buffer output register (top), the beat paired with its command
     - issue register (top), ``rd_issue``
   * - 2
     - compress input buffer
     - bank group input register
   * - 3
     - rank register, each lane's bank fixed
     - SRAM read edge
   * - 4
     - bank output register (grant and crossbar)
     - half select, bank group output register
   * - 5
     - bank group input register
     - response register (top), ``rd_data_valid``
   * - 6
     - SRAM read edge of the RMW (queue bypassed when empty)
     -
   * - 7
     - SRAM write edge, ``write_done`` register (bank group)
     -
   * - 8
     - write count register (top)
     -
   * - 9
     - done register (top), ``done_valid``
     -

Cycle budget
~~~~~~~~~~~~

The pipeline gives the following figures against the specification's limits.
The measured figures are those of ``make bench`` at commit c79802f, with ``WRITE_QUEUE_DEPTH`` at 24, and ``make bench-depth DEPTH=8`` gives the same four.

.. list-table::
   :header-rows: 1

   * - Figure
     - From the pipeline
     - Measured
     - Limit
   * - write latency, from the edge that accepts the beat of a one-beat compress with an active element to ``done_valid``
     - 9 cycles
     - 9 cycles
     - 10 cycles
   * - read latency, from the edge that accepts a read to ``rd_data_valid``
     - 5 cycles
     - 5 cycles
     - 6 cycles
   * - dense 256-element compress on an idle unit, from command acceptance to ``done_valid``
     - 39 cycles
     - 39 cycles
     - 48 cycles
   * - stream of dense compresses, cycles from one done to the next
     - 32 cycles
     - 32 cycles
     - no limit
   * - credit round trip (see `Grant and credits`_)
     - 4 cycles
     - not measured
     - below 8 cycles

Each path keeps one cycle for a stage that placement or routing may call for.

A dense compress sends one element of every beat to each bank, 16 elements a bank in all, and each element holds the bank port for two edges.
When the command is accepted no later than the first beat, a bank reads its first row at edge 6 and starts each later RMW at the edge after the previous write.
The sixteenth RMW therefore reads at edge 36 and writes at edge 37, the top's write count takes its ``write_done`` at edge 38, and ``done_valid`` follows at edge 39.
In a stream of dense compresses every bank port stays busy, so a done follows every 32 cycles.
Beats arrive faster than the banks take elements, so the queues fill, and at small depths the grant holds the ingress back.
The bank port still sets the time as long as no bank waits for an element, which the credit round trip ensures down to a depth of 8.

Partition interfaces
--------------------

Every partition input is registered inside the partition with no logic between the port and its register, and every output comes straight from a register.
The exception is the valid inputs of the bank group (``wr_valid`` and ``rd_issue``), whose registers take the synchronous reset, which puts one AND gate between the port and the register.
The 310 ps that the port budget leaves inside the partition covers that gate.
The reset port ``rst_n`` of a partition is the top's synchronised ``clk`` reset, active low and synchronous, and is registered once inside the partition before it fans out, so the partitions enter and leave reset one edge after the top.
The partitions' scan ports carry three chains each and are stitched in the flow, the RTL tying ``scan_out`` low.
``WRITE_QUEUE_DEPTH`` and the other common sizes are constants of the package ``vrf_pkg``, which both partitions and the top import, and no instance overrides them.

vrf_compress
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, in, in, in, out
     - clock, reset, scan
   * - ``beat_valid``, ``beat_ready``
     - in, out
     - beat transfer from the top, ``beat_ready`` from a two-entry buffer
   * - ``beat_data[511:0]``, ``beat_mask[15:0]``
     - in
     - the beat, slot ``s`` in bits ``[32s+31:32s]``, placed along the south edge in slot order
   * - ``beat_reg[4:0]``, ``beat_first``, ``beat_last``
     - in
     - destination register, first and last beat of the compress
   * - ``east_data[255:0]``, ``east_mask[7:0]``
     - in
     - a second copy of slots 0 to 7 of the same beat, entering on the east half of the south edge
   * - ``credit_return[15:0]``
     - in
     - one pulse for each element whose RMW starts in bank ``b``
   * - ``bank_valid[15:0]``
     - out
     - an element for bank ``b`` this cycle
   * - ``bank_data[511:0]``, ``bank_row[127:0]``, ``bank_half[15:0]``
     - out
     - its data, row (8 bits a bank) and half
   * - ``retire_valid``, ``retire_count[8:0]``
     - out
     - the last element of a compress is among this cycle's bank outputs, and ``retire_count`` is the compress's number of elements
   * - ``replay``
     - out
     - part of a beat was held back this cycle for want of credit

The input buffer holds up to two beats and takes one at edge 2.
An entry is written at every edge at which it is the target, with ``beat_valid`` captured beside the data, so no port drives logic ahead of its register.
``beat_ready`` is planned as if every offered beat were taken, so it falls for one cycle when one beat is held, the other entry is the target and nothing is offered.

At edge 3 the rank register takes the oldest beat, its element count and its base.
A beat's base is the element count of the earlier beats of its compress, 0 at a first beat, so it does not depend on when the previous beat finished its grants.
Each active lane stores its bank, ``(base + rank) mod 16``, where its rank is the number of active lanes below it.
The bank stays fixed while the beat is held, because a partial grant raises the base and lowers every waiting rank by the same amount.

Grant.
Let ``R`` be the number of consecutive banks, starting at bank ``base mod 16``, whose credit count is nonzero, capped at the number of lanes still waiting in the beat.
Lanes whose rank is below ``R`` are granted.
Bank ``b`` takes the lane whose rank is ``(b - base) mod 16`` and is valid when that rank is below ``R``.
Its element number is ``d = base + ((b - base) mod 16)``, taken modulo 256, so its row is ``{reg, d[7:5]}`` and its half ``d[4]``.
On a partial grant every waiting lane subtracts ``R`` from its rank, granted lanes clear their valid bits and ``base`` advances by ``R``, so the held part starts again at rank 0 in the next cycle.
The grant module keeps the waiting elements as a thermometer of ranks, one bit per rank, which shifts down by ``R`` at each grant, and bank ``b`` takes the lane whose stored bank is ``b``.
This is equivalent to subtracting ``R`` from every waiting rank.
Credits, base and the thermometer update in the same cycle.
Credit counters start at ``WRITE_QUEUE_DEPTH``, fall by one for each grant and rise by one for each credit return.

Lanes 0 to 7 are kept twice, once from ``beat_data`` for banks 0 to 7 (west half) and once from ``east_data`` for banks 8 to 15 (east half), with identical rank and valid state.
Lanes 8 to 15 reach banks 0 to 7 across the partition's centre.

vrf_bank_group
~~~~~~~~~~~~~~

Instance ``u_bank_group_k`` holds banks ``4k`` to ``4k+3``, and its local bank ``i`` is bank ``4k+i``.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``clk``, ``rst_n``, ``scan_en``, ``scan_in[2:0]``, ``scan_out[2:0]``
     - in, in, in, in, out
     - clock, reset, scan
   * - ``wr_valid[3:0]``, ``wr_data[127:0]``, ``wr_row[31:0]``, ``wr_half[3:0]``
     - in
     - elements from the compress partition's bank outputs
   * - ``rd_issue``, ``rd_row[7:0]``, ``rd_half``
     - in
     - a read of row ``rd_row`` at the edge after the input register, in all four banks
   * - ``credit_return[3:0]``
     - out
     - set at the read edge of an element's RMW
   * - ``write_done[3:0]``
     - out
     - set at the write edge of an element's RMW
   * - ``rd_data[127:0]``
     - out
     - the selected half of each bank's row, at edge 4 of the read

Each bank has an input register, an in-order write queue of ``WRITE_QUEUE_DEPTH`` entries, and an RMW sequencer whose element register holds the element of the current RMW.
A read registered in the group's input register takes the port of every bank at the following edge.

The sequencer reads the element's row at one edge and writes the merged row at the next edge that no read takes.
When no read takes the edge after the read edge, the SRAM's ``rd_out`` passes through the merge multiplexer straight to the write data (218 ps of access time, a multiplexer and the setup fit a cycle), which puts the write at edge 7 of the pipeline.
``rd_out`` is valid only in the cycle after an access, because the SRAM drives it to an unknown value after an edge without access, so the merge never uses it at a later edge.
The kept half of the row (32 bits) is therefore registered at the edge after every RMW read edge.
When a read has taken that edge, the write takes place at the first edge without a read, with the kept half from that register and the element's half from the element register.
Each read delays a pending write by one edge, and nothing else delays it.

The next RMW reads at the edge after the previous write, since an earlier start would read a row before its earlier write, and the port is never idle while an element waits.
At the write edge the element register is refilled from the head of the queue, or from the input register when the queue is empty.
An element that reaches the input register while the sequencer holds no element goes to the element register and not to the queue (the bypass).
It reads at once unless a read takes that edge, and otherwise at the first edge without a read.
Any other element enters the queue.
Every element returns its credit at its RMW read edge, whether it came from the queue or the bypass.

The SRAM chip enable is the AND of the access and the bank group's registered reset, so no access takes place at an edge at which the bank group is in reset, and every write that takes place is reported on ``write_done``.

Top
~~~

The top holds the ingress skid buffer, the pairing of beats with commands, the read port, completion tracking, the done port, the AXI4-Lite registers and the reset synchronisers.

Pairing.
Commands wait in a four-entry queue.
A beat leaves the skid buffer when a command with beats still to take is present, carrying that command's register and its first and last flags.
A command for zero beats sends one empty beat (mask 0, first and last) of its own, so that its completion is ordered with the others.
The pairing stage sends that empty beat when the command becomes the oldest with beats to pair, ahead of any beat held in the skid buffer, since held beats belong to later commands.
A command is filled once the beats accepted at ingress, counted in order of acceptance, cover all of its beats.
A filled command's last beat can still wait in the skid buffer, so filling is counted at ingress and not where beats leave for the compress partition.

Completion.
For each bank the top counts grants (``bank_valid``) and writes (``write_done``) in 8-bit counters.
At ``retire_valid`` the grant counts, including that cycle's grants, are stored with the oldest command that has not retired.
An empty last beat retires too, so a zero-beat command is written only when every element granted before it has been written.
A command that writes nothing is marked empty, at its acceptance when it is for zero beats, or when its last beat is paired and none of its beats had an active element, and reads do not wait for it (see `Ordering`_).
The oldest unwritten command becomes written once it has retired and, for every bank, the write count minus its stored grant count, taken modulo 256, is below 128.
An equality test would not serve, because a bank can go on to write elements of later compresses while the command still waits for another bank, and its count then passes the stored one.
The counts are compared modulo 256.
This is safe because a bank never has more than ``WRITE_QUEUE_DEPTH`` + 1 elements granted and not yet written, and the top asserts that its own difference, which also counts a write-done pulse on its way, stays within ``WRITE_QUEUE_DEPTH`` + 4 (28 at a depth of 24).
Written commands therefore form a prefix of the queue.
Each bank's result is held in a register, loaded at every edge with the test for the next cycle: the write count with that cycle's ``write_done`` against each target that the oldest unwritten command can have then.
``write_done``, ``bank_valid`` and ``retire_valid`` come from partitions as far as the west end of the die, while the command queue stands at the east edge, so the differences are taken between registers and those inputs only select among results precomputed for them.
The decision to mark the oldest command written is then an AND of sixteen such flags and a flag that the command has retired, and it selects each bank's next flag and target.
A ``write_done`` set at edge 7 is counted at edge 8, with the flag, and the done register takes the command at edge 9, two edges after the last ``write_done`` that it waits for.
Dones are offered in command order.
The command leaves the queue when its done is taken.

Read issue.
A request register takes each accepted read at the accepting edge.
An ordinary read that must wait moves to a parking register when that is free, and the request register can then take another read.
A waiting ordinary read in the parking register is issued first.
When each kind of read may issue is given in `Ordering`_.
The read port also keeps the register ``reads_issued``, set when neither the request register nor the parking register will hold a read after the edge, and ``cmd_ready`` is the AND of it with the command queue's own ready register.
The register is placed with the command logic at the east edge, beside the ``cmd_ready`` pin, so the wire across the die ends at a register rather than at the pin.
An issued read is loaded into the issue register, which drives ``rd_issue``, ``rd_row`` and ``rd_half`` to all four bank groups, at edge 1 for a read that does not wait.
A three-stage delay line from the issue register marks the edge at which the response register takes ``rd_data``.

Grant and credits
-----------------

The rank register of ``vrf_compress`` holds one beat.
In each cycle the grant decides, from the credit counters and the running base, which part of that beat goes to the banks, and the rest is held for the next cycle.
Bank numbers and their differences are taken modulo 16.

.. list-table::
   :header-rows: 1

   * - Symbol
     - Meaning
   * - ``v[s]``
     - lane ``s`` holds an active element that has not been granted
   * - ``k[s]``
     - rank of lane ``s``, the number of lanes below it whose ``v`` is set
   * - ``n``
     - number of lanes whose ``v`` is set
   * - ``base``
     - number of elements of the compress granted before this cycle
   * - ``c[b]``
     - credit counter of bank ``b``, from 0 to ``WRITE_QUEUE_DEPTH``
   * - ``r[b]``
     - ``credit_return[b]`` as registered at the partition's input
   * - ``g[b]``
     - 1 when bank ``b`` is granted an element in this cycle

The rules for a cycle in which the rank register holds a beat are these.

1. ``L`` is the number of consecutive banks, from bank ``base mod 16`` upwards, whose counter is nonzero (0 to 16).
2. ``R = min(L, n)``.
3. Lane ``s`` is granted when ``v[s]`` is set and ``k[s] < R``.
   The lane of rank ``i`` goes to bank ``base + i`` as element ``base + i`` of the compress, with the row and half given under `vrf_compress`_.
4. At the edge that ends the cycle, ``c[b]`` becomes ``c[b] - g[b] + r[b]``, ``base`` grows by ``R`` and ``n`` falls by ``R``.
   Every lane that was not granted subtracts ``R`` from its rank, and the granted lanes clear ``v``.
5. When ``R = n`` the beat has been granted whole, and the rank register takes the next beat at the same edge, with ``base`` at 0 if that beat is a first beat and otherwise the element count of the compress's earlier beats.
   When ``R < n``, ``replay`` is high for the cycle and the rest of the beat stays.
   A beat without active lanes has ``n = 0`` and leaves after one cycle without a replay.
6. When the last beat of a compress is granted whole, an empty last beat included, ``retire_valid`` is high with that cycle's bank outputs, and ``retire_count`` is ``base + R``, the compress's number of elements.

The granted lanes are always the ``R`` lowest ranks, so the rank of a waiting lane stays equal to the number of waiting lanes below it, and the held part of a beat starts again at rank 0.
Elements are granted in increasing number, and each bank receives its elements in increasing number, compress after compress in command order.

Credit return.
The bank group raises ``credit_return`` for one cycle after the read edge of every RMW, whether the element came from the queue or the bypass.
The compress partition registers the pulse at the next edge, and the counter counts it at the edge after.
A grant and a return for one bank in the same cycle leave its counter unchanged.

For every bank, ``c[b]`` plus the number of elements granted to bank ``b`` whose credit has not yet been counted equals ``WRITE_QUEUE_DEPTH``.
Such an element is in the bank output register, in the bank group's input register or queue, or in an RMW whose credit pulse is on its way.
The queue holds only some of these elements, so it cannot overflow, and ``c[b]`` stays between 0 and ``WRITE_QUEUE_DEPTH``.

Round trip.
The credit round trip runs from the read edge of the RMW that returns a credit to the edge at which an element granted with that credit reaches the bank group's input register.

.. list-table::
   :header-rows: 1

   * - Edge
     - Event
   * - ``m``
     - read edge of the RMW, credit pulse register (bank group)
   * - ``m + 1``
     - input register of ``credit_return`` (compress)
   * - ``m + 2``
     - credit counter
   * - ``m + 3``
     - bank output register, holding an element granted with the returned credit
   * - ``m + 4``
     - bank group input register

A bank starts an RMW at most every second edge.
When every credit of a bank is in use, the RMW that starts at edge ``m`` leaves ``WRITE_QUEUE_DEPTH - 1`` elements granted and not started.
Within a round trip of less than 8 cycles the bank starts at most three of them (at edges ``m + 2``, ``m + 4`` and ``m + 6``).
At a depth of 8 at least four are therefore still waiting when the new element arrives, and the bank does not wait for an element that the ingress holds.
The rule is a round trip below 8 cycles, and the 4 cycles of the pipeline leave room for a stage on either path.
Counted from grant to grant, a credit spent at the grant edge ``g`` is back in the counter for a grant at edge ``g + 5`` when its element bypasses the queue.
A dense stream of beats into an idle unit with no reads is taken without a stall for exactly ``2 * WRITE_QUEUE_DEPTH + 2`` beats (50 at depth 24), since each bank starts one RMW every second edge and the registered readies add two beats.
The bench checks that count at depths 8, 16 and 24.

The grant loop runs from the counters and ``base`` through ``L``, ``R`` and the lane comparison to the updates, and closes in one cycle.
It must close at 1.25 ns as placed at the SS corner.
At placement it closes in LVT and RVT cells alone, with 63 ps to spare (run r04), and SLVT cells remain for it within the limit given in `Levels`_ if the clock tree and routing take that margin.
The credit, replay and queue protocol and the RMW sequencer with competing reads have Murphi models (``model/murphi/credit_protocol.m`` and ``model/murphi/rmw_sequencer.m``), which ``make model`` runs.

Ordering
--------

The ordering seen at the ports is specified in Palisade-VRF interface, Ordering.
This section gives the mechanisms that provide it.

Writes.
A compress is ordered at the edge that accepts its command, and its beats are paired with it in order of acceptance (see `Top`_).
The grant takes elements in increasing number, and every bank queue is in order, so a bank writes the elements of one compress in order, and those of successive compresses in command order.
Two compresses to one register are therefore applied in command order, and no element write overtakes another within a register.

Completion.
A command is written once every bank has written all the elements granted to it up to and including the command's last element (see `Top`_).
The comparison is made for each bank, because the banks drain at different rates, and a count over all banks would credit one bank's writes to an element that still waits in another.
Reads are released by the written state and not by the done handshake, so a held done never delays a read.

Ordinary reads.
A read takes the port of all sixteen banks at one edge, so its beat is read from a single state of the register.
An ordinary read waits, in the request register or the parking register, while any unwritten command in the queue that is not empty has its register.
An empty command writes nothing, and it counts as written only once every earlier command has been written, so a read that waited for it would wait for compresses to other registers.
A command accepted at the same edge as the read counts as ordered before it.
``cmd_ready`` falls at every edge that accepts a read and stays low until every accepted read has issued, so no command can be ordered between a read and its issue.
Ordinary reads issue in order of acceptance.
There is one parking register, so a second ordinary read that must wait stays in the request register, and ``rd_ready`` is low until one of the two issues.
Source reads cannot be accepted meanwhile, so while an accepted compress still has beats to come, the datapath keeps at most one ordinary read outstanding (Palisade-VRF interface, Ordering).

Source reads.
A source read waits only for unwritten filled commands that are not empty.
It does not wait for the compress that is taking beats, so a compress can fetch its own source, and an in-place compress its own destination.
A source read passes an ordinary read that waits in the parking register, source reads issue in order among themselves, and ``rd_data_source`` marks their responses.
The datapath presents the source reads of a compress only within the window given in Palisade-VRF interface, Ordering.
Every command whose result a source read needs is then in the queue and filled, so the read waits for it.

Read priority.
The ``READ_PRIO`` setting acts only where the top issues reads.
In write-first mode a read that may issue is held while any element waits to be written, for at most the starvation limit, and the banks see only ``rd_issue``, so the read pipeline keeps its fixed timing.

The RMW is not pipelined.
Starting the next RMW's read before the previous RMW's write would read a row before its earlier write, so the sequencer waits for the write (see `vrf_bank_group`_).

Resets
------

``rst_n`` resets the ``clk`` domain and ``aresetn`` the ``aclk`` domain.
Each is asynchronous at its pin and passes through a two-flop synchroniser (``vrf_sync``) in its own domain.
Neither flop has an asynchronous clear, so assertion and release both take effect two edges after the pin changes, and the synchroniser output changes only at a clock edge.
The output is timed like any other register.

Every other register takes its domain's synchronised reset synchronously.
No register has an asynchronous reset, because no ASAP7 scan flop has one.
The partitions receive the ``clk`` synchroniser output on their ``rst_n`` port and register it once before it fans out, so they enter and leave reset one edge after the top.
A transfer accepted at the first edge that the interface allows after release reaches a partition at edge 2 of the pipeline, when the partitions are already out of reset.

Every ready and valid output is an AND of registers and its domain's synchroniser output.

.. list-table::
   :header-rows: 1

   * - Domain
     - Outputs gated by the synchroniser
   * - ``clk``
     - ``in_ready``, ``rd_ready``, ``cmd_ready``, ``rd_data_valid``, ``done_valid``
   * - ``aclk``
     - ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``, ``s_axi_arready``, ``s_axi_rvalid``

The AND gate is the only logic between the registers and the pin, and every one of its inputs comes from a register, so the path is timed within the port budget.
``cmd_ready`` has three inputs (the command queue's ready register, ``reads_issued`` and the synchroniser output), and every other output has two.
The last transfer before a reset can complete at the edge at which the synchroniser output falls, and none completes after it until the reset ends.
The ready registers reset to 0.
A register that has a reset value and sits behind a clock gate has the reset in its gate's enable, so that a reset with no other activity still reaches it.

A reset of one domain leaves the other running, with the effects given in Palisade-VRF interface, Clocks and resets.
The signals that cross from a domain in reset carry its reset values, which the other domain reads as ordinary values over the timed crossing.
No SRAM access takes place at an edge at which a bank group is in reset (see `vrf_bank_group`_).
A row is written whole at one edge, so a reset never leaves a row half written, and an element whose write had not taken place is lost.

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Pin
     - Period in func
     - Period in shift
     - Domain
   * - ``clk``
     - ``clk`` (west)
     - 1.25 ns
     - 10 ns
     - everything but the AXI4-Lite registers
   * - ``aclk``
     - ``aclk`` (west)
     - 2.5 ns
     - 10 ns
     - AXI4-Lite registers

``aclk`` comes from the chip's divider on the same source as ``clk``, and its rising edges fall on every other rising edge of ``clk``.
The block receives it on a pin of its own, and the AXI4-Lite ports are timed against ``aclk`` itself.
The block has no clock divider or clock mux.

The paths between ``clk`` and ``aclk`` are synchronous and timed.
The limit on the skew between the two pins (Palisade-VRF integration notes, Clocking) is added to the uncertainty of these paths in both directions, which with the present limit gives 65 ps for setup and 35 ps for hold.
Within each clock the uncertainty is 40 ps for setup and 10 ps for hold, in both modes.
Cells and nets carry derates of 5% early and late, and the SRAMs 10%, because they have only a typical view.
Setup is closed at the SS corner (0.63 V, 100 °C), and hold at SS and FF.

Both partitions are built to one clock insertion delay target, from their ``clk`` pin to their registers, and the top's clock tree balances its own registers at the partition boundaries to the same arrival.
The port budgets of 310 ps on either side of a boundary assume that both ends see the same clock arrival.

Clock trees.
The platform estimates clock wires at 51 ohm/um, which is nearer M2 than the layers a tree uses.
M5 has 19 ohm/um and M6 12 ohm/um, so each tree is estimated on its main layer (``set_wire_rc -clock -layer``) and routed on M4 to M6 in a partition.
The root is a ``BUFx12_ASAP7_75t_L`` and the branches are ``BUFx4`` and ``BUFx8`` in LVT, the fastest flavour, rebuffered every 60 um, which keeps the slew of the longest branch within the Liberty tables' characterised range.

.. list-table::
   :header-rows: 1

   * - Level
     - Tree
     - Leaf clusters
   * - ``vrf_bank_group``
     - from the ``clk`` pin at the middle of the south edge, mostly north on M5, no branch longer than about 180 um
     - up to 40 sinks within 20 um, so that one leaf buffer serves the flops of one clock gate (about 41)
   * - ``vrf_compress``
     - a horizontal trunk on M6 along the 330 um band, with short vertical branches
     - as for the bank group, then cut into runs of at most 20 flops within 30 um, with repeaters towards far runs
   * - ``palisade_vrf``
     - from ``clk`` on the south edge; partitions on a spine along the middle channel
     - as for the bank group, then cut into runs of at most 20 flops within 30 um along each net's longer side

The SRAM clock pins are taken off the net while the tree is built, since the tree builder would otherwise give the SRAMs a macro tree of their own with another insertion delay.
Each SRAM is then driven by a buffer of its own beside its clock pin, fed from the net of the nearest ungated leaf buffer, so that it is clocked close to the flops around it.
A tree that arrives earlier than the common target of 280 ps (slow corner, mean arrival at the flops) is delayed at its root by ``BUFx4`` cells, one at a time, until it is within 15 ps of the target.
``flow/clock_report.tcl`` records the arrival at the flops, clock gates and SRAMs of every level at each corner after each back-end stage, and at the top it adds each partition's own insertion delay from its routed database.

After the tree the chains of each partition are stitched again so that neighbours in a chain share a leaf buffer, which halved the hold buffers in the bank group (run r19).
The top's tree hangs the five partition ``clk`` pins on a spine of ``BUFx12`` cells every 100 um along the middle channel, each pin on a tap of its own, and delays each branch at its root until the partitions' flops and the top's own flops share one mean arrival.
Its horizontal runs are estimated on M6 and its vertical runs over the partitions on M7, which have nearly the same resistance.

The top has no horizontal layer over a bank group, so a net between two of the channels that separate the bank groups must run through the middle channel below them.
The placer and the tree builder see only distance, and put a few nets' cells in two such channels above the bank row's bottom edge, where every L and Z route between them crosses a bank group.
Global route does not search that far outside a net's bounding box: such nets stayed across the bank groups, and left 433 to 800 tracks of overflow on M6 after 35 passes (run r26).
The tree stage therefore gives each such signal net a ``BUFx12f`` at the foot of its driver's channel and one at the foot of each other channel that it reaches, fed from the first, so that every wire runs along a channel; the buffers are kept from timing repair.
A net of the clock tree gets no buffers of its own, because in a trial with them the branches behind them came up to 300 ps late and hold repair needed 6,798 buffers; the tree's own buffer at the far end moves to the foot of its channel instead.
In run r26 this took 20 nets round, with 20 buffers and 9 clock buffers moved, and global route after the tree then ended without overflow after 12 passes.

The tree builder places each level of its tree at the centres of an H-tree drawn over the whole die, most of which the partitions cover, and legalisation then leaves those buffers in the nearest channel.
In run r33 the register tree's four second-level buffers stood at mid-height in the channel east of the third bank group, up to 90 um from all of their loads in the south and middle channels, and a ``BUFx24`` long-wire buffer stood in one of their nets; the command queue's flops in the strip east of the compress partition were clocked about 100 ps after the mean, and port skew and input hold failed at sign-off.
The tree stage therefore moves every tree buffer whose loads are buffers or clock gates to the median of its loads and its own driver, and out of the partitions to the edge nearest its loads, in three passes; after the detours and the leaf runs it moves the buffers again, leaf buffers too, but only within their own channel.
On revision B the median of a leaf buffer with a single flop, halfway between the flop north of the compress partition and its driver south of it, fell on the partition's southern half; the rule first took the buffer to the nearest edge, the southern one, about 30 um of wire from the flop, whose clock pin then missed the clock slew limit at TT (115.9 ps against 60 ps, run r36). Across a partition every edge point costs about the same wire to driver and loads together, so the edge is chosen by the wire to the loads alone (the nearest edge among equals): the buffer's output carries the loads' pins, and its input is driven by a larger buffer of the level above.
A leaf that is then still reached more than 30 ps before the mean gets ``BUFx4`` delay cells ahead of its buffer, one at a time, until it is within 15 ps.
In run r34 this left 4 of the 3,426 flops more than 62.5 ps from the mean at the tree stage, against 88 in r33, and 27 at global route, against 603.
The port budgets count from the register nearest the mean arrival, which the SDC picks from the arrivals at the time it is read, so the top's tree stage, route stage and ECO round read it again once their parasitics are loaded.

.. list-table::
   :header-rows: 1

   * - Level
     - Mean arrival at the flops, slow
     - Spread, slow
     - Stage
   * - ``vrf_bank_group``
     - 258.2 ps (SRAMs 276.3 ps)
     - 48.9 ps
     - routed and extracted (run r21)
   * - ``vrf_compress``
     - 328.4 ps
     - 129.0 ps
     - routed and extracted, leaves cut into runs, before repeaters (run r28)
   * - ``palisade_vrf``
     - 459.5 ps (partitions' flops 472.1 ps, within 52.8 ps)
     - 206.5 ps
     - routed and extracted, before the ECO round (run r26)

The compress partition's ungated registers (grant, control and bank valid outputs, about 300 flops) arrive up to 100 ps after its gated lane registers, and ``-balance_levels`` did not change that.
Its leaf clusters also stretched along the band: 45 leaf nets spanned more than 40 um, up to 172 um, and their 881 clock pins missed sign-off's 60 ps slew limit at the typical corner, by up to 183 ps (run r25).
The slew came from the wire, not the driver (SLVT leaf buffers left 39 of the 45 over), and the tree builder's own clusters did not keep the leaves short (40, 30 and 20 sinks within 20, 15 and 10 um all left leaves of 172 um).
``flow/clock_leaves.tcl`` therefore cuts each leaf net that holds more than 20 flops, or whose flops spread over more than 30 um (half perimeter), into runs taken in order along the band, each with a ``BUFx4`` of its own at its centre fed from the old leaf net.
On the compress partition that gave 252 runs from 93 leaf nets, and sign-off's clock-pin slew check at the typical corner passed on all 3,374 flops after routing (run r28).
The ungated tree's last level ends about 75 um apart, and two of its leaves fed runs 170 um from their drivers over bare wires, which left 204 ps of slew at those run buffers and their flops up to 90 ps late (run r28).
A run further than 60 um along the band from its leaf driver is therefore fed through ``BUFx8`` repeaters every 60 um, started from whichever net of its branch costs as many repeaters as the buffer levels that it skips, so that the repeaters stand in for those levels.
The top cuts its leaves the same way after its detours, along each net's longer side, since its gated command-queue leaves of 4 to 11 flops ran up to 152 um and 183 clock pins missed the slew limit (run r27).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``clk``
     - ``aclk``
   * - func
     - 0
     - 1.25 ns
     - 2.5 ns
   * - shift
     - 1
     - 10 ns
     - 10 ns, rising edges with those of ``clk``

Port budgets count from the mean clock arrival at the registers, and every minimum delay is 0, except at the compress partition's inputs.
Those change no earlier than 30 ps after the mean arrival in both modes, which the top's hold repair keeps, since every one of them is driven by a top register through the same wires in both modes, and the band has no room for the hold buffers that its 1,500 input registers would otherwise need (run r20).

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Clock
     - Input and output delay
   * - ``in_*``, ``rd_*``
     - south
     - ``clk``
     - 440 ps
   * - ``cmd_*``, ``done_*``
     - east
     - ``clk``
     - 625 ps
   * - ``s_axi_*``
     - north
     - ``aclk``
     - 1.25 ns
   * - ``scan_in``, ``scan_out``
     - west
     - ``clk``
     - 625 ps in func, 5 ns (half the shift period) in shift
   * - ``rst_n``, ``aresetn``
     - west
     - none
     - at most 1.25 ns to the first synchroniser stage, no hold check

Between partitions, the path from a port to its register inside a partition takes at most 310 ps of the cycle on either side.
The top's wiring between two partitions gets the rest, 1.25 ns less 40 ps of uncertainty and 2 x 310 ps, which is 590 ps.

Scan.
The design has full scan with 16 chains at the top (``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``), and every chain lies in one clock domain.
The chains of a partition are stitched in the flow, between the partition's scan ports.

.. list-table::
   :header-rows: 1

   * - Chains
     - Content
     - Clock
   * - ``3k`` to ``3k + 2`` (k = 0 to 3)
     - chains 0 to 2 of ``u_bank_group_k``, then some of the top's ``clk`` flops
     - ``clk``
   * - 12 to 14
     - chains 0 to 2 of ``u_compress``, then some of the top's ``clk`` flops
     - ``clk``
   * - 15
     - the top's ``aclk`` flops
     - ``aclk``

At a depth of 24 the top's 3,408 ``clk`` flops are shared evenly over chains 0 to 14, 226 to 228 in each, and chain 15 holds the 83 ``aclk`` flops (run r14).
A chain through a bank group then holds about 1,765 flops and one through the compress partition about 1,352, so the chains are not balanced.

Clock gates are ``ICGx1_ASAP7_75t_R`` behind the wrapper ``vrf_clock_gate``, with the cell's ``SE`` pin driven by ``scan_en``, so every gated register shifts.
The gates are instantiated in the RTL and not inferred.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Instances
     - Content
     - Synthesis
     - Placed, with scan
     - Utilisation
   * - ``vrf_bank_group``
     - ``u_bank_group_0`` to ``u_bank_group_3`` (banks ``4k`` to ``4k + 3``)
     - four banks, their queues, RMW sequencers and read muxing, 4 SRAMs
     - 14,559
     - 14,750
     - 53%
   * - ``vrf_compress``
     - ``u_compress``
     - prefix, index, crossbar and grant
     - 17,496
     - 18,660
     - 50%
   * - ``palisade_vrf``
     - top
     - ingress staging, read port, command and done, AXI4-Lite, resets
     - 13,903 of its own
     - 15,324 of its own
     - channels of at most 12 um

The counts are those of ``WRITE_QUEUE_DEPTH`` at 24 (run r15), placed with scan, port buffers and repair buffers and without taps and end caps.
The planned size is 4 x 14,750 + 18,660 + 15,324 = 92,984 placed cells.
The top grew from 12,670 to 13,903 cells at synthesis and from 13,856 to 15,280 as placed with the registered completion test (run r17), and places at 15,324 beside the chained crossbar's partition.
The compress partition grew from 16,074 to 17,496 cells at synthesis and from 18,013 to 18,660 as placed with its chained crossbar (run r22).
Utilisation is the area of standard cells and macros over the core area.

``WRITE_QUEUE_DEPTH`` was planned at 16 and is accepted from 8 to 24.
It is set once in ``vrf_pkg`` and never overridden at instantiation.
The first estimate was 4 x 20,000 + 19,000 + 12,000 = 111,000 placed cells.
Synthesis at a depth of 16 gave 71,724 cells, so the depth was set to 24, the end of its accepted range nearest that size.
At 24 the levels place at 90,869 cells, 20,131 below the estimate, with no deeper queue allowed, so the planned size was corrected to the placed count.
No logic is added or removed to reach a size.
Most of the difference is in the bank group.
Its estimate took 3,300 flops and 16,700 other cells, but a queue entry is a flop with little logic around it, and synthesis gives 4,613 flops and 9,946 other cells.
Clock trees and hold buffers will add to the routed counts.

Cells are mapped to LVT and RVT.
SLVT is used only where a path needs it, the grant loop above all, and makes up at most 25% of the cells at each level.
No level uses SLVT at placement (run r15).

At a depth of 24 a bank group holds 4,613 flops, of which 3,936 are queue entries (4 banks x 24 entries x 41 bits).
The compress partition holds 3,374: the two-entry input buffer, 24 lanes of the rank register, the bank output register, whose flops are kept one for each output pin, and the counters.
The top holds 3,491, of which 83 are on ``aclk``, in line with the estimate below, which was counted stage by stage before synthesis.

.. list-table::
   :header-rows: 1

   * - Top register
     - Edge
     - Flops
   * - skid buffer, two entries
     - 0
     - 1,066
   * - skid buffer output register
     - 1
     - 537
   * - read port, with the response register
     - 0, 1 and 5
     - about 560
   * - command queue, completion counters and stored grant counts
     -
     - about 1,020
   * - event counters
     -
     - about 200
   * - AXI4-Lite registers (``aclk``)
     -
     - about 100

Floorplan
---------

The die is 350 x 183.33 um, about 2:1, and every top-level channel is at most 12 um wide.
The bands run from bottom to top as follows, with the partitions at their placed heights.

.. list-table::
   :header-rows: 1

   * - Band
     - Height
     - Content
   * - south channel
     - 11.88 um
     - top: ingress skid buffers and their output register, and read response registers, each slot's above its pins, and the eastward crossbar bus
   * - compress band
     - 18.90 um
     - ``vrf_compress``, 330 um wide, with edge channels of 10 um, the east one holding the command queue and the done port
   * - middle channel
     - 5.94 um
     - top: read issue and its fanout, credit and done wiring, part of the completion logic
   * - bank row
     - 134.19 um
     - four ``vrf_bank_group`` instances, 80 um wide with 8 um channels, bank group ``k`` above slots ``4k`` to ``4k + 3``, and the AXI4-Lite block at the north end of the channel between bank groups 1 and 2
   * - north reserve
     - 12.42 um
     - routing only, given up in revision B

The heights add up to 11.88 + 18.90 + 5.94 + 134.19 + 12.42 = 183.33 um.
The channels are whole rows of 0.27 um, the partitions' heights are their outlines (see Sizes below), and the north reserve is sized under `Revision B`_.
Across the bank row, 4 x 80 um of bank groups and three 8 um channels leave 3 um at each edge (350 um in all), and the compress band's 330 um leaves 10 um at each edge.
No channel of the placed top is wider than 11.3 um (run r14).
A slot's pins take 350 / 16, about 21.9 um, of the south edge, so four slots take 87.5 um, against 88 um for a bank group and a channel.
Pin sides and the slot order are given in Palisade-VRF integration notes, Pins.

AXI4-Lite pins.
The 106 AXI4-Lite pins stand on the north edge within the x-span of the 8 um channel between bank groups 1 and 2, above the AXI4-Lite block, on the vertical layers M5 and M7 (about 160 and 125 tracks across the channel).
Over the bank groups the top has only M7, which runs vertically, so a pin placed there could no longer be reached once revision B removes the north reserve.

Crossbar.
The compress partition takes slot ``s`` at its south edge above slot ``s`` and delivers bank ``b`` at its north edge below bank ``b``, with no sideways jog.
Rotation by base moves up to 16 lanes of 33 bits across the die's centre line, 528 wires, and the select and grant wires add some 40 more.
A band of 15 um, the first estimate, holds about 630 usable horizontal tracks on M2, M4 and M6 after the power straps and the router's 25% derating, too few for that crossing and the partition's local wiring.
The crossing is therefore split.
Slots 8 to 15 reach the banks of the west half inside the partition (264 wires).
Slots 0 to 7 reach the east half through the second set of inputs (``east_data``, ``east_mask``) on the east half of the partition's south edge, fed by a bus that the top runs east along the south channel from the ingress registers (264 wires, about half of that channel's usable tracks).
The global routes of the compress partition and of the top must show no overflow at the centre line.
In the compress partition 455 route guides cross the line against 738 usable tracks, and no global-route cell within 10 um of it overflows (run r13).
The top has no overflow within 10 um of the line either (run r14).
The read data of bank group ``k`` runs straight down on M7 over the compress partition, about 35 um, to the response registers.

Inside each half the crossbar is the band's densest wiring, and it is laid out as chains along the band.
A lane's position is its slot's sixteenth of the band.
In the west half slot ``s`` stands at position ``s``, and slots 8 to 15 reach it at the centre line.
In the east half slot ``8 + k`` and the copy of slot ``k`` share position ``8 + k``.
A bank's element is gathered by two chains of AND-OR steps that meet at the bank's output register: one from the west end of the half up to the bank's own position, and one from the east end of the half (in the west half, from the centre line, where slots 8 to 15 enter as one term) down to the position east of it.
A vertical cut inside a half is then crossed by one partial element of each of its eight banks, 8 x 32 = 256 wires, and in the east half also by the slots on their way to the centre line, at most seven slots or 224 wires next to it.
Each step is the module ``vrf_compress_gather``, which synthesis maps as a block of its own and flattens afterwards, so that the chains are not balanced into trees whose inputs come from the whole half.
The longest chain, bank 0's from the centre line, has seven steps after the term of slots 8 to 15.

The frozen RTL of the first pass (commit d9201d4) had each half select, for each of its eight banks, one of sixteen lanes from a tree over the whole half, so every data bit of every lane was wired to all eight banks, and any vertical cut inside a half was crossed by about 16 x 32 = 512 lane wires.
At 50% its global route after the tree overflowed by 378 tracks, all of them in the east half between 200 and 280 um, and detailed routing stopped near 20,000 markers (runs r13, r18, r20).
With the chains, the horizontal layers of the placed band are 66%, 60% and 48% used (M2, M4 and M6) and global route has no overflow, at +25.7 ps (run r22).

Bank group.
Every signal pin of a bank group is on its south edge, in bank order.
The four SRAMs stand in two columns at the north end, each 16.72 um wide and 84 um tall, which leaves about 50 um of the 134.19 um bank group below them.
The west column is mirrored so that both columns' pins face a central channel of about 12 um, which holds the RMW logic and the hold buffers that the SRAM pins need.
The queues sit between the SRAMs and the south edge.

Top logic.
The top's own cells sit in the channels.
The skid buffers, their output register and the response registers (about 2,100 flops, 770 um²) take under a fifth of the south channel's 4,160 um².
The AXI4-Lite block is held by a placement region at the north end of the channel between bank groups 1 and 2, and command and done, with the register that drives ``cmd_ready``, by one in the east edge channel and the east end of the middle channel.
The event counters have a region of their own at the south end of the channel between bank groups 1 and 2, near the events that they count, since their read by the AXI4-Lite block is a full-period crossing.
The ``clk`` reset synchroniser stands in the middle channel about 75 um from the east pins, because its output gates every ready and valid output and the east edge has the smaller budget.
The completion logic has no region.
Held in the middle channel it had to spread over the channel's whole length, and missed by 1,085 ps after global route (run r14).
With the per-bank flags and the crossing inputs selecting last, it meets timing as placed and misses by 56.5 ps after global route on one flag, before any timing repair (run r17).
The rows of the bank row's height stop at the bank row's width, so no cell stands in the 1.5 um strips beside bank groups 0 and 3, which can be left only vertically (run r17).

Sizes.
The first sizes, 80 x 130 um for a bank group and 330 x 15 um for the compress partition, were derived from the cell estimates.
The floorplan script now sizes each partition's core from its synthesised netlist: the cell area with every flop as its scan twin, the macros at their LEF size, one ``BUFx4_ASAP7_75t_L`` (0.102 um²) for each signal port, the taps and end caps, and an allowance for repair buffers measured on the level's last placement (1.3% of the cell area for the bank group and 3.1% for the compress partition).
The height is rounded to a whole row of 0.27 um, and the outline adds 0.54 um at each side.
The widths are fixed by the slot pitch and the die.

.. list-table::
   :header-rows: 1

   * - Item
     - ``vrf_bank_group``
     - ``vrf_compress``
   * - cells placed, of which flops
     - 14,750, 4,613
     - 18,660, 3,374
   * - standard cell area as placed
     - 2,760.2 um²
     - 2,881.4 um²
   * - SRAM area (4 x 16.72 x 42.0 um)
     - 2,809.0 um²
     - none
   * - core
     - 78.92 x 133.11 um
     - 328.92 x 17.82 um
   * - utilisation as placed
     - 53.0%
     - 49.2%
   * - outline
     - 80 x 134.19 um
     - 330 x 18.90 um

The bank group's figures are those of run r11, and the compress partition's those of its chained crossbar (run r22).
The bank group is taller than the first estimate because a depth of 24 adds 1,320 flops to it, and the compress partition mostly because placement adds a buffer at each of its 1,508 ports.
The die is 64,165.5 um², of which the partitions take 49,177.8 um².
The top's own cells (2,421 um² as placed) take about 23% of the 10,640 um² of channels outside the north reserve.

RTL freeze
----------

The RTL is frozen at commit a0da3dd, the last change that the first pass to GDS called for.
The freeze was first declared at d9201d4, after the registered completion test of run r17, but the compress partition's crossbar of that commit did not route at 50% (design review R36, run r20), and the crossbar was laid out as chains along the band with the same function and latency (run r22).
From then on RTL changes come only as ECOs, each with its reason from a report, a review or a failing test, and CI measures coverage at every landing.
At the freeze, ``make bench`` passes all twelve runs at depths 24 and 8, coverage is 100% of lines and branches at the top, and the mutant runs pass at every level.

The outlines that the utilisation targets give, and the die that they make, are these.
They are measured on the floorplans of the frozen RTL, and the die's area is the figure to add to the specification's limits.

.. list-table::
   :header-rows: 1

   * - Level
     - Outline
     - Area
     - Utilisation as placed
   * - ``vrf_bank_group`` (four instances)
     - 80 x 134.19 um
     - 10,735.2 um² each, 42,940.8 um² in all
     - 53.0% (target 53%)
   * - ``vrf_compress``
     - 330 x 18.90 um
     - 6,237.0 um²
     - 49.2% (target 50%)
   * - ``palisade_vrf``, revision A
     - 350 x 183.33 um
     - 64,165.5 um²
     - channels of at most 11.2 um (target 12 um)
   * - ``palisade_vrf``, revision B
     - 350 x 172.26 um
     - 60,291.0 um²
     - the same channels

Revision B
----------

Revision B gives up a strip of 6% of the die's height along the north edge for the load-store neighbour. Its die is revision A's cut to 94% of its height and then down to the row grid of 0.27 um, 172.26 um of 183.33 um, so the strip is 11.07 um (6.04%) and the die 350 x 172.26 um (``flow/floorplan.tcl``, built as the level ``palisade_vrf_b``).
The north reserve is sized as 6/94 of the die below it plus 1.5 um, rounded up to a whole row.
The 170.91 um below it give 10.91 + 1.5 um, which rounds up to 12.42 um, so the strip stays inside the reserve with 1.35 um to spare.
The reserve has no rows and holds routing only.

The bank groups, the compress partition, the AXI4-Lite block and every south, west and east pin stay where they are.
Only the AXI4-Lite pins move, and only in y, to the new north edge, with their x positions and layers kept.
Every west and east pin lies below 90% of the die height (165.00 um), so the cut never reaches them.
The bank partition keeps its signed-off database.
The compress partition may be reshaped at the same utilisation, and at its placed size it needs no reshaping.
Every target holds for both revisions, and the hand-off includes a pin comparison showing the south, east and west edges unchanged.

Power grid
----------

The partitions carry M1 and M2 rails and M5 and M6 straps, and have their supply pins on M6.
The SRAM supply pins are M4 stripes across each macro, which M5 straps over the SRAM reach.
The top adds M5 and M6 straps in its channels and M7 straps across the die, which land on the partitions' M6 straps, and has its supply pins on M7.

The static drop limit of 2% per rail is divided between the levels, because their drops add.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop limit
     - At the typical corner (0.7 V)
   * - ``vrf_bank_group``
     - 1%
     - 7 mV
   * - ``vrf_compress``
     - 1%
     - 7 mV
   * - ``palisade_vrf``
     - 1%, from its M7 pins to the partitions' pins
     - 7 mV

Each partition's drop is analysed with the power of its own workload run, and each SRAM is counted at 5 mW, 20 mW for a bank group.
The top's drop is analysed with each partition loaded by its own signed-off power, SRAMs included, together with the top's own cells, because the top's straps carry the current of the whole block.
None of these powers has been measured yet.

Sign-off
--------

``signoff`` is run for each level (``signoff/vrf_bank_group.toml``, ``signoff/vrf_compress.toml`` and ``signoff/palisade_vrf.toml``) in the modes func and shift, the partitions first and then the top.
The partitions are tested where they stand, by the top bench, and each copy of the bank group is simulated.

The last misses of a routed level are repaired by an ECO round on its filled database (``flow/eco.tcl``), which ``make`` runs between the finish stage (``8_finish``) and the level's final database.
The round reads the finish stage's extraction, which gives the same worst hold slack as sign-off's.
It first swaps every cell of a failing setup path to its faster Vt twin while hold keeps its floor, and then the cells of failing hold paths to their slower twins while setup keeps its floor; a twin's layout differs only in its Vt layers, so the routing is kept.
Only when setup, hold, slew or load still fails are new cells placed, and their nets and the nets that pass over them routed again, with global route capped at the route stage's number of passes.
Two steps add no cell and serve every level.
Ahead of the swaps, each clock leaf with a register clock pin whose slew at TT, estimated from the slow corner, is over 55 ps gets its buffer moved beside its loads, or the next larger drive where the buffer already stands there; the estimate scales the driver's own output slew by the libraries' SS to TT ratio of 1.52 and keeps the part that the wire adds.
After the swaps for slew, the driver of each net with a pin still over the slew limit less the level's margin takes the next larger drive of the same cell and Vt.
Only the nets of moved and resized cells, and the nets that pass over them, are routed again.
The partitions keep no slew margin.
At the tops the resize step stays off, and new cells are hold buffers alone, on revision A only (``flow/config/palisade_vrf_eco.tcl``, ``flow/config/palisade_vrf_b_eco.tcl``; see below): with resizing on, revision B's round resized 128 drivers of the compress partition's south-channel buses, and its detailed route of the 739 nets that this touched ended with 226 violations that stood from its second pass to its 64th, shorts against the supply straps and cut spacing along the south channel (run r39). The clock-leaf step and the marker round are on, and the swaps for slew keep 10 ps of margin, since sign-off read two of revision B's enables 2 to 6 ps over the limit where the round had swapped them just under it (run r36).
The round's detailed routes at the tops used to stall on the tree builder's non-default rule, which 200 of the top's clock nets carry: with the other nets' guides cleared or kept and the route stage's layers set alike, a copy of revision B's marker round stood at 611 violations after two passes, all but one M1 and M2 spacing at clock pins, and a copy with the rule off those nets ended its first pass with only the short it was mending (run r38). A level's ECO settings may therefore take the rule off for the round's detailed routes (``eco_clear_clock_ndr``, set at the tops), and it goes back on afterwards. A detailed route that stops on DRT-1231 (a pin with no access point, seen once on revision B's round in r39 on a flop's SE pin that no changed cell abutted) has the nets of that pin's cell taken off and routed again, and starts over, twice at most.
The detailed router reads every net's wires and writes every net back, and a net without a route guide comes back without its wires: a marker round that had cleared the other nets' guides, as the round then did, left revision A of run r42 with 90 um of wire on the whole die and wrote it as the level's final database (this also fits the markers across the die after r40's strap step, which was not read again). The round now keeps every guide and stops if a net that it was not to route loses its wires or they fall under 95% of their wire data. With every guide kept the router routes the die again where it finds violations: on the same database a round for one marker took 64 passes to come down to 3 markers, and the flow's hold from -0.9 to -22.3 ps (r42), so a marker round at a top costs hold that the round does not give back, and the tops rely on a route stage that leaves no marker.
With every guide kept, a round of hold buffers works at the top (``eco_new_cells hold``): on revision A of r43, whose sign-off missed hold by 7.2 ps on input paths into the ingress, command-queue and read-port registers, it placed 137 buffers, routed 680 nets again with no marker left (the route stage's one short went with them) and took sign-off's hold to +3.4 ps. No extraction may follow such a route before the final database is written, since ``extract_parasitics`` takes the detailed router's patch wires off the database: the first such database of r43 read 7,236 M2 min-area violations in sign-off's routing check. Revision B's round places no new cells: it passes without them, and with them its route restarted on DRT-1231 and the restart routed the whole die again (r43), as the marker round's restart had on revision A in r42.
Two more steps serve the tops (run r40, ``flow/config/palisade_vrf_eco.tcl``).
Sign-off holds each register on a port path within 5% of the period (62.5 ps) of the mean clock arrival, and the tops' trees of r39 missed it at the slow corner: the lanes of the ingress and read port in the south channel stood up to 65 ps after the mean, behind the delay buffers that the tree stage had given them while they were early, and on revision B single-flop leaves of the command queue's first entry up to 78.3 ps before it.
The round finds the port registers as the ends of the paths from the inputs and the starts of the paths to the outputs (on r39's routed tops this found sign-off's own worst register, figure and count), and while one stands beyond the limit less 20 ps at the slow or the fast corner it swaps one buffer of its clock path, the deepest whose registers below all stand on the same side of the mean, to its faster Vt twin for a late register and its slower one for an early register; buffers above a partition's clk pin and the clock gates stay.
Its swaps keep the routing, as the other swaps do.
Revision B's static drop on VDD (1.23%, r39) stood at a register-tree buffer at the east end of the 5.7 um rail rows in the channel between the second and third bank groups, 3.5 um along the M1 and M2 rails (about 28 ohm/um together) from the only M5 strap of those rows, where a channel wider than the strap pitch keeps every cell within 2.7 um of a strap.
A step of the ECO round that moved each clock buffer further than 2.7 um from the nearest M5 strap of either supply to the nearest free run of sites within 1.35 um of that strap brought the drop to 0.86% on revision B, but the round's detailed route of the moved buffers' 34 nets left over 2,000 corner-spacing and min-area markers across the die in sign-off's routing check (revision A alike, with 10 nets), where databases whose round routed nothing pass it (r39, r40).
That step is gone from the round, and the tops' tree stage makes the same moves on its legal placement, before any routing (``flow/strap.tcl``, ``clock_strap_reach_um`` in ``flow/config/palisade_vrf_backend.tcl``); the moved cells are fixed, so that the route stage's legalisation keeps them there, and the round's clock-leaf step frees a buffer before moving it.
The legaliser is not run on those spots, since it moved such a buffer back down into the full row at the channel's foot although the spot passed the placement check.
In r41 the tree stage moved revision B's buffer to the same spot as the round's step had (1.54 um from the strap) and three more, and three aclk buffers of revision A.
With the port-skew swaps alone, both tops pass port skew in sign-off (40.2 and 46.7 ps, r40).
A round that placed hold buffers alone after these swaps, with the clock nets' rule off, was tried on both tops in r40 and left hold far worse after its extraction (-40.1 ps on revision A, with 55 router markers left, and -49.7 ps on revision B); its route had cleared the other nets' guides, which took their wires off (r42), and the round has placed hold buffers on revision A since r43.
A port-skew swap that takes the worst hold below where it stood before the step is taken back, since a slower first-entry buffer of the command queue had taken revision B's hold from -4.6 to -14.3 ps at a bare scan wire (r40).
The hold that the tops lost between the route stage's repair and sign-off (about 10 ps, on input paths and scan shifts into registers clocked 50 to 54 ps after the mean, r39 and r40) is given back where it is lost: registers clocked more than 25 ps after their clock's mean arrival get 10 ps more hold uncertainty through a flow-only switch of the SDC (``late_register_hold_margin_ps``), which the tree stage, the route stage and the ECO round read; sign-off leaves it unset.
Flat timing (``make flat-timing``) reads paths across the partition boundaries that sign-off reads through the partitions' timing views, and two of its differences get flow-only margins in the tops' back end (``flow/config/palisade_vrf_backend.tcl``). The views' hold checks at the partitions' inputs came out 16.5 ps under the flat figure on a compress-partition input of revision B in r42, mostly because the views' arcs appear to leave out the 5% derates on the partition's clock and input paths, so the partitions' inputs get 24 ps more hold uncertainty at the top (``partition_input_hold_margin_ps``; 12 ps in r35 to r41, 16 ps in r42). Linked flat, the port budgets count from the mean arrival over every level's registers, which on revision B of r41 was 17.8 ps later at SS than the top's own reference, so the clk inputs get 25 ps more setup margin (``port_input_setup_margin_ps``). Sign-off leaves both unset.
The last few picoseconds, on paths whose data cells are already at RVT, are mended on the clock side: the round's hold step by clock Vt (``eco_hold_clock_swaps``) swaps the leaf buffer of a miss's capture register to its faster twin, or that of its launch register to its slower twin, and keeps a swap only where the endpoint gains, the worst hold does not fall, setup keeps its floor and port skew stays within its bound; it works to 2 ps, since sign-off picks the port budgets' reference register over three corners and the round over two, and it reads the SDC again after each round of swaps, which move that register (r41).
Revision B's slew misses are met in the route stage.
The partitions' timing views give their input pins no slew limit, so design repair at the top judged the nets into them at their drivers only, while sign-off holds every pin to the libraries' 320 ps: revision B's global-route database read 97 pins over 320 ps with the limit set on the whole design, where design repair had ended with none left, among them ``rd_row[5]`` at 499 ps at the end of a 265 um net from one driver to the four bank groups, and the ``beat_data`` nets, each of which runs 170 um along the compress partition's south edge from its west pin to its east pin (run r39). The route stage therefore sets that limit on the whole design at a level with partitions; on revision B design repair then inserted 588 buffers in 302 nets in place of 57, and sign-off passed every electrical item (run r39).
The tops also repair slew at a margin of 30% (``route_slew_margin_pct``), which on revision B's global-route database resized 270 drivers and added 40 buffers and took those drivers to 190 ps or less, and repair it again after setup repair (``route_repair_design_after_setup``), whose buffer removal had left the net of r36's two enable misses at 455 ps at global route.
On the bank group 72 swaps took hold from -6.0 to +3.6 ps and left setup at +32.3 ps (run r23).
On the compress partition 63 faster and 94 slower cells took setup from -65.0 to +13.6 ps and hold to +0.5 ps at the finish stage's extraction (run r25).
Its band is too dense for the detailed router to take new cells on the routed database: two rounds with new cells (165 clock buffers that split its long leaves, and 47 repair and hold buffers) each stopped after about an hour with DRT-1231 on one flop pin, so that partition is repaired by swaps alone, and its data slew misses stay listed.

The top bench prints three figures, which the top's configuration bounds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Measured as
     - Limit
   * - ``bench_dense_compress_cycles``
     - command acceptance to ``done_valid`` of a dense 256-element compress on an idle unit (nothing outstanding when the command is accepted), with no reads
     - 48 cycles
   * - ``bench_write_latency_cycles``
     - worst case, from acceptance of a one-beat compress's beat to its ``done_valid``, without contention
     - 10 cycles
   * - ``bench_read_latency_cycles``
     - worst case, from an edge with ``rd_valid`` and ``rd_ready`` high to ``rd_data_valid``, without contention
     - 6 cycles

The bench prints them as ``FIGURE dense_compress_cycles``, ``FIGURE write_latency_cycles`` and ``FIGURE read_latency_cycles``, and ``signoff`` adds the ``bench_`` prefix.
It also prints ``FIGURE dense_stream_cycles_per_done``, the interval between dones in a stream of dense compresses, which has no limit.
The project's own scripts cover the rest: a shift simulation through every chain, a short four-state simulation in which no control output is unknown after reset, flat timing across the hierarchy, and a floorplan check of utilisation, keep-outs, pin sides, macro orientation, chains and routing layers.
