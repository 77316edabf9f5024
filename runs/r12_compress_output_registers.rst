r12: compress output registers kept apart and placed at their pins
===================================================================

Merged row registers.
In r04 and r05 synthesis merged the bank output registers that hold equal bits for several banks.
The row of bank ``b`` is ``{reg, d[7:5]}`` and its half ``d[4]``, so the five register bits are the same for all eight banks of a half and the element bits take one of two values.
One flop then drove up to five north pins 80 um apart, and the row outputs were within 15 ps of their budget.

``flow/synth.tcl`` now sets a keep attribute on the registers named in the level's ``kept_registers`` before generic synthesis, found by a query on the flattened design (the flops that drive ``u_west.bank_row``, ``u_west.bank_half``, ``u_east.bank_row`` and ``u_east.bank_half``).
The query must match at least one register, or synthesis stops.
The compress partition now has 3,374 flops against 3,304, and each of its 687 output registers drives exactly one port (traced from every output port through buffers and inverters on the placed database).

Output register left at the grant.
The first placement with the separate registers gave:

.. code-block:: text

   worst setup slack -139.6 ps, TNS -139.6 ps (slow)
   Startpoint: u_east.bank_valid[7]_reg
   Endpoint: bank_valid[15] (output port clocked by clk)
     2    2.3   40.0   65.8   65.8 v u_east.bank_valid[7]_reg/QN (SDFHx1_ASAP7_75t_L)
     1    9.7  151.8   81.3  147.3 ^ _25452_/Y (INVx1_ASAP7_75t_R)
     1   20.8   55.4   59.9  336.0 ^ place3330/Y (BUFx6f_ASAP7_75t_R)
     1    4.1   20.7   31.9  449.4 ^ output4936/Y (BUFx4_ASAP7_75t_L)
                            -139.6   slack (VIOLATED)

Global placement had left the valid register of bank 15 at x = 54.8 um, 265 um from its pin, on the side of its input from the grant.
That input had 438 ps of slack, while the path to the pin has only the 310 ps that the partition keeps.
Timing-driven placement did not move it.

Two attempts failed before the fix:

- Regions for each bank's output registers under its pins changed nothing (same cells, same slack). A region whose cells are added to it directly, without a group, is not seen by the global placer. The grant region of the plan has never acted for the same reason, and the grant loop closes without it.
- Moving only the register towards its pin made the path worse (-430.9 ps), because its inverter and the buffers that timing-driven placement had kept stayed behind, so the path ran out and back.

Fix: after global placement, ``flow/place.tcl`` moves every output register that stands further than ``pin_register_reach`` (15 um for the compress partition) from its pins to that distance, together with the inverters and buffers between it and the pins, and legalisation follows.
Registers in a placement group are left alone.
185 registers were moved.

.. list-table::
   :header-rows: 1

   * - Figure
     - merged (r05)
     - kept, placed as is
     - kept, register moved
     - kept, path moved
   * - flops
     - 3,304
     - 3,374
     - 3,374
     - 3,374
   * - cells placed
     - 17,789
     - 17,987
     - 18,030
     - 18,013
   * - worst setup slack, slow
     - -8.6 ps
     - -139.6 ps
     - -430.9 ps
     - +40.1 ps
   * - TNS, slow
     - -17.1 ps
     - -139.6 ps
     - -2,364.9 ps
     - 0
   * - worst hold slack, fast
     - +2.0 ps
     - +1.8 ps
     - +1.8 ps
     - +1.8 ps

The worst path is now ``retire_count[3]_reg`` to ``retire_count[3]``, 270 ps of the 310 ps, followed by a lane register load from ``head_reg`` (+48.6 ps) and the registered credit return (+50.2 ps).
No cell is SLVT.

Not checked: the grant region was left as it is in the plan, and whether the grant loop gains from a working region.
