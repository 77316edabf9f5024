Palisade-VRF interface
======================

Palisade-VRF holds 32 vector registers (v0 to v31) of 256 elements of 32 bits.
A compress takes a source register and its mask in 16-element beats, packs the active elements in order and writes them into a destination register, starting at element 0.
A read returns one aligned beat of 16 elements.
This document specifies what is seen at the ports and through the AXI4-Lite registers, fully enough to verify the block from.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Edge
     - Function
   * - ``clk``
     - in
     - west
     - core clock, 1.25 ns (10 ns in scan shift)
   * - ``aclk``
     - in
     - west
     - AXI4-Lite clock, 2.5 ns, rising edges on every other rising edge of ``clk``
   * - ``rst_n``
     - in
     - west
     - reset of the ``clk`` domain, active low, asynchronous at the pin
   * - ``aresetn``
     - in
     - west
     - reset of the ``aclk`` domain, active low, asynchronous at the pin
   * - ``scan_en``
     - in
     - west
     - scan shift enable, held at 0 in functional operation
   * - ``scan_in[15:0]``
     - in
     - west
     - scan chain inputs
   * - ``scan_out[15:0]``
     - out
     - west
     - scan chain outputs

Every port but the two resets is sampled on the rising edge of its clock.
The AXI4-Lite ports belong to ``aclk`` and all others to ``clk``.
The skew between the ``clk`` and ``aclk`` pins must stay within the limit given in the integration notes.

Each reset is synchronised in its own domain by two flip-flops without asynchronous clear, so both assertion and release take effect two edges after the pin changes.
A reset must be held low for at least four edges of its clock.
Every ready and valid output of a domain is an AND of registers and that domain's synchroniser output.
The last transfer before a reset can complete at the edge at which the synchroniser output falls, and it is then lost with the rest of the domain's state.
No transfer completes after that edge until the reset ends.
The ready registers reset to 0 and rise at the first edge after the synchroniser releases, so the first transfer can complete at the second edge after release.

A ``clk`` reset alone clears every compress, read and done in flight, the command queue and the status and event counters.
The SRAM contents are kept, except that an element whose write had not happened is lost.
The control registers keep their values.
An ``aresetn`` reset alone drops the AXI4-Lite transaction in flight without a response and returns the control registers to their reset values, which leave the unit enabled.
The ``clk`` domain continues undisturbed.

Ingress
-------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``in_valid``
     - in
     - a beat is offered
   * - ``in_ready``
     - out
     - the beat is accepted at an edge where both are high
   * - ``in_data[511:0]``
     - in
     - element ``s`` of the beat in bits ``[32s+31:32s]``
   * - ``in_mask[15:0]``
     - in
     - bit ``s`` set: element ``s`` is active
   * - ``in_reg[4:0]``
     - in
     - destination register, checked against the command's

An offer on the ``in``, ``cmd`` or ``rd`` port can change or be withdrawn before it is accepted.

Beats are assigned to commands in order of acceptance.
A command for ``N`` beats takes the next ``N`` beats accepted after the beats of earlier commands, whether they arrived before or after the command.
Within a compress the active elements are numbered in the order of beats and, within a beat, of increasing slot.
The active element with number ``d`` is written to element ``d`` of the destination register.
The data of inactive slots is ignored.

Command and done
----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``cmd_valid``
     - in
     - a compress command is offered
   * - ``cmd_ready``
     - out
     - the command is accepted at an edge where both are high
   * - ``cmd_reg[4:0]``
     - in
     - destination register
   * - ``cmd_beats[4:0]``
     - in
     - number of beats, 1 to 16
   * - ``done_valid``
     - out
     - a compress has completed
   * - ``done_ready``
     - in
     - the done is taken at an edge where both are high
   * - ``done_reg[4:0]``
     - out
     - destination register of the completed compress
   * - ``done_count[8:0]``
     - out
     - number of elements that it wrote

Up to four commands can be outstanding, counted from acceptance until their done is taken.
Dones are given in command order.
A done is given only once every element of its compress has been written into the SRAMs.
``done_valid``, ``done_reg`` and ``done_count`` hold until the done is taken.

Read port
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``rd_valid``
     - in
     - a read is offered
   * - ``rd_ready``
     - out
     - the read is accepted at an edge where both are high
   * - ``rd_reg[4:0]``
     - in
     - register to read
   * - ``rd_beat[3:0]``
     - in
     - beat ``k``: elements ``16k`` to ``16k+15``
   * - ``rd_source``
     - in
     - the read fetches a compress source (a source read)
   * - ``rd_data_valid``
     - out
     - a response is present for one cycle
   * - ``rd_data_source``
     - out
     - the response belongs to a source read
   * - ``rd_data[511:0]``
     - out
     - element ``16k+s`` in bits ``[32s+31:32s]``

Responses have no backpressure.
``rd_ready`` falls for the edge after each accepted read, so the port takes at most one read every two cycles.
Ordinary reads are answered in order of acceptance, and so are source reads.
A source read can be answered before an ordinary read that was accepted earlier and is waiting.

Ordering
--------

A compress is ordered at the edge that accepts its command.
An ordinary read sees the result of every compress ordered before it or at the same edge, and of none ordered after it.
It waits until the last element of each such compress to its register has been written.
A read of a register whose compress ordered before it has no active element in any of its beats is answered no earlier than 6 cycles after that compress's last beat is accepted, and later while beats accepted before that beat wait at the ingress for credit.
A held done never delays a read.
``cmd_ready`` falls at every edge that accepts a read and stays low while any accepted read has not issued, so no compress can be ordered between a read and its issue.
A steady stream of reads therefore keeps commands out.

A source read waits only for compresses to its register whose beats have all been accepted.
A source read and a command accepted at the same edge are ordered with the source read first.
It does not wait for the compress that is taking beats, nor for commands accepted after that one, so a compress can fetch its own source, and an in-place compress (source and destination the same) can fetch its own destination.
The datapath must present the source reads of a compress only at edges after those that accepted both the command and the last beat of the previous compress, and before its own last beat is accepted.
A source read can show writes of compresses ordered after it, when their beats are accepted while it waits.
While an accepted compress still has beats to come, at most one ordinary read may be outstanding (accepted and not yet answered), since a second one that must wait holds the port and keeps out the source reads that the compress needs.

Two compresses to one register are applied in command order, so the second overwrites the elements that both write.
Element writes never reorder within a register.

Read latency without contention is 5 cycles from the accepting edge to the edge after which ``rd_data_valid`` is high.
The latency of a write without contention, from the edge that accepts the beat of a one-beat compress with at least one active element to ``done_valid``, is 9 cycles when its command was accepted no later than its beat.
When that beat has no active element, ``done_valid`` follows 6 cycles after the same edge.
A dense 256-element compress on an idle unit (nothing outstanding when its command is accepted, no reads) gives ``done_valid`` within 48 cycles of its command, and a sustained stream of dense compresses gives one done every 32 cycles.

Misuse
------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - beats without a command
     - the first two are accepted and held, then ``in_ready`` stays low until a command takes them
   * - more beats than commanded
     - the extra beats belong to the next command
   * - fewer beats than commanded
     - the compress waits for its remaining beats and takes the next ones accepted
   * - ``in_reg`` differs from ``cmd_reg``
     - the elements go to ``cmd_reg``, and the ``MISMATCH`` counter counts the beat
   * - ``cmd_beats`` of 0
     - nothing is written, and the done follows every earlier done with ``done_count`` 0
   * - ``cmd_beats`` above 16
     - an element numbered 256 or more is written to element ``d mod 256``, after those written before it, and ``done_count`` counts every element
   * - AXI4-Lite access to an unmapped address
     - a write changes nothing and a read returns 0, each with response ``SLVERR``
   * - AXI4-Lite write to a read-only register
     - changes nothing, with response ``SLVERR``

AXI4-Lite
---------

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Function
   * - ``s_axi_awvalid``, ``s_axi_awready``, ``s_axi_awaddr[11:0]``
     - in, out, in
     - write address
   * - ``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``, ``s_axi_wstrb[3:0]``
     - in, out, in, in
     - write data
   * - ``s_axi_bvalid``, ``s_axi_bready``, ``s_axi_bresp[1:0]``
     - out, in, out
     - write response
   * - ``s_axi_arvalid``, ``s_axi_arready``, ``s_axi_araddr[11:0]``
     - in, out, in
     - read address
   * - ``s_axi_rvalid``, ``s_axi_rready``, ``s_axi_rdata[31:0]``, ``s_axi_rresp[1:0]``
     - out, in, out, out
     - read data

The write address and data can arrive in either order or together.
One write and one read are handled at a time.
A read and a write of one register at the same ``aclk`` edge return the value from before the write.
A write to ``CTRL`` or ``READ_PRIO`` acts in the ``clk`` domain from the second ``clk`` edge after the ``aclk`` edge that raises ``s_axi_bvalid``, and the old or the new value can act at the first.
A read accepted at a later ``aclk`` edge than the write's last handshake returns the new value.
Address bits ``[1:0]`` are ignored, and ``s_axi_wstrb`` selects the bytes written.
Bits outside the named fields read as 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Offset
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ``CTRL``
     - read/write
     - 0x7
     - bit 0 compress enable, bit 1 read enable, bit 2 count enable
   * - 0x004
     - ``READ_PRIO``
     - read/write
     - 0x1000
     - bit 0 write-first mode, bits 15:8 starvation limit in cycles
   * - 0x008
     - ``STATUS``
     - read-only
     - 0
     - bit 0 busy, bit 1 read waiting (an accepted read has not yet issued), bits 4:2 commands outstanding
   * - 0x010
     - ``BEATS``
     - read-only
     - 0
     - beats accepted at ingress
   * - 0x014
     - ``ELEMENTS``
     - read-only
     - 0
     - elements written into the SRAMs
   * - 0x018
     - ``DONES``
     - read-only
     - 0
     - dones taken at the done port
   * - 0x01C
     - ``READS``
     - read-only
     - 0
     - read responses given
   * - 0x020
     - ``REPLAYS``
     - read-only
     - 0
     - cycles in which part of a beat was held back for want of credit
   * - 0x024
     - ``MISMATCH``
     - read-only
     - 0
     - beats whose ``in_reg`` differed from their command's register

With compress enable at 0, ``cmd_ready`` is low, and ``in_ready`` takes only the beats that accepted commands still need, so work already accepted completes.
With read enable at 0, ``rd_ready`` is low unless an accepted ordinary read waits in the parking register, so that the source reads of a compress that such a read waits for can still be accepted.
With count enable at 0, the event counters hold.
The counters are 32 bits wide, count in the ``clk`` domain and wrap.
A read of ``STATUS`` or of a counter returns a value that was current within two ``clk`` cycles of the read address being accepted.
``ELEMENTS`` and ``MISMATCH`` count an element or a beat before its compress's done is given.
``busy`` is set while any command is outstanding or any beat is held at ingress.

In write-first mode a read that is ready to issue is held while any element is waiting to be written, and issues when none is waiting or once it has been held for the starvation limit in cycles, whichever comes first.
An element counts as waiting from the edge at which the top counts its grant from the compress partition until the edge at which it counts the element's write, and the read port sees that count one edge later.
A read that is ready in the first few cycles after a beat is accepted can therefore issue ahead of that beat's elements.
With elements waiting throughout, a read returns exactly the starvation limit later than it would without them.
A held read keeps ``rd_ready`` low until it issues, unless it waits in the parking register.
In the default mode (bit 0 clear) a read issues as soon as its ordering allows, and a steady stream of reads can delay element writes, and so compress progress, without bound.
