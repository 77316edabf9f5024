r05: ci-flow on changed compress RTL
====================================

``make ci-flow`` was run while the compress partition's RTL had changed since r04.
The stage hashes saw the new sources, so the target rebuilt ``vrf_compress`` from synthesis through placement and then ran the flow's checks, in 7 minutes 43 seconds with 4 threads.

.. code-block:: text

   vrf_compress: synth
     16089 2.35E+03 cells
   4_place of vrf_compress
   cells 17789 (flops 3304, clock gates 15, buffers 3955), SLVT 0.0%
   worst setup slack -8.6 ps, TNS -17.1 ps (slow), worst hold slack 2.0 ps (fast)
   ci-flow checks passed: constraints, 0 macros, supplies

``check_setup -verbose`` was clean (no unconstrained endpoint, no unclocked register), no constraint matched nothing, and every supply pin was connected with both grids whole.

.. list-table::
   :header-rows: 1

   * - Figure
     - r04 RTL
     - r05 RTL
   * - cells after synthesis
     - 16,216
     - 16,089
   * - cells placed, with scan
     - 18,156
     - 17,789
   * - worst setup slack, slow
     - +15.4 ps
     - -8.6 ps
   * - TNS, slow
     - 0
     - -17.1 ps

The two failing endpoints are ``bank_valid[11]`` and ``bank_valid[12]``, driven by ``u_east.bank_valid[3]_reg`` and ``[4]_reg``: output paths that have 310 ps inside the partition and cross part of the east half to reach their north pins.
They are within the phase's aim of -60 ps.
The row outputs of r04 (one merged flop driving up to five pins) stay close behind at +6.5 ps.

Not checked here: the global route of this netlist. The global route of the r04 netlist had overflow after its first pass and was still in the router's extra iterations when this record was written, so the centre-line overflow that the plan asks for is not yet known.
