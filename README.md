# Palisade-VRF

Palisade-VRF is the vector compress-scatter unit and banked register file of a long-vector core, built on ASAP7 at 800 MHz.
It holds 32 vector registers of 256 elements of 32 bits in sixteen 256x64 SRAMs, packs the active elements of a masked source into a destination register through a 16-by-16 crossbar, and returns aligned 16-element read beats.
It is built as a bank partition placed four times, a compress partition and a top, planned at about 111,000 placed cells.

![Placed bank partition vrf_bank_group of Palisade-VRF](doc/images/vrf_bank_group_placed.png)

The picture shows the placed bank partition, since the top has not been placed yet.

## Targets and results

The bench figures below come from `make bench` at commit 6024aa1, with `WRITE_QUEUE_DEPTH` at 24, and `make bench-depth DEPTH=8` gives the same three.
Every other target is not yet measured.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| `bench_dense_compress_cycles`, idle unit | 48 | 38 | `make bench` | 6024aa1 |
| `bench_write_latency_cycles` | 10 | 8 | `make bench` | 6024aa1 |
| `bench_read_latency_cycles` | 6 | 5 | `make bench` | 6024aa1 |
| core clock, setup at SS (0.63 V, 100 °C) | 1.25 ns | not yet measured | | |
| hold at SS and FF | no violation | not yet measured | | |
| AXI4-Lite clock | 2.5 ns | not yet measured | | |
| scan shift | 10 ns | not yet measured | | |
| utilisation of `vrf_bank_group` | 53% | not yet measured | | |
| utilisation of `vrf_compress` | 50% | not yet measured | | |
| top channel width | at most 12 um | not yet measured | | |
| SLVT cells at each level | at most 25% | not yet measured | | |
| static IR drop | 1% for each partition and 1% for the top | not yet measured | | |
| placed cells, all levels | about 111,000, to be corrected from the placed counts | not yet measured | | |
| `signoff` at every level, both revisions | SIGNOFF PASS | not yet measured | | |

`WRITE_QUEUE_DEPTH` is 24, the top of its accepted range of 8 to 24, because synthesis at the planned 16 gave about 72,000 cells against the planned 111,000 (Palisade-VRF design plan, Levels).
A stream of dense compresses gives one done every 32 cycles.

## Status

The specification (Palisade-VRF interface and Palisade-VRF design plan), the Murphi models, the reference model, the RTL and the self-checking testbench are in.
The faults found in the plan's reviews are fixed in it, and the tests that cover them are listed in Palisade-VRF design review.
Placement of the partitions is under way, and the top has not been placed.
Nothing is signed off, at any level or in either revision, and misses that are allowed to land stand in `signoff/pending` with their figures.

## Build and test

```
make ci        # what CI runs on every landing
make bench     # top bench on the RTL
make bench-depth DEPTH=8  # the same runs at another queue depth
make sim-x     # four-state simulation after reset
make model     # Murphi models, outside CI
make signoff   # every level from a clean checkout to GDS, then signoff and the project's checks
```

`make ci` is the test command.
It runs `signoff run --only lock,design,bench` and `signoff run --early` on every level, the flow through global placement, and the floorplan check.
`make signoff` takes hours and runs outside CI.

## Tools

| Tool | Use |
|---|---|
| `signoff` (installed) | sign-off of every level, see `signoff help` |
| Yosys | synthesis, with `read_slang` built in |
| OpenROAD | floorplan, power grid, placement, clock tree, routing, ECOs |
| OpenSTA | flat timing across the levels |
| Verilator | testbench |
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
| `flow/` | Tcl scripts of each flow stage, settings, and constraints by mode |
| `mk/` | make rules |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | interface, plan, integration notes, design review, model checking |
| `runs/` | table of runs and a record of each run that decided something |
| `tests/cases/`, `tests/fixtures/` | test inputs written here, and files taken from elsewhere |

Build outputs go to `build/`, which is not committed.
