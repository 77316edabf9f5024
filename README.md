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
The layout figures come from the runs recorded in `runs/`, all on the frozen RTL: the bank group signed off at commit 366ad56 (r23), the compress partition routed with the flow of a0da3dd and finished with that of 366ad56, without its ECO round (r22), and the top's tree in a scratch build at 366ad56 (r24).
Setup figures are at the slow corner with scan flops, clock gates, 5% OCV and 40 ps of uncertainty, and hold at the fast corner.
Figures that rest on the SRAMs' typical-only model are estimates, as `signoff` notes.

| Target | Limit | `vrf_bank_group` | `vrf_compress` | `palisade_vrf` |
|---|---|---|---|---|
| `bench_dense_compress_cycles`, idle unit | 48 | | | 39 |
| `bench_write_latency_cycles` | 10 | | | 9 |
| `bench_read_latency_cycles` | 6 | | | 5 |
| utilisation as placed | 53%, 50% | 53.0% (r11) | 49.2% (r22) | |
| top channel width | at most 12 um | | | 11.2 um (`make check-floorplan-levels`) |
| SLVT share | at most 25% | 0%, routed (`make check-vt`) | 0%, routed (`make check-vt`) | 0% at the tree (r24) |
| global route overflow | none | none (r21) | none after the tree (r22) | none after the tree (r24) |
| router markers | 0 | 0 (r21) | 0 (r22) | not routed |
| setup | 0 ps or more | +32.3 ps, sign-off (r23) | -65.0 ps, sign-off (r22) | +1.9 ps at the tree (r24, compress view estimated) |
| hold | 0 ps or more | +3.6 ps, sign-off (r23) | -5.9 ps (func), -36.6 ps (shift inputs), sign-off (r22) | -79.2 ps on scan-in paths after repair at global route (r24) |
| static IR drop | 1% a level | 0.25% (r23, estimate) | pass, sign-off (r22, estimate) | not measured |
| clock spread at the flops (slow) | | 48.9 ps about 258.2 ps (r21) | 91.9 ps about 301.5 ps (r22) | 144.3 ps about 465.8 ps (r24) |
| DRC, LVS | no class beyond a stock block's | pass (r23) | pass (r22) | no GDS yet |
| scan shift | every chain | 3 chains pass, routed (`make scan-sim`) | 3 chains pass, routed (`make scan-sim`) | placed only |
| `signoff` whole run | SIGNOFF PASS | PASS (r23) | FAIL on slack, electrical and clocks (r22) | not run |

## Status

Closed: the specification (Palisade-VRF interface and Palisade-VRF design plan), the Murphi models, the reference model, the RTL (frozen), the self-checking testbench with coverage and mutants passing at every level, the flow through routing, fill, the ECO round, GDS and timing views for the partitions, and the top's clock tree.
The bank group is signed off: `signoff run signoff/vrf_bank_group.toml` gives SIGNOFF PASS, and its figures stand in `runs/signoff.csv` (r23).
The compress partition, with its crossbar now gathered by chains along the band, routes with no router marker and has a whole sign-off run on record that passes every check but timing, slew and clocks (r22).
CI passes.

Open, most important first:

1. The top is not routed. Its tree balances the partitions within 16 ps (r24), but its own chains are not stitched again by clock leaf after the tree, and after repair at global route its scan-in paths still miss hold by up to 79 ps; its route stage's global routes take about 15 minutes each.
2. The compress partition misses setup by 65.0 ps on the grant's path to a clock-gate enable, hold at its inputs in shift mode (its shift constraints lack the 30 ps input budget of the functional mode), the data slew limit on 31 pins and the clock slew limit on 881 clock pins (r22); the ECO round has not run on it.
3. Flat timing and the assembled top's scan shift need the routed top, `make signoff` has not run end to end, and revision B is not started.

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
