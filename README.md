# Palisade-VRF

Palisade-VRF is the vector compress-scatter unit and banked register file of a long-vector core, built on ASAP7 at 800 MHz.
It holds 32 vector registers of 256 elements of 32 bits in sixteen 256x64 SRAMs, packs the active elements of a masked source into a destination register through a 16-by-16 crossbar, and returns aligned 16-element read beats.
It is built as a bank partition placed four times, a compress partition and a top, 108,749 cells in all in the final databases of run r44 with `WRITE_QUEUE_DEPTH` at 24 (4 x 16,896 + 20,573 + 20,592 for revision A).

![Routed bank group, 80 x 134.19 um](doc/images/vrf_bank_group_routed.png)

The picture shows the routed bank group, drawn from its GDS on M2 to M6 by `make pictures`: the four SRAMs in two columns at the north, their pins facing the central channel, and the queues below them.
The routed compress partition and both routed tops with their partitions' layouts (r44) are in `doc/images/vrf_compress_routed.png`, `doc/images/palisade_vrf_routed.png` and `doc/images/palisade_vrf_b_routed.png`, drawn by `make pictures`.

## Targets and results

The RTL was frozen at commit a0da3dd (Palisade-VRF design plan, RTL freeze), and coverage runs in CI from then on. Commit bd2e2dd changed the top's RTL once since: a command that writes nothing (zero beats, or no active element in any of its beats) no longer holds reads of its register behind earlier compresses to other registers. The partitions' RTL is unchanged.
The bench figures come from `make bench` at the head of this repository, and `make bench-depth DEPTH=8` gives the same.
The layout figures come from run r44 (`runs/r44_read_ordering_and_top_views.rst`), in which every level was built by make from an empty build folder on a new machine, the partitions with the flow of 29f327a and the tops with the flow of 0d9fb29 and the ECO settings of the commit that records r44. The partitions came out as in r43, byte for byte in their GDS. The tops' whole `signoff` runs of r44 ran outside `make signoff`, on the final databases, and both fail (see Status).
Setup figures are at the slow corner with scan flops, clock gates, 5% OCV and 40 ps of uncertainty, and hold at the fast corner.
Figures that rest on the SRAMs' typical-only model are estimates, as `signoff` notes.

| Target | Limit | `vrf_bank_group` | `vrf_compress` | `palisade_vrf` | `palisade_vrf_b` |
|---|---|---|---|---|---|
| `bench_dense_compress_cycles`, idle unit | 48 | | | 39 | 39 |
| `bench_write_latency_cycles` | 10 | | | 9 | 9 |
| `bench_read_latency_cycles` | 6 | | | 5 | 5 |
| utilisation as placed | 53%, 50% | 53.0% | 49.2% | | |
| top channel width | at most 12 um | | | 11.2 um (`make check-floorplan-levels`, r43) | same floorplan |
| SLVT share, final | at most 25% | 0% | 0.4% | 0.1% | 0.0% |
| router markers, final | 0 | 0 | 0 | 0 | 0 |
| setup, sign-off | 0 ps or more | +32.3 ps | +5.4 ps | -0.04 ps (1 endpoint), fail | +5.8 ps |
| hold, sign-off | 0 ps or more | +3.6 ps | +2.7 ps | +0.7 ps | +4.7 ps |
| flat timing, worst hold | 0 ps or more | | | not run on r44 | not run on r44 |
| static IR drop | 1% a level | 0.25% (estimate) | 0.23% (estimate) | 0.95% (estimate) | 0.95% (estimate) |
| clock-pin slew at TT | at most 60 ps | pass | 53.8 ps | 48.2 ps | 53.2 ps |
| data slew | at most 320 ps | pass | pass | 429.2 ps on 3 clock-buffer inputs, fail | 339.2 ps on 1 clock-buffer input, fail |
| port skew | within 62.5 ps of the mean | pass | 54.3 ps | 49.4 ps | 37.6 ps |
| power at TT, workload activity | | 32.2 mW (estimate) | 5.8 mW | 139.7 mW (estimate) | 139.6 mW (estimate) |
| DRC, LVS | no class beyond a stock block's | pass | pass | pass | pass |
| `signoff` whole run | SIGNOFF PASS | PASS | PASS | FAIL (electrical, setup) | FAIL (electrical, record) |

## Status

Closed: the specification (Palisade-VRF interface and Palisade-VRF design plan), the Murphi models, the reference model, the RTL with the read-ordering change of commit bd2e2dd, and the self-checking testbench with coverage and mutants passing at every level (the bench's `empty_writes` cases run each ordering case with its command in each of the four command-queue entries). Both partitions are signed off: their whole `signoff` runs pass on the GDS that r44 rebuilt byte for byte (bank group since r23, compress partition since r32). The flow builds every level from a clean checkout to GDS, the ECO rounds included, and `make palisade_vrf-views` and `make palisade_vrf_b-views` build each revision's hand-off views (Palisade-VRF integration notes, Hand-off).
**Neither top is signed off at the head of this repository.** Both revisions were built again on the changed RTL in r44, and their whole `signoff` runs pass every check but these: revision A misses the data-slew limit on three clock-buffer inputs (429.2 ps at SS against 320 ps) and setup by 0.04 ps on one input path, and revision B misses the data-slew limit on one clock-buffer input (339.2 ps) and its record, since `runs/signoff.csv` still holds r43's figures of the previous RTL. Hold passes on both (revision A after 408 hold buffers in its ECO round). The misses stand in `signoff/pending`. The last build of the tops that passed every check, on the RTL before commit bd2e2dd, is r43 (flow of 3744156). `make signoff` has not been run at this commit, and `make flat-timing` and the project's other layout checks were not run on r44's databases.

Open, most important first:

1. Clock-buffer input slew at the tops. The tree stage now takes a leaf buffer whose flops all stand in another bank channel to that channel (r44: four leaves of the command queue's entry clocks, which had stood 90 um across a bank group from their flops), but the leaf's input is then fed round the foot of the bank row from the east channel, and on revision A through the tree stage's early-leaf delay buffers. Those inputs miss the 320 ps limit (429.2 ps on A, 339.2 ps on B). The ECO round's one-step upsizing of their drivers is too weak; a repeater at the foot of the channel on each such input, placed by the tree stage before timing repair, is the next step.
2. Revision A's setup misses by 0.04 ps on `cmd_valid` into the command queue after the ECO round's hold buffers, and hold at the tops still rests on that round (408 buffers on A) and on the tree stage's 3,000-odd hold buffers, whose cost against the late-register margin has not been weighed.
3. Flat timing was not run on r44. On r43 it passed with a thin margin (worst hold +3.4 ps), and the partitions' timing views appear to leave out the 5% derates on their own clock and input paths, so the tops' back end keeps 24 ps more hold margin at the partitions' inputs and flat timing remains the only check of those paths.
4. A detailed route of the ECO round that restarts after DRT-1231 routes the whole die again, which is why revision B's round places no hold buffers. The round's extraction now runs in a session of its own, so its steps no longer lose the router's patch wires.
5. The clock spine's routing layer (M4 against the estimate's M6) is not yet fixed in the tree stage or the route stage.
6. The partitions' timing views carry no slew limit on their input pins; the top's route stage sets one on the whole design in their place.
7. Mutants that the sign-off command's runs leave alive, within its bars. At the tops, the clock of one bank write-queue entry's clock gate inverted: equivalent by reasoning and in simulation, since the credits never let a full queue take a push in the cycle of a pop, but the command's proof does not reach across the partitions. At the bank group, three with no better test yet: an SRAM's enable stuck at 1, and the push stuck at 1 in the clock-gate enables of two write-queue entries.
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
