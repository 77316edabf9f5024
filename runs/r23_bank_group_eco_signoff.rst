r23: bank group ECO by Vt swaps, and sign-off
==============================================

The whole sign-off run of r21 left one miss in the bank group: hold at the fast corner, -6.0 ps at 13 SRAM pins of ``u_bank_3`` and ``u_bank_0`` (twelve write-data pins and one address pin).
The first ECO round of r21 inserted 71 hold buffers and then re-routed the whole block, because every net still carried its route guides from the first global route.
With only the new and changed nets keeping their guides, the detailed router still reported about 775 markers after a third of its first pass, and the round was stopped.

The failing paths are short and have plenty of setup slack, for example:

.. code-block:: text

   u_bank_3.u_sequencer.current_data[23]_reg/QN (SDFHx1_ASAP7_75t_L)   185.0
   _13533_/Y (INVx1_ASAP7_75t_R)                                         198.1
   _14603_/Y (AO21x1_ASAP7_75t_R)                                        225.8
   u_bank_3.u_sram.u_macro/wd_in[55] (fakeram_256x64)                    228.4  hold slack -6.0 ps
   setup slack through the same pin                                               +510.4 ps

Fix.
The ECO round (``flow/eco.tcl``) now runs between fill and the final database, on the finish stage's own extraction, which gives the same worst hold slack as sign-off's.
It first swaps cells on each failing hold path to their slower Vt twin (SLVT to LVT, LVT to RVT), from the endpoint back to the launching flop, while setup keeps its floor.
A twin's layout differs only in the Vt layers, so the routing stays as it is.
Cells are placed and nets routed again only if setup or hold still fails after the swaps.
The finish stage now writes ``8_finish.*``, and the ECO round writes the level's ``final.*``, so ``make signoff`` includes it.

.. code-block:: text

   cells swapped to a slower Vt: 72
   after the swaps: setup 29.2 ps, hold 3.6 ps
   cells added: 0, nets rerouted: 0
   router markers: 0, antenna violations: 0

Sign-off.
``signoff run signoff/vrf_bank_group.toml`` at this commit's flow found only the stale pending row for hold; with that row removed, the run with ``--record`` passed and wrote ``runs/signoff.csv``.

.. code-block:: text

   SIGNOFF PASS vrf_bank_group: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record
   figures: ... cell_area_um2=2949.2 wire_length_um=1.3595e+05 power_mw=32.179 period_ns=1.25 setup_slack_ns=0.032323 hold_slack_ns=0.003595 timed_endpoints=19538

.. list-table::
   :header-rows: 1

   * - Figure
     - r21
     - r23
   * - setup, sign-off (SS)
     - +32.3 ps
     - +32.3 ps
   * - hold, sign-off (FF)
     - -6.0 ps, 13 endpoints
     - +3.6 ps
   * - cells
     - 16,896
     - 16,896 (72 of them now RVT)
   * - power, workload at TT (SRAMs at 5 mW, estimate)
     - 32.18 mW
     - 32.18 mW
   * - verdict
     - FAIL (hold, stale pending rows)
     - PASS

The router markers of the routed database (0, r21) were carried over from the route stage, since the round routed nothing.
The route stage's metrics file had been rewritten by a route start that was stopped at once, and had lost those two lines; they were restored from r21's log.
The hold margin of 5 ps was not reached on two endpoints (3.6 and 3.85 ps), whose paths have no faster cell left to swap.
