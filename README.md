# Palisade-VRF

Palisade-VRF is the vector compress-scatter unit and banked register file of a long-vector core, built on ASAP7 at 800 MHz.
It holds 32 vector registers of 256 elements of 32 bits in sixteen 256x64 SRAMs, packs the active elements of a masked source into a destination register through a 16-by-16 crossbar, and returns aligned 16-element read beats.
It is built as a bank partition placed four times, a compress partition and a top, 92,984 placed cells in all with `WRITE_QUEUE_DEPTH` at 24 (4 x 14,750 + 18,660 + 15,324).

![Routed bank group, 80 x 134.19 um](doc/images/vrf_bank_group_routed.png)

The picture shows the routed bank group (run r21), drawn from its GDS on M2 to M6 by `make pictures`: the four SRAMs in two columns at the north, their pins facing the central channel, and the queues below them.
The routed compress partition is in `doc/images/vrf_compress_routed.png`, and the placed top in `doc/images/palisade_vrf_placed.png`.

## Targets and results

The RTL is frozen at commit a0da3dd (Palisade-VRF design plan, RTL freeze), and coverage runs in CI from then on.
The bench figures come from `make bench` on the frozen RTL, and `make bench-depth DEPTH=8` gives the same.
The layout figures come from the runs recorded in `runs/`, all on the frozen RTL: the bank group signed off at commit 366ad56 (r23, its ECO round repeated unchanged by the flow of ccc5abd), the compress partition routed with the flow of a0da3dd, finished with that of 366ad56 (r22) and repaired by Vt swaps with that of ccc5abd (r25), and the top routed with the flow of 90b980c on the compress partition's views from before that repair (r26).
Setup figures are at the slow corner with scan flops, clock gates, 5% OCV and 40 ps of uncertainty, and hold at the fast corner.
Figures that rest on the SRAMs' typical-only model are estimates, as `signoff` notes.

| Target | Limit | `vrf_bank_group` | `vrf_compress` | `palisade_vrf` |
|---|---|---|---|---|
| `bench_dense_compress_cycles`, idle unit | 48 | | | 39 |
| `bench_write_latency_cycles` | 10 | | | 9 |
| `bench_read_latency_cycles` | 6 | | | 5 |
| utilisation as placed | 53%, 50% | 53.0% (r11) | 49.2% (r22) | |
| top channel width | at most 12 um | | | 11.2 um (`make check-floorplan-levels`) |
| SLVT share | at most 25% | 0%, final (`make check-vt`) | 0.18%, final (`make check-vt`) | 0%, routed (`make check-vt`) |
| global route overflow | none | none (r21) | none after the tree (r22) | none after the tree (r26) |
| router markers | 0 | 0 (r21) | 0 (r22) | 0 (r26) |
| setup | 0 ps or more | +32.3 ps, sign-off (r23) | +6.1 ps, sign-off (r25) | -46.0 ps, routed, before its ECO round (r26) |
| hold | 0 ps or more | +3.6 ps, sign-off (r23) | -7.8 ps (SS), -3.1 ps (FF) at 42 inputs, sign-off (r25) | -24.7 ps, routed, before its ECO round (r26) |
| static IR drop | 1% a level | 0.25% (r23, estimate) | pass, sign-off (r25, estimate) | not measured |
| clock spread at the flops (slow) | | 48.9 ps about 258.2 ps (r21) | 92.0 ps about 301.4 ps (r25) | 206.5 ps about 459.5 ps, routed (r26) |
| clock-pin slew at TT | at most 60 ps | pass (r23) | 243.5 ps, 878 pins over (r25) | not measured |
| DRC, LVS | no class beyond a stock block's | pass (r23) | pass (r25) | no GDS yet |
| scan shift | every chain | 3 chains pass, final (`make scan-sim`) | 3 chains pass, final (`make scan-sim`) | 16 chains through the partitions pass, routed top before its ECO round (`make scan-sim`) |
| `signoff` whole run | SIGNOFF PASS | PASS (r23) | OPEN on slack (hold), clocks and electrical (r25) | not run |

## Status

Closed: the specification (Palisade-VRF interface and Palisade-VRF design plan), the Murphi models, the reference model, the RTL (frozen), the self-checking testbench with coverage and mutants passing at every level, the flow through routing, fill, the ECO round, GDS and timing views for the partitions, and the top's tree and detailed route.
The bank group is signed off: `signoff run signoff/vrf_bank_group.toml` gives SIGNOFF PASS, and its figures stand in `runs/signoff.csv` (r23).
The compress partition passes every check but hold at 42 inputs, clocks and electrical after its ECO round by Vt swaps (r25).
The top routes with no router marker, now that its tree stage takes the nets between two bank-group channels round through the middle channel (r26).
CI passes.

Open, most important first:

1. The top's ECO round, GDS and whole sign-off run are not on record: its ECO round routes 1,815 nets again, and its detailed route was still running when these figures were taken (r26). Flat timing waits for its final database.
2. The compress partition's tree has leaves stretched along the band up to 172 um, so 878 clock pins miss the 60 ps slew limit at the typical corner and three port registers the port skew; the tree must be built again with short leaves and the partition routed again (r25). Its 31 data-slew misses and 42 input hold misses (-7.8 ps at SS, a difference between the ECO round's timing and sign-off's that is not traced) stay, since the routed band took no new cells (DRT-1231 twice, r25).
3. The top was built on the compress partition's views from before its ECO round, so `make` rebuilds the top's back end on the current views; the top's own flops spread over 206.5 ps after routing.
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
make signoff                  # every level from a clean checkout to GDS, then signoff and the checks above
```

`make ci` runs `signoff run --only lock,design,bench,coverage,mutants` and `signoff run --early` on every level, the flow through global placement, and the floorplan check.
`make signoff` takes hours and runs outside CI.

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
