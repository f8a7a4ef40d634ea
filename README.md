# prop_cluster

`prop_cluster` is the four-tile viscoacoustic propagator cluster of a seismic
imaging accelerator. Cells of a 2D pressure field stream in from the west at
one cell per cycle, pass through four copies of the hardened partition
`prop_tile`, each advancing the field by one time step with generalized
standard linear solid attenuation, and leave from the east. The block is built
in ASAP7 at 943 ps (1.06 GHz) with two relaxation mechanisms, 22 SRAM macros
and about 113,000 placed cells (4 x 23,353 in the tiles and 19,681 in the top).

![prop_cluster after detailed placement](doc/images/prop_cluster_placed.png)

The picture shows the placed top (run R6): the injection buffers and the
top's own logic in the west region, the four tiles in a row, the output stage
in the east strip and the injection and reset pipelines in the south channel.
It is made by `make readme-image LEVEL=prop_cluster`.

## Status

The design is not signed off. Both levels are placed at 943 ps and meet setup
at the slow corner with ideal clocks. The tile has also been taken through
scan stitching, its clock tree, routing and GDS, and its first full `signoff
run` (R9) passed DRC, LVS, equivalence and gate simulation but missed on
clock slew, a 6 ps hold path, tie-net slew, IR drop and the RTL comparison.
Those misses stand in `signoff/pending`. The top has not been routed, so its
layout, timing and deck checks have not run.

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Tile latency, gap-free | at most 275 cycles | 272 | `signoff --only bench`, prop_tile, 334a3fb |
| Port-to-port latency, gap-free | at most 1,106 cycles | 1,094 | `signoff --only bench`, prop_cluster, 334a3fb |
| Throughput | 1,000 cells per 1,000 cycles | 1,000 | same runs |
| Coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 99.6% | `signoff --only coverage` |
| Mutants caught, all and control | 26 of 30, 14 of 20 | tile 28 and 20, top 28 and 20 | R8 |
| Tile setup at SS after placement | WNS 0 (aim at this stage: -47 ps) | +31.3 ps | R3, 2cf9a61 |
| Top setup at SS after placement | WNS 0 (aim at this stage: -47 ps) | +31.7 ps | R6 |
| Hold, uncertainty 5 ps (A0) | 0 ps | tile -6.1 ps at SS on a scan input, top not measured | R9 |
| Max data transition | 100 ps (A0), flow repairs to 80 ps | not measured after routing | |
| Clock net transition | 60 ps | tile 105.9 ps at TT on one branch, top not measured | R9 |
| SLVT share | at most 35% | tile 0.7%, top 0.8% | R3, R6 |
| Tile utilization | 54% | 54.0% of the free core at the floorplan, 55.1% placed | R3 |
| Block outline | about 3.2:1 | 403.8 x 125.8 um, 3.21:1 | R6 |
| Top channels | at most 12 um | 10.4 um | R6 |
| Tile cells (estimate about 27,000) | | 23,353 placed | R3 |
| Top's own cells (estimate about 15,000) | | 19,681 placed | R6 |
| Static IR drop | 0.5% tile, 2.5% top | tile 0.69%, top not measured | R9 |

Setup figures are at SS, 0.63 V, 100 C with 30 ps of uncertainty and 5% OCV
derates. The SRAM macros have only a typical view, so their timing carries a
10% derate and every figure that depends on them is an estimate. The tile's
views at the top come from the placed tile with ideal clocks, so the top's
figures are estimates too. The runs are recorded in `runs/`.

## Documents

- `doc/plan.rst`: the specification of the design, its pipeline, memories,
  floorplan, clocking, resets, modes, budgets and power plan.
- `doc/interface.rst`: what the ports and registers show, fully enough to
  verify from.
- `doc/design_review.rst`: the review findings with their fixes and the tests
  or runs that cover them.
- `doc/integration.rst`: notes for chip integration.

## Tools

The project needs the tools of this machine image on `PATH`: `signoff` (the
project's sign-off command, which judges every level; only `SIGNOFF PASS` is
signed off), Yosys with `read_slang`, OpenROAD and OpenSTA, Verilator, Icarus
Verilog, KLayout and Python 3. The ASAP7 platform is read where it lies under
`$FLOW_HOME/platforms/asap7` (default `/opt/orfs/flow`).

## Test

```
make test
```

This is what CI runs (`.ci/run`). It checks the lock, runs both testbenches
with coverage and mutants through `signoff`, runs the model's own test,
synthesizes and places the tile, synthesizes the top, runs `signoff --early`
on both levels, builds the tile floorplan at one, two and three mechanisms,
floorplans the top, and holds the floorplans to the floorplan and scan
targets. It takes about 13 minutes on 15 cores and ends with a line such as
`11 passed, 0 failed`, after a line with the number of open steps. A step that is open (the scan chains are not
stitched yet) does not fail CI, and is listed.

## Build

| Command | Result |
|---|---|
| `make synth LEVEL=prop_tile` | `build/prop_tile/1_synth.v` |
| `make place LEVEL=prop_tile` | floorplan, power grid, placement, `build/prop_tile/4_place.odb` |
| `make abstract` | the tile's LEF and per-corner Liberty from the placed tile |
| `make finish LEVEL=prop_tile` | scan, clock tree, routing, `6_final.odb` and `6_final.gds` |
| `make place LEVEL=prop_cluster` | the top, with the four tiles as macros |
| `make floorplan-mechanisms` | the tile floorplan at `PROP_MECHANISMS` 1, 2 and 3 |
| `make image LEVEL=...` | a picture of the placed level |

Each stage saves its database under `build/LEVEL/` and is redone only when the
content of its inputs changes. `NUM_THREADS` (default 4) pins the thread count.
