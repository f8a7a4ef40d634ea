# prop_cluster

`prop_cluster` is the four-tile viscoacoustic propagator cluster of a seismic
imaging accelerator. Cells of a 2D pressure field stream in from the west at
one cell per cycle, pass through four copies of the hardened partition
`prop_tile`, each advancing the field by one time step with generalized
standard linear solid attenuation, and leave from the east. The block is built
in ASAP7 at 943 ps (1.06 GHz) with two relaxation mechanisms, 22 SRAM macros
and about 133,900 placed cells in A0 (4 x 26,793 in the tiles and 26,724 in
the top, counted without fill or taps).

![The routed top of run R43](doc/images/readme_prop_cluster.png)

The picture shows the routed top of run R43: the injection buffers and the
top's own logic in the west region, the four tiles in a row, the output stage in
the east strip, and the injection and reset pipelines and the clock trunk in the
south channel. `make readme-image LEVEL=prop_cluster` makes it, and `make
pictures` the placed and routed pictures of each level in `doc/images/`.

## Status

The RTL is frozen at commit dc785f9 (RTL freeze, below). `RECORD=1 make
signoff` in a clean clone with an empty build folder and an empty HOME (run
R52, commit 02cfc7e, `runs/r48_derivative_top.rst`) signed off all six
configurations and ended `66 passed, 0 failed`: `SIGNOFF PASS prop_tile: 28
passed`, `SIGNOFF PASS prop_cluster: 29 passed`, `SIGNOFF PASS prop_tile_b0: 29
passed`, `SIGNOFF PASS prop_cluster_b0: 30 passed`, `SIGNOFF PASS prop_tile_m3:
28 passed` and `SIGNOFF PASS prop_cluster_m3: 29 passed`. Every check of the
project's own passed on A0, B0 and the derivative. The released layouts came
out the same as those that R46 signed off (A0 from R40 and R43, B0 from R45):
the same DEF, netlist and extraction byte for byte, and GDS that differ only in
their date stamps.

Release 1.1 (156ba74, run R30) is superseded (rows V-2 and V-3 of
`doc/design_review.rst`). No release has been made on the frozen RTL yet, and
the derivative's release is deferred.

A0 is the base stepping. B0 is the hold and transition ECO of A0 (10 ps of hold
uncertainty, 75 ps of data transition), made by `make b0` on A0's routed
databases. It keeps every wire and via of A0's clock nets
(`scripts/check_frozen.tcl`: 29,096 shapes on the tile's 498 clock nets, 28,410
on the top's 561) and routes again only the nets that it changed and the
untouched nets that it names in the build reports (`signoff`'s
`nets_rerouted`: 1,906 in the tile and 3,925 in the top). The router applies no
non-default rule to the clock wires that the ECO holds, so the ECO keeps their
double spacing with obstructions along them, and
`scripts/check_ndr_spacing.tcl` checks it on every level.

B0 touched 2.40% of the tile's instances and 5.01% of the top's, within 8%:
slew repair upsizes drivers first and then buffers, to targets of 68 ps and 60
ps that come from the measured spread between placement estimate and
extraction. The tables of touched instances, with each one's hold slack and
transition before and after, are `runs/prop_tile_b0_touched.csv` and
`runs/prop_cluster_b0_touched.csv` (R45). The B0 tile's LEF and pin order are
the same bytes as A0's.

The ECO routes in rounds. Each round records the nets that it routed, every
net without a wire among them, and a check with the router's rules takes every
fault between nets of two rounds, A0's wires counting as round 0, and names
both nets for the next round; after the fourth round such a fault stops the
build. The last stage gives the driver of a net over 72 ps, a register or a
port's driver too, its faster twin where hold allows. In R45 the tile took four
rounds and the top three.

`runs/signoff.csv` holds the figures of R52 for every configuration, written
by its runs with `--record`, which later runs compare with.

Open items: the top's B0 slew target of 60 ps touches about three times the
instances of 65 ps, and a repair round after routing that would allow 65 ps was
not built. The ECO's spacing obstructions and `check_ndr_spacing.tcl` cover M3
and above, not M1 and M2. The B0 limits files restate the locked A0 limits with
the two B0 figures changed and are not themselves locked. The SRAM macros have
only a typical view, so their timing carries a 10% derate and every figure that
depends on them is an estimate. The top's DRC deck is run by `signoff` on a
sample of its windows.

Two weaknesses of the flow are not mended, because mending them would lay out
again the signed-off A0 top:

- The top's swap stage (`flow/eco_swap_prop_cluster.tcl`) lets a cell take its
  faster twin with any positive hold slack at its pins in A0, the guard of 0 ps
  that A0's top was laid out and signed off with (it met hold by 12.5 ps). The
  derivative's top sets a guard of 10 ps in its settings.
- Make's stamps name the tile's views only at the top's floorplan. A tile whose
  views change while the top's floorplan comes out the same leaves the top's
  placement, tree and routing as they were, and only the final database and
  GDS are made again; `signoff` then times that top on the new views. A release
  run from an empty build folder is not exposed to it.

| Target | Specification | A0 | B0 | Run |
|---|---|---|---|---|
| Tile latency, gap-free | at most 275 cycles | 272 | 272 | R52 |
| Port-to-port latency, gap-free | at most 1,106 cycles | 1,094 | 1,094 | R52 |
| Throughput | 1,000 cells per 1,000 cycles | 1,000 on both levels | 1,000 on both levels | R52 |
| Coverage, lines and branches | 90% | tile 100% and 100%, top 100% and 99.6% | as A0 | R52, and CI |
| Mutants caught, all and control | 85% of 30, 70% of 20 | 93% and 100% on both levels | 93% and 100% on both levels | R52, and CI |
| Tile setup at SS | WNS 0 | +13.1 ps | +13.7 ps | R52 |
| Tile hold at FF | 0 ps, with 5 ps (A0) or 10 ps (B0) of uncertainty | +2.5 ps | +3.0 ps | R52 |
| Top setup and hold | 0 ps | +28.9 ps and +12.5 ps | +9.5 ps and +6.2 ps | R52 |
| Flat setup and hold, both levels | 0 ps | +13.1 ps and +2.5 ps | +9.5 ps and +3.0 ps | R52 (`scripts/flat_timing.tcl`) |
| Maximum data transition | 100 ps (A0), 75 ps (B0) | tile 84.8 ps, top 93.0 ps at SS | tile 71.3 ps, top 72.0 ps at SS | R52 |
| Clock-net slew, every clock pin | 60 ps | tile 44.6 ps, top 55.6 ps, at SS | tile 44.6 ps, top 54.8 ps, at SS | R52 (`scripts/clock_slew.tcl`, every corner and mode) |
| Tile clock pins apart | 10 ps at every corner | 4.8 ps at SS, 3.0 ps at FF | 5.9 ps at SS, 4.0 ps at FF | R52 (`scripts/flat_timing.tcl`) |
| Port skew at port registers | 5% of the period, 47.15 ps | tile 12.2 ps, top 24.6 ps | tile 12.3 ps, top 25.7 ps | R52 |
| Tile register skew at SS | none set | 32.5 ps | 32.5 ps | R52 |
| SLVT share | at most 35% | tile 3.4%, top 2.2% | tile 3.3%, top 2.3% | R52 (`scripts/check_targets.tcl`) |
| B0 instances touched | at most 8% of A0's | | tile 2.40%, top 5.01% | R52 |
| B0 hold cells | under 10% of cell area | | tile 4.17%, top 2.78% | R52 |
| Routing | no fault | clean on both levels | clean on both levels | R52 |
| Utilization, cells and macros over the core (the top without its tiles) | 54% in the tile | 54.7% as synthesized; routed tile 59.7%, top 26.0% | routed tile 60.3%, top 26.4% | R52 (`scripts/check_floorplan.tcl`, `scripts/check_targets.tcl`) |
| Block outline | about 3.2:1 | 425.952 x 132.840 um, 3.21:1 | frozen | R15, R52 |
| Die areas | tile 8,961 um², block 56,584 um² (goals) | met | met | R52 |
| Top channels | at most 12 um | 10.26 um | frozen | R15, R52 |
| Static IR drop | 0.5% tile, 2.5% top, 3% together | tile 0.35%, top 1.93%, together 2.17% (VDD) and 2.23% (VSS) | tile 0.36%, top 1.93%, together 2.18% (VDD) and 2.24% (VSS) | R52 (`signoff`, and `scripts/ir_total.py` for the sums) |
| Power at the workload | | tile 61.6 mW, block 270.7 mW | tile 61.7 mW, block 271.2 mW | R52 |

The figures of the rows marked R52 are from run R52 on the frozen RTL, from an
empty build folder, and equal R46's on the same layouts.

### The derivative at three mechanisms

The derivative builds the same frozen RTL with `MECHANISMS` = 3 (`make
PRODUCT=m3`, into `build/m3/`): r2 in bits 99:80 of the word, a third
coefficient pair in each Q-class entry, and a fourth center-delay macro in each
tile, 26 SRAMs in all. It is held from the start to B0's corrected figures (10
ps of hold uncertainty, 75 ps of data transition) and to its own locked limits
(`signoff/prop_tile_m3.limits.toml`, `signoff/prop_cluster_m3.limits.toml`). Its
plan is the section *Derivative at three mechanisms* of `doc/plan.rst`, its
review rows M3-1 to M3-8 of `doc/design_review.rst`, and its runs R31 to R39
(`runs/r31_derivative.rst`), R43 (`runs/r40_port_mends.rst`) and R48 to R52
(`runs/r48_derivative_top.rst`).

Release 1.2 is not made yet, and the derivative's release is deferred. Its tile
keeps the core of R38 (54.8% as synthesized) and takes a threshold swap stage
after its post-route ECO (`flow/eco_swap_prop_tile_m3.tcl`). Its top fixes the
input stage's row and column counters, pad state and merged reset flop in the
west region beside tile 0's input pins before global placement, repairs slew
again after hold repair and on its global routes at the end of the tree stage
(`flow/global_route_repair_prop_cluster_m3.tcl`), mends its last hold misses
with BUFx2, and swaps thresholds after routing behind a hold guard of 10 ps
(`flow/settings/prop_cluster_m3.tcl`). Both levels are signed off in R52,
`SIGNOFF PASS prop_tile_m3: 28 passed` and `SIGNOFF PASS prop_cluster_m3: 29
passed`, and every own check on them passed, the flat timing of the top with
its four tiles included.

| Target | Specification | Derivative | Run |
|---|---|---|---|
| Cells | tile at most 70,000, top's own at most 30,000 | tile 30,594 synthesized and 37,828 routed; top 22,968 synthesized and 31,463 routed | R52 |
| SRAM macros | 4 x 6 + 2 = 26 | 26 | R31 |
| Tile outline | 54% of the synthesized area with macros | core 87.264 x 125.010 um, die 87.264 x 129.330 um (11,285.9 um²), kept from R38 | R31, R43 |
| Block outline | about 3.2:1, channels at most 12 um | 467.748 x 145.800 um (68,197.7 um²), 3.21:1, channels 10.368 um | R31, R43 |
| Tile latency, gap-free | at most 275 cycles | 272 | R52 (`signoff` bench) |
| Port-to-port latency, gap-free | at most 1,106 cycles | 1,094 | R52 (`signoff` bench) |
| Throughput | 1,000 cells per 1,000 cycles | 1,000 on both levels | R52, and CI |
| Coverage and mutants | 90% lines and branches; 26 of 30 and 14 of 20 | tile 100% and 100%, top 100% and 99.6%; 28 of 30 and 20 of 20 on both levels | R52 |
| Tile setup and hold | 0 ps, 10 ps hold uncertainty | +18.1 ps and +2.2 ps | R52 (`signoff`) |
| Top setup and hold | 0 ps | +20.1 ps and +7.7 ps | R52 (`signoff`) |
| Maximum data transition | 75 ps | tile 71.5 ps, top 72.0 ps, at SS | R52 |
| Clock-net slew, every clock pin | 60 ps | tile 54.4 ps, top 46.0 ps, at SS | R52 (`scripts/clock_slew.tcl`) |
| Tile clock pins apart | 10 ps at every corner | 3.8 ps at SS, 7.8 ps at FF | R52 (`scripts/flat_timing.tcl`) |
| Static IR drop | 0.5% tile, 2.5% top, 3% together | tile 0.385% (VDD) and 0.364% (VSS); top 2.00% and 2.33% with pads every 36 um; together 2.39% and 2.69% | R52 (`signoff`, `scripts/ir_total.py`) |
| SLVT share | at most 35% | tile 1.6%, top 3.7% | R52 (`scripts/check_targets.tcl`) |
| Utilization, cells and macros over the core (the top without its tiles) | 54% in the tile as synthesized | 54.8% as synthesized; routed tile 62.6%, top 26.1% | R52 (`scripts/check_floorplan.tcl`, `scripts/check_targets.tcl`) |
| Power at the workload | | tile 76.8 mW, block 332.6 mW | R52 |

![The derivative's routed top of run R52](doc/images/readme_prop_cluster_m3.png)

The derivative's routed top of run R52: the same regions as the released top,
with four taller tiles at a pitch of 97.632 um (`make readme-image
LEVEL=prop_cluster PRODUCT=m3`).

Setup figures are at SS, 0.63 V, 100 C with 30 ps of setup uncertainty and 5%
OCV derates, from `signoff`'s own extraction.

## RTL freeze

The RTL is frozen as of commit dc785f9, the last change to `rtl/` and
`models/`. The die areas are the goals on `die_area_um2` of each level: a tile
die of 77.004 x 116.370 um (8,960.96 um²) around a core of 77.004 x 112.050 um,
and a block die of 425.952 x 132.840 um (56,583.5 um²), 3.21:1, around four
tiles at a pitch of 87.264 um. They were sized where synthesis of the RTL at
commit a28bb1b put the tile's core at 54% utilization with its macros counted.
The RTL at dc785f9 is placed into the same outlines
(`outline_core_area_um2` in `flow/settings/prop_tile.tcl`), at 54.7% as
synthesized. An RTL change needs a reason from a report, a review or a failing
test.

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
with coverage and mutants through `signoff`, runs the model's own test at two
and three mechanisms, places the tile and stitches its scan chains,
synthesizes, places and stitches the top, does the same for the tile at one
mechanism, and runs `signoff --early` on the placed and stitched database of
both levels, so that the tap rule is judged on the top's narrow rows too. For
the derivative it runs both benches at three mechanisms (`signoff --only
lock,design,bench`, against its locked limits), places and stitches its tile
with its own settings, checks that tile's floorplan and runs `signoff --early`
on it. Coverage, mutants, gate-level runs, routing and every layout check of
the derivative run only in `make signoff`. It then holds each floorplan to the
floorplan and scan targets, and each stitched database to the same targets with
its real chains (`scripts/check_floorplan.tcl`). Only the floorplan database
may leave the chain item unmet, and any miss on a stitched database fails the
step, which CI shows on an unstitched tile given as the stitched one. A top
placed without its tap cells shows that the top's early run fails
(`tests/cases/early_taps`). The target checks of `scripts/check_targets.tcl`,
`ir_total.py` and `macro_density.tcl` run on good inputs and on planted bad
ones (`tests/run_target_checks.sh`), and so do `scripts/flat_timing.tcl` on a
small two-tile case (`tests/cases/flat_spef_bad`, with three planted gaps in
the parasitics and a skewed tile clock), the B0 frozen check on a moved macro
and a cut strap, the spacing check of the non-default rules on a wire laid at
the layer's spacing beside a net with a double-spacing rule
(`tests/cases/ndr_spacing`), and the hand-off check on eleven planted faults.
It took 12 minutes on 15 cores in its last run (on 36229d1, in a clean clone
with an empty HOME, beside a one-minute OpenROAD run in its first minutes), most
of it in the benches' mutant runs, and ended with `30 passed, 0 failed`. Every step that does not end
with status 0 fails CI.

## Build

| Command | Result |
|---|---|
| `make synth LEVEL=prop_tile` | `build/prop_tile/1_synth.v` |
| `make place LEVEL=prop_tile` | floorplan, power grid, placement, `build/prop_tile/4_place.odb` |
| `make finish LEVEL=prop_tile` | scan, clock tree, routing, hold ECO, `6_final.odb` and `6_final.gds` (the top, and the derivative's tile with `flow/eco_swap_prop_tile_m3.tcl`, also take threshold swaps after the ECO, and the derivative's top ends its tree stage with a slew repair on the global routes, `flow/global_route_repair_prop_cluster_m3.tcl`) |
| `make abstract` | the tile's LEF and one Liberty view per corner, each written in a session of its own from the routed tile and its parasitics (`ABSTRACT_SOURCE=4_2_scan` takes the placed and stitched tile, as CI does) |
| `make finish LEVEL=prop_cluster` | the top to GDS, with the four tiles as macros |
| `make b0 LEVEL=...` | the B0 ECO on the level's routed A0 database, into `build/LEVEL_b0/` (the top takes the B0 tile's views) |
| `make handoff` | the hand-off views of A0 and B0 in `build/handoff/A0` and `build/handoff/B0`, with their self-check (`doc/integration.rst`) |
| `make signoff` | A0, B0 and the derivative of both levels from a clean checkout to GDS, `signoff run` on all six configurations, the project's own checks and the hand-off views (hours) |
| `make ... PRODUCT=m3` | any target above for the derivative at three mechanisms, in `build/m3/` (`flow/settings/LEVEL_m3.tcl` adds to the level's settings, and the flow reads B0's constraints) |
| `make handoff-m3` | the derivative's hand-off views in `build/handoff/M3` |
| `make floorplan-mechanisms` | the tile floorplan at `PROP_MECHANISMS` 1, 2 and 3, each with its core derived from its own synthesis at 54% |
| `make image LEVEL=...`, `make image-routed LEVEL=...` | a picture of the placed or the routed level |
| `make pictures LEVEL=...` | both pictures of the level, resized into `doc/images/` |

Each stage saves its database under `build/LEVEL/` and is redone only when the
content of its inputs changes. `NUM_THREADS` (default 4, and 8 in `make
signoff`) pins the thread count.
`BLOCK_VIEW_DIR=...` on the command line makes the top read tile views from
another folder as they are.

## Sign-off

`make signoff` runs `scripts/signoff.sh`. It builds both levels, then runs
`signoff run` on `signoff/prop_tile.toml` beside the cluster's build and the
tile's B0 ECO, on `signoff/prop_tile_b0.toml`, on `signoff/prop_cluster.toml`
beside the cluster's B0 ECO, and on `signoff/prop_cluster_b0.toml`. `RELEASE=1`
makes each of them a release run (`--release`), which compares the figures with
`runs/signoff.csv`, and `RECORD=1` renews that file instead. The checks of the
project's own below cover what the command does not, and the last step writes
the hand-off views. From an empty build folder the whole run, A0, B0 and the
derivative, took 132 minutes on 15 cores (run R52). Its first 20 minutes were
the tile's build and views, made by the same make commands just before `make
signoff` started, and runs R50 and R51 of the derivative's top took 8 of the
cores for its first 75 minutes.

The derivative runs in a shell of its own beside A0 and B0, with its own build
folders and `M3_THREADS` (default 8): both levels to GDS, `signoff run` on
`signoff/prop_tile_m3.toml` and `signoff/prop_cluster_m3.toml`, the checks below
that apply to a full build (targets, floorplan, non-default spacing, clock
slew, scan flush, four-state, flat timing with the tile clock pins and the IR
total), all with B0's constraints, and `make handoff-m3`. Its outcomes are added
to the same summary, and its log is `build/signoff/logs/derivative.log`. The
derivative's top is signed off once its tile's run has ended, because it reads
the tile's report.

| Script | Check |
|---|---|
| `scripts/scan_flush.sh` | shifts a pattern through every scan chain of each final netlist and compares what comes out |
| `scripts/four_state.sh` | four-state Icarus run of each level, RTL and final netlist, with no control output unknown after reset |
| `scripts/clock_slew.tcl` | slew at every pin of the clock network, every corner and mode, at most 60 ps |
| `scripts/flat_timing.tcl` | each level flat, the top with each tile's netlist and parasitics, every corner and mode, including the hops of DR-9 and the tile clock pins |
| `scripts/check_targets.tcl` | utilization, SLVT share, outline, tile order, channel widths and pin sides on the final databases |
| `scripts/check_floorplan.tcl` | the floorplan and scan targets, as in CI, on the final databases |
| `scripts/ir_total.py` | the static drop of tile and top added per rail, at most 3% |
| `scripts/macro_density.tcl` | cell density in 1 um steps from each macro's pin edge (DR-12) |
| `scripts/b0_counts.tcl` | nets over 75 ps and hold endpoints failing at 10 ps, against 8% of the instances (DR-11) |
| `scripts/check_ndr_spacing.tcl` | no wire of another net inside the spacing of a net's non-default rule (the clock tree's double spacing), on M3 and above, on each final database of A0 and B0 |
| `scripts/check_frozen.tcl` | B0 against A0: every macro's place and orientation, every wire and via of the power grid, and every wire and via of the clock nets |
| `scripts/check_targets.tcl` with `A0_ODB` | B0's touched instances within 8% of A0's, hold cells under 10% of the cell area, SLVT within 35% |
| `scripts/flat_timing.tcl` with `REVISION=b0` | each B0 level flat at 10 ps of hold uncertainty, the top with the B0 tile in all four places |
| `scripts/b0_keepout.tcl` | how many of B0's added cells stand in A0's keep-outs (DR-12) |
| `scripts/clock_slew.tcl`, `scripts/scan_flush.sh` and `scripts/four_state.sh` on B0 | the same checks on B0's netlists and parasitics, every corner and mode (`REVISION=b0` for the clock slew) |
| `scripts/ir_total.py` on B0 | the static drop of B0's tile and top added per rail |

Each of them fails when it cannot run. A revision is signed off only when both
of its `signoff` runs end in `SIGNOFF PASS` and every script passes.
