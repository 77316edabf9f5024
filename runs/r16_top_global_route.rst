r16: top level timing after global route
========================================

``palisade_vrf`` was taken from placement through global route on the partitions' cached abstracts, with 4 threads (``make palisade_vrf-grt``).
As committed before this run, the top met setup as placed and missed it after global route on three paths, each a register whose output crosses the die in the cycle:

.. code-block:: text

   4_place  worst setup slack 48.1 ps, TNS 0.0 ps (slow), worst hold slack 2.2 ps (fast)
   5_grt    worst setup slack -319.2 ps, TNS -5082.9 ps (slow), worst hold slack 2.5 ps (fast)

   Startpoint: u_read_port.reads_issued_reg
   Endpoint: cmd_ready (output port clocked by clk)
        1   61.7  300.4   88.6  171.9 ^ place775/Y (BUFx3_ASAP7_75t_R)
                 1008.6  334.1  506.0 ^ _13310_/B (NOR3x1_ASAP7_75t_R)
                                -319.2   slack (VIOLATED)

   Startpoint: u_event_counters.done_event_reg
   Endpoint: u_event_counters.dones[31]_reg
        2   32.4  225.6  161.1  161.1 v u_event_counters.done_event_reg/QN (SDFHx2_ASAP7_75t_R)
                  344.2   93.2  254.3 v place827/A (BUFx3_ASAP7_75t_R)
                  422.7  138.0  503.0 v _13605_/A (OR5x1_ASAP7_75t_L)
                                -296.9   slack (VIOLATED)

   Startpoint: u_reset_sync.sync_out_reg
   Endpoint: done_valid (output port clocked by clk)
                  397.7   60.7  482.7 ^ _13027_/A (NOR2x1_ASAP7_75t_R)
                                -159.2   slack (VIOLATED)

Diagnosis
---------

``reads_issued`` stood at (206.3, 32.1) um beside the read port's hazard compare, and it drives only the AND gate of ``cmd_ready``, which stands in the command region at the east edge.
That left 140 um of wire between the register and the pin, inside the 625 ps output budget, driven by one BUFx3.

The event counters were not in the AXI4-Lite region: none of their 207 flops belonged to a group, and the AXI4-Lite group held only the slave and its synchroniser.
The 192 wires of the aclk read multiplexer still drew the counters north into the channel between bank groups 1 and 2 (y = 78 to 170 um), while ``done_event`` stood at (339.5, 34.8) um beside the command queue that raises it.
The path therefore spent 231 ps on two wires before the counter's 32-bit carry chain, which takes about 830 ps of logic on its own.

The ``clk`` reset synchroniser stood at (187.5, 32.1) um, near the south control pins and 145 um from the gate of ``done_valid``.
Its output reached that gate through two buffers with a 398 ps slew.

Fix
---

The floorplan script now gives three blocks a placement region of their own, as it does for the AXI4-Lite block and the command queue:

- ``u_read_port.reads_issued_reg`` joins the command region, so that its input crosses the die with a whole cycle and its output stays beside ``cmd_ready``.
- The event counters have a region of 5.7 x 40.0 um at the south end of the channel between bank groups 1 and 2, near the ingress, the read port and the compress partition, whose events they count (859 cells, 142.8 um², 63% of the region).
  Their reads over the timed crossing to aclk then run about 90 um to the AXI4-Lite block.
- Both flops of the ``clk`` reset synchroniser have a region of 8.0 x 3.9 um in the middle channel at x = 270 um, about 75 um from the east pins and 125 um from the south control pins, since the east budget is the smaller.
  The logic that serves only the synchroniser's output joins it, 71 cells at the floorplan and, after placement's repair, the two flops and two inverters.

A reset distribution was tried first: two registers loaded from the synchroniser output, one serving the south ports and the partitions and one the command queue and the east ports, used both as the domain's reset and to gate the ready and valid outputs.
Synthesis merges two such flops, so each was kept by a ``keep`` attribute on its process.
It closed ``done_valid`` (+157.3 ps after global route) but delays the ``clk`` reset by one edge, and the Palisade-VRF interface (Clocks and resets) gives assertion and release two edges after the pin changes.
``make bench`` failed every run, each at the edge at which the reset should have acted:

.. code-block:: text

   ERROR 29.188 ns edge 23 test workload: ready high in clk-domain reset (in_ready 1 cmd_ready 1 rd_ready 1)
   all runs: 2.56 s, 12 failed

The RTL was therefore left unchanged, and the synchroniser is placed instead.

Results
-------

Slacks are at the slow corner after global route, those of single paths from a timing session on the saved database with the same global route.

.. list-table::
   :header-rows: 1

   * - Figure
     - before
     - reset distribution registers
     - synchroniser region (committed)
   * - worst setup slack, 4_place
     - +48.1 ps
     - +65.8 ps
     - +47.3 ps
   * - worst setup slack, 5_grt
     - -319.2 ps
     - -273.8 ps
     - -209.2 ps
   * - TNS, 5_grt
     - -5,082.9 ps
     - -22,588.5 ps
     - -6,269.8 ps
   * - worst hold slack, fast
     - +2.5 ps
     - +2.5 ps
     - +2.6 ps
   * - ``cmd_ready``
     - -319.2 ps
     - +190.1 ps
     - +80.8 ps
   * - ``done_valid``
     - -159.2 ps
     - +157.3 ps
     - +95.1 ps
   * - event counters
     - -296.9 ps
     - +135.6 ps
     - +114.7 ps
   * - overflowing gcells (tracks)
     - 795 (1,459)
     - 584 (1,000)
     - 1,104 (1,930)
   * - cells (no taps)
     - 13,187
     - 13,196
     - 13,343
   * - ``make bench``
     - 12 passed
     - 12 failed
     - 12 passed

The three paths now meet timing, and every ready and valid output has at least 80.8 ps.
Global route overflows in 1,104 gcells against 795 before, all of them east of x = 250 um and none within 10 um of the centre line: 1,038 at the east end of the compress band, the middle channel and the bank row around the command region, as before, and 66 over the compress band near the synchroniser's region.
The worst path is now the completion test in the command queue, which was not among the five worst paths before (all at -159.2 ps or worse):

.. code-block:: text

   Startpoint: u_command_queue.writes[41]_reg
   Endpoint: u_command_queue.write_target[10]_reg
        3   17.7  284.3  129.5  922.4 ^ _15421_/Y (NAND2x1_ASAP7_75t_R)
       20   33.7  125.5  110.7 1052.4 ^ place610/Y (BUFx5_ASAP7_75t_R)
                                -209.2   slack (VIOLATED)

Of the 127 failing endpoints, 124 are the stored grant counts (``write_target``), reloaded in one cycle by the all-bank completion decision.
That logic has no region and moves with every change to the placement around it (-273.8 ps with the distribution registers and no synchroniser region), which is the structural problem described in r14: the decision crosses the east half of the die in one cycle.
A register after the sixteen per-bank results would take it off the die's width, at the cost of the write path's spare cycle.

The other three failing endpoints are these:

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Startpoint
     - Slack
   * - ``u_ingress.beat_last_reg``
     - ``_17731_``
     - -43.5 ps
   * - ``u_read_port.reads_issued_reg``
     - ``u_command_queue.entry_reg[8]_reg``
     - -37.3 ps
   * - ``u_read_port.ready_q_reg``
     - ``u_command_queue.entry_reg[8]_reg``
     - -7.0 ps

Moving ``reads_issued`` to the east edge gives its input a round trip in one cycle: a command's register leaves the command region, is compared with the waiting read's register at the read port, and the result returns to the east edge.
The input arrives at 1,215.8 ps, 37.3 ps after the register's setup time, where its output had missed by 319.2 ps.
Closing the round trip needs a change in the RTL, either the compare next to the command queue or one more register on the decision with ``cmd_ready`` held low for the extra cycle.

The figures of the committed column come from ``make palisade_vrf-grt`` on the files as changed here.
The run with the reset distribution registers was made the same way, on RTL that was then reverted.
Not run: the scan shift mode, setup at the fast corner, and every stage after global route.
The partitions were not rerun, and their cached abstracts were used as they stand.
