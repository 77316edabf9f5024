# Palisade-VRF

Palisade-VRF is the vector compress-scatter unit and banked register file of a long-vector core, built on ASAP7 at 800 MHz.
It holds 32 vector registers of 256 elements of 32 bits in sixteen 256x64 SRAMs, packs the active elements of a masked source into a destination register through a 16-by-16 crossbar, and returns aligned 16-element read beats.
It is built as a bank partition placed four times, a compress partition and a top, 108,655 cells in all in the final databases of run r45 with `WRITE_QUEUE_DEPTH` at 24 (4 x 16,896 + 20,573 + 20,498 for revision A).

![Routed bank group, 80 x 134.19 um](doc/images/vrf_bank_group_routed.png)

The picture shows the routed bank group, drawn from its GDS on M2 to M6 by `make pictures`: the four SRAMs in two columns at the north, their pins facing the central channel, and the queues below them.
The routed compress partition and both routed tops with their partitions' layouts (r45) are in `doc/images/vrf_compress_routed.png`, `doc/images/palisade_vrf_routed.png` and `doc/images/palisade_vrf_b_routed.png`, drawn by `make pictures`.

## Targets and results

The RTL was frozen at commit a0da3dd (Palisade-VRF design plan, RTL freeze), and coverage runs in CI from then on. Commit bd2e2dd changed the top's RTL once since: a command that writes nothing (zero beats, or no active element in any of its beats) no longer holds reads of its register behind earlier compresses to other registers. The partitions' RTL is unchanged.
The bench figures come from `make bench` at the head of this repository, and `make bench-depth DEPTH=8` gives the same.
The layout figures come from run r45 (`runs/r45_clock_feeds_and_late_register_setup.rst`): the partitions as built in r44, byte for byte in their GDS, and both tops built again from the tree stage with the flow of 054cb5e, then `make signoff SIGNOFF_ARGS="-j 7 --record"` on those databases, which ran every level's whole `signoff` run and the project's checks. The tops fail (see Status). The commits after 054cb5e change only documents, the run record and `signoff/pending`.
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
| setup, sign-off | 0 ps or more | +32.3 ps | +5.4 ps | +17.0 ps | +18.8 ps |
| hold, sign-off | 0 ps or more | +3.6 ps | +2.7 ps | -17.4 ps (9 endpoints), fail | -8.7 ps (8 endpoints), fail |
| flat timing, worst hold | 0 ps or more | | | -17.4 ps, fail | -8.7 ps, fail |
| static IR drop | 1% a level | 0.25% (estimate) | 0.23% (estimate) | 0.95% (estimate) | 0.95% (estimate) |
| clock-pin slew at TT | at most 60 ps | 40.7 ps | 53.8 ps | 48.7 ps | 54.3 ps |
| data slew | at most 320 ps | pass | pass | pass | pass |
| port skew | within 62.5 ps of the mean | 25.7 ps | 54.3 ps | 59.9 ps | 89.1 ps (1 register), fail |
| power at TT, workload activity | | 32.2 mW (estimate) | 5.8 mW | 139.6 mW (estimate) | 139.6 mW (estimate) |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass |
| `signoff` whole run | SIGNOFF PASS | PASS | PASS | FAIL (hold) | FAIL (hold, port skew) |

## Status

Closed: the specification (Palisade-VRF interface and Palisade-VRF design plan), the Murphi models, the reference model, the RTL with the read-ordering change of commit bd2e2dd, and the self-checking testbench with coverage and mutants passing at every level. Both partitions are signed off: `make signoff` of r45 ran their whole `signoff` runs to SIGNOFF PASS, on GDS identical to r44's (bank group since r23, compress partition since r32). The flow builds every level from a clean checkout to GDS, the ECO rounds included, and `make palisade_vrf-views` and `make palisade_vrf_b-views` build each revision's hand-off views (Palisade-VRF integration notes, Hand-off).
**Neither top is signed off at the head of this repository.** In `make signoff` of r45 both tops pass setup (+17.0 and +18.8 ps), data and clock slew, IR drop, DRC, LVS, bench, coverage and mutants, and miss hold at FF: revision A by 17.4 ps on 9 endpoints (the AXI registers' starvation limit into the read port, aclk to clk), revision B by 8.7 ps on 8 (scan inputs of the command queue). Revision B also misses port skew on one register (89.1 ps against 62.5). The project's checks in that run pass, but for `make flat-timing`, which reads the same hold misses. The same run failed the electrical check on both tops and the record check on revision B only on `signoff/pending` rows of r44 that no longer matched a miss, which this commit removes, and it recorded both tops in `runs/signoff.csv`. The misses stand in `signoff/pending`. The last build of the tops that passed every check, on the RTL before commit bd2e2dd, is r43 (flow of 3744156).

Open, most important first:

1. Hold at the tops. The ECO rounds repair hold to +5 ps with global-route parasitics (398 buffers on each revision in r45), and their detailed route and extraction then leave it at -17.4 and -10.7 ps in the flow. A second hold pass on the extracted database, or a larger margin in the round, is the next step. Revision B's route stage had already stopped hold repair at -23.7 ps on a scan input with 84 buffers (RSZ-0064), where revision A's placed 855.
2. The command queue's entries stand in both the second and the third bank channel, so their clock trees cross between them round the foot of the bank row. The tree stage now feeds each crossing through a buffer at the foot, which keeps global route out of the long detours that stopped revision A's route stage in r45, but the clock spread at the top's flops is 170 to 230 ps at SS, and revision B's register `u_command_queue.g_entry[3].grants_q[61]` sits 89 ps after the mean. Keeping each entry's flops and clock gate in one channel at placement would remove the crossings.
3. `make flat-timing` reads the same hold misses as sign-off (-17.4 ps on revision A, -8.7 ps on B), and passes setup and the slow corner. The partitions' timing views appear to leave out the 5% derates on their own clock and input paths, so the tops' back end keeps 24 ps more hold margin at the partitions' inputs, and flat timing remains the only check of those paths.
4. A detailed route of the ECO round that restarts after DRT-1231 routes the whole die again. Both tops' rounds place hold buffers since r45, and neither met DRT-1231 there, but the restart stays untested on the tops.
5. The clock spine's routing layer (M4 against the estimate's M6) is not yet fixed in the tree stage or the route stage.
6. The partitions' timing views carry no slew limit on their input pins; the top's route stage sets one on the whole design in their place.
7. Mutants that the sign-off command's runs leave alive, within its bars: at the bank group, the push stuck at 1 in the clock-gate enables of write-queue entries 1 and 15 of one bank, and at the tops, the clock of one write-queue entry's clock gate inverted. Each changes an entry only while its bank's queue holds all 24 elements at an edge without a pop, and no run reaches that. The credit count and the elements in flight add up to the depth, so a full queue needs at least five consecutive edges of group reads, and the read port issues at most three in a row. A probe of the queues' occupancy, kept out of the repository, read at most 23 of 24 in every bench run and in 20 seeds of random traffic, and a copy of the RTL with both enables stuck passed every run. This is an argument and a probe, not a proof. It also means that the 24th entry of each bank's write queue never holds an element. The bank group's other survivor, an SRAM's chip enable stuck at 1, is caught by `reset_clk+write_reset`.
8. `signoff/pending` also keeps the bank group's SRAM halos in the floorplan check and the locked cell limits, which are twice the requirements' estimates.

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
