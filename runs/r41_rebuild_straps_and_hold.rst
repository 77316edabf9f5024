r41: every level rebuilt from an empty build folder; clock buffers beside the straps before routing, hold margin at late registers, and hold by clock Vt
==================================================================================================================================================

A new machine, whose build folder held nothing. Every level was built from the checkout by make:
``make -j2 partitions-backend`` (flow of 5136038 for the partitions' stages; the ECO round ran with
the script of d75cf25, whose changes the partitions do not turn on), then ``make signoff
SIGNOFF_ARGS="-j 7"`` (flow of d75cf25), which built both tops side by side, ran the four whole
sign-off runs two by two and then the project's own checks. This machine is faster than the one
of r37 to r40: the two partitions took 55 minutes from synthesis to views, and the two tops 61
minutes from synthesis to GDS, each top's detailed route about 30 minutes on 8 threads side by side.
The tops' ECO round was then run again twice by make on the same finish databases, with the flow of
490e4c5 and then of the commit after it.

Partitions
----------

Both partitions gave their recorded ``final.metrics`` again byte for byte (SHA-256 95b0a40a... for
the bank group, 4153ee67... for the compress partition), and both whole runs pass:

.. code-block:: text

   SIGNOFF PASS vrf_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vrf_compress: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals

Changes to the tops (commit d75cf25)
------------------------------------

Clock buffers beside the straps. The tree stage moves each clock buffer or inverter that stands
more than 2.7 um from a vertical M5 strap of either supply to the nearest free run of sites within
1.35 um of one, and fixes it there (``flow/strap.tcl``). Revision B's stage moved
``clkbuf_2_1_0_clk_regs`` (BUFx8), the cell at r39's and r40's VDD hotspot, to (174.85, 36.72) um,
1.54 um from the strap, with ``clkleaf_6``, ``clkleaf_13`` and ``clkbuf_3_7__f_aclk``; revision A's
moved three aclk buffers (BUFx12) to x = 174.53 um, 1.32 um from the strap.

Hold margin at late registers. Through a flow-only switch of the SDC, registers clocked more than
25 ps after their clock's mean arrival at either corner get 10 ps more hold uncertainty whenever the
flow reads the SDC with the tree built. The switch took effect at the tree stage's second reading
too (842 registers on revision A, 688 on B), where it had been meant for the route stage and the
ECO round only; the tree stage inserted 2,967 and 3,204 hold buffers (2,286 on revision A in r35).
At the route stage 899 and 694 registers were so marked, and hold repair inserted 1,922 and 1,553
buffers (1,417 on revision A in r39).

Port-skew swaps and hold. The round takes back a port-skew swap that lowers the worst hold below
where it stood before the step; revision A's round took back 2 of 93, revision B's none.

Results of the flow of d75cf25 (``make signoff``)
-------------------------------------------------

The tops routed with no router marker and no global-route overflow. Their whole runs:

.. code-block:: text

   revision A
   OPEN  slack        28 of 30 items passed
           fail hold/func/FF: -0.003431 ns (at least 0), u_command_queue.g_entry[0].grants_q[107]_reg/QN to u_command_queue.grants[26]_reg/SI; 3 of 8632 endpoints miss, by 0.004125 ns in all
           fail hold/shift/FF: (the same)
   OPEN  record       21 of 22 items passed
           fail cell_area_um2: 3099.4, recorded as 2835.5 (within 56.7)
   SIGNOFF OPEN palisade_vrf (not signed off): 28 passed; open: slack, record; not applicable: frozen, antenna, rebuilt, faults

   revision B
   OPEN  slack        28 of 30 items passed
           fail hold/func/FF: -0.00089 ns (at least 0), in_data[265] to u_ingress.g_slot[1].g_lane[8].data_q[9]_reg/D; 7 of 8632 endpoints miss, by 0.003776 ns in all
           fail hold/shift/FF: (the same)
   FAIL  ir           2 of 3 items passed
           fail pending/*: nothing fails under the pending row palisade_vrf_b:ir: remove the row
   OPEN  record       0 of 1 items passed
   SIGNOFF FAIL palisade_vrf_b (not signed off): 27 passed; failed: ir; open: slack, record; not applicable: frozen, antenna, rebuilt, faults

Every other group passed on both, routing, LVS, DRC, clocks and electrical among them. From the
runs' ``report.json``: revision B's drop is 0.86% on VDD (5.99 mV, at ``u_bank_group_0``) and
0.95% on VSS (6.63 mV, at ``u_bank_group_3``), so the channel buffer is no longer the hotspot
(1.23% in r39 and r40); revision A reads the same two figures. Port skew 50.4 and 49.6 ps against
62.5 ps; clock-pin slew at TT 52.1 and 53.4 ps against 60 ps; setup +12.3 and +16.3 ps.

The project's checks after the runs (``make signoff``): ``sim-x``, ``scan-sim``, ``check-vt``,
``check-ir``, ``check-floorplan-levels``, ``check-connections`` and ``compare-revisions`` pass;
``flat-timing`` fails: revision A's func mode at the fast corner reads hold -3.7 ps (TNS -29.5 ps),
and revision B's func mode reads setup -1.3 ps at the slow corner and hold -0.6 ps at the fast one.
Revision B's setup miss is the input ``in_valid`` into ``u_ingress.ready_q_reg``: linked flat, the
input budget counts from a register at 516.2 ps, the mean over the partitions' flops as well as the
top's, where sign-off, which sees the partitions through their timing views, counts from the top's
own registers (467.3 ps at the slow corner) and reads the same path with slack to spare.

What the last hold misses were
------------------------------

Revision A's worst (-3.4 ps) was a scan shift from ``u_command_queue.g_entry[0].grants_q[107]_reg``,
clocked at 216 ps at FF through its entry's clock gate, into ``u_command_queue.grants[26]_reg`` of
the register tree, clocked at 303 ps, over three hold buffers already at RVT; the capture register
stood 17.7 ps after the mean (285.6 ps), short of the 25 ps that marks a late register. Revision
B's (-0.8 ps) was the input ``in_data[265]`` into ``u_ingress.g_slot[1].g_lane[8].data_q[9]_reg``,
clocked 30 ps after the port budgets' reference register, whose three cells were RVT.

Hold by clock Vt (commit 490e4c5)
---------------------------------

The round gained a step that swaps the leaf clock buffer of a hold miss's capture register to its
faster twin, or of its launch register to its slower twin, and keeps a swap only where the
endpoint's hold gains, the worst hold does not fall, setup keeps its floor and no port register
ends more than 0.5 ps further from the mean than the furthest stood. Trials on copies of the finish
databases, then the round by make: revision A took 6 swaps (``clkleaf_28`` and ``clkleaf_36`` to
SLVT for the two scan shifts, ``clkbuf_leaf_28_clk_regs`` to SLVT, and three ingress output lanes'
buffers to RVT for the compress partition's ``beat_data`` inputs) and its round read hold +0.1 ps;
revision B took 2 (the two buffers of ``g_lane[8]`` to SLVT) and its round's worst stayed -4.1 ps at
``u_compress/scan_in[0]``, a miss of the flow-only margin at the partitions' inputs (12 ps) that
sign-off does not see. Sign-off of revision A then read hold -0.18 ps at FF on one endpoint,
``cmd_reg[2]`` into ``u_command_queue.entry_reg[7]_reg/D``: the swaps had moved the mean, and with
it the port budgets' reference register, after the round had read the SDC. That run and revision
B's were stopped before they ended, and the step now reads the SDC again after each round of swaps.

The step's margin (commit 321b201)
----------------------------------

Sign-off picks the port budgets' reference register over three corners and the round over two, so
the step now works to 2 ps (``eco_hold_clock_margin_ps``). Run by make on the same finish databases,
revision A's round took 18 swaps in three rounds of the step and read hold +0.8 ps; revision B's
took 6 and read -4.5 ps, again only at ``u_compress/scan_in[0]`` and ``[1]`` behind the flow-only
margin. Both tops were then streamed to GDS and given a whole run with ``--record`` (7 cores each,
side by side), which passed every group but the record, whose two pending rows then had nothing
under them, and, with those rows removed, a whole run each again:

.. code-block:: text

   SIGNOFF PASS palisade_vrf: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS palisade_vrf_b: 30 passed; not applicable: frozen, antenna, rebuilt, faults

From their ``report.json`` (revision A, then B): setup +12.3 and +16.4 ps; hold +0.47 ps at FF
(``cmd_reg[2]`` into ``u_command_queue.entry_reg[2]_reg/D``) and +0.36 ps at FF (``in_data[265]``
into ``u_ingress.g_slot[1].g_lane[8].data_q[9]_reg/D``), and +12.8 and +11.8 ps at SS; port skew
50.5 and 49.7 ps against 62.5 ps; clock-pin slew at TT 52.1 and 53.4 ps against 60 ps; static drop
0.86% on VDD and 0.95% on VSS on both (estimates, with the SRAMs' typical-only model); cell area
3,099.4 and 3,107.6 um2, 21,822 and 21,877 placed cells; power 139.6 and 139.75 mW. The hold margin
left at FF is under half a picosecond on both tops.

The project's checks on the signed-off databases
------------------------------------------------

Run one after another after the last sign-off runs: ``make sim-x``, ``make scan-sim`` (16 chains of
both tops and the partitions' chains), ``make check-vt``, ``make check-ir``, ``make
check-floorplan-levels``, ``make check-connections`` and ``make compare-revisions`` pass. ``make
flat-timing`` fails:

.. code-block:: text

   revision A  PASS func slow setup: WNS 12.3 ps     PASS func slow hold: WNS 12.5 ps
               FAIL func fast hold: WNS -1.7 ps, TNS -1.7 ps
               (shift mode and func fast setup pass)
   revision B  FAIL func slow setup: WNS -1.4 ps, TNS -1.4 ps
               FAIL func fast hold: WNS -0.6 ps, TNS -1.0 ps
               (shift mode, func slow hold and func fast setup pass)

Revision A's hold miss runs from ``u_ingress.g_out_lane[13].data_q[28]_reg`` into the compress
partition's ``u_upper_lanes.entry_data_0[188]_reg``; revision B's setup miss is the ``in_valid``
path above, whose input budget counts, linked flat, from the mean over every level's flops, and
its hold miss is a scan path from ``scan_in[13]`` into the compress partition's
``u_west_lanes.entry_data_0[3]_reg``.
