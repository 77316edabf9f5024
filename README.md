# Palisade-VRF

Palisade-VRF is the vector compress-scatter unit and banked register file of a long-vector core, built on ASAP7 at 800 MHz.
It holds 32 vector registers of 256 elements of 32 bits in sixteen 256x64 SRAMs, packs the active elements of a masked source into a destination register through a 16-by-16 crossbar, and returns aligned 16-element read beats.
It is built as a bank partition placed four times, a compress partition and a top, 92,984 placed cells in all with `WRITE_QUEUE_DEPTH` at 24 (4 x 14,750 + 18,660 + 15,324).

![Routed bank group, 80 x 134.19 um](doc/images/vrf_bank_group_routed.png)

The picture shows the routed bank group (run r21), drawn from its GDS on M2 to M6 by `make pictures`: the four SRAMs in two columns at the north, their pins facing the central channel, and the queues below them.
The routed compress partition (r32), the routed top with its partitions' layouts and revision B (both r43, flow of 3744156) are in `doc/images/vrf_compress_routed.png`, `doc/images/palisade_vrf_routed.png` and `doc/images/palisade_vrf_b_routed.png`, drawn by `make pictures`.

## Targets and results

The RTL was frozen at commit a0da3dd (Palisade-VRF design plan, RTL freeze), and coverage runs in CI from then on. Commit bd2e2dd changed the top's RTL once since: a command that writes nothing (zero beats, or no active element in any of its beats) no longer holds reads of its register behind earlier compresses to other registers. The partitions' RTL is unchanged.
The bench figures come from `make bench` at the head of this repository, and `make bench-depth DEPTH=8` gives the same.
**The tops at the head of this repository are not yet signed off.** Their layout on the changed RTL is being built again (run r44); the top figures below come from r43, on the RTL before commit bd2e2dd.
The layout figures come from the runs recorded in `runs/`, all on the frozen RTL. In r35 every level was built again from a clean checkout by make: the partitions with the flow of commit 99d3775 and the GDS stream of 83d3d01, which gave their recorded figures again, and the top with the flow of 2ec47e2 on the partitions' new views; all three whole `signoff` runs of r35 pass. Revision B (`palisade_vrf_b`) was built with the flow of 2ec47e2 in r36 and misses sign-off on three slew pins. In r37 every level was built again on a new machine: both partitions came out byte for byte as signed off and pass their whole runs again, and the ECO round gained the clock-leaf and slew steps meant for revision B's misses (commits dd7d51b to 25aa8cd), whose detailed routes stalled at both tops, so that the tops keep them off; with them off, revision A came out of the flow of f52a857 with r35's figures and passes its whole run again on the new machine (r37).
In r38 and r39 the top's tree, route and ECO settings changed for revision B's misses (commits f9abccc and e1b4b86), and in r39 both tops were built with the flow of e1b4b86 and run through `signoff`: revision B then meets its slew limits but misses hold, port skew and VDD drop, and revision A misses hold and port skew where its build with the flow of f52a857 passed (r35, r37). In r40 the tops' ECO round gained Vt swaps of clock buffers for port skew (commits 4d917b9 and 021564f), and both tops, rebuilt from r39's finish databases with the flow of 021564f, pass port skew and miss hold by 4.7 and 4.6 ps; revision B still misses its VDD drop. In r41 every level was built again from an empty build folder on a new machine, the partitions by `make partitions-backend` and everything else by `make signoff`: both partitions came out byte for byte as signed off and pass their whole runs, and both tops, with the clock buffers moved beside the supply straps before routing, more hold margin at late registers and the ECO round's hold step by clock Vt (commits d75cf25 to 321b201), pass their whole runs (`runs/r41_rebuild_straps_and_hold.rst`). In r43 `make signoff` ran from an empty build folder in a fresh clone (commit 8581e02): both partitions came out byte for byte as before and pass, revision B passes, and revision A failed on input hold (-7.2 ps) and one router short; with hold buffers in revision A's ECO round and no extraction after that round's route (commits 7116ed1 and 3744156), the same build passes at all four levels (`runs/r43_make_signoff_from_empty.rst`). The `palisade_vrf` column below gives r43's figures, from the flow of 3744156, which is the flow at the head of this repository.
Setup figures are at the slow corner with scan flops, clock gates, 5% OCV and 40 ps of uncertainty, and hold at the fast corner.
Figures that rest on the SRAMs' typical-only model are estimates, as `signoff` notes.

| Target | Limit | `vrf_bank_group` | `vrf_compress` | `palisade_vrf` |
|---|---|---|---|---|
| `bench_dense_compress_cycles`, idle unit | 48 | | | 39 |
| `bench_write_latency_cycles` | 10 | | | 9 |
| `bench_read_latency_cycles` | 6 | | | 5 |
| utilisation as placed | 53%, 50% | 53.0% (r11) | 49.2% (r22) | |
| top channel width | at most 12 um | | | 11.2 um (`make check-floorplan-levels`) |
| SLVT share | at most 25% | 0%, final (`make check-vt`) | 0.4%, final (r32) | 0.5%, final (r43) |
| global route overflow | none | none (r21) | none after the tree (r31) | none after the tree (r43) |
| router markers | 0 | 0 (r21) | 0 (r31) | 0, final (r43; the route stage left 1, which the ECO round's route took away) |
| setup | 0 ps or more | +32.3 ps, sign-off (r23, r35, r41, r43) | +5.4 ps, sign-off (r32, r35, r41, r43) | +15.4 ps, sign-off (r43) |
| hold | 0 ps or more | +3.6 ps, sign-off (r23, r35, r41, r43) | +2.7 ps (SS), +5.0 ps (FF), sign-off (r32, r35, r41, r43) | +3.4 ps (FF), sign-off (r43) |
| static IR drop | 1% a level | 0.25% (r23, estimate) | 0.23% (r32, estimate) | VSS 0.95%, VDD 0.86% (r43, with the partitions' own power, estimate) |
| clock spread at the flops (slow) | | 48.9 ps about 258.2 ps (r21) | 103.0 ps about 331.3 ps (r31) | 122.0 ps about 451.4 ps (r43, final) |
| clock-pin slew at TT | at most 60 ps | pass (r23) | 53.8 ps, pass (r32) | 49.4 ps, pass (r43) |
| port skew | within 62.5 ps of the mean | pass (r23) | 54.3 ps, pass (r32) | 48.9 ps, pass (r43) |
| DRC, LVS | no class beyond a stock block's | pass (r30, r34, r41, r43) | pass (r32, r34, r41, r43) | pass (r41, r43) |
| data connections kept from global route | every cell | pass (r30) | pass (r32) | pass (r34) |
| scan shift | every chain | 3 chains pass, final (`make scan-sim`) | 3 chains pass, final (r32, `make scan-sim`) | 16 chains through the partitions pass, final (r34) |
| `signoff` whole run | SIGNOFF PASS | PASS (r23, r30, r34, r35, r41, r43) | PASS (r32, r34, r35, r41, r43) | PASS (r35, r41, r43; revision B r41, r43) |

## Status

Closed: the specification (Palisade-VRF interface and Palisade-VRF design plan), the Murphi models, the reference model, the RTL (frozen), the self-checking testbench with coverage and mutants passing at every level, the flow through routing, fill, the ECO round, GDS and timing views for the partitions, the top's tree and detailed route, and whole sign-off runs at every level: all four levels, revision B included, give SIGNOFF PASS with the flow of 321b201 (r41) and again with the flow of 3744156 (r43).
The bank group is signed off: `signoff run signoff/vrf_bank_group.toml` gives SIGNOFF PASS (r23, r30, and again on its current GDS in r34).
The compress partition is signed off: `signoff run signoff/vrf_compress.toml` gives SIGNOFF PASS (r32, and again on its current GDS in r34), with its far leaf runs fed through repeaters and its last slew and hold misses mended by Vt swaps in the ECO round; its figures are in `runs/signoff.csv`.
The top's first whole sign-off run failed (r27) on a scan restitch that had rewired one flop's logic; that and its other findings are fixed in the flow, and `make check-connections` now compares every level's data connections with those at global route.
The top was then built again on the signed-off partitions (r33): it routed with no router marker, kept every cell's data connections and shifted all 16 chains, and its whole sign-off run passed everything but input hold, port skew, clock-pin and data slew and the drop on VSS.
Reading r33 gave three causes, each fixed in the flow and built in r34: the core grid's M5 straps stopped one rail row short of the partitions in the middle channel, so two VSS rails were fed only from the die's ends; the SDC picked the port budgets' reference register before any parasitics were loaded, 55.7 ps after the true mean at the fast corner, so the flow repaired input hold against budgets that sign-off does not use; and the tree builder's second-level buffers stood at mid-height in a bank channel, far from all of their loads.
In r35, built again from a clean checkout with the tree stage's buffers free to move down into the middle channel and 12 ps more hold margin at the partitions' inputs in the top's back end, the top's whole sign-off run passes: `signoff run signoff/palisade_vrf.toml` gives SIGNOFF PASS (setup +5.4 ps, hold +1.6 ps, port skew 41.1 ps, clock-pin slew 49.4 ps at TT), and its figures are in `runs/signoff.csv`. Its 16 chains shift (`make scan-sim`), every level keeps its data connections (`make check-connections`), and the IR stack-up passes (`make check-ir`: 1.2% on VSS and 1.11% on VDD across top and bank group, estimates).
Flat timing across the levels (`make flat-timing-palisade_vrf`, the levels' final netlists with their SPEFs stitched at the partition pins) on r35 meets setup and hold in both modes at both corners (worst hold +1.6 ps, functional mode at the fast corner; r34 missed it by 12.2 ps).
Revision B (`palisade_vrf_b`): the same design on a die cut from the north to 94% of revision A's height and down to the row grid (172.26 um against 183.33 um, 6.04%), with the same partitions' views. Its placed database passes the floorplan check and keeps every south, east and west pin of revision A's routed top, with the AXI4-Lite pins on their tracks along the new edge (`make compare-pins`); routed (r36), its 16 chains shift, every cell keeps its data connections, and `make compare-revisions` finds all 1,126 south, east and west pins unchanged and the 106 AXI4-Lite pins on their tracks. Its first whole sign-off run (r36) passes slack (setup +52.7 ps, hold +1.5 ps), port skew (57.3 ps), the drop, DRC, LVS and levels, and fails on one clock pin's slew at TT (115.9 ps against 60 ps) and two clock-gate enable pins' data slew at SS (326.0 and 322.1 ps against 320 ps), listed in `signoff/pending`.
Reading r36's misses on revision B (r37): the clock pin's leaf buffer stood in the south channel, across the compress partition from its only flop, where the tree stage's centring rule had put it; the two enables share one long net whose driver the ECO round's Vt swaps had taken just under 320 ps in the flow's extraction, and sign-off read 2 to 6 ps more. The ECO round can now estimate every register clock pin's slew at TT from the slow corner and move or upsize the buffer of a leaf over 55 ps (on revision B it finds exactly that leaf, at 117.2 ps against sign-off's 115.9), and keep a slew margin in its swaps for slew, with the drivers that they leave resized. At the tops the detailed routes of those rounds stalled (revision A, 242 resized drivers: 447 violations after 9 passes; revision B, one moved buffer: 639 after 4), so both steps are off there and the round is as in r35 and r36.
Revision B's misses were read again in r38: the tree stage of f9abccc takes a buffer whose median falls on a partition to the edge nearest its loads, after which no clock leaf stands over 55 ps at TT by the ECO round's estimate, and the route stage repairs slew again after setup repair and at a 30% margin. That build still left 113 pins over the slew limit after the ECO round, nearly all partition input pins. Their cause (r39): the partitions' timing views give their input pins no slew limit, so the route stage's design repair judged nets such as `beat_data[24]`, which runs 170 um along the compress partition's south edge from its west pin to its east pin, at their drivers only, while sign-off holds every pin to 320 ps. The route stage now sets that limit on the whole design at a top (commit e1b4b86), which inserted 588 repeaters on revision B. The ECO round's detailed route at the tops stalled on the clock nets' non-default rule (r38); the round now takes the rule off while it routes and restarts a route that stops on DRT-1231, but a round that resized 128 bus drivers on revision B still ended with 226 violations in the south channel (r39), so the tops' rounds keep resizing and new cells off.
Sign-off of both tops with the flow of e1b4b86 (r39): revision B passes electrical and clock-pin slew, both of which it missed in r36, and everything else but hold at FF (-4.6 ps, 4 endpoints, a bare scan shift wire between two command-queue flops), port skew (78.3 ps against 62.5 ps) and VDD drop (1.23% against 1%); revision A passes everything but hold at FF (-4.0 ps, 23 endpoints, from input port `rd_reg[4]`) and port skew (65.2 ps). The misses stand in `signoff/pending` with their figures; the DRC lines of both runs are in the run record (`runs/r39_partition_pin_slew.rst`).
Reading r39's misses and mending two of them (r40, `runs/r40_port_skew_and_straps.rst`): the late port registers of both tops are the south channel's ingress and read-port lanes, behind delay buffers that the tree stage gave that branch while it was early, and revision B's early ones two single-flop leaves of the command queue's first entry. The ECO round now swaps one clock buffer of each port register beyond 42.5 ps of the mean at a time, the deepest whose registers below all stand on its side, to its faster or slower Vt twin; on the routed tops this took revision A's latest port register from +65.2 to +40.2 ps (81 swaps) and revision B's from +59.1 and -80.5 ps to +45.9 and -47.3 ps (86 swaps), with setup unchanged, and both sign-off runs of r40 pass port skew, so those pending rows are gone. Revision B's VDD hotspot is a register-tree buffer at the east end of the 5.7 um rail rows between bank groups 1 and 2, 3.5 um along the rails from their only M5 strap; an ECO step that moved it and three more clock buffers beside the strap brought sign-off's VDD drop to 0.86%, but the round's detailed route of those few nets left over 2,000 corner-spacing and min-area markers across the die in sign-off's routing check, so that step is off and the drop stays open. A round of hold buffers alone left hold at -40.1 and -49.7 ps after its extraction, so the tops still place no new cells in the round. Hold stays at -4.7 ps on revision A (28 endpoints, input paths into the late south lanes whose cells are already RVT, and one scan shift at -0.6 ps at SS whose launch the swaps moved earlier) and -4.6 ps on revision B (7 endpoints, bare scan shift wires).
Mending the last misses (r41, `runs/r41_rebuild_straps_and_hold.rst`), on a rebuild of every level from an empty build folder: the tops' tree stage now moves each clock buffer that stands more than 2.7 um from an M5 strap beside one and fixes it there before routing (revision B's hotspot buffer among four, and three aclk buffers of revision A), so that the ECO round routes nothing; registers clocked more than 25 ps after their clock's mean get 10 ps more hold uncertainty in the flow through a flow-only switch of the SDC; the round takes back port-skew swaps that lower the worst hold; and a new step of the round mends hold misses whose data cells are all RVT by swapping the capture register's leaf clock buffer to its faster twin or the launch register's to its slower one, within setup, worst-hold and port-skew bounds, to 2 ps (18 swaps on revision A, 6 on B). Both tops then give SIGNOFF PASS (setup +12.3 and +16.4 ps, hold +0.47 and +0.36 ps at FF, port skew 50.5 and 49.7 ps, drop 0.95% on VSS and 0.86% on VDD, estimates), recorded in `runs/signoff.csv`. On those final databases `make sim-x`, `make scan-sim`, `make check-vt`, `make check-ir`, `make check-floorplan-levels`, `make check-connections` and `make compare-revisions` pass, and `make flat-timing` does not (see Open).
Flat timing and a rebuild from an empty build folder (r42, r43; `runs/r42_partition_margin_and_eco_wires.rst`, `runs/r43_make_signoff_from_empty.rst`): a trial of both tops with 16 ps of hold margin at the partitions' inputs (r42) passed revision B's whole run but still read flat hold -0.2 ps on a compress-partition input, where the partition's view checks hold 16.5 ps under the flat figure, mostly the 5% derates that the view's arcs appear to leave out; the tops' back end now keeps 24 ps there, and 25 ps more setup margin on the clk inputs, since flat timing counts the port budgets from a reference register 17.8 ps later than the top's own (commit 8581e02). The same trial found why the ECO round's detailed route had been unusable at the tops: with the untouched nets' route guides cleared, the router wrote every net back without its wires (revision A's marker round left 90 um of wire on the die); the round now keeps every guide and stops if an untouched net loses its wires, a check seen to fail on that input. With that, a round of hold buffers works at the top: on r43's revision A it placed 137, routed 680 nets again with no marker left, and took sign-off's hold from -7.2 to +3.4 ps, once the extraction that had followed its route, which takes the router's patch wires off the database and broke sign-off's routing check with 7,236 min-area violations, was moved after the final write (commits 7116ed1 and 3744156). Revision B's round places none, since it passes without them and with them its route restarted on DRT-1231 and routed the whole die again. On r43's final databases `make signoff` ended with no failure: all four whole runs pass, and `make sim-x`, `make scan-sim`, `make check-vt`, `make check-ir`, `make flat-timing` (worst hold +3.4 and +3.6 ps at FF, worst setup +15.4 and +25.7 ps at SS), `make check-floorplan-levels`, `make check-connections` and `make compare-revisions` pass.
The partition clk pins' spread at the top (11.8 ps at the tree stage, 52.5 ps after routing) comes from the clock spine: the tree stage estimates its four 100 um stages on M6, and detailed routing put them on M4, whose resistance is 1.7 times as high, so the east partitions arrive up to 18 ps later than estimated (r37).
CI passes.

Open, most important first:

1. Flat timing passes on r43's final databases (worst hold +3.4 ps on revision A and +3.6 ps on revision B, functional mode at the fast corner), with a thin margin. The partitions' timing views appear to leave out the 5% derates on the partitions' own clock and input paths (r42: a compress-partition input's hold check read 16.5 ps under the flat figure), so the tops' back end keeps 24 ps more hold margin at the partitions' inputs and flat timing remains the only check of those paths.
2. A route-stage marker at a top is not mended: revision A's detailed route left one short on M6 between `net138` and the compress partition's obstruction beside its east-edge pin `scan_out[1]` in r42 and again in r43, and the ECO round's marker round, even with M6 and M7 blocked over the partition's edge, drew it again; in r43 the hold-buffer round's route took it away. A round whose detailed route restarts after DRT-1231 routes the whole die again (r42's revision A: hold from -0.9 to -22.3 ps in the flow; r43's revision B: 333 violations left), which is why revision B's round places no hold buffers. The ECO steps that move clock leaves or swap for slew and then extract would lose the router's patch wires, as the hold round did before commit 3744156; neither has routed anything since r37.
3. The late-register margin's cost at the tree stage (3,092 and 3,241 hold buffers there in r43, against 2,286 on revision A in r35 before that margin) has not been weighed against what it saves later.
4. The clock spine's routing layer (M4 against the estimate's M6) is not yet fixed in the tree stage or the route stage.
5. The partitions' timing views carry no slew limit on their input pins; the top's route stage sets one on the whole design in their place.
6. `signoff/pending` keeps the bank group's SRAM halos in the floorplan check and the locked cell limits, which are twice the requirements' estimates.

The serious findings R1 to R11 of the design review (doc/design_review.rst) are covered by named bench runs, Murphi models or flow runs: R1 to R10 pass, and R11 passes at the centre line. R36, the crossbar's wiring inside each half, passes with the chained crossbar, which routes with no router marker (r22).
The misses that are allowed to land stand in `signoff/pending` with their figures.

## Build and test

```
make ci                       # what CI runs on every landing
make bench                    # top bench on the RTL
make bench-depth DEPTH=8      # the same runs at another queue depth
make sim-x                    # four-state simulation after reset
make model                    # Murphi models, outside CI
make scan-sim                 # shift through every chain of every level
make check-vt                 # SLVT share of every level
make check-ir                 # IR-drop shares and SRAM power in the sign-off reports
make compare-pins A=... B=... # south, east and west pins of two revisions
make compare-revisions        # the same on the routed tops of revisions A and B
make flat-timing              # the top linked flat with its partitions, both modes and corners
make check-connections        # every level's data connections unchanged from global route
make signoff                  # every level from a clean checkout to GDS, then signoff and the checks above
```

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` and `signoff run --early` on every level, the flow through global placement, and the floorplan check.
`make signoff` takes hours and runs outside CI.
CI runs `signoff` with `-j 1`: with its bench runs side by side, version 1.6d once stopped the bank group's mutants check with 'Text file busy' on a run script that it had just written (a CI run on commit 96418f7), a fault of the command and not of the design.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed) | sign-off of every level, see `signoff help` |
| Yosys | synthesis, with `read_slang` built in |
| OpenROAD | floorplan, power grid, placement, clock tree, routing, ECOs |
| OpenSTA | flat timing across the levels |
| Verilator | testbench and scan shift simulation |
| Icarus Verilog | four-state simulation after reset |
| KLayout | GDS |
| rumur (Debian package `rumur`) | Murphi models for `make model` |

The ASAP7 platform is read from `$FLOW_HOME/platforms/asap7` and is not copied into the repository.

## Layout

| Path | Content |
|---|---|
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | top testbench, and models of the clock-gate cell and the SRAM |
| `model/` | reference model, and Murphi models in `model/murphi/` |
| `designs/` | design description of each level for `signoff` |
| `flow/` | Tcl scripts of each flow stage, settings, constraints by mode, and the project's checks |
| `mk/` | make rules |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | interface, plan, integration notes, design review, model checking |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/`, `tests/fixtures/` | test inputs written here, and files taken from elsewhere |

Build outputs go to `build/`, which is not committed.
