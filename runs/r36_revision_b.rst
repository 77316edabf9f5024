r36: revision B built and run through signoff
=============================================

Revision B (level ``palisade_vrf_b``) was built by ``make palisade_vrf_b-gds`` with the flow of
2ec47e2 (the balancing rule that takes out an overshooting delay buffer included) on the partitions'
views of r35. Threads: 4 for synthesis to the tree stage and the finish stage, 8 for routing and the
ECO round. The floorplan stage gave:

.. code-block:: text

   die height: revision A 183.33 um, revision B 172.26 um (cut 11.07 um, 6.04%), north reserve 12.42 and 1.35 um

A first try of the tree stage stopped on the branch balance: the top's own registers were 16.0 ps
before the target of 466.9 ps, one delay buffer took them to 492.2 ps, and the spread check stopped
the stage at 37.6 ps. With the rule of 2ec47e2 that buffer is taken out (``branch clk: a delay buffer
would take it from 450.9 to 492.2 ps against a target of 466.9 ps, so it is taken out``). The tree
stage found 61 early leaves (26 in revision A) and inserted 2,451 hold buffers.
Detailed routing's 30 passes ended with 0 markers; the ECO round left setup +52.2 ps and hold +2.5 ps.

Sign-off, ``signoff run signoff/palisade_vrf.toml -D top=palisade_vrf_b -j 8 --record``
(the figures that it wrote to ``runs/signoff.csv`` were not kept, since the run failed):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed
         fail slew/func/SS: 2 pins over; worst u_ingress.g_slot[0].g_lane[0].u_gate.u_icg/ENA 0.326 ns (at most 0.32), u_ingress.g_slot[0].g_lane[1].u_gate.u_icg/ENA 0.3221 ns (at most 0.32)
   FAIL  clocks       14 of 16 items passed
         fail slew/func/TT: 115.93 ps (at most 60), u_command_queue.g_entry[0].grants_q[89]_reg/CLK; 1 of 3509 pins over
   port_skew/func/SS/clk | 0.057251 ns (at most 0.0625)
   drop/VSS | 0.94686 % (at most 1)
   SIGNOFF FAIL palisade_vrf_b (not signed off): 27 passed; failed: clocks, electrical; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed, slack among them (setup +52.7 ps, hold +1.5 ps), and DRC, LVS and levels.
The drop and power (139.4 mW) rest on the SRAMs' typical-only model and are estimates.

Project checks on revision B's final database: ``make scan-sim-palisade_vrf_b`` (16 chains, 3,591
cycles, pass), ``make check-connections-palisade_vrf_b`` (0 cells with other sources), ``make
check-vt`` (0.12% SLVT) and ``make compare-revisions``:

.. code-block:: text

   PASS pins: 1126 south, east and west pins unchanged, 106 north pins on their tracks, 0 differences

Not run on revision B: flat timing and ``check_ir.py --top palisade_vrf_b``.
