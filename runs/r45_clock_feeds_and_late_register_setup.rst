r45: clock feeds round the bank groups, setup uncertainty at late registers, tops built again
==========================================================================================

Both tops were built again from the tree stage, on the placements of r44 (floorplan, power grid,
placement and global route came out as before), with the partitions unchanged (their GDS kept the
checksums of r44 after every ECO-script change below). The tree stage ran four times and the ECO
round of the fourth pass three times; each change below came from reading the failing paths of the
run before it. The first pass, with the leaf repeaters alone, was stopped in its route stage once
the SDC fault below was found.

Leaf repeaters
--------------

r44 left the data-slew limit (320 ps at SS) missed on the inputs of the command-queue leaf buffers
that the tree stage takes to their flops' channel: each was fed from a level-two buffer in the east
channel by one net of about 210 um round the foot of the bank row (429.2 ps on revision A). The tree
stage now puts a BUFx12 on the foot, halfway between the two channels, on each such input, and keeps
it from its own later moves. Both tops got four (revision B three), and those inputs no longer
appear among the slow pins.

Setup uncertainty at late registers
-----------------------------------

r44's last setup miss on revision A (-0.04 ps, ``cmd_valid`` to ``u_command_queue.entry_reg[12]``)
read +12.5 ps in the flow's own final report. The flow-only hold margin for late registers is a
pin clock uncertainty, and a pin's uncertainty replaces its clock's for both checks, so the 631
registers that carried it were timed for setup with no uncertainty at all in the tree stage, the
route stage and the ECO round. The SDC now gives those pins the clock's 40 ps of setup uncertainty
as well. On r44's final database of revision A the same path then reads -24.3 ps in the flow (which
keeps 25 ps of extra input margin), against +15.7 ps before.

Clock nets across a bank group
------------------------------

The second pass stopped revision A's route stage at global route with setup at -482.4 ps. The
tree stage had left one leaf net of a command-queue entry clock with its driver in the third bank
channel and three grant flops in the second (its detours move only buffers). Global route took that
net 290 um (108 um half perimeter), the flops were clocked 250 ps after the mean, hold repair
stopped at -60.6 ps with 970 misses (RSZ-0064), and the incremental global route after it took
signal nets from the foot of the second channel 300 to 370 um round the bank groups:

.. code-block:: text

   net921  half perimeter 65 um, global route 406 um   (BUFx2 to five OR3 gates, slew 1456 ps)
   net704  half perimeter 49 um, global route 417 um
   clknet_4_4__leaf_u_command_queue.g_entry[1].entry_clk  half perimeter 108 um, global route 290 um

Flops and clock gates that a clock net reaches in another channel above the bank row now hang on a
new tree buffer at the foot of their channel, which the centring takes up beside them. In the third
pass revision B's tree stage then stopped on the branch balance: one delay buffer took the top's own
registers from 21.0 ps before the target to 20.6 ps after it, and the spread check read 32.9 ps
against 30. A delay buffer that would leave its branch more than the tolerance (15 ps) after the
target is now taken out again.

Fourth pass and ECO rounds
--------------------------

.. code-block:: text

   global route      palisade_vrf   setup  +5.5 ps, hold  +2.3 ps, no overflow
                     palisade_vrf_b setup +10.5 ps, hold -23.7 ps (RSZ-0064), no overflow
   finish            palisade_vrf   setup  -2.7 ps, hold -21.6 ps
                     palisade_vrf_b setup -26.2 ps, hold -60.3 ps

Revision B's round, which placed no new cells, left hold at -48.6 ps, so it now places hold buffers
as revision A's does. Revision A's round then stopped on ODB-0368: its port-skew step chose one of
the leaf repeaters, which carry dont_touch from the tree stage, for a Vt swap. The round now takes
the flag off clock cells when it starts.

The second round's databases, signed off outside make, missed data slew on one clock pin each:
revision A's BUFx24 ``wire2852``, which the route stage's design repair had put in the second bank
channel behind a BUFx16f in the third (418.0 ps at SS), and revision B's dummy load ``clkload240``,
left in the third channel when the tree stage took its leaf buffer to the second (357.6 ps). Their
hold (-8.7 and -7.1 ps) and port skew (65.2 and 96.2 ps) missed as well. The round now moves such a
cell, a dummy load or a buffer at least as strong as its driver, beside its driver (443.4 and
361.8 ps by the round's reading), and the third round gave the final databases:

.. code-block:: text

   final (flow)   palisade_vrf   setup +16.1 ps, hold -17.4 ps, 20,498 cells, 398 ECO hold buffers
                  palisade_vrf_b setup  +7.0 ps, hold -10.7 ps, 20,499 cells, 398 ECO hold buffers

make signoff
------------

``make signoff SIGNOFF_ARGS="-j 7 --record"`` then ran every level's whole run and the project's
checks on these databases:

.. code-block:: text

   SIGNOFF PASS vrf_bank_group: 27 passed
   SIGNOFF PASS vrf_compress: 27 passed
   SIGNOFF FAIL palisade_vrf (not signed off): 27 passed; failed: electrical; open: slack
   SIGNOFF FAIL palisade_vrf_b (not signed off): 26 passed; failed: clocks, electrical, record; open: slack

The electrical failures on both tops and revision B's record failure are pending rows of r44 that
no longer matched a miss (data slew now passes on both, and the run recorded both tops), and the
rows were removed. What is left:

.. code-block:: text

   palisade_vrf   hold/func/FF -17.4 ps, 9 endpoints, u_axi_registers.starvation_limit[3]_reg/QN to u_read_port.starvation_left[3]_reg/D
   palisade_vrf_b hold/func/FF  -8.7 ps, 8 endpoints, u_ingress.g_out_lane[7].data_q[7]_reg/QN to u_command_queue.write_target[58]_reg/SI
   palisade_vrf_b port_skew/func/TT 89.0 ps (at most 62.5), u_command_queue.g_entry[3].grants_q[61]_reg/CLK, 1 of 1,694 port registers

.. list-table::
   :header-rows: 1

   * - Sign-off of the tops
     - r44 A
     - r45 A
     - r44 B
     - r45 B
   * - setup
     - -0.04 ps
     - +17.0 ps
     - +5.8 ps
     - +18.8 ps
   * - hold
     - +0.7 ps
     - -17.4 ps
     - +4.7 ps
     - -8.7 ps
   * - worst data slew
     - 429.2 ps
     - pass
     - 339.2 ps
     - pass
   * - port skew
     - 49.4 ps
     - 59.9 ps
     - 37.6 ps
     - 89.1 ps
   * - clock-pin slew at TT
     - 48.2 ps
     - 48.7 ps
     - 53.2 ps
     - 54.3 ps

The ECO rounds repaired hold to +5.0 ps with global-route parasitics, and their detailed route and
extraction left it at -17.4 and -10.7 ps in the flow, so hold now fails where r44's passed. The
command queue's entries stand in two bank channels, and the clock feeds between them leave a spread
of 170 to 230 ps at the top's flops at SS. Neither top is signed off.

The project's checks in the same run: ``sim-x``, ``scan-sim``, ``check-vt``, ``check-ir``,
``check-floorplan-levels``, ``check-connections`` and ``compare-revisions`` pass. ``flat-timing``
fails hold at FF on both tops, at the misses that sign-off reads:

.. code-block:: text

   palisade_vrf    func fast hold: WNS -17.4 ps   shift fast hold: WNS -17.4 ps
   palisade_vrf_b  func fast hold: WNS  -8.7 ps   shift fast hold: WNS  -1.8 ps

Not checked: the effect of the clock feeds on the tops' hold repair was not weighed against a tree
without them, and no second hold pass on the extracted database was tried.

Bench
-----

The bench's ``reset_clk`` run became ``reset_clk+write_reset``: the clk reset is asserted so that it
first reaches the bank groups at the read edge, the write edge or the edge after the write of a
dense one-beat compress's RMWs on an idle unit, and every bank must keep the old row half in the
first two cases and take the new element in the third. The bank group's mutant with an SRAM's chip
enable stuck at 1 had survived every run, and sign-off's mutants now catch it (28 of 30 over all
modules); a copy of the RTL with that enable tied to 1 failed the run before it landed.
