r43: ``make signoff`` from an empty build folder; hold buffers in the tops' ECO round
=====================================================================================

A fresh clone of commit 8581e02 with an empty build folder, on the machine of r41 and r42, ran
``make signoff SIGNOFF_ARGS="-j 7"`` in one go: both partitions from synthesis to GDS and views
(side by side, 47 minutes), both tops from synthesis to GDS (side by side; revision B's GDS 58
minutes later, revision A's 17 minutes after that, for its marker round), the four whole sign-off
runs two by two, and the project's checks. The run was stopped during ``make flat-timing``, once
revision A's sign-off had failed and the cause was known. The clone was then brought to commit
7116ed1 and the same command run again on the same build folder: make reran the partitions' ECO
rounds (their script had changed), which gave the same databases, and the tops' ECO rounds, and
then the sign-off runs and the checks.

First pass (commit 8581e02)
---------------------------

Partitions. Both gave their recorded ``final.metrics`` again byte for byte (SHA-256 95b0a40a...
and 4153ee67..., as in r41), and both whole runs pass:

.. code-block:: text

   SIGNOFF PASS vrf_bank_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vrf_compress: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals

Tops. With 24 ps of hold margin at the partitions' inputs, the tree stage inserted 3,092 hold
buffers on revision A and 3,241 on B (2,967 and 3,204 in r41). Revision B routed with no marker,
and its ECO round swapped 228 cells to slower and 40 to faster Vt, 86 clock buffers for port skew
and one for hold, and routed nothing; its whole run passes (setup +29.5 ps, hold +3.0 ps, cell
area 3119.1 um2):

.. code-block:: text

   SIGNOFF PASS palisade_vrf_b: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Revision A's route stage repaired hold with 263 buffers and stopped on RSZ-0064 at -22.1 ps (a scan
input of the command queue), where r41's had inserted 1,922, and its detailed route ended with one
marker after 64 passes: the short on M6 between ``net138`` and the compress partition's obstruction
that r42's revision A had left too. In the ECO round the swaps left the flow's hold at -17.3 ps
(counted with the flow-only margins), and the marker round, now with every guide kept, ended with
the same short; it kept 99.9% of the other nets' wire data (2,312,471 before, 2,309,837 after).
Sign-off:

.. code-block:: text

   FAIL  slack        28 of 30 items passed
           fail hold/func/FF: -0.007249 ns (at least 0), in_reg[4] to u_ingress.slot_reg[1][4]_reg/D; 20 of 8632 endpoints miss, by 0.04573 ns in all
           fail hold/shift/FF: -0.007249 ns (at least 0), in_reg[4] to u_ingress.slot_reg[1][4]_reg/D; 20 of 8632 endpoints miss, by 0.04513 ns in all
   FAIL  routing      5 of 6 items passed
           fail rules/Short/M6: 1 in .../routing/violations.txt: inst:u_compress and net138 at 339.818 26.896 um
   SIGNOFF FAIL palisade_vrf (not signed off): 27 passed; failed: routing, slack; not applicable: lock, frozen, antenna, rebuilt, faults

All 20 hold misses are input paths (``in_reg``, ``in_valid``, ``cmd_beats``, ``cmd_reg``,
``rd_source``) into the ingress, command-queue and read-port registers, with over 300 ps of setup
slack. The short lies where ``net138`` climbs from M5 at x = 340.14 um, outside the partition, to
the first M7 track inside its outline (x = 339.728 um) through M6; the partition's own GDS has no M5
or M6 shape in the 1.2 by 2 um around that spot, so the short is against the abstract's obstruction only, but
the routing check reads the abstract. ``make sim-x``, ``make scan-sim``, ``make check-vt`` and
``make check-ir`` passed on these databases before the run was stopped.

Trials on copies of revision A's finish database (4 and 8 threads, beside the sign-off runs):

* The marker round with M6 and M7 blocked over the partition's outline within 2 um of the short,
  for its detailed route only: 9 violations after the first pass and 5 after the later ones, worse
  than without the blockage; stopped, and not kept.
* The round with hold buffers placed after the swaps (``eco_new_cells hold``): 137 buffers, 680
  nets routed again with every guide kept, no marker left (the short went with them), 99.9% of the
  other nets' wire data kept (2,150,945 before, 2,149,261 after), and the flow's hold at +3.4 ps
  with setup at +15.4 ps. Commit 7116ed1 turns this on at both tops.

Second pass (commit 7116ed1)
----------------------------

The second ``make signoff`` reran the partitions' ECO rounds (same databases), their views, and
both tops' ECO rounds. Revision A's round placed the same 137 buffers and routed clean, and
revision B's placed 10 (its flow hold after the swaps was -0.5 ps, counted with the flow-only
margins); B's detailed route then stopped on DRT-1231 at
``u_ingress.g_slot[1].g_lane[9].data_q[23]_reg/SE``, and after the restart the router took the whole
die again (7,001 violations after its first pass, 333 standing from pass to pass). Meanwhile a
sign-off run of revision A's new final database (``--out`` of its own) failed the routing check on
7,236 M2 and 747 M3 min-area and 1,455 M3 corner-spacing violations across the die, with the
tool's note that no wire had a patch, and LVS on two M2 wires missing from the GDS: the round had
extracted the database after its hold buffers' route, and ``extract_parasitics`` takes the
router's patch wires off. The run was stopped.

Third pass (commit 3744156)
---------------------------

Commit 3744156 moves that extraction after the final write (the final extraction gives the round's
figures) and keeps revision B's round free of new cells. The third ``make signoff`` reran the
partitions' ECO rounds (same databases again), their views and the tops' ECO rounds: revision A's
gave the same 137 buffers and routed clean (flow: setup +15.4 ps, hold +3.4 ps, 21,948 cells),
and revision B's gave its first pass's database (flow: setup +12.4 ps, hold -0.5 ps, 22,011 cells).
All four whole runs pass:

.. code-block:: text

   SIGNOFF PASS vrf_bank_group: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vrf_compress: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, goals
   SIGNOFF PASS palisade_vrf: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   SIGNOFF PASS palisade_vrf_b: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

=========================  ==================  ==================
figure (sign-off)          revision A          revision B
=========================  ==================  ==================
setup (SS)                 +15.4 ps            +29.5 ps
hold (FF)                  +3.4 ps             +3.0 ps
port skew (clk, SS)        48.9 ps             46.7 ps
clock-pin slew (TT)        49.4 ps             52.6 ps
static drop VSS / VDD      0.95% / 0.86%       0.95% / 0.86%
cell area                  3109.4 um2          3119.1 um2
=========================  ==================  ==================

Worst endpoints in sign-off's functional mode (``timing/func/FF/sta.tsv`` for hold and
``timing/func/SS/sta.tsv`` for setup; slack in ns, endpoint, start):

.. code-block:: text

   revision A, hold at FF
   0.003442  u_command_queue.g_entry[0].grants_q[43]_reg/SI  u_command_queue.g_entry[3].grants_q[45]_reg/QN
   0.004366  u_command_queue.g_entry[3].grants_q[21]_reg/SI  u_command_queue.g_entry[2].grants_q[102]_reg/QN
   0.005056  u_event_counters.replays[18]_reg/SI  u_event_counters.replays[7]_reg/QN
   revision A, setup at SS
   0.015441  u_read_port.reads_issued_reg/D  u_read_port.request_reg[0]_reg/QN
   0.040479  u_command_queue.write_target[88]_reg/D  u_compress/retire_valid
   revision B, hold at FF
   0.002994  u_ingress.g_slot[0].g_lane[10].data_q[31]_reg/D  in_data[351]
   0.003466  u_ingress.g_slot[1].g_lane[10].data_q[31]_reg/D  in_data[351]
   0.003729  u_read_port.request_beat[2]_reg/D  rd_beat[2]
   revision B, setup at SS
   0.029494  u_command_queue.reached[7]_reg/D  u_command_queue.write_pointer[0]_reg/QN
   0.037992  u_ingress.g_slot[0].g_lane[0].u_gate.u_icg/ENA  in_valid

The drops rest on the SRAMs' typical-only model and are estimates. Both tops were then run again
with ``--record`` (``--out`` of their own), which wrote their figures to ``runs/signoff.csv``.

The project's checks then passed, and ``make signoff`` ended with ``signoff: 0 failed`` (63
minutes for this pass):

.. code-block:: text

   PASS sim-x
   PASS scan-sim
   PASS check-vt
   PASS check-ir
   PASS flat-timing
   PASS check-floorplan-levels
   PASS check-connections
   PASS compare-revisions
   signoff: 0 failed

Flat timing, the levels' final netlists linked flat with their stitched SPEFs:

.. code-block:: text

   flat timing: palisade_vrf
   PASS func slow setup: WNS 15.4 ps, TNS 0.0 ps
   PASS func slow hold: WNS 10.9 ps, TNS 0.0 ps
   PASS shift slow setup: WNS 916.2 ps, TNS 0.0 ps
   PASS shift slow hold: WNS 20.0 ps, TNS 0.0 ps
   PASS func fast setup: WNS 246.8 ps, TNS 0.0 ps
   PASS func fast hold: WNS 3.4 ps, TNS 0.0 ps
   PASS shift fast setup: WNS 1042.6 ps, TNS 0.0 ps
   PASS shift fast hold: WNS 5.1 ps, TNS 0.0 ps
   flat timing: palisade_vrf_b
   PASS func slow setup: WNS 25.7 ps, TNS 0.0 ps
   PASS func slow hold: WNS 12.5 ps, TNS 0.0 ps
   PASS shift slow setup: WNS 884.3 ps, TNS 0.0 ps
   PASS shift slow hold: WNS 24.3 ps, TNS 0.0 ps
   PASS func fast setup: WNS 248.7 ps, TNS 0.0 ps
   PASS func fast hold: WNS 3.6 ps, TNS 0.0 ps
   PASS shift fast setup: WNS 1015.2 ps, TNS 0.0 ps
   PASS shift fast hold: WNS 5.5 ps, TNS 0.0 ps

The layout pictures of both tops (``doc/images/palisade_vrf_routed.png`` and
``doc/images/palisade_vrf_b_routed.png``) were drawn again from these final GDS files by their
``make`` rules.
