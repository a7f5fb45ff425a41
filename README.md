# Amiens-XTC drive crosstalk cancellation network

Amiens-XTC is the drive crosstalk cancellation network of a 12-qubit
frequency-multiplexed control chip, hardened on IHP SG13G2 at 133.33 MHz.
For each of six drive lines it adds the line's own two tones and three
weighted, delayed copies of any of the twelve tones, exactly, rounds once
and saturates to a 28-bit complex DAC word: six samples per core cycle,
800 MS/s in total. Gain sets live in six 256 x 64 SRAMs and swap in all
lines on the same sample; two 256 x 32 SRAMs capture output for
calibration; an AXI4-Lite slave on the fabric clock reaches both.

The block is built in two levels: the line tile `xtc_tile`, hardened once
and placed six times, and the top level `xtc_top`.

![Placed top level](runs/img/top_place.png)

## Status

The block is **not signed off**. The tile has been taken to GDS with a
capped detailed route that leaves DRC violations (tile_route_6); the top
stops at detailed placement. Every check that fails or cannot run stands
open in `signoff/pending` (the only list of open items, since `signoff`
accepts one list; the bench has no open item).

The table below sets the targets against the measured figures. Function
figures come from `signoff run --only lock,design,bench,coverage,mutants`
on commit 7574856; tile layout figures from tile_route_6 and the top's from
top_place_3, all recorded in `runs/runs.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput (bench_msps) | at least 800 MS/s | 800 | bench `test=workload` |
| Tone port to DAC port latency | at most 11 cycles, identical | 6, identical for every line, slot and own tone | bench `test=latency` |
| Bench runs | all pass | 14 of 14 items | bench |
| Coverage, lines and branches | 90% each | pass at both levels | coverage |
| Mutants caught, all and control | 85%, 70% | top 30 of 30 and 19 of 20; tile 30 of 30 and 12 of 13 | mutants |
| Tile cells at synthesis, without ABC buffers | about 17,000 | 17,061 (18,365 with them) | tile synthesis |
| Tile utilization (placed cells over the outline) | 52% | 52.0% of 888.00 x 721.98 um; 56.7% after the tree and repairs | tile_route_6 |
| Tile global route | no overflow | 0 | tile_route_6 |
| Tile detailed route | no violation | 366 shorts, 262 spacing violations, 184 DRC results after a capped route | tile_route_6 |
| Tile stage balance | within 1.2 ns | stage 5 is 1.411 ns below stage 4 (own check, flow extraction) | tile_route_6 |
| Tile setup and hold, worst over modes and corners | not negative | setup -0.600 ns (func, slow), hold +0.043 ns | tile_route_6 |
| Tile scan shift, TopMetal2 | chains flush, no TopMetal2 | 4 chains of 621 pass; no TopMetal1 or TopMetal2 shape | tile_route_6 |
| Channels between tiles | at most 40 um | 30.24 um | top_place_3 |
| Sign-off | SIGNOFF PASS at both levels | tile: SIGNOFF FAIL (whole run, `runs/tile_route.rst` section 6); top not run | tile_route_6 |

Closed:
- Specification, interface specification, review table and integration notes (`doc/`).
- Bit-exact model, generated arithmetic cases, RTL of both levels at full size, and the self-checking bench.
- Constraints of both levels in modes `func` and `shift`; both levels placed, the tile with its four scan chains; early sign-off passes on both placed databases.
- The project's own scripts for flat timing, clock skew and insertion delay, utilization and channels, TopMetal2, tone-bus fanout, stage balance, netlist latency, scan shift and four-state reset, each seen to fail on a bad input (`runs/checks_layout.rst`, `runs/checks_sim.rst`).

Open:
- Tile detailed routing does not converge: the uncapped run (tile_route_5) stalled near 140 violations after 24 iterations, caused by the `active_select` fanout trees in the north-west corner (`runs/tile_route.rst`). The GDS of tile_route_6 carries the violations of a capped route and has no antenna repair.
- The top's own scan chains (bits 24 to 28) are not stitched, and the top has no clock tree, routing or GDS yet; its global route overflowed in trials (`runs/top_place.rst`). No whole sign-off run of the top exists.
- RTL freeze is not declared, because the routing of the select network may still need an RTL change (register copies of `active_select` near their loads).
- One control mutant survives at each level; neither changes port behaviour that the specification defines.

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface specification, design review, integration notes |
| `rtl/` | Verilog RTL, one module per file |
| `model/` | Bit-exact reference model |
| `tb/`, `tests/` | Self-checking top-level testbench, generated arithmetic cases |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks of both levels |
| `scripts/` | The project's own checks: floorplan, constraints, stage balance, flat timing, skew, utilization, TopMetal2, fanout, latency |
| `signoff/` | Sign-off configuration, locked limits and the list of open items |
| `runs/` | Table of runs and a record of each run that decided something |

## Tools

The project needs the installed `signoff` command, which is its sign-off:
only `SIGNOFF PASS` counts as signed off. It also needs OpenROAD with
OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys, Verilator, Icarus Verilog,
KLayout, Python 3 and the IHP SG13G2 kit in `$PDK_ROOT`. `build/` holds
every result and is not committed.

## Use

The test command is

    make ci

It runs the model's self-test and the regeneration check of the test
cases, `signoff run --only lock,design,bench,coverage,mutants` at both
levels, the tile flow through global placement with its constraint,
supply and floorplan checks, and `signoff run --early` on the tile's
placed database and the top's placed database, and the floorplan checks of
both levels.

Other targets: `make tile-final` carries the tile to GDS (`tile-cts`,
`tile-grt` and `tile-route` stop earlier), `make top-place` carries the top
through detailed placement, and `make cases` regenerates `tests/cases`.
`make signoff` rebuilds the tile to GDS, runs `signoff run` on each level
and then the project's own scripts (`layout-scripts`, `sim-scripts`), and
fails if any part failed. It runs outside CI. Today the tile's detailed
route does not converge, so `tile-final` runs for hours (tile_route_6 was
made with `DETAILED_ROUTE_END_ITERATION=8` and an empty
`MAX_REPAIR_ANTENNAS_ITER_DRT` on the command line), and the target fails
at the top, which has no routed layout.
