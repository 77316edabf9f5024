r40: port skew by clock-buffer swaps, clock buffers beside the straps, and hold buffers at the tops
==================================================================================================

Same machine and build folder as r39. Both tops' ECO rounds were run again on r39's finish
databases (route and earlier stages unchanged, flow of e1b4b86 up to ``8_finish``) with the ECO
round of commits 4d917b9 and 021564f and its settings in three variants (the third is that of 021564f), the ECO round on 8 threads, the two
tops side by side. The partitions were not rebuilt. The bank group's ECO round was run once again
by make after an edit of the round's script, and gave the same ``final.metrics`` and the same LEF
and Liberty views byte for byte; the compress partition's round was not run.

What r39's misses were
----------------------

Port skew. A script of this run (not committed) measured the port registers of r39's final
databases as the ends of the paths from the inputs and the starts of the paths to the outputs,
leaving out the clock ports, the reset ports (timed by ``set_max_delay`` alone) and ``scan_en``, and
their clock arrival against the mean of the level's registers (the SDC helper's own mean). It gave
sign-off's own figures: revision A +65.2 ps at ``u_ingress.g_slot[1].g_lane[5].data_q[2]_reg`` with
33 registers over 62.5 ps, revision B -78.3 ps at ``u_command_queue.g_entry[0].grants_q[67]_reg``
with 126 over. Grouped by leaf buffer, revision A's late registers are all in the south channel's
ingress and read-port lanes, below ``clkbuf_1_0_0_clk`` and the delay buffers ``delaybuf_5`` to
``delaybuf_9`` that the tree stage gave that branch while it was early (+40 to +65 ps at SS);
revision B's early ones are two single-flop leaves of the command queue's first entry
(``clkbuf_4_1_0`` and ``clkbuf_4_3_0_u_command_queue.g_entry[0].entry_clk``, -72 and -78 ps), and
its late ones the same south lanes (+56 to +65 ps).

Hold. Revision A's 23 misses are input paths into late registers: the input budget counts from the
register nearest the mean (``u_command_queue.write_target[99]_reg``, 261.0 ps at FF), and
``u_read_port.request_reg[4]_reg`` is clocked at 315.0 ps, while the path's three cells
(``hold5094``, ``input1908``, ``_21558_``) are already RVT. Revision B's worst is a scan shift
between two command-queue entries, launched at 245.4 ps and captured at 311.6 ps, with no cell on
the path.

VDD drop on revision B. The worst node (8.62 mV) is the VDD pin of ``clkbuf_2_1_0_clk_regs`` (BUFx8,
22.8 uW in sign-off's power) at the east end of row 131 in the channel between bank groups 1 and 2.
Those rows run from x = 172.15 to 177.82 um and meet one M5 strap of each supply, VDD at
173.77 um, so the buffer drew its current 3.5 um along the row's M1 and M2 rails (1.268 and
0.832 ohm a square at 18 nm, about 28 ohm/um together); four more clock buffers on the same row
add 25 uW. In the middle channel, wider than the strap pitch, no cell stands more than 2.7 um from
a strap. Revision A's worst VDD node is at the same channel's foot, at 4.9 mV.

Round variants and results
--------------------------

.. code-block:: text

   variant (flow/config/palisade_vrf_eco.tcl)   top  port skew (round's own)    hold after swaps  final hold   rerouted
   1  skew swaps, straps, hold buffers           A    +65.2 -> +40.3 ps (82)     -4.6 ps           -40.1 ps     hold round: 55 markers, marker round DRT-0626
                                                 B    +59.1/-80.5 -> +41.6/-48.7 -14.3 ps          -49.7 ps     hold round 56 buffers, 0 markers
   2  skew swaps, straps                         A    as above                   -4.6 ps           -4.6 ps      strap round, 10 nets, 0 markers
                                                 B    as above                   -14.3 ps          -14.3 ps     strap round, 34 nets, 0 markers
   3  skew swaps only (committed)                A    +65.2 -> +40.2 ps (81)     -4.6 ps           -4.6 ps      none
                                                 B    +59.1/-80.5 -> +45.9/-47.3 (86)  -4.6 ps     -4.6 ps      none

The port-skew step's swaps are BUFx12 and BUFx8 of the south lanes to SLVT (78 and 5 on revision
B) and the command queue's first-entry buffers to RVT (3); they left setup at +12.9 and +20.2 ps.
The step's target was 42.5 ps (the limit less 20 ps); on revision B 237 port registers stay beyond
it, all within 47.3 ps.

The strap step (variant 2) moved revision B's ``clkbuf_2_1_0_clk_regs`` from (177.01, 35.64) to
(174.85, 36.72), 1.54 um from the strap, and three more clock buffers, and its sign-off run read
VDD at 0.86% (from 1.23%) and VSS at 0.95%. The legaliser had first moved the buffer back to
(176.63, 35.64) although its new spot passed ``check_placement``, so the step places the buffers on
free sites itself. Both tops' sign-off runs of variant 2 then failed the routing check, which r39's
databases (no detailed route in their round) had passed:

.. code-block:: text

   revision A  FAIL  routing  5 of 18 items passed
     rules/Corner_Spacing/M2 136, M3 1530, M4 603, M5 75, M6 2; rules/Min_Area/M2 7182, M3 775, M4 939, M5 395;
     rules/Lef58EolKeepOut/M3 3, rules/Lef58SpacingEndOfLine/M3 1, rules/Metal_Spacing/M3 1
   revision A  FAIL  lvs  6 of 7 items passed
     fail gds/wires: 3 wires, vias or pins of the database are missing from the GDS
   revision B  FAIL  routing  5 of 18 items passed  (Corner_Spacing M2 118, M3 1389, M4 583, M5 111, ...)
   revision B  FAIL  lvs  6 of 7 items passed  (1 wire missing from the GDS, on M2 at 300.396, 9.297 um)

The markers lie across the whole die, far from the 10 and 34 nets that the round routed, and the
round's own router reported none, so the round's detailed route rewrites wiring that it was not
asked to route (the Min_Area counts point at the patches of the route stage). Those two runs were
stopped after their LVS group; their DRC group did not run. The round's detailed route at the tops
is therefore not usable as it stands, and the strap step stays off (variant 3); the hold-buffer
mode (variant 1) is in the round but off.

Sign-off runs of variant 3
--------------------------

Variant 1 was the round's settings before commit 4d917b9 (``eco_new_cells hold``), variant 2 those
of 4d917b9 and variant 3 those of 021564f. After variant 3's rounds, both tops were streamed to GDS
(``make palisade_vrf-gds``, ``make palisade_vrf_b-gds``) and given one whole ``signoff run`` each
(7 cores each, side by side, without ``--record``), with ``signoff/pending`` as it stood before this
record's edits. The tool's lines:

.. code-block:: text

   revision A
   OPEN  slack        24 of 30 items passed, 118 s
           fail hold/func/SS: -0.000574 ns (at least 0), u_read_port.g_lane[7].data_q[28]_reg/QN to u_ingress.beat_reg[4]_reg/SI; 1 of 8632 endpoints miss, by 0.000574 ns in all [open: ...]
           fail hold/func/TT: -0.0009 ns (at least 0), u_read_port.g_lane[7].data_q[28]_reg/QN to u_ingress.beat_reg[4]_reg/SI; 1 of 8632 endpoints miss, by 0.0009 ns in all [open: ...]
           fail hold/func/FF: -0.004738 ns (at least 0), rd_reg[4] to u_read_port.request_reg[4]_reg/D; 28 of 8632 endpoints miss, by 0.07034 ns in all [open: ...]
           (the same three in mode shift: -0.000574, -0.0009 and -0.004681 ns)
   FAIL  clocks       16 of 17 items passed, 477 s
           fail pending/*: nothing fails under the pending row palisade_vrf:clocks: remove the row
   PASS  drc          3 of 3 items passed, 1775 s
   OPEN  record       21 of 22 items passed, 0 s
   SIGNOFF FAIL palisade_vrf (not signed off): 27 passed; failed: clocks; open: slack, record; not applicable: frozen, antenna, rebuilt, faults

   revision B
   OPEN  slack        28 of 30 items passed, 119 s
           fail hold/func/FF: -0.004598 ns (at least 0), u_command_queue.g_entry[3].grants_q[102]_reg/QN to u_command_queue.g_entry[0].grants_q[89]_reg/SI; 7 of 8632 endpoints miss, by 0.01553 ns in all [open: ...]
           fail hold/shift/FF: -0.004598 ns (at least 0), (same path); 7 of 8632 endpoints miss, by 0.01537 ns in all [open: ...]
   FAIL  clocks       16 of 18 items passed, 456 s
           fail pending/*: nothing fails under the pending row palisade_vrf:clocks: remove the row
           fail pending/*: nothing fails under the pending row palisade_vrf_b:clocks: remove the row
   OPEN  ir           1 of 2 items passed, 643 s
           fail drop/VDD: 1.2309 % (at most 1), 8.62 mV at clkbuf_2_1_0_clk_regs (177.336, 35.91) [open: ...]
   PASS  drc          3 of 3 items passed, 1743 s
   OPEN  record       0 of 1 items passed, 0 s
   SIGNOFF FAIL palisade_vrf_b (not signed off): 26 passed; failed: clocks; open: ir, slack, record; not applicable: frozen, antenna, rebuilt, faults

Every other group passed on both, routing and LVS among them. From the runs' ``report.json``:
port skew 40.2 ps (revision A) and 46.7 ps (revision B) against 62.5 ps; clock-pin slew at TT 50.8
and 55.4 ps against 60 ps; drop 0.95% and 1.23%; setup +12.9 and +20.2 ps. The only failure left
is the check that asks for the two clock rows to go, so the rows ``palisade_vrf:clocks`` and
``palisade_vrf_b:clocks`` are removed; with that, everything that fails on either top is listed in
``signoff/pending``. The slack rows carry the new figures, and revision B's drop row its cause.
Revision A's record row stands: its cell area (3031.5 um2) is that of r39. With the rows removed,
``signoff run signoff/palisade_vrf.toml -D top=palisade_vrf_b --only clocks`` gave
``PASS  clocks  16 of 16 items passed`` (``SIGNOFF PARTIAL``, as for any ``--only`` run); no such
run was made for revision A, whose clocks group failed only on its row.

Not done
--------

No flat timing, IR stack-up, scan shift or connection check was run on these databases; the
layout is r39's with Vt swaps, so the pictures of r39 stand. Why the round's detailed route at the
tops rewrites wiring outside its nets (variant 2) was not read. The hold misses need new cells on
paths that the round cannot route today, or more hold margin in the route stage.
