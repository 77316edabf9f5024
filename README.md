# Palisade-VRF

Palisade-VRF is the vector compress-scatter unit and banked register file of a long-vector core, built on ASAP7 at 800 MHz.
It holds 32 vector registers of 256 elements of 32 bits in sixteen 256x64 SRAMs, packs the active elements of a masked source into a destination register through a 16-by-16 crossbar, and returns aligned 16-element read beats.
It is built as a bank partition placed four times, a compress partition and a top, with about 111,000 placed cells.

![Placed top level of Palisade-VRF](doc/images/palisade_vrf_place.png)

## Targets and results

The design is not signed off, and no target has been measured yet.

| Target | Limit | Measured | Run | Commit |
|---|---|---|---|---|
| core clock, setup at SS (0.63 V, 100 °C) | 1.25 ns | not yet measured | | |
| hold at SS and FF | no violation | not yet measured | | |
| AXI4-Lite clock | 2.5 ns | not yet measured | | |
| scan shift | 10 ns | not yet measured | | |
| utilisation of `vrf_bank_group` | 53% | not yet measured | | |
| utilisation of `vrf_compress` | 50% | not yet measured | | |
| top channel width | at most 12 um | not yet measured | | |
| SLVT cells at each level | at most 25% | not yet measured | | |
| static IR drop | 1% for each partition and 1% for the top | not yet measured | | |
| placed cells, all levels | about 111,000 | not yet measured | | |
| `bench_dense_compress_cycles` | 48 | not yet measured | | |
| `bench_write_latency_cycles` | 10 | not yet measured | | |
| `bench_read_latency_cycles` | 6 | not yet measured | | |
| `signoff` at every level, both revisions | SIGNOFF PASS | not yet measured | | |

## Status

The specification is written (Palisade-VRF interface and Palisade-VRF design plan), and the faults found in its review are fixed in it (Palisade-VRF design review).
Every target above is open, at every level and in both revisions.
Misses that are allowed to land stand in `signoff/pending` with their figures.

## Build and test

```
make ci        # what CI runs on every landing
make bench     # top bench on the RTL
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
