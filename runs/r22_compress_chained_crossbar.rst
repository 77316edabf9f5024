r22: compress crossbar gathered by chains along the band
=========================================================

The compress partition of the first pass did not route at 50% (r20): after the tree 378 tracks overflowed, all of them in the east half between 200 and 280 um, and detailed routing stayed near 20,000 markers from its second pass on.
Each half of its crossbar formed each bank's element with a tree over all sixteen lanes, and the placer spread those trees, so every data bit of every lane ran past every bank of its half and any vertical cut inside a half carried about 512 lane wires (design review R36).

Fix.
Each bank's element is now gathered by two chains of AND-OR steps that meet at the bank's output register, one from each end of the half (plan, Floorplan).
A lane's step stands at its slot's position, so a cut inside a half carries one partial element of each of the eight banks, 256 wires, and in the east half the slots that travel to the centre line as well.
The step is the module ``vrf_compress_gather``, marked ``keep_hierarchy``.
The frontend keeps the hierarchy for the compress partition alone (``kept_hierarchy`` in ``flow/config/vrf_compress.tcl``), every other module is flattened at once, and the steps are flattened after mapping.
Marking the partial sums as kept nets was tried first and did not serve: the mapper kept the nets but rebuilt the logic behind them from the lanes.
The bank group's netlist from the changed synthesis script is identical to the one before, byte for byte.
Function and latency are unchanged: ``make bench`` passes all twelve runs, ``make sim-x`` passes, and ``signoff run signoff/vrf_compress.toml --only lock,design,bench,coverage,mutants`` passes.

The global route after the tree first used the common reserve of ``flow/config/backend.tcl`` (half of M2, 40% of M3).
Its M2 demand then had to move up, global route was still removing overflow after 78 extra iterations and about 15 minutes, and the run was stopped.
With the same reserve as after placement it finished with no overflow.

.. list-table::
   :header-rows: 1

   * - Figure
     - r18 and r20 (tree crossbar)
     - r22 (chains)
   * - cells as synthesised, placed
     - 18,013 placed
     - 17,496, 18,660
   * - cell area and utilisation as placed
     - 2,888.5 um², 50.0%
     - 2,881.4 um², 49.2% (core 328.92 x 17.82 um)
   * - M2, M4, M6 use at global route after placement
     - not recorded, overflow in 2,239 cells at a 25% reserve (r13)
     - 66.5%, 60.1%, 48.0%, no overflow
   * - setup at global route after placement
     - -15.6 ps
     - +25.7 ps
   * - hold buffers at the tree, at global route
     - 698, not recorded
     - 527, 484
   * - clock spread at the flops after the tree (slow)
     - 122.6 ps
     - 84.9 ps (116.2 ps after repair at global route)
   * - overflow after the tree
     - 378 tracks
     - none
   * - setup, hold at global route after repair
     - +3.0, +5.0 ps
     - +10.2, +5.0 ps (19,933 cells, 51.3%)

.. code-block:: text

   M2              151342        108275           71.54%             0 /  0 /  0
   M3              214017         65615           30.66%             0 /  0 /  0
   M4              204027        135800           66.56%             0 /  0 /  0
   M5              155491          5005            3.22%             0 /  0 /  0
   M6              128094         73088           57.06%             0 /  0 /  0
   Total           852971        387783           45.46%             0 /  0 /  0

The band's core grew from 17.55 to 17.82 um, since the chains' steps take more cell area than the trees did, and the partition's outline is now 330 x 18.90 um.

Detailed routing.
The route stage was started with 4 threads, since ``FLOW_THREADS`` on make's command line overrode the stage's own routing thread count, and was stopped in its first pass.
It was resumed from the saved global route (``7_grt.odb``) with the stage's detailed-routing commands and 8 threads, and converged to 27 markers in eight passes, where it stayed:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 15268.     (pass 0, 18.5 minutes)
   [INFO DRT-0199]   Number of violations = 4924.
   [INFO DRT-0199]   Number of violations = 4669.
   [INFO DRT-0199]   Number of violations = 513.
   [INFO DRT-0199]   Number of violations = 84.
   [INFO DRT-0199]   Number of violations = 38.
   [INFO DRT-0199]   Number of violations = 28.
   [INFO DRT-0199]   Number of violations = 27.
   [INFO DRT-0199]   Number of violations = 27.

In the third pass 3,600 of the 4,669 markers were in the east half, most of them end-of-line keep-outs on M2, although the cell density along the band is even (44% to 57% in 20 um bins as placed).
The last 27 sit at the south edge between x = 216 and 229 um, among the ``east_data`` pins, their port buffers and the root of the clock gates of the east half's slot registers.
Global route after the tree with half of M2 held back, over the whole band or over the east half alone, did not clear its overflow in 30 to 50 extra iterations, and both attempts were stopped.
Since the router does not write its database before its last pass, the run was stopped and started again from ``7_grt.odb`` with 10 threads and its passes capped (``route_iterations`` of 9, which is ten passes), so that the partition would have a routed database in time.
It repeated the same counts, and its tenth pass cleared the last markers:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 27.     (pass 8)
   [INFO DRT-0199]   Number of violations = 0.      (pass 9)
   router markers: 0, antenna violations: 0

The routed database therefore comes from the stage's own detailed-routing commands on its own global route, resumed by hand and with a pass cap below the configured 64; ``make`` would reach the same state with 8 threads, since the counts did not depend on the thread count.

Finish and sign-off.
After fill and extraction the partition misses setup by 65.0 ps and hold by 4.7 ps (``8_finish.rpt``).
The ECO round was started and stopped before it had changed anything, to leave time for a whole sign-off run, so ``final.*`` are copies of ``8_finish.*`` and the misses below stand.
``make scan-sim-vrf_compress`` passes (3 chains) and ``make check-vt-vrf_compress`` gives 0% SLVT on the routed database.

.. code-block:: text

   fail setup/func/SS: -0.064951 ns, u_grant.base[3]_reg/QN to u_east_lanes.u_lane_gate.u_icg/ENA; 5 of 6763 endpoints miss
   fail output_setup/func/SS: -0.010077 ns, retire_count[8]_reg/QN to retire_count[8]
   fail hold/func/FF: -0.00585 ns, beat_data[300] to u_upper_lanes.entry_data_0[44]_reg/D; 12 of 6763 endpoints miss
   fail hold/shift/SS: -0.036557 ns, beat_data[300] to u_upper_lanes.entry_data_0[44]_reg/D; 1214 of 6763 endpoints miss
   fail slew/func/SS: 31 pins over; worst place1713/A 0.3732 ns (at most 0.32)
   fail slew/func/TT: 243.48 ps (at most 60), u_grant.returned[15]_reg/CLK; 881 of 3374 pins over
   fail port_skew/func/SS/clk: 0.068788 ns (at most 0.0625), u_grant.returned[15]_reg/CLK at 0.3702, mean 0.3015
   figures: synth_cells=17496 die_area_um2=6237 core_area_um2=5861.2 cell_area_um2=2991.7 wire_length_um=2.2952e+05 power_mw=5.5032 setup_slack_ns=-0.064951 hold_slack_ns=-0.036557

Every other check passed: equivalence, gate-level runs, crossings, placement, grid, routing, antenna, power (5.50 mW at TT), IR drop, DRC, LVS, corners, parasitics, constraints and exceptions; their pending rows were stale and are removed.
The shift mode's constraints still give the inputs a minimum delay of 0, while the functional mode's give 30 ps (r20), so 1,214 inputs miss hold in shift; the two modes need the same budget.
The clock slew of 243 ps at the typical corner on 881 clock pins has not been traced yet.
