r44: read-ordering mend, tops built again, hand-off views of the tops
======================================================================

The read-ordering mend (commit bd2e2dd) changes the top's RTL only: the command queue gains an
empty flag for each of its four entries and one register, and the read port's ordering check
leaves empty commands out. On a new machine with an empty build folder, both partitions were built
by make from synthesis to views, and both tops from synthesis to GDS, with the flow of 29f327a.

Partitions
----------

Both partitions came out as signed off before: the same figures at every stage, and their GDS gave
the same checksums again after the ECO scripts changed (below). Both whole runs pass:

.. code-block:: text

   SIGNOFF PASS vrf_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vrf_compress: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals

Top synthesis gave 3,514 flops (3,509 before the mend) and 13,389 cells (13,903 for the previous
RTL with the same script, ABC's mapping differing throughout).

First pass: four leaf buffers across a bank group
--------------------------------------------------

Revision B's whole run failed three checks:

.. code-block:: text

   FAIL  slack        fail hold/func/FF: -0.009026 ns (at least 0), u_command_queue.g_entry[3].grants_q[12]_reg/QN to u_command_queue.g_entry[1].grants_q[15]_reg/SI; 4 of 8642 endpoints miss
   FAIL  routing      fail rules/Min_Area/M2: 7272 ... Corner_Spacing/M3: 1324 ...
   FAIL  clocks       fail slew/func/TT: 81.814 ps (at most 60), u_command_queue.g_entry[3].grants_q[15]_reg/CLK; 2 of 3514 pins over

All three come from one placement. The grant-count registers of bank 1 in every command-queue entry
(``grants_q[8]`` to ``[15]``) were placed in the middle channel, at x = 173 um, while the tree
builder put their leaf buffers, one per entry, with a dummy load each, in the east channel at
x = 260 um, above the bank row. The tree stage moves only buffers across channels (its detours), so
these four leaf nets ran across a bank group. Their flops were clocked up to 150 ps late (607 ps at
SS against a mean of 449 ps after the finish stage), and the ECO round's clock step estimated their
slews at 261 to 319 ps at TT. That step moved the four buffers beside their flops and routed their
nets (38 nets, no marker), and the extraction that followed, in the same session, took the router's
patch wires off the database before it was written: hence the routing check's 7,272 M2 min-area
violations. The dummy loads stayed in the east channel, so one leaf kept 81.8 ps.

An ECO-only trial mended two of the causes (commit 0d9fb29): the round's extraction now
runs in a session of its own on the database as written, whose SPEF matched the in-session one byte
for byte on revision B's final database, and the clock step moves a leaf's dummy loads with its
buffer. Both tops' rounds then ended with no leaf over 55 ps, but hold collapsed: the earlier clock
at the moved flops met data paths that the tree and route stages had repaired against the late one.

.. code-block:: text

   palisade_vrf:   after the swaps: setup 13.3 ps, hold -88.2 ps; 240 hold buffers, then RSZ-0060 (max buffer count), stage failed
   palisade_vrf_b: after the swaps: setup 31.8 ps, hold -34.5 ps (the round places no new cells)

So the tree stage now takes a leaf buffer whose flops all stand in another channel above the bank
row to the foot of that channel, with its dummy loads at its flops' median, ahead of the detours and
the final centring, which then bring it up beside its flops. On both tops it moved exactly those
four leaves, and the tops were built again from the tree stage.

Second pass: tree stage mended, a slow input left
--------------------------------------------------

With the tree stage of 0d9fb29 both tops routed with no marker, and no leaf stood over 55 ps at TT
by the ECO round's estimate. The four moved leaf buffers, now beside their flops in the middle
channel, are fed from their entries' level-two buffers in the east channel, round the foot of the
bank row. Revision B's whole run then passed everything but the data-slew limit on one such input:

.. code-block:: text

   FAIL  electrical   fail slew/func/SS: 1 pins over; worst clkbuf_4_5__f_u_command_queue.g_entry[1].entry_clk/A 0.3434 ns (at most 0.32)

The ECO round's clock step now also gives the driver of any clock buffer input over 290 ps the next
larger drive, routed in the same round. On revision B that took ``clkbuf_2_1_0`` of entry 1 from
BUFx8 to BUFx10, and the input to 339.2 ps at SS, still over the limit. On revision A the same step
resized three drivers (inputs at 409, 296 and 454 ps by the round's reading).

Revision A's ECO round (hold -46.5 ps after the finish stage, -39.4 ps after the Vt swaps) repaired
hold to +0.3 ps with its 240th buffer and then stopped on RSZ-0060, the round's limit of 1% of the
cells, which fails the stage; the limit is now 2% for the tops (``eco_hold_buffer_percent``). The
round then placed 408 hold buffers, routed 1,190 nets again with no marker left, and kept the other
16,952 nets' wire data (1,500,623 before, 1,500,859 after).

.. list-table::
   :header-rows: 1

   * - Level
     - Stage
     - Setup (flow)
     - Hold (flow)
     - Cells
   * - ``palisade_vrf``
     - final
     - +3.7 ps
     - -0.7 ps
     - 20,592
   * - ``palisade_vrf_b``
     - final
     - +5.8 ps
     - -8.3 ps
     - 20,290

The flow's hold figures count the flow-only margins (24 ps at the partitions' inputs, 10 ps at late
registers).

Sign-off of the second pass
---------------------------

Both whole runs were made outside ``make signoff`` on the final databases, revision A with
``--record`` (its figures are in ``runs/signoff.csv``), revision B without:

.. code-block:: text

   SIGNOFF FAIL palisade_vrf (not signed off): 27 passed; failed: slack, electrical; not applicable: frozen, antenna, rebuilt, faults, record
     fail setup/func/SS: -4.1e-05 ns (at least 0), cmd_valid to u_command_queue.entry_reg[12]_reg/D; 1 of 8644 endpoints miss
     fail slew/func/SS: 3 pins over; worst clkbuf_early_432899/A 0.4292 ns (at most 0.32), clkbuf_early_602916/A 0.4285 ns
   SIGNOFF FAIL palisade_vrf_b: 28 passed; failed: electrical, record
     fail slew/func/SS: 1 pins over; worst clkbuf_4_5__f_u_command_queue.g_entry[1].entry_clk/A 0.3392 ns (at most 0.32)

.. list-table::
   :header-rows: 1

   * - Figure
     - ``palisade_vrf``, r43
     - ``palisade_vrf``, r44
     - ``palisade_vrf_b``, r43
     - ``palisade_vrf_b``, r44
   * - setup
     - +15.4 ps
     - -0.04 ps
     - +29.5 ps
     - +5.8 ps
   * - hold
     - +3.4 ps
     - +0.7 ps
     - +3.0 ps
     - +4.7 ps
   * - port skew
     - 48.9 ps
     - 49.4 ps
     - 46.7 ps
     - 37.6 ps
   * - cell area
     - 3109.4 um2
     - 3050.2 um2
     - 3119.1 um2
     - 3017.9 um2
   * - power at TT (estimate)
     - 
     - 139.7 mW
     - 
     - 139.6 mW

Revision A's slow inputs are the tree stage's early-leaf delay buffers ahead of two of the moved
leaves, which its ECO step did not resize (it resized the entries' level-two drivers). Revision
B's record fails only because ``runs/signoff.csv`` holds r43's figures of the previous RTL. DRC,
LVS, routing, hold, clocks, IR drop, mutants and coverage pass on both.

Not run on r44: ``make signoff`` as one command, ``make flat-timing`` with parasitics (a run
without the sign-off runs' parasitics timed no wire and is no figure), ``make scan-sim``,
``check-vt``, ``check-ir``, ``check-floorplan-levels``, ``check-connections`` and
``compare-revisions``. ``make sim-x`` passes on the changed RTL.

Hand-off views
--------------

``make palisade_vrf_b-views`` on the first pass's final database wrote the three Liberty models
(1,815 timing groups each), the LEF abstract (1,234 pins), the SDC of both modes and copies of the
netlist and SPEF in 1.4 minutes.

Next
----

A repeater at the foot of the channel on the input net of each leaf buffer that the tree stage
takes across, placed before the tree stage's timing repair, so that no clock-buffer input is fed
round the bank row by one long wire.
