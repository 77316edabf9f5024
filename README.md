# Palisade-VRF

Palisade-VRF is the vector compress-scatter unit and banked register file of a long-vector core, built on ASAP7 at 800 MHz.
It holds 32 vector registers of 256 elements of 32 bits in sixteen 256x64 SRAMs, packs the active elements of a masked source into a destination register through a 16-by-16 crossbar, and returns aligned 16-element read beats.
It is built as a bank partition placed four times, a compress partition and a top, 108,749 cells in all in the final databases of run r46 with `WRITE_QUEUE_DEPTH` at 24 (4 x 16,896 + 20,573 + 20,592 for revision A).

![Routed bank group, 80 x 134.19 um](doc/images/vrf_bank_group_routed.png)

The picture shows the routed bank group, drawn from its GDS on M2 to M6 by `make pictures`: the four SRAMs in two columns at the north, their pins facing the central channel, and the queues below them.
The routed compress partition and both routed tops with their partitions' layouts (r46) are in `doc/images/vrf_compress_routed.png`, `doc/images/palisade_vrf_routed.png` and `doc/images/palisade_vrf_b_routed.png`, drawn by `make pictures`.

## Targets and results

The RTL was frozen at commit a0da3dd (Palisade-VRF design plan, RTL freeze), and coverage runs in CI from then on. Commit bd2e2dd changed the top's RTL once since: a command that writes nothing (zero beats, or no active element in any of its beats) no longer holds reads of its register behind earlier compresses to other registers. The partitions' RTL is unchanged.
The bench figures come from `make bench` at the head of this repository, and `make bench-depth DEPTH=8` gives the same.
The layout figures come from run r46 (`runs/r46_eco_hold_rounds_and_port_register.rst`): `make signoff SIGNOFF_ARGS="-j 7 --record"` with the flow of commit 7414b1f, which ran every level's whole `signoff` run and the project's checks. The partitions are as built in r44, byte for byte in their GDS; the tops are r45's databases up to the finish stage, with their ECO rounds run again. The commits after 7414b1f change only documents, the run records (r46, and r47 of a change that was tried and not kept), `runs/signoff.csv`, `signoff/pending` and comments in `flow/config/palisade_vrf_eco.tcl`; since the flow's rules rerun a stage when its inputs' content changes, `make` at a later commit runs the tops' ECO rounds again, and those do not repeat exactly (Status, item 4).
Setup figures are at the slow corner with scan flops, clock gates, 5% OCV and 40 ps of uncertainty, and hold at the fast corner.
Figures that rest on the SRAMs' typical-only model are estimates, as `signoff` notes.

| Target | Limit | `vrf_bank_group` | `vrf_compress` | `palisade_vrf` | `palisade_vrf_b` |
|---|---|---|---|---|---|
| `bench_dense_compress_cycles`, idle unit | 48 | | | 39 | 39 |
| `bench_write_latency_cycles` | 10 | | | 9 | 9 |
| `bench_read_latency_cycles` | 6 | | | 5 | 5 |
| utilisation as placed | 53%, 50% | 53.0% | 49.2% | | |
| top channel width | at most 12 um | | | 11.2 um (`make check-floorplan-levels`, r43) | same floorplan |
| SLVT share, final | at most 25% | 0% | 0.4% | 0.2% | 0.3% |
| router markers, final | 0 | 0 | 0 | 0 | 0 |
| setup, sign-off | 0 ps or more | +32.3 ps | +5.4 ps | +19.3 ps | +21.6 ps |
| hold, sign-off | 0 ps or more | +3.6 ps | +2.7 ps | +2.8 ps | +4.1 ps |
| flat timing, worst hold | 0 ps or more | | | +2.8 ps | -1.0 ps (1 endpoint), fail |
| static IR drop | 1% a level | 0.25% (estimate) | 0.23% (estimate) | 0.95% (estimate) | 0.95% (estimate) |
| clock-pin slew at TT | at most 60 ps | 40.7 ps | 53.8 ps | 48.7 ps | 54.4 ps |
| data slew | at most 320 ps | pass | pass | pass | pass |
| port skew | within 62.5 ps of the mean | 25.7 ps | 54.3 ps | 61.7 ps | 56.9 ps |
| power at TT, workload activity | | 32.2 mW (estimate) | 5.8 mW | 139.7 mW (estimate) | 139.6 mW (estimate) |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass |
| `signoff` whole run | SIGNOFF PASS | PASS | PASS | PASS | PASS |

## Status

Closed: the specification (Palisade-VRF interface and Palisade-VRF design plan), the Murphi models, the reference model, the RTL with the read-ordering change of commit bd2e2dd, and the self-checking testbench with coverage and mutants passing at every level. **All four levels are signed off**: `make signoff` of r46 (flow of 7414b1f) ran the whole `signoff` run of both partitions and of both revisions of the top to SIGNOFF PASS, and recorded them in `runs/signoff.csv`. The flow builds every level from a clean checkout to GDS, the ECO rounds included, and `make palisade_vrf-views` and `make palisade_vrf_b-views` build each revision's hand-off views (Palisade-VRF integration notes, Hand-off).
Of the project's own checks in that run, `sim-x`, `scan-sim`, `check-vt`, `check-ir`, `check-floorplan-levels`, `check-connections` and `compare-revisions` pass, and **`make flat-timing` fails** on revision B: functional hold at FF misses by 1.0 ps on one endpoint, the bank group's `rd_data[72]` output (from its `read_data[8]` register) into the read port's `g_lane[6].data_q[8]` register (revision A and every other mode and corner pass). It stands in `signoff/pending`.

Open, most important first:

1. Flat timing of revision B (above). The top's flow and sign-off time partition outputs through the partitions' timing views, and the tops' back end gives the top's registers behind those outputs no more hold margin than its own paths; the partitions' inputs get 24 ps more. On the failing path the bank group's view gives 199.9 ps from its clock pin to `rd_data[72]` at FF, and flat timing 191.2 ps through the partition's own cells, 4.4% less, close to the 5% early derate that flat timing applies to those cells; timed through the view, the path reads +7.6 ps in the flow's session on the final database. The partitions' timing views thus appear to leave out the 5% derates on their own clock and output paths, and flat timing remains the only check of those paths. A hold margin of 10 ps in the ECO round's hold repair on the top's registers behind partition outputs was tried in r47 (`runs/r47_partition_output_margin_trial.rst`): flat timing then passed on both revisions and revision B signed off, but revision A's round left one M4 spacing violation that its router had not reported, so the change was not kept.
2. The command queue's entries stand in both the second and the third bank channel, so their clock trees cross between them round the foot of the bank row, and the clock spread at the top's flops is 160 to 215 ps at SS. The ECO rounds make up for it: about 400 hold buffers and a second hold round of 74 to 94 more on each revision, Vt swaps for port skew, and on revision B one port register moved to an earlier clock net of its own path. Revision A's port skew passes with under 1 ps to spare (61.7 ps at FF against 62.5). Keeping each entry's flops and clock gate in one channel at placement would remove the crossings.
3. The ECO round routes with the clock nets' double-spacing rule off, and new wires take the tracks beside the clock trunks: in r46 (revision A, first pass) the register tree's root net doubled its coupling capacitance in the first hold round. The second hold round, on the first one's extraction, covers what that moves; routing the round with the rule kept on the trunks would not need it.
4. The tops' ECO round does not repeat exactly at a fixed thread count: r46's two passes on the same databases, differing only in a variable name and comments, routed 1,327 and 1,329 nets again in revision A's first hold round, and their figures drifted from there (final hold +1.2 and +0.7 ps in the flow). The cause was not found.
5. A detailed route of the ECO round that restarts after DRT-1231 routes the whole die again. None of r46's rounds met DRT-1231, so the restart stays untested on the tops.
6. The clock spine's routing layer (M4 against the estimate's M6) is not yet fixed in the tree stage or the route stage.
7. The partitions' timing views carry no slew limit on their input pins; the top's route stage sets one on the whole design in their place.
8. Mutants that the sign-off command's runs leave alive, within its bars: at the bank group, the push stuck at 1 in the clock-gate enables of write-queue entries 1 and 15 of one bank, and at the tops, the clock of one write-queue entry's clock gate inverted. Each changes an entry only while its bank's queue holds all 24 elements at an edge without a pop, and no run reaches that. The credit count and the elements in flight add up to the depth, so a full queue needs at least five consecutive edges of group reads, and the read port issues at most three in a row. A probe of the queues' occupancy, kept out of the repository, read at most 23 of 24 in every bench run and in 20 seeds of random traffic, and a copy of the RTL with both enables stuck passed every run. This is an argument and a probe, not a proof. It also means that the 24th entry of each bank's write queue never holds an element. The bank group's other survivor, an SRAM's chip enable stuck at 1, is caught by `reset_clk+write_reset`.
9. `signoff/pending` also keeps the bank group's SRAM halos in the floorplan check and the locked cell limits, which are twice the requirements' estimates.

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
make palisade_vrf-views       # hand-off views of a routed top (also palisade_vrf_b-views)
make signoff                  # every level from a clean checkout to GDS and views, then signoff and the checks above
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
