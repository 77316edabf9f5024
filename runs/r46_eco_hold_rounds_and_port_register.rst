r46: second hold round on the extraction, a late port register on an earlier clock net
=======================================================================================

Both tops' ECO rounds were run again on the finished databases of r45 (same floorplan, placement,
tree and route), with the partitions unchanged (their GDS kept the checksums of r44 after each ECO
change). The run had two passes: the first with the flow of 7414b1f but for one variable name and
some comments, then ``make signoff SIGNOFF_ARGS="-j 7 --record"`` with the flow of 7414b1f, whose
figures stand in the README.

Why r45's hold repair did not hold
----------------------------------

r45's round repaired hold to +5.0 ps with 398 buffers and read -17.4 ps on revision A at its final
extraction. Read on r45's final database of revision A, the worst path
(``u_axi_registers.starvation_limit[3]_reg`` to ``u_read_port.starvation_left[3]_reg/D``, aclk to
clk) had its capture clock 23.7 ps later at FF with the final extraction than with the extraction
after the round's clock step (slack -17.4 ps against +7.3 ps, the latter without parasitics on the
hold buffers' own nets, which that extraction predates). Of the clock nets, 51 changed by more than
0.5 fF between the two extractions, most of all the register tree's root net:

.. code-block:: text

   clknet_0_clk_regs   32.3 fF after the clock step   46.8 fF final   (r45, revision A)
   clkbuf_2_1_0_clk_regs/Y   75.0 ps at FF in the finish stage, 98.2 ps final

Changes (flow of 7414b1f)
-------------------------

- Clock nets that only pass over a new cell keep their wires in the round's detailed route
  (``eco_keep_passing_clock_nets``, tops only).
- A second hold round starts from the first one's extraction while hold fails there
  (``eco_hold_rounds`` 2, tops only).
- A port register that the Vt swaps leave late moves its clock pin up its own clock path, through
  buffers only, to the output net of the deepest buffer whose output arrives within the bound and
  which stands within 20 um, if its setup slack keeps the margin (``eco_port_skew_rehang_um``, tops
  only). The two nets are routed again in the hold round.
- The hold round's name is kept apart from the variable that the SDC sets when it is read again
  (in the first pass revision B's round files were called ``aclk_*``).

The first change alone did not keep the clock nets: in the first pass the root net still read
45.0 fF after the first hold round, with 2% more resistance and its coupling capacitance doubled
(17.4 to 33.9 fF). The round routes with the clock nets' double-spacing rule off, and new wires take
the tracks that the rule had kept free beside them. The second hold round covers that.

Rounds
------

.. code-block:: text

                                  first pass          make signoff
   revision A  port register      g_entry[0].grants_q[11] +57.6 ps, no buffer within bound and 20 um (both passes)
               hold round         398 buffers         398 buffers
               its extraction     setup +15.4, hold -12.7 ps   setup +15.6, hold -13.4 ps
               second round       99 buffers          94 buffers
               final (flow)       setup +13.8, hold +1.2 ps    setup +10.6, hold +0.7 ps
   revision B  port register      g_entry[3].grants_q[61] +69.9 ps to the net of
                                  clkbuf_4_6__f_u_command_queue.g_entry[3].entry_clk, +37.2 ps, 6.2 um (both passes)
               hold round         404 buffers         404 buffers
               its extraction     setup +0.3, hold -14.7 ps    setup +4.9, hold -16.2 ps
               second round       74 buffers          74 buffers
               final (flow)       setup +0.9, hold +3.5 ps     setup +4.4, hold +4.7 ps

No round left a router marker or an antenna violation, and none met DRT-1231.

The two passes started from the same databases and differ only in the name above and in comments,
yet revision A's first hold round routed 1,327 nets again in the first pass and 1,329 in the second,
and the figures drifted from there. The tops' round therefore does not repeat exactly at a fixed
thread count; the cause was not found.

First pass: ``signoff run --only timing,clocks`` on both tops passed timing and clocks but for the two
pending rows that no longer matched a miss, which were then removed: setup +18.2 and +18.0 ps, hold
+2.1 and +3.5 ps, port skew 59.4 and 45.6 ps at SS.

make signoff
------------

.. code-block:: text

   SIGNOFF PASS vrf_bank_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS vrf_compress: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, record
   SIGNOFF PASS palisade_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS palisade_vrf_b: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off of the tops
     - r45 A
     - r46 A
     - r45 B
     - r46 B
   * - setup
     - +17.0 ps
     - +19.3 ps
     - +18.8 ps
     - +21.6 ps
   * - hold
     - -17.4 ps
     - +2.8 ps
     - -8.7 ps
     - +4.1 ps
   * - port skew (worst corner)
     - 59.9 ps
     - 61.7 ps (FF)
     - 89.1 ps
     - 56.9 ps (FF)
   * - clock-pin slew at TT
     - 48.7 ps
     - 48.7 ps
     - 54.3 ps
     - 54.4 ps
   * - cells
     - 20,498
     - 20,592
     - 20,499
     - 20,581
   * - power at TT (estimate)
     - 139.6 mW
     - 139.7 mW
     - 139.6 mW
     - 139.6 mW

Revision A's port skew (61.7 ps at FF, ``u_command_queue.g_entry[0].grants_q[11]_reg``, against
62.5 ps) has under 1 ps to spare. Revision B's moved register is its worst port register at TT and
FF (+50.2 and +56.9 ps); at SS it reads within 45.5 ps.

Mean clock arrival at the tops' registers, which the integration notes give as the insertion delay
(sign-off's port-skew means, in ps):

.. code-block:: text

   clk    A 505 (SS) 380 (TT) 309 (FF)    B 469 354 288
   aclk   A 519 400 330                   B 508 394 326

Project checks in the same run: ``sim-x``, ``scan-sim``, ``check-vt`` (SLVT 0.23% and 0.27%),
``check-ir``, ``check-floorplan-levels``, ``check-connections`` and ``compare-revisions`` pass.
``flat-timing`` passes revision A in both modes and corners (worst hold +2.8 ps at FF) and fails
revision B's functional hold at FF by 1.0 ps on one endpoint:

.. code-block:: text

   u_bank_group_1/u_bank_2.u_sequencer.read_data[8]_reg to u_read_port.g_lane[6].data_q[8]_reg/D
   launch clock 242.3 ps, capture clock 311.9 ps, one hold buffer (hold6478) on the path

It is a partition output into a top register, which the flow and sign-off time through the bank
group's timing view, and which the flow gives no more hold margin than the top's own paths. Read in
the flow's own session on the final database, through the view, the same path has +7.6 ps: the view
gives 199.9 ps from the partition's clock pin to ``rd_data[72]``, where flat timing adds up 191.2 ps
through the partition's cells (125.1 ps of its clock tree, 31.6 ps clock to output, 34.5 ps of
three cells), 4.4% less, close to the 5% early derate that flat timing applies to them. It stands in
``signoff/pending``.
