# Palisade-VRF

Palisade-VRF is the vector compress-scatter unit and banked register file of a long-vector core, built on ASAP7 at 800 MHz.
It holds 32 vector registers of 256 elements of 32 bits in sixteen 256x64 SRAMs, packs the active elements of a masked source into a destination register through a 16-by-16 crossbar, and returns aligned 16-element read beats.
It is built as a bank partition placed four times, a compress partition and a top, 92,984 placed cells in all with `WRITE_QUEUE_DEPTH` at 24 (4 x 14,750 + 18,660 + 15,324).

![Routed bank group, 80 x 134.19 um](doc/images/vrf_bank_group_routed.png)

The picture shows the routed bank group (run r21), drawn from its GDS on M2 to M6 by `make pictures`: the four SRAMs in two columns at the north, their pins facing the central channel, and the queues below them.
The routed compress partition (r32) and the routed top with its partitions' layouts (r34) are in `doc/images/vrf_compress_routed.png` and `doc/images/palisade_vrf_routed.png`.

## Targets and results

The RTL is frozen at commit a0da3dd (Palisade-VRF design plan, RTL freeze), and coverage runs in CI from then on.
The bench figures come from `make bench` on the frozen RTL, and `make bench-depth DEPTH=8` gives the same.
The layout figures come from the runs recorded in `runs/`, all on the frozen RTL: the bank group signed off at commit 366ad56 (r23, repeated with the same verdict on its re-streamed GDS in r30), the compress partition routed with the flow of 96418f7 and repaired by the ECO round of f6ddef6 (r31, r32, signed off), and the top built with the flow of 26bf211 on both partitions' signed-off views (r34), after which both partitions' whole runs were repeated on their GDS as streamed again (r34, PASS).
The flow at the head of the repository is that of these builds: the power grid script, the route stage's script and the ECO round changed after the partitions were routed, in ways that give them the same commands (their power grid databases, built again, are byte-identical, and so was the bank group's ECO round when it was last run again).
Setup figures are at the slow corner with scan flops, clock gates, 5% OCV and 40 ps of uncertainty, and hold at the fast corner.
Figures that rest on the SRAMs' typical-only model are estimates, as `signoff` notes.

| Target | Limit | `vrf_bank_group` | `vrf_compress` | `palisade_vrf` |
|---|---|---|---|---|
| `bench_dense_compress_cycles`, idle unit | 48 | | | 39 |
| `bench_write_latency_cycles` | 10 | | | 9 |
| `bench_read_latency_cycles` | 6 | | | 5 |
| utilisation as placed | 53%, 50% | 53.0% (r11) | 49.2% (r22) | |
| top channel width | at most 12 um | | | 11.2 um (`make check-floorplan-levels`) |
| SLVT share | at most 25% | 0%, final (`make check-vt`) | 0.4%, final (r32) | 0.2%, final (r34) |
| global route overflow | none | none (r21) | none after the tree (r31) | none after the tree (r34) |
| router markers | 0 | 0 (r21) | 0 (r31) | 0 (r34) |
| setup | 0 ps or more | +32.3 ps, sign-off (r23) | +5.4 ps, sign-off (r32) | +6.3 ps, sign-off (r34) |
| hold | 0 ps or more | +3.6 ps, sign-off (r23) | +2.7 ps (SS), +5.0 ps (FF), sign-off (r32) | -3.5 ps (FF) at 2 endpoints, sign-off (r34) |
| static IR drop | 1% a level | 0.25% (r23, estimate) | 0.23% (r32, estimate) | VSS 0.95%, VDD 0.86% (r34, with the partitions' own power, estimate) |
| clock spread at the flops (slow) | | 48.9 ps about 258.2 ps (r21) | 103.0 ps about 331.3 ps (r31) | 121.8 ps about 462.5 ps (r34, finish stage) |
| clock-pin slew at TT | at most 60 ps | pass (r23) | 53.8 ps, pass (r32) | 76.4 ps, 15 pins over (r34) |
| port skew | within 62.5 ps of the mean | pass (r23) | 54.3 ps, pass (r32) | 53.5 ps, pass (r34) |
| DRC, LVS | no class beyond a stock block's | pass (r30, r34) | pass (r32, r34) | pass (r34) |
| data connections kept from global route | every cell | pass (r30) | pass (r32) | pass (r34) |
| scan shift | every chain | 3 chains pass, final (`make scan-sim`) | 3 chains pass, final (r32, `make scan-sim`) | 16 chains through the partitions pass, final (r34) |
| `signoff` whole run | SIGNOFF PASS | PASS (r23, r30, r34) | PASS (r32, r34) | open on hold at 2 endpoints and clock-pin slew at 15 pins (r34) |

## Status

Closed: the specification (Palisade-VRF interface and Palisade-VRF design plan), the Murphi models, the reference model, the RTL (frozen), the self-checking testbench with coverage and mutants passing at every level, the flow through routing, fill, the ECO round, GDS and timing views for the partitions, the top's tree and detailed route, and a first whole sign-off run at every level.
The bank group is signed off: `signoff run signoff/vrf_bank_group.toml` gives SIGNOFF PASS (r23, r30, and again on its current GDS in r34).
The compress partition is signed off: `signoff run signoff/vrf_compress.toml` gives SIGNOFF PASS (r32, and again on its current GDS in r34), with its far leaf runs fed through repeaters and its last slew and hold misses mended by Vt swaps in the ECO round; its figures are in `runs/signoff.csv`.
The top's first whole sign-off run failed (r27) on a scan restitch that had rewired one flop's logic; that and its other findings are fixed in the flow, and `make check-connections` now compares every level's data connections with those at global route.
The top was then built again on the signed-off partitions (r33): it routed with no router marker, kept every cell's data connections and shifted all 16 chains, and its whole sign-off run passed everything but input hold, port skew, clock-pin and data slew and the drop on VSS.
Reading r33 gave three causes, each fixed in the flow and built in r34: the core grid's M5 straps stopped one rail row short of the partitions in the middle channel, so two VSS rails were fed only from the die's ends; the SDC picked the port budgets' reference register before any parasitics were loaded, 55.7 ps after the true mean at the fast corner, so the flow repaired input hold against budgets that sign-off does not use; and the tree builder's second-level buffers stood at mid-height in a bank channel, far from all of their loads.
In r34 the top's whole sign-off run passes equivalence, RTL comparison, gate simulation, structure, crossings, grid, routing, power, DRC, LVS, port skew (53.5 ps), the data slew limit and the static drop (0.95% on VSS and 0.86% on VDD with the partitions' own power, in a partial run after the partitions' runs on their re-streamed GDS, both SIGNOFF PASS); it stands open on hold at two endpoints, clock-pin slew at 15 pins, and its record.
Flat timing across the levels (`make flat-timing`, the levels' final netlists with their SPEFs stitched at the partition pins) on r34 meets setup at both corners and hold at the slow corner, and misses hold at the fast corner by up to 12.2 ps in functional mode and 5.4 ps in shift mode, on scan and data inputs of the compress partition's flops (r33: -65.6 and -37.9 ps).
CI passes.

Open, most important first:

1. The top (r34): hold misses by 3.5 ps at the fast corner on two endpoints, the top's `scan_in[12]` into the compress partition's `scan_in[0]`, which the route stage's hold repair left and the top's ECO round, which places no new cells, cannot mend; and 15 clock pins of the command queue's `g_entry[2]` miss the clock slew limit at TT (76.4 ps against 60 ps), behind a leaf buffer that the tree stage kept in the third bank channel up to 87 um from its flops, since its second round of moves keeps a buffer above the bank row in its own channel even where a move down into the middle channel would be allowed.
2. The make run that built r34 streamed the partitions' GDS again, with new bytes from unchanged databases, which breaks the top's levels check until the partitions' runs are repeated; the GDS stream should be made repeatable.
3. Flat hold at the fast corner (r34): the worst path is the top's `scan_in[13]` into the compress partition's first flop of a chain, 8.7 ps worse than the top's own sign-off reads the same kind of path; the compress partition's data-input misses (-5.0 to -7.8 ps) are still to be read.
4. `make signoff` has not run end to end, and revision B is not started.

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
