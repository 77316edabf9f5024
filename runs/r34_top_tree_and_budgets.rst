r34: the top built again with its tree buffers beside their loads
=================================================================

The top was built from synthesis to GDS by ``make palisade_vrf-gds`` with the flow of 26bf211 (its ECO round ran from a copy of ``flow/eco.tcl`` that differs from that commit's only in a comment), on the same partition views as r33 (bank group r23, compress partition r32; the views written again from the unchanged databases compare equal, byte for byte, with the copies that r33 read).
Threads: 4 for synthesis to the tree stage and for the finish stage, 8 for the route stage and the ECO round.
The route stage's detailed routing shared the machine for its first 70 minutes with two trial runs of the route stage in a scratch folder, which were left running by mistake, so its time (2 hours 3 minutes) is longer than the design alone needs.

Why it was built again.
Reading r33 gave three causes:

- Static drop on VSS (8.77% at (174.1, 31.9) um): the core grid's M5 straps in the middle channel stopped one rail row short of the partitions on each side, since the via stack onto the outermost VSS rail would have crossed the grid's 1 um halo round the partitions. Those two VSS rails were fed only along M1 and M2 from the die's ends, 340 and 86 um away; the worst cell sat under the row of clock buffers at the foot of the second bank channel. With a grid halo of 0.5 um every rail row meets an M5 strap of its net at least every 20 um (OpenROAD on the floorplan of this build; 4032bf8). The partitions' grids are unchanged: their ``3_pdn`` databases, built again, compare equal with the old ones.
- Input hold (-54.9 ps in sign-off, -3.9 ps in the ECO round's own session): the SDC picks the register nearest the mean clock arrival as the reference of every port budget, from the arrivals at the time it is read, and ``flow/load.tcl`` reads it before any parasitics. On r33's routed database, the register picked that way is clocked at 353.8 ps at the fast corner with the routed parasitics, 55.7 ps after the mean of 298.1 ps; read again after the parasitics, the SDC picks one at 292.7 ps and the worst input hold reads -60.9 ps (OpenSTA in OpenROAD on r33's ``final.odb`` and ``final.spef``). The top's tree stage, route stage and ECO round now read the SDC again once their parasitics are loaded (229108f); the partitions, whose sign-off runs passed, leave the setting unset and run the same commands as before.
- Port skew (98.2 ps), input hold and clock-pin slew: the tree builder's second-level buffers of the register tree stood at mid-height in the channel east of the third bank group, up to 90 um from every one of their loads in the south and middle channels, with a ``BUFx24`` long-wire buffer in one of their nets; and a leaf buffer that the detours had taken to the foot of the second bank channel drove 8 read-port flops 90 um up the channel on the signal layers, whose clock pins had slews of up to 231 ps at TT. The tree stage now moves the tree's buffers beside their loads and delays early leaves (229108f, described in the plan's Clocks and modes section).

Tree stage.

.. code-block:: text

   tree buffers beside their loads, pass 0: 129 buffers, moved 1605.1 um in all
   tree buffers beside their loads, pass 1: 129 buffers, moved 256.6 um in all
   tree buffers beside their loads, pass 2: 129 buffers, moved 98.7 um in all
   nets taken round the bank groups: 18, with 20 buffers and 7 clock buffers moved
   leaf nets split: 49 into 105 runs of at most 20 flops within 30.0 um; clock nets with flops beside other sinks, left as they are: 1
   branch nets with flops: 1, flops moved behind a buffer of their own: 1
   tree buffers beside their loads, pass 0: 586 buffers, moved 2123.6 um in all
   tree buffers beside their loads, pass 1: 586 buffers, moved 311.8 um in all
   early leaves of clk: 33, delay buffers 53
   mean flop arrivals after 22 delay buffers: clk 468.7 aclk 470.9 u_bank_group_0 455.3 u_bank_group_1 455.3 u_bank_group_2 454.6 u_bank_group_3 462.7 u_compress 466.9
   [INFO RSZ-0032] Inserted 2193 hold buffers.
   worst setup slack 32.7 ps, TNS 0.0 ps (slow), worst hold slack -15.8 ps (fast)
   clk    fast  flop    3426    234.7    272.3    298.3     63.6
   clk    slow  flop    3426    402.9    466.2    515.5    112.6

The tree stage's hold repair placed 2,193 buffers, against 875 in r33, since the input budgets now count from a register at the mean and the inputs' hold misses are seen there.
Arrivals at the flops with the stage's own estimate (OpenSTA on ``6_cts.odb``, slow corner): 4 of 3,426 flops more than 62.5 ps from the mean, against 88 in r33.

Route stage.
The first global route cleared its overflow in 12 extra passes; repair inserted 28 buffers for slew, and hold repair found 1,146 endpoints at up to -42.1 ps and mended them with 139 buffers (worst left -2.8 ps).
Detailed routing's passes 0 to 5 left 8,304, 1,401, 711, 31, 5 and 5 markers; 4 markers (shorts of wires on M5 and M6 at the compress partition's east-edge pins, nets ``net138`` and ``net140``, against its obstruction) stood from pass 6 to pass 27, and passes 28 to 30 cleared them (2, 1, 0).

.. code-block:: text

   7_grt of palisade_vrf
   worst setup slack 11.9 ps, TNS 0.0 ps (slow), worst hold slack -2.8 ps (fast)
   clk    fast  flop    3426    266.9    307.3    354.1     87.2
   clk    slow  flop    3426    438.3    509.0    576.2    137.9
   router markers: 0, antenna violations: 0
   8_finish of palisade_vrf
   worst setup slack -7.0 ps, TNS -11.4 ps (slow), worst hold slack -6.1 ps (fast)
   clk    fast  flop    3426    237.9    279.3    317.8     80.0
   clk    slow  flop    3426    395.3    462.5    517.1    121.8

At global route (OpenSTA on ``7_grt.odb`` with global-route parasitics, slow corner) 27 of the 3,426 flops stood more than 62.5 ps from the mean of 509.0 ps, against 603 in r33: the latest, split leaves of the register tree in the second bank channel (``clkleaf_net_74``, ``78`` and ``79``), at up to 576.2 ps, and the earliest, the leaves behind the command queue's entry clock gates, at 438.6 to 453.1 ps.

ECO round (Vt swaps only, as the top's settings say).

.. code-block:: text

   cells swapped to a faster Vt: 54
   cells swapped to a slower Vt: 28
   slew violations before the swaps for slew: 205, after: 0
   cells swapped to a faster Vt for slew: 208
   after the swaps: setup 6.3 ps, hold -2.1 ps, slew and load violations 0
   no new cells are placed on palisade_vrf, so the misses after the swaps stand

The ECO round's round for router markers (26bf211) did not run, since the route stage left none.
The partitions' GDS were streamed again by the same make run from their unchanged databases.

Checks of the project's own on the final database, each with ``DATABASE_palisade_vrf=build/palisade_vrf/final.odb`` (and the partitions' ``final.odb`` for the shift simulation):

.. code-block:: text

   PASS connections/palisade_vrf: 12617 cells compared, 0 with other sources, 0 gone, 0 added
   SCAN SHIFT PASS: 16 chains, 3591 cycles

The picture ``doc/images/palisade_vrf_routed.png`` is drawn from this GDS.

Sign-off: ``signoff run signoff/palisade_vrf.toml -j 8`` on this build.

.. code-block:: text

   SIGNOFF FAIL palisade_vrf (not signed off): 24 passed; failed: ir, electrical, levels; open: slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults
   fail hold/func/FF: -0.003481 ns (at least 0), scan_in[12] to u_compress/scan_in[0]; 2 of 8632 endpoints miss, by 0.00682 ns in all
   fail hold/shift/FF: -0.003481 ns (at least 0), scan_in[12] to u_compress/scan_in[0]; 2 of 8632 endpoints miss, by 0.00682 ns in all
   fail slew/func/TT: 76.354 ps (at most 60), u_command_queue.g_entry[2].grants_q[39]_reg/CLK; 15 of 3509 pins over
   pass port_skew/func/SS/clk: 0.053515 ns (at most 0.0625), u_command_queue.g_entry[1].grants_q[69]_reg/CLK at 0.4089, mean 0.4625; 0 of 1688 port registers over
   pass drop/VDD: 0.74214 % (at most 1), 5.19 mV at u_ingress.slot_reg[1][0]_reg (176.823, 36.45)
   pass drop/VSS: 0.727 % (at most 1), 5.09 mV at u_ingress.slot_reg[1][0]_reg (176.823, 36.18)
   fail levels vrf_bank_group: no run of its own has judged this GDS; see 'signoff help levels'
   fail levels vrf_compress: no run of its own has judged this GDS; see 'signoff help levels'
   figures: setup_slack_ns=0.006346 hold_slack_ns=-0.003481 power_mw=4.8151 timed_endpoints=18442

The input hold misses of r33 (about 1,050 endpoints at up to -54.9 ps) are gone, and port skew and the data slew limit pass; ir and electrical fail only because nothing fails under their pending rows, which go.
The two hold misses left are the top's ``scan_in[12]`` into the compress partition's ``scan_in[0]``, which the route stage's hold repair left at -2.8 ps; the ECO round places no new cells on the top.
The 15 clock pins over the slew limit at TT are flops of the command queue's ``g_entry[2]`` on the leaf ``clknet_4_1__leaf_u_command_queue.g_entry[2].entry_clk``, whose buffer stands in the third bank channel at (264.5, 41.4) um while its 7 flops lie at x = 216 to 264 um and y = 2 to 41 um: the tree stage's second round of moves keeps a buffer that stands above the bank row in its own channel, even where the move would take it down into the middle channel, which the detours allow.

The levels check failed because the make run had streamed the partitions' GDS again (their ``final.def`` had been touched when the partitions' stage records were refreshed for the route stage's and the ECO round's new scripts), and the new files, with the same databases (``final.odb`` checksums as in the partitions' reports), differ in their bytes from those that the partitions' runs judged.
For the same reason this run counted the partitions at Liberty power only (4.8 mW in all, against 139.2 mW with the partitions' own runs in r33), so its static drop figures leave out the partitions' current through the top's straps and are not the top's drop.

Both partitions' whole runs were then repeated on the GDS as streamed again, with their databases unchanged (``signoff run signoff/vrf_bank_group.toml -j 5`` and ``signoff run signoff/vrf_compress.toml -j 5``):

.. code-block:: text

   SIGNOFF PASS vrf_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   figures: setup_slack_ns=0.032323 hold_slack_ns=0.003595 power_mw=32.179
   SIGNOFF PASS vrf_compress: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals
   figures: setup_slack_ns=0.005369 hold_slack_ns=0.00272 power_mw=5.7775

and the top's levels, power and ir checks after them (``signoff run signoff/palisade_vrf.toml --only levels,power,ir --out build/levels_r34 -j 8``, a partial run and no sign-off):

.. code-block:: text

   PASS  power        4 of 4 items passed, 150 s
           note: each vrf_bank_group counts with the 32.18 mW of its own run
           note: each vrf_compress counts with the 5.778 mW of its own run
   PASS  ir           2 of 2 items passed, 257 s
   PASS  levels       2 of 2 items passed, 0 s
   drop/VDD: 0.85571 % (at most 1), 5.99 mV at u_bank_group_0 (43.011, 102.957)
   drop/VSS: 0.94686 % (at most 1), 6.63 mV at u_bank_group_3 (306.963, 102.573)
   figures: power_mw=139.31

With the partitions' own power the top's static drop is within 1% on both rails (an estimate, since the SRAMs' model is typical only), where r33 read 8.77% on VSS; the worst points are now over the bank groups, not in the middle channel.

Flat timing: ``make flat-timing`` with ``DATABASE_palisade_vrf``, ``DATABASE_vrf_bank_group`` and ``DATABASE_vrf_compress`` set to each level's ``final.odb``, after the top's sign-off run and the partitions' repeated runs had written their parasitics; every driver with a load had its wire (1,821 of the top's nets joined to the partitions' port nets).

.. code-block:: text

   PASS func slow setup: WNS 6.3 ps, TNS 0.0 ps
   PASS func slow hold: WNS 0.2 ps, TNS 0.0 ps
   PASS shift slow setup: WNS 917.7 ps, TNS 0.0 ps
   PASS shift slow hold: WNS 18.8 ps, TNS 0.0 ps
   PASS func fast setup: WNS 251.8 ps, TNS 0.0 ps
   FAIL func fast hold: WNS -12.2 ps, TNS -108.9 ps
   PASS shift fast setup: WNS 1040.9 ps, TNS 0.0 ps
   FAIL shift fast hold: WNS -5.4 ps, TNS -5.4 ps

Against r33 (hold -65.6 ps in functional mode and -37.9 ps in shift mode at the fast corner), the top's input hold misses are gone.
The worst functional path read is the top's ``scan_in[13]`` through its port buffer into the compress partition's first flop of a chain (``u_compress/u_west_lanes.entry_data_0[3]_reg/SI``), captured 40 ps after the input's reference: the same kind of path as the two that the top's sign-off run lists, 8.7 ps worse here than there.
The functional misses also include D pins of the compress partition's ``u_upper_lanes.entry_data_0`` registers at -5.0 to -7.8 ps, whose paths have not been read; the worst shift-mode miss is a scan input inside the compress partition (``u_grant.g_credit[11].credit_count[3]_reg/SI``, -5.4 ps).
