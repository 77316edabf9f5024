r35: every level rebuilt from a clean checkout, and the top signed off
=====================================================================

The build folder was empty, so every level was built again from the sources by make: the two
partitions by ``make partitions-backend`` with the flow of commit 99d3775 and the GDS stream of 83d3d01
(no time stamps), and the top by ``make palisade_vrf-gds`` with the flow of 2ec47e2 on the partitions'
new views. Threads: 4 for synthesis to the tree stage and for the finish stage, 8 for the route stage
and the ECO round. The top's tree stage ran before the balancing rule of 2ec47e2 that takes out an
overshooting delay buffer; run again with that rule from the same ``5_grt.odb`` in a scratch folder,
it gave a byte-identical ``6_cts.odb`` (the rule did not fire), so the database stands for that commit.

Partitions.
Both rebuilt to the figures on record (the bank group's ECO round: setup +29.2 ps, hold +3.6 ps;
the compress partition's: +6.9 and +5.0 ps, 20,573 cells, as in r31 and r32), with 0 router markers.
The compress partition's final DEF streamed twice gave the same GDS bytes
(``bb317c1325693ff918efcc7bd684bdf8``). Both whole runs passed:

.. code-block:: text

   SIGNOFF PASS vrf_bank_group: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS vrf_compress: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals

Top: what changed since r34 (2ec47e2).

- Clock-pin slew (76.4 ps on 15 pins in r34): the second round of tree-buffer moves refused any move
  of a buffer that stood above the bank row to another channel, so a command-queue leaf buffer in the
  third bank channel stayed up to 87 um from its flops in the middle channel. A buffer may now move
  down into the middle channel below the bank row; only a place above the row in another channel is
  refused, since a net between two channels above the row crosses the bank group between them.
- Input hold at the partitions (-3.5 ps in r34 on ``scan_in[12]`` into the compress partition's
  ``scan_in[0]``): the route stage kept its 5 ps margin there with global-route parasitics and lost
  8.5 ps to the routed ones. The top's back end now sets ``::partition_input_hold_margin_ps`` (12 ps),
  which the SDC turns into a hold uncertainty of 22 ps on the partitions' clk pins in place of the
  clock's 10 ps; sign-off does not set it.

Tree stage.

.. code-block:: text

   tree buffers beside their loads, pass 0: 600 buffers, moved 2868.5 um in all
   tree buffers beside their loads, pass 1: 600 buffers, moved 443.5 um in all
   early leaves of clk: 26, delay buffers 44
   mean flop arrivals after 22 delay buffers: clk 467.0 aclk 470.9 u_bank_group_0 455.3 u_bank_group_1 455.3 u_bank_group_2 454.6 u_bank_group_3 462.7 u_compress 466.9
   [INFO RSZ-0032] Inserted 2286 hold buffers.

Route stage (about 30 minutes). The first global route cleared its overflow in 15 extra passes;
repair inserted 34 buffers for slew, and hold repair found 934 endpoints and inserted 937 buffers
(139 in r34: the partitions' inputs now carry the extra margin). Global route after repair: setup
+24.2 ps, hold +2.9 ps. Detailed routing's 28 passes left 7,669, 1,269, 765, 53, then 3 for seven
passes and 2 for fifteen, then 1 and 0 markers.

ECO round (Vt swaps only, as set for the top): 43 cells to a faster Vt and 96 to a slower one for
timing, 210 to a faster one for slew (204 slew violations before, 0 after); setup +5.4 ps, hold +1.6 ps.

.. code-block:: text

   clock  corner sinks  count      min     mean      max   spread
   clk    slow  flop    3426    402.9    459.2    535.9    133.0
   clk    slow  partition      5    442.4    459.8    490.1     47.7

The partitions' clk pins spread over 47.7 ps at the slow corner after routing, against 11.8 ps at the
tree stage; port skew and slack pass, and the cause was not read.

Sign-off. A first whole run (``signoff run signoff/palisade_vrf.toml -j 6``) passed every check but
slack and clocks, which failed only because nothing was left under their pending rows; with those
rows removed, the whole run with ``--record -j 4`` passed and wrote the top's rows in
``runs/signoff.csv``:

.. code-block:: text

   setup/func/SS | 0.00543 ns (at least 0), _21734_/QN to u_ingress.g_out_lane[0].u_gate.u_icg/ENA
   hold/func/FF  | 0.001587 ns (worst of both modes at FF)
   port_skew/func/SS/clk | 0.041104 ns (at most 0.0625), u_read_port.g_lane[0].data_q[29]_reg/CLK at 0.4181, mean 0.4592; 0 of 1688 port registers over
   slew/func/TT | 49.398 ps (at most 60), u_event_counters.reads[23]_reg/CLK; 0 of 3509 pins over
   drop/VDD | 0.85571 % (at most 1), 5.99 mV at u_bank_group_0 (43.011, 102.957)
   drop/VSS | 0.94686 % (at most 1), 6.63 mV at u_bank_group_3 (306.963, 102.573)
   total | 139.3 mW on the run test=workload, mode func, corner TT
   SIGNOFF PASS palisade_vrf: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The drop and the power rest on the SRAMs' typical-only model and are estimates.

Project checks on the final databases (``DATABASE_<level>`` naming each level's ``final.odb``):
``make scan-sim-palisade_vrf`` (``SCAN SHIFT PASS: 16 chains, 3591 cycles``), ``make check-connections``
(every level: 0 cells with other sources), ``python3 flow/checks/check_ir.py --top palisade_vrf``
(0 failed: 1.2% on VSS and 1.11% on VDD across top and bank group, estimates) and
``make flat-timing-palisade_vrf`` after the three sign-off runs, which meets setup and hold in both
modes and at both corners:

.. code-block:: text

   PASS func slow setup: WNS 5.4 ps, TNS 0.0 ps
   PASS func slow hold: WNS 12.5 ps, TNS 0.0 ps
   PASS shift slow setup: WNS 918.2 ps, TNS 0.0 ps
   PASS shift slow hold: WNS 21.5 ps, TNS 0.0 ps
   PASS func fast setup: WNS 241.9 ps, TNS 0.0 ps
   PASS func fast hold: WNS 1.6 ps, TNS 0.0 ps
   PASS shift fast setup: WNS 1040.8 ps, TNS 0.0 ps
   PASS shift fast hold: WNS 5.6 ps, TNS 0.0 ps

In r34 the same check missed hold at the fast corner by 12.2 ps (functional) and 5.4 ps (shift).
