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
Since the router does not write its database before its last pass, the run was stopped and started again from ``7_grt.odb`` with its passes capped at nine (``route_iterations``), so that the partition has a routed database with those markers.
