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

![Routed top level, top_route_2](runs/img/top_route.png)

## Status

The block is **not signed off**, and RTL freeze is **not declared**. Both
levels have a GDS: the tile from a capped detailed route that leaves DRC
violations (tile_route_6), and the top from a full route built against
that tile (top_route_2), with shorts at the capture SRAMs. The tile has a
whole sign-off run (SIGNOFF FAIL); the top's whole run was stopped with
two DRC decks unfinished, after every other check had ended. Every check that
fails stands open in `signoff/pending` (the only list of open items,
since `signoff` accepts one list).

The table below sets the targets against the measured figures. Function
figures come from `signoff run --only lock,design,bench,coverage,mutants`
at both levels on commit 882f9df's bench; layout figures from the runs
named, all recorded in `runs/runs.rst`. The flow committed for the tile
(tile_route_12) has not reached GDS; its figures are from global route and
the first 16 detailed-route iterations.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput (bench_msps) | at least 800 MS/s | 800 | bench `test=workload` |
| Tone port to DAC port latency | at most 11 cycles, identical | 6, identical for every line, slot and own tone; 6 in the routed netlists | bench `test=latency`, `check_latency` on top_route_2 |
| Coverage, lines and branches | 90% each | tile 100% and 100%; top 99.6% and 99.5% | coverage |
| Mutants caught, all and control | 85%, 70% | tile 30 of 30 and 13 of 13; top 30 of 30 and 19 of 20 | mutants |
| Tile cells at synthesis, without ABC buffers | about 17,000 | 17,061 (18,365 with them) | tile synthesis |
| Tile utilization (placed cells over the outline) | 52% | 52.0% of 888.00 x 721.98 um; 56.7% after the tree and repairs | tile_route_6 |
| Tile global route | no overflow | 0, setup +0.53 ns at the flow's estimate | tile_route_12 |
| Tile detailed route | no violation | 307 after 16 iterations, all in the centre of the tap area (no GDS); the GDS of tile_route_6 has 366 shorts and 262 spacing violations | tile_route_12, tile_route_6 |
| Tile stage balance | within 1.2 ns | stage 5 is 1.411 ns below stage 4 (own check, flow extraction) | tile_route_6 |
| Tile setup and hold, worst over modes and corners | not negative | setup -0.600 ns (func, slow), hold +0.043 ns | tile_route_6 |
| Top global route | no overflow | 0 | top_route_2 |
| Top setup and hold | not negative | setup -1.291 ns (capture line select, func, slow); output hold -0.016 ns | top_route_2 |
| Flat timing across both levels (own check) | not negative | func slow setup -0.732 ns, hold -0.193 ns (tone input registers) | top_route_2 |
| Tone-bus fanout | at most two tiles a register | 864 registers, two tiles each | top_route_2 |
| Scan shift | every chain flushes | 29 chains of the top, 17,895 flops, pass | top_route_2 |
| Four-state reset | no unknown control output | RTL and routed netlists pass | top_route_2 |
| Channels between tiles | at most 40 um | 30.24 um | top_route_2 |
| TopMetal2 | none | none at either level | top_route_2 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF FAIL (`runs/tile_route.rst` section 6); top without a verdict (`runs/top_route.rst` section 7) | tile_route_6, top_route_2 |

Outline as it stands: tile 888.00 x 721.98 um (641,118.24 um2, 52% of it
placed cells); top die 5,499.36 x 1,202.04 um (6,610,450.7 um2), raised
from 1,145.34 um for the routing of the tone bus beside the centre gap
(`runs/top_route.rst` section 3). Neither is frozen, since RTL freeze is
not declared.

Closed:
- Specification, interface specification, review table and integration notes (`doc/`).
- Bit-exact model, generated arithmetic cases, RTL of both levels at full size, and the self-checking bench; each control mutant of the tile is caught.
- Constraints of both levels in modes `func` and `shift`; early sign-off passes on both placed databases.
- Both levels to GDS, the top with its own scan chains 24 to 28, clock branches and antenna cells; the tile's views written one corner to a session.
- The project's own scripts for flat timing, clock skew and insertion delay, utilization and channels, TopMetal2, tone-bus fanout, stage balance, netlist latency, scan shift and four-state reset, each seen to fail on a bad input, and run on the routed top (`runs/checks_layout.rst` section 5, `runs/checks_sim.rst` section 3.1).

Open:
- Tile detailed routing does not converge: tile_route_12 left 307 violations after 16 iterations, all in two bins at the centre of the tap area, where the roots of the 36 gated tap trees, the select decoders and repair buffers reach 84 to 95% density (`runs/tile_route.rst` sections 7 and 8). Its antenna repair restarted the router from 11,340, and the run was stopped without GDS.
- Tile stage balance misses (stage 5 1.411 ns below stage 4 on tile_route_6); whether the placement and sizing changes of tile_route_12 close it is not measured on a routed layout.
- Top setup misses on the capture line select (-1.291 ns), which calls for an RTL change (a registered one-hot line select in the capture engine) or a multicycle path with a proof; this is why RTL freeze is not declared.
- The top's final netlist fails 10 gate-level bench tests on `dac_data3` alone while its synthesized netlist passes and equivalence passes; not traced.
- Flat timing misses hold on the tone input registers (-0.193 ns at slow) and the tiles' OUT registers sit 0.31 to 0.57 ns ahead of the core mean at the top (own checks, flow extraction, whose top SPEF lacks 356 drivers).
- The top was built against tile_route_6; it must be rebuilt against the tile once that routes clean.
- The top's control mutant on the crossing's response clear survives: under the specified 2:1 clocks a refused CAPTURE_CTRL write is taken by the fabric before a core reset can clear it, and 400 random reset combinations gave identical outputs with and without the mutant.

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
`tile-grt` and `tile-route` stop earlier), `make top-final` carries the top
to GDS (`top-place` through detailed placement), and `make cases` regenerates `tests/cases`.
`make signoff` rebuilds both levels to GDS, runs `signoff run` on each
and then the project's own scripts (`layout-scripts`, `sim-scripts`), and
fails if any part failed. It runs outside CI. Today the tile's detailed
route does not converge, so `tile-final` runs for hours (tile_route_6 was
made with `DETAILED_ROUTE_END_ITERATION=8` and an empty
`MAX_REPAIR_ANTENNAS_ITER_DRT` on the command line, tile_route_12 was
stopped), and the top's whole run takes over two hours, most of it in the
kit's DRC decks.
