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
   * - 1
     - skid buffer output register (top)
     - request register (top)
   * - 2
     - compress input register
     - bank group input register
   * - 3
     - rank register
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
     - SRAM write edge
     -
   * - 8
     - write-done register (bank group)
     -
   * - 9
     - done register (top), ``done_valid``
     -

Partition interfaces
--------------------

Every partition input is registered inside the partition with no logic between the port and its register, and every output comes from a register, ready outputs of a two-entry buffer aside.
The reset port ``rst_n`` of a partition is the top's synchronised ``clk`` reset, active low and synchronous, and is registered once inside the partition before it fans out.
The partitions' scan ports carry three chains each and are stitched in the flow, the RTL tying ``scan_out`` low.
``WRITE_QUEUE_DEPTH`` and the other shared sizes are constants of the package ``vrf_pkg``, which both partitions and the top import, and no instance overrides them.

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
     - the last element of a compress has been granted (in the same cycle's bank outputs); elements of the whole compress
   * - ``replay``
     - out
     - part of a beat was held back this cycle for want of credit

The input buffer holds the beat at edge 2.
At edge 3 the rank register takes each active lane's rank (the number of active lanes below it), the beat's element count, and the running base, which is 0 at a first beat.

Grant.
Let ``R`` be the number of consecutive banks, starting at bank ``base mod 16``, whose credit count is nonzero, capped at the number of lanes still waiting in the beat.
Lanes whose rank is below ``R`` are granted.
Bank ``b`` takes the lane whose rank is ``(b - base) mod 16`` and is valid when that rank is below ``R``.
Its element number is ``d = base + ((b - base) mod 16)``, taken modulo 256, so its row is ``{reg, d[7:5]}`` and its half ``d[4]``.
On a partial grant every waiting lane subtracts ``R`` from its rank, granted lanes clear their valid bits and ``base`` advances by ``R``, so the held part starts again at rank 0 in the next cycle.
Credits, base and lane state update in the same cycle.
Credit counters start at ``WRITE_QUEUE_DEPTH``, fall by one for each grant and rise by one for each credit return.

Lanes 0 to 7 are kept twice, once from ``beat_data`` for banks 0 to 7 (west half) and once from ``east_data`` for banks 8 to 15 (east half), with identical rank and valid state.
Lanes 8 to 15 reach banks 0 to 7 across the partition's centre.

vrf_bank_group
~~~~~~~~~~~~~~

Instance ``u_bank_group_k`` holds banks ``4k`` to ``4k+3``; local bank ``i`` is bank ``4k+i``.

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
     - an element's RMW started (its read edge)
   * - ``write_done[3:0]``
     - out
     - an element's write edge has passed
   * - ``rd_data[127:0]``
     - out
     - the selected half of each bank's row, at edge 4 of the read

An element enters the bank's in-order write queue (``WRITE_QUEUE_DEPTH`` entries) or, when the queue is empty and the sequencer idle, goes straight to the sequencer.
The sequencer reads the element's row at one edge and writes the merged row at the next.
A read registered in the input register takes the port of every bank at the following edge.
An RMW whose read edge has passed registers the merged row at the next edge and writes it at the first edge that no read takes.
The next RMW starts only after the previous one has written, since overlapping them would read a row before its earlier write.

Top
~~~

The top holds the ingress skid buffer, the pairing of beats with commands, the read port, completion tracking, the done port, the AXI4-Lite registers and the reset synchronisers.

Pairing.
Commands wait in a four-entry queue.
A beat leaves the skid buffer when a command with beats still to take is present, carrying that command's register and its first and last flags.
A command for zero beats sends one empty beat (mask 0, first and last) of its own, so that its completion is ordered with the others.

Completion.
For each bank the top counts grants (``bank_valid``) and writes (``write_done``) in 8-bit counters.
At ``retire_valid`` the grant counts, including that cycle's grants, are stored with the oldest command that has not retired.
The oldest unwritten command becomes written once every bank's write count has reached its stored grant count (modular comparison; at most ``WRITE_QUEUE_DEPTH`` + 4 elements of a bank are ever outstanding).
Written commands form a prefix of the queue.
Its done is then offered, and the command leaves the queue when the done is taken.

Read issue.
A request register takes each accepted read.
An ordinary read that must wait moves to a parking register when that is free, and the request register can then take another read.
A waiting ordinary read in the parking register is issued first.
An ordinary read waits while any unwritten command in the queue has its register.
A source read waits while any unwritten command whose beats have all been paired has its register.
An issued read sets ``rd_issue`` towards all four bank groups, and a three-stage delay line marks the edge at which the response register takes ``rd_data``.
