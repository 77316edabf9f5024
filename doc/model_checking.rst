Palisade-VRF model checking
===========================

The credit, grant and replay protocol between the compress partition and the bank queues, and the bank's RMW sequencer with its read competition, are checked in Murphi before their RTL is written.
Two models in ``model/murphi/`` are checked with Rumur (Debian package ``rumur``), which generates a C verifier that is compiled with ``-O2 -mcx16``.
``make model`` builds and runs both in ``build/murphi/`` and fails when either reports an error or runs for more than five minutes.
It is not part of CI.

Both models follow the rules of the Palisade-VRF design plan (sections Pipeline, vrf_compress, vrf_bank_group and Top), with no stall or bypass that the plan does not state, at the smallest size at which requests collide.
Fields that hold no element are undefined, so that idle registers add no states.

Credit, grant and replay protocol
---------------------------------

``credit_protocol.m`` models the path of an element as messages between interleaved steps.
A step of one unit happens at any time relative to the others, so every ordering of grants, queue arrivals, RMW starts, writes, credit returns and write-done counts is explored.

.. list-table::
   :header-rows: 1

   * - Unit
     - Modelled state and steps
   * - command port
     - commands accepted with a destination register and 0 to ``MAX_BEATS`` beats
   * - pairing
     - beats paired with the oldest command in order, with every mask, and one empty beat for a zero-beat command
   * - rank register
     - each active lane's rank and data, base set to 0 at a first beat
   * - grant and replay
     - ``R`` from the credit counters and base, the crossbar taking for bank ``b`` the lane of rank ``(b - base) mod BANKS``, credit decrement, rank subtraction, base advance and retire, all in one step
   * - bank path
     - the registers between grant and queue (an in-order channel), the queue, the queue bypass, RMW start with its credit pulse, RMW write with its write-done pulse
   * - credit counters
     - one per bank, incremented by each credit pulse
   * - completion
     - per-bank grant and write counts, grant counts stored at retire, a command written when every bank's write count reaches its stored count

A message that arrives in a state that cannot take it is an error: an element granted to a bank whose registers and queue already hold ``DEPTH`` elements, an element arriving at a full queue, a credit pulse at a full counter, a write-done without an outstanding grant, and a retire without an outstanding command.

Every element carries the command and the element number that the ingress numbering gave it as its data, and the bank register and index that the grant logic computed as its address.
At each write the model checks that the element belongs to an accepted command, is written to that command's register, in bank ``d mod BANKS`` at index ``d div BANKS``, has not been written before, and follows the bank's previous write in command and element order.
When a command becomes written, every one of its elements must have been written, and its retire count must equal the number of its active elements.
Two invariants are checked in every state.
The credits of a bank (counter, pulses in flight, elements between grant and queue, queue entries) always sum to ``DEPTH``, so no credit is lost or duplicated.
The grants of a bank less its counted writes and write-done pulses in flight never exceed ``DEPTH`` + 1.
A run of ``COMMANDS`` commands ends when all are written and every pulse has been counted, and the model then returns to reset, so any other state without a successor is a deadlock.

RMW sequencer
-------------

``rmw_sequencer.m`` models one bank cycle by cycle.
One rule firing is one clock edge, with every choice of grant from the compress partition and read issue from the top as its inputs.

.. list-table::
   :header-rows: 1

   * - Register
     - Loaded at an edge
   * - grant (compress bank output register)
     - an element with row, half and data when the credit counter is nonzero
   * - credit counter
     - decremented by a grant, incremented by the credit input register
   * - credit input register (compress)
     - the bank's credit pulse of the previous edge
   * - input register
     - the grant register
   * - write queue, ``DEPTH`` entries
     - the input register's element unless it bypasses, the head leaving when its RMW starts
   * - RMW phase (idle, read, hold)
     - read after the RMW read edge, hold when a read took the following edge
   * - merged-row register
     - ``rd_out`` merged with the element, at the edge after the RMW read edge
   * - read input register
     - the read issued by the top, with the row, half and expected data
   * - read select register
     - the half of ``rd_out`` from the read's SRAM edge
   * - SRAM ``rd_out``
     - the addressed row at every access (a write returns the old row), undriven at an edge without access
   * - credit pulse, write-done pulse
     - set at the RMW read edge and at the RMW write edge

At each edge the read input register, when valid, owns the port.
Otherwise an RMW in the read phase writes the merge of ``rd_out`` with its element, an RMW in the hold phase writes the merged-row register, and an idle sequencer starts the queue head, or else the input register's element (the bypass).
An RMW in the read phase whose edge is taken by a read registers the merged row and holds.
The top may issue a read of a row half whenever no element of that half is granted and unwritten, which is earlier than the top's own rule allows.

The model checks that every read returns, at its fixed edge, the data of the last element written to its half before the read was issued, that elements are written in grant order with none lost or repeated, that a write leaves the other half of its row unchanged, that the SRAM always equals a reference updated at each write, that no merge uses an undriven ``rd_out``, that no RMW starts before the previous one has written, that the port is never idle while an element waits, and that credits are conserved and the queue never overflows.
Because the clock rule is always enabled, deadlock appears as an idle port with an element waiting, and starvation can only come from reads taking the port.

Sizes and results
-----------------

.. list-table::
   :header-rows: 1

   * - Model
     - Size
     - States
     - Rules fired
     - Time
   * - ``credit_protocol.m``
     - 3 banks, beats of 3 lanes with all 8 masks, depth 1, 2 commands of 0 to 2 beats each, 2 registers
     - 16,144,379
     - 94,577,453
     - 42 to 73 s
   * - ``rmw_sequencer.m``
     - 1 bank, depth 2, 2 rows of 2 halves, 4 data values, grant and read choices at every edge
     - 3,601,276
     - 22,372,364
     - 19 to 27 s

Times are for the verifier on 15 threads. Compiling both verifiers adds about a minute.
Both models report no error.

The credit model was also run once at other sizes.
With 2 banks, beats of 2 lanes and depth 2 it explored 890,468 states in 2 s with 2 commands, and 61,810,255 states in 197 s with 3 commands, without error.
At 3 banks, 3 lanes and depth 2 with 2 commands it had not finished after 312 s and 55 million states, so the committed size keeps depth 1.

What the models leave out
~~~~~~~~~~~~~~~~~~~~~~~~~

The credit model leaves out cycle timing, the two-entry buffers at the partition boundaries, the split of lanes 0 to 7 into two copies, the four-command limit (a run has two commands), element numbers of 256 or more, reads and the read hazard, resets and the AXI4-Lite settings.
Its grant and write counts do not wrap, so the 8-bit modular comparison of the top is covered only by the bound on outstanding elements.
Queue order at depth 2 is covered by the runs at 2 banks and by the sequencer model.

The sequencer model has one bank, since a read takes every bank's port at the same edge and no bank depends on another.
It leaves out the top's read issue policy (write-first mode and its starvation limit), the order of read responses, ordinary reads against source reads, and resets.
Data values wrap at 4, which is more than the elements that can be outstanding in the bank.

Rules fixed by the models
-------------------------

The models needed some rules that the plan leaves open.
The RTL follows them in timing and credit behaviour, and differs from the model in two mechanisms that give the same behaviour at the ports and at the SRAM.
The bank sequencer registers only the kept 32-bit half of the row at every RMW read, since the element's half is already held, and uses it when a read has taken the write edge.
An element that meets a read at the edge after its input register waits in the sequencer's element register rather than in the queue.

* At the edge after an RMW read edge the merged row is formed from ``rd_out``. When no read takes that edge it is written at once, which gives the write edge 7 of the plan's pipeline table. When a read takes it, the merged row is registered and written from that register at the first edge without a read. Writing only from the register would move the write to edge 8.
* ``rd_out`` is valid only in the cycle after an access, since the SRAM drives it to an unknown value after an edge without access and to the read row after a read. The merge must use it in that cycle and never at the later write edge.
* An element bypasses the queue only when its RMW read can take the next edge. When a read takes that edge, the element enters the queue and returns its credit when it starts from there.
* The next RMW may start at the edge after the previous write edge, and the port is never left idle while an element waits. Reads are the only thing that delays a write, by one edge per read.
* A beat's base is the element count of the earlier beats of its compress, 0 for a first beat, and a partial grant advances it by ``R``. It therefore does not depend on when the previous beat finished its grants.
* ``retire_valid`` comes from the grant of a beat marked last, including an empty one, and the counts stored with the command include that edge's grants. A zero-beat command is therefore written only when every element granted before it has been written.
* A bank never has more than ``WRITE_QUEUE_DEPTH`` + 1 elements granted and not yet written, plus the write-done pulses on their way to the top, which is within the bound that the plan sets for the 8-bit counters.
* In the modelled pipeline, a credit spent at grant edge ``g`` is back in the counter for a grant at edge ``g + 5`` when the element bypasses the queue, within the plan's limit of 8 cycles.

Faults found
------------

The plan's rules passed both models.
Each model was also run with a fault put in on purpose, from a copy of the model in ``build/murphi/``, to confirm that the model finds it.
The faults are not in the committed models.

.. list-table::
   :header-rows: 1

   * - Model
     - Fault put in
     - Error reported
     - States to error
   * - credit
     - a bypassed element returns no credit (only a start from the queue does)
     - invariant "credits conserved" failed, after 5 steps
     - 1,002
   * - credit
     - a command is written when the total of all banks' writes reaches the total of its stored grant counts
     - command written before all its elements, after 14 steps
     - 489,080
   * - sequencer
     - in the hold phase the write merges the current ``rd_out`` instead of the merged-row register
     - write changes the other half of the row, after 7 edges
     - 9,523
   * - sequencer
     - the bank lets an RMW write take an edge that a read was issued for (writes first in the bank)
     - read returns the wrong data, after 7 edges
     - 6,853

Testbench cases
~~~~~~~~~~~~~~~

Each counterexample is a testbench case at full size.
Edges count from the edge that accepts the beat, without contention, as in the plan's pipeline table.

Bypass credit.
The model's trace is one command with one beat whose mask has only slot 0 set, granted to bank 0, bypassing the empty queue.
The credit is gone after the first element.
As a test, at least 2 x ``WRITE_QUEUE_DEPTH`` one-element compresses (mask with slot 0 only) are sent to bank 0, each after the previous done.
Every one must complete, and ``in_ready`` must never stay low.

Completion by a global count.
The trace is a compress A with one element (slot 0) into bank 0, followed by a compress B with two elements (slots 0 and 1) into banks 0 and 1.
A's element starts its RMW, B is granted, bank 1 writes B's element 1, and the total write count then equals A's stored total while A's element in bank 0 is still unwritten.
As a test, bank 0 is made the slowest bank by a compress of 17 elements into v3 (bank 0 gets elements 0 and 16), followed at once by A, one element into v1, and B, two elements into v2.
The done for A must come only after its element has been written, and a read of v1 beat 0 accepted in the cycle after A's command must return A's element in slot 0.

Merge from a stale ``rd_out``.
The trace writes two elements to one row of bank 0, half 0 and then half 1, and a read of another row takes the edge after the second element's RMW read edge.
The faulty write then merges with the read's row and destroys half 0.
As a test, a compress of 17 elements into v1 puts elements 0 and 16 into row ``{v1, 0}`` of bank 0, and reads of v2 beat 0 are accepted one per run at every edge over the window in which element 16 is written.
Beats 0 and 1 of v1 must then hold elements 0 and 16 in slot 0.

Write first in the bank.
The trace has an RMW in row 0 of bank 0 whose read edge is followed by the edge of a read of row 1.
The faulty bank writes row 0 at that edge, and the read's fixed capture returns row 0's data.
As a test, a one-element compress into v1 (slot 0) is followed by a read of v2 beat 0 accepted 4 edges after the beat, so that the read's SRAM edge is the RMW's write edge 7, and likewise at every offset from 0 to 8 edges.
Slot 0 of the response must always be v2's element 0.

Notes on the tools
------------------

Rumur runs the body of ``for i := 1 to n`` once when ``n`` is 0 at run time, so the models loop over whole ranges with a guard inside.
The verifier exits with a nonzero status when it finds an error, and ``make model`` also requires the line ``No error found`` in its log.
