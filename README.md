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

The block is **not signed off**: both levels stop at detailed placement,
so no whole `signoff run` has been made. Every check that needs the routed
layout stands open in `signoff/pending` (the only list of open items, since
`signoff` accepts one list; the bench has no open item).

The table below sets the targets against the measured figures. Function
figures come from `signoff run --only lock,design,bench,coverage,mutants`;
placement figures from the runs recorded in `runs/runs.rst`: the tile's
from tile_place_7 on the RTL of commit d5fda24, the top's from top_place_3
on the sources of commit 9203e8d (the top placed against tile_place_6).

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput (bench_msps) | at least 800 MS/s | 800 | bench `test=workload` |
| Tone port to DAC port latency | at most 11 cycles, identical | 6, identical for every line, slot and own tone | bench `test=latency` |
| Bench runs | all pass | 10 of 10, 3.3 s together | bench |
| Coverage, lines and branches | 90% each | 99.6%, 99.5% (top) | coverage |
| Mutants caught, all and control | 85%, 70% | top 30 of 30 and 19 of 20; tile 30 of 30 and 12 of 13 | mutants |
| Tile cells at synthesis, without ABC buffers | about 17,000 | 17,458 at first synthesis (SLOTS = 3), 17,180 now | tile synthesis |
| Top cells at first synthesis (tiles and SRAMs apart) | about 13,000 placed | 6,356 synthesized, 17,435 placed | top_place_3 |
| Tile utilization | 52% | 52.3% of 855.84 x 721.98 um | tile_place_7 |
| Tile WNS at placement, slow | -0.375 ns or better | +0.001 ns (TNS 0) | tile_place_7 |
| Top WNS at placement, slow | -0.375 ns or better | +0.196 ns | top_place_3 |
| Tile stage balance | within 1.2 ns | 2.03 ns at placement (stage 5 fast); judged after routing | tile_place_7 |
| Tone-bus register fanout | at most two tiles | two | top_place_3 |
| Channels between tiles | at most 40 um | 30.24 um | top_place_3 |
| Sign-off | SIGNOFF PASS at both levels | not run: no routed layout | -- |

Closed:
- Specification, interface specification, review table and integration notes (`doc/`).
- Bit-exact model, generated arithmetic cases, RTL of both levels at full size, and the self-checking bench.
- Constraints of both levels in modes `func` and `shift`; both levels placed with scan chains in the tile; early sign-off passes on both placed databases.

Open:
- Clock trees, routing, GDS and a whole sign-off run at both levels.
- Top global route overflowed (109,782) because the tile's abstract closes Metal4 and Metal5 over the tiles (`runs/top_place.rst`).
- Tile routing: global route of the placed tile on Metal2 to Metal4 had not converged after 60 minutes (about 12,000 congested gcells), and stage 5 sits 2.03 ns below stage 4 at placement (`runs/tile_place.rst`).
- The top's scan chains are not stitched yet; the project's own scripts for scan shift, four-state reset, latency on the netlist, flat timing, stage balance after routing, skew and TopMetal2 are not written yet.
- One control mutant survives at each level; neither changes port behaviour that the specification defines (the tile's scan-mode reset bypass waits for the scan shift simulation).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface specification, design review, integration notes |
| `rtl/` | Verilog RTL, one module per file |
| `model/` | Bit-exact reference model |
| `tb/`, `tests/` | Self-checking top-level testbench, generated arithmetic cases |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | OpenROAD-flow-scripts settings and Tcl hooks of both levels |
| `scripts/` | The project's own checks (floorplan, constraints, stage timing) |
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

Other targets: `make tile-place` and `make top-place` carry each level
through detailed placement; `make cases` regenerates `tests/cases`.
