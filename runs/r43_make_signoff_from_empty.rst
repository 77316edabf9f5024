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

(filled in below from the second ``make signoff``)
