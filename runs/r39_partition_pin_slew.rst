r39: slew at the partitions' input pins, and both tops with one flow
=====================================================================

Same machine as r38, with its build folder kept. Both tops were built from their tree stage's
databases (flow of f9abccc, unchanged here) through routing, fill, the ECO round and GDS with the
flow of commit e1b4b86, and each was given one whole ``signoff run`` (7 cores each, side by side,
without ``--record``). Threads: 8 for routing and the ECO round, the two tops side by side.

Why revision B's slew misses stayed
-----------------------------------

r38's build of revision B left 113 pins over the slew limit after the ECO round's swaps, the worst at
partition input pins. Read on its finish database with the finish stage's extraction and a limit of
320 ps on the whole design, 208 nets were over, nearly all of them nets from a top driver into
partition input pins:

.. code-block:: text

   u_compress/east_mask[5]   slew 572.73  cap 40.580  drv _21243_/Y INVx3_ASAP7_75t_R
   u_bank_group_0/rd_row[5]  slew 539.78  cap 64.085  drv _12109_/Y INVx4_ASAP7_75t_R
   u_compress/east_data[24]  slew 534.57  cap 40.791  drv _15132_/Y INVx3_ASAP7_75t_R

``beat_data[24]`` enters the compress partition at its west pin ``beat_data[24]`` (26, 12) and its
east pin ``east_data[24]`` (195, 12), so its net runs about 170 um along the partition's south edge
(39.3 fF of wire); ``issue_row[5]`` feeds the four bank groups' ``rd_row[5]`` over 265 um. Global
route of the same route-stage database, with the parasitics estimated from it, already read these
pins over the limit (``rd_row[5]`` 499 ps at bank group 0 against 240 ps at its driver; 97 pins over
320 ps and 394 over 224 ps), although the route stage's design repair had ended with none left.
The partitions' timing views give their input pins no ``max_transition`` (the libraries' cells have
320 ps), so design repair judged these nets at their drivers only; sign-off, and the ECO round with
its ``set_max_transition``, hold every pin to 320 ps. The earlier reading (r38) that global route
reads such nets low compared the drivers' pins at global route with the far pins after extraction.
Revision A's finish database with the flow of f9abccc had 192 such nets.

The route stage now sets ``set_max_transition 320.0`` on the whole design at a level with
partitions, ahead of design repair (``flow/route.tcl``); the partitions' stages are unchanged.

The ECO round's detailed route at the tops
------------------------------------------

With the flow as committed in between (clock nets' non-default rule off in the round's detailed
routes, resizing and new cells on at the top), revision B's round on r38's finish database resized
128 drivers for slew at 10 ps of margin, most of them the inverters of the ``beat_data`` nets, and
routed 739 nets again. The first detailed route stopped in its third pass on DRT-1231 (no access
point) at ``u_ingress.g_slot[1].g_lane[3].data_q[23]_reg/SE``, an M2 pin of a flop that no changed
cell abuts. The round now takes every net of such a pin's cell off, routes them globally again and
starts the detailed route over (twice at most); the restart ran, but ended with 226 violations that
stood from its second pass to its 64th, nearly all along the south channel (shorts against the
supply straps on M3 and M4, V5 cut spacing, end-of-line keep-outs). The round's hold repair then
stopped on RSZ-3009. That build was dropped. The tops' rounds therefore keep resizing and new cells
off (``flow/config/palisade_vrf_eco.tcl``): the route stage now leaves those nets under the limit,
and the round's swaps for slew keep 10 ps of margin; the clock-leaf step and the marker round are
on, with the non-default rule off while they route.

Route stage and ECO round of e1b4b86
------------------------------------

.. code-block:: text

   revision A: design repair: Found 342 slew violations. Resized 295 instances. Inserted 616 buffers in 316 nets.
               hold repair: Found 872 endpoints with hold violations. Inserted 1417 hold buffers.
   revision B: design repair: Found 322 slew violations. Resized 283 instances. Inserted 588 buffers in 302 nets.
               hold repair: Found 1292 endpoints with hold violations. Inserted 260 hold buffers.

(r38's revision B: 313 found, 281 resized, 57 buffers in 46 nets.) Both detailed routes ended with
no router marker, so the marker round had nothing to do, and neither round found a clock leaf over
55 ps at TT by its estimate.

.. code-block:: text

                 7_grt setup / hold    8_finish setup / hold   final setup / hold   slew after swaps
   revision A    15.0 / -7.2 ps        -3.4 / -8.1 ps          12.9 / -4.0 ps       0 (2 before)
   revision B     6.5 /  1.8 ps       -30.1 / -14.4 ps         20.2 / -4.6 ps       0 (2 before, 10 ps margin)

Sign-off runs (flow of e1b4b86)
-------------------------------

Revision B, ``signoff run signoff/palisade_vrf.toml -D top=palisade_vrf_b``; the tool's lines:

.. code-block:: text

   FAIL  electrical   13 of 14 items passed
           fail pending/*: nothing fails under the pending row palisade_vrf_b:electrical: remove the row
   FAIL  slack        28 of 30 items passed
           fail hold/func/FF: -0.004624 ns (at least 0), u_command_queue.g_entry[3].grants_q[102]_reg/QN to u_command_queue.g_entry[0].grants_q[89]_reg/SI; 4 of 8632 endpoints miss, by 0.01029 ns in all
           fail hold/shift/FF: -0.004624 ns (at least 0), u_command_queue.g_entry[3].grants_q[102]_reg/QN to u_command_queue.g_entry[0].grants_q[89]_reg/SI; 4 of 8632 endpoints miss, by 0.01022 ns in all
           fail port_skew/func/SS/clk: 0.078269 ns (at most 0.0625), u_command_queue.g_entry[0].grants_q[67]_reg/CLK at 0.3932, mean 0.4715; 126 of 1689 port registers over [open: ...]
   FAIL  ir           1 of 2 items passed
           fail drop/VDD: 1.2309 % (at most 1), 8.62 mV at clkbuf_2_1_0_clk_regs (177.336, 35.91)

Every other group listed passed (lock, placement, size, structure, design, parasitics, corners,
grid, equiv, bench, coverage, crossings, routing, exceptions, constrained, gatesim, macros, sdc,
rtl, power, lvs, mutants). So revision B's data slew (r36's two enables, r38's 113 pins) and its
clock-pin slew are met, and the electrical pending row is gone; hold, port skew and VDD drop miss.

Revision A, ``signoff run signoff/palisade_vrf.toml``:

.. code-block:: text

   FAIL  slack        28 of 30 items passed
           fail hold/func/FF: -0.003959 ns (at least 0), rd_reg[4] to u_read_port.request_reg[4]_reg/D; 23 of 8632 endpoints miss, by 0.04937 ns in all
           fail hold/shift/FF: -0.003901 ns (at least 0), rd_reg[4] to u_read_port.request_reg[4]_reg/D; 23 of 8632 endpoints miss, by 0.04853 ns in all
   FAIL  clocks       15 of 16 items passed
           fail port_skew/func/SS/clk: 0.065166 ns (at most 0.0625), u_ingress.g_slot[1].g_lane[5].data_q[2]_reg/CLK at 0.5162, mean 0.451; 33 of 1688 port registers over

Every other group passed but ``record`` (below), the drop included. Revision A with the flow of f9abccc and
e1b4b86 therefore misses where its build with the flow of f52a857 passed (r35, r37: hold +1.6 ps,
port skew 41.1 ps); the tree stage's new centring rule of f9abccc is the change between them that
moves its clock arrivals. r37's passing database was replaced in the build folder by this one.

Both runs passed DRC (``PASS  drc  3 of 3 items passed``, 1,491 and 1,497 s) and LVS. The tool's
verdicts:

.. code-block:: text

   SIGNOFF FAIL palisade_vrf_b (not signed off): 25 passed; failed: ir, slack, electrical; open: clocks, record; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF FAIL palisade_vrf (not signed off): 27 passed; failed: slack, clocks, record; not applicable: frozen, antenna, rebuilt, faults

Revision A's record check compares with ``runs/signoff.csv``, which keeps r37's passing build:

.. code-block:: text

   FAIL  record       21 of 22 items passed
           fail cell_area_um2: 3031.5, recorded as 2835.5 (within 56.7)

The route stage's 616 repeaters and 1,417 hold buffers account for the growth. Revision A's hold,
port skew and record misses, and revision B's hold and drop misses, are now pending rows; revision
B's electrical row, under which nothing fails, is removed.

Not done
--------

Neither top's misses were read further than the lines above. The hold misses are a few ps on paths
that the ECO round cannot slow without new cells (a bare scan shift wire on revision B, an input
port on revision A); the port skew needs the tree stage's balancing against the new tree; the VDD
drop on revision B is new since r36 and lies in the middle channel near x = 177 um. No flat timing,
IR stack-up, scan shift or connection check was run on these databases.
