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

![Routed top, top_route_5 after its third ECO round](runs/img/top_route_5_eco3.png)

## Status

The tile `xtc_tile` is **signed off**: its whole run on tile_route_15
after four ECO rounds (the fourth puts a diode beside each gate behind an
input) ends `SIGNOFF PASS`, recorded in `runs/signoff.csv` by `signoff run
--record`, its release run (`signoff run --release`) ends `SIGNOFF PASS`
as well, and the project's own scripts pass on it. The block is **not
signed off**, since the top `xtc_top` is not. Its whole run on top_route_5
after three ECO rounds, recorded too, ends `SIGNOFF OPEN` with two open
checks, routing and LVS: 6 shorts and 5 cut shorts, most of them Via4 that
the router drops onto the Metal4 power pins at the north-west corner of
capture SRAM 0, and the 3 LVS shorts that they make. Setup (+0.005 ns),
hold, port skew and antennas now pass at the top. **RTL freeze is
declared** at commit 4585f44, and the RTL of both levels, the bench and
the outline below have not changed since. Every check that fails stands
open in `signoff/pending`, the only list of open items. Release 1.0 is
described in `doc/release_notes.rst`. The figures of both levels come from
the flow as committed at 9514a93, run in the work folder as described in
`runs/tile_eco.rst` section 6 and `runs/top_route.rst` section 13; `make
signoff` from an empty build folder on a clean clone of commit 013840c
rebuilt both levels and repeated those figures exactly in 4 h 22 min
(`runs/runs.rst` section 2).

The table below sets the targets against the measured figures. Function
figures come from the whole runs, whose bench, coverage and mutant checks
run on the frozen RTL and bench; layout figures from the runs named, all
recorded in `runs/runs.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput (bench_msps) | at least 800 MS/s | 800 | bench `test=workload` |
| Tone port to DAC port latency | at most 11 cycles, identical | 6, identical for every line, slot and own tone | bench `test=latency`; `check_latency` on top_route_5 eco3 |
| Coverage, lines and branches | 90% each | tile 100% and 100%; top 99.6% and 99.4% | coverage |
| Mutants caught, all and control | 85%, 70% | tile 30 of 30 and 13 of 13; top 30 of 30 and 19 of 20 | mutants |
| Gate-level bench on the final netlists | every run passes | tile 20 of 20; top 20 of 20 | gatesim, tile_route_15 eco4, top_route_5 eco3 |
| Placed cells without fill and diodes | about 17,000 a tile, 13,000 at the top (corrected in the specification) | tile 22,656; top 22,137 before its ECO; about 158,000 in all | tile_route_15 eco3, top_route_5 |
| Tile utilization (placed cells over the outline) | 52% | 52.2% of 888.00 x 721.98 um at placement; 56.6% at the end, diodes included | tile_route_15, tile_route_15 eco4 |
| Tile detailed route | no violation | none after 16 rounds (29 min on eight threads) | tile_route_15 |
| Tile DRC, the kit's decks with the extra rules | no marker | none | tile_route_15 eco4 |
| Tile antennas, the stricter deck of the IHP notes | ratio at most 200 (220 may stand) | 2 gates at 200.9 | tile_route_15 eco4 |
| Tile stage balance | within 1.2 ns | stage 4 6.665 ns, stage 5 0.013 ns and stage 6 0.692 ns below it (own check, sign-off extraction) | tile_route_15 eco4 |
| Tile setup and hold, worst over modes and corners | not negative | setup +0.079 ns, hold +0.054 ns | tile_route_15 eco4 |
| Tile scan shift | every chain flushes | 4 chains, 2,484 flops, pass | tile_route_15 eco4 |
| Top global route | no overflow | 0 after 18 rounds | top_route_5 |
| Top detailed route | no violation | 23 router markers after the third ECO round, at the top edge and north-west corner of capture SRAM 0 and one at gain SRAM 2 | top_route_5 eco3 |
| Top setup and hold, worst over modes and corners | not negative | setup +0.005 ns, hold +0.052 ns | top_route_5 eco3 |
| SRAM pin slew and capacitance | within the kit's limits | every pin within them | top_route_5 eco3 |
| Flat timing across both levels (own check) | not negative | func slow setup +0.005 ns; hold +0.209 ns (slow), +0.023 ns (fast); shift passes | top_route_5 eco3 |
| Tile OUT registers against the top's mean clock arrival (own check) | within 0.3 ns | +0.023 to +0.194 ns (slow), +0.062 to +0.216 ns (fast) | top_route_5 eco3 |
| Tone-bus fanout | at most two tiles a register | 864 registers, two tiles each | top_route_5 eco3 |
| Top scan shift | every chain flushes | 29 chains, 18,187 flops, pass | top_route_5 eco3 |
| Four-state reset | no unknown control output | RTL and routed netlists pass | top_route_5 eco3 |
| Channels between tiles | at most 40 um | 30.24 um | top_route_5 |
| TopMetal2 | none | none at either level | top_route_5 eco3 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS, also with `--release` (`runs/tile_eco.rst` section 6); top SIGNOFF OPEN, 29 checks passed, routing and lvs open (`runs/top_route.rst` section 13) | tile_route_15 eco4, top_route_5 eco3 |

The outline is fixed at RTL freeze. The tile is 888.00 x 721.98 um
(641,118.24 um2): its height is the tile row of 191 rows of 3.78 um, and
its width is 333,244 um2 of placed cells over 52% utilization and the
height (887.6 um), rounded up to 1,850 sites of 0.48 um. The top die is
5,499.36 x 1,202.04 um (6,610,450.7 um2): six tiles, five channels of
30.24 um and the margins across, and the DAC strip of 22.68 um, the tile
row, the logic band of 280 um, the port band of 45 um and the gain SRAM
row of 125 um from south to north (`doc/specification.rst` section 9.1,
`runs/top_route.rst` section 3).

Closed:
- Specification, interface specification, review table and integration notes (`doc/`), the notes with the pin map, budgets, clocks and resets, power hookup, DAC boundary, scan entry and the hand-off views.
- Bit-exact model, generated arithmetic cases, RTL of both levels at full size, and the self-checking bench; each control mutant of the tile is caught.
- Constraints of both levels in modes `func` and `shift`; early sign-off passes on both placed databases.
- The tile, signed off. Its tone pins stand in bit order and its tap and select registers sit in bit columns, so the route converges in 29 minutes with no violation (`runs/tile_route.rst` section 10). Every scan chain starts at a port buffer.
- `make tile-eco`: three rounds of repair on sign-off's extraction of every corner, each rerouted, from -0.470 ns and 45 antenna nets to +0.080 ns and none, and a fourth round that puts a diode beside each of the 364 gates behind the tile's 363 inputs, so that the top's wires cannot break the antenna rule inside the tile (`runs/tile_eco.rst`). The flow's own report had read 0.48 ns better than sign-off, because it reads one nominal extraction at both corners, where sign-off's slow corner has 12% more capacitance (section 1 there).
- The top's register fences by data flow (capture registers by their tiles, SRAM port registers at their pin edges, core access beside capture SRAM 0, R1 at the centre gap), and a clock tree step that counts every register (`runs/top_route.rst` section 11).
- `make top-eco` in three rounds on sign-off's extraction (`runs/top_route.rst` sections 12 and 13). The first two balance the tile clock branches against the tile's extracted insertion delay, split capture clock leaves by distance, remove the rebuffer chains that the setup repair strings in series, give registers that still miss setup a later clock by buffers, block Via4 over the SRAMs' power pins and reroute the source's marker nets. The third adds no logic: it moves clock pins on the built tree (the fabric reset synchroniser back to its clock's mean, the set loader's and the core access's launching registers to earlier nets, capture registers to later leaves, two clock buffers one size up), each move judged on the extraction against the whole design. Setup went from -1.051 to +0.005 ns; the clock slew, port skew and antenna misses are gone.
- The top is signed off against the final tile: its layout is merged with the tile after the diode round, and sign-off reads views written from it (`make top-merge`; the tile's pins and abstract are unchanged).
- `make handoff` on the final databases of both levels: abstracts, Liberty views per mode and corner, SDC, netlists, SPEF, scan chain description and manifest. The small views are committed under `views/` and held equal to a rebuild by sign-off's rebuilt check (`doc/integration.rst` section 10).
- Power at the workload and the combined static IR drop from the top's source points to the worst tile cell (`runs/analyses.rst`).
- The project's own scripts for flat timing, clock skew and insertion delay, utilization and channels, TopMetal2, tone-bus fanout, stage balance, netlist latency, scan shift and four-state reset, each seen to fail on a bad input (`runs/checks_layout.rst`, `runs/checks_sim.rst`), and `scripts/antenna_strict.py` for the stricter antenna deck of the IHP notes (seen to fail on tile_route_14). All pass on the final databases but the stricter antenna deck at the top.
- `make signoff` from an empty build folder, on a clean clone of commit 013840c (the tile's chain on six threads beside the top's on seven): both levels rebuilt in 4 h 22 min, every stage's metrics and every ECO round's log lines equal to those of tile_route_15 and top_route_5, the tile's whole run `SIGNOFF PASS` and its `--release` run `SIGNOFF PASS` with the record check passed, the top's whole run `SIGNOFF OPEN` with only routing and lvs open, as recorded, and its `--release` run `SIGNOFF FAIL` on those two only, with the record check passed (`runs/runs.rst` section 2). The commits after 013840c change nothing that `make signoff` runs: documents, a routing trial script outside the flow and a comment in the Makefile.

Open:
- The top's route leaves 6 shorts and 5 Via4 cut shorts with the blockage, and LVS reads 3 shorts. Five shorts are Via4 dropped from a Metal5 track onto an SRAM's Metal4 power pin, 4 just inside the top edge of capture SRAM 0 (x 1,640 to 1,695 um) and 1 just inside the bottom edge of gain SRAM 2; the sixth is a Metal5 short between two signal nets at capture SRAM 0's north-west corner. The corner between the access fence, the port band of gain SRAM 1 and that SRAM is crowded. The ECO rerouted it six ways (marker nets alone, with the nets of their neighbourhood, with three rows of logic cleared above the SRAM's edge, with Metal4 and Via4 blocked inside it, with the Via4 blockage over the whole SRAM, and over its power pins only), each leaving 13 to 132 markers there (`runs/top_route.rst` sections 12 and 13); a trial outside the flow that closed Metal5 and Via4 in 10 um bands at the SRAM edges stood at 100 markers, 85 of 102 at the same corner (section 14 there). Relief has to come from the floorplan: the access fence and the port band of gain SRAM 1 meet that corner, and no reroute in place found room for the nets that turn down there.
- The stricter antenna deck of the IHP notes (`scripts/antenna_strict.py`) still fails on the top: 24 gates flagged, 6 over a ratio of 220 (worst 362.1), where 82 and 50 were flagged before the tile's diodes. The 6 are the gates behind three tile inputs (`tone_q[59]`, `set_data[50]`, `set_data[56]`) whose diode the legalizer placed 8.6 to 39.8 um away, so that it joins the gate only above Metal2. Of the other 18, 4 are behind two more tile inputs (203.0 and 203.1), 2 inside tile 0 (200.9, as on the tile alone) and 12 in the top's own logic (200.4 to 204.0), all under 220. Sign-off's antenna check passes at both levels.
- The top's own register tree spreads over 1.430 ns at slow (3,174 registers, 3.818 to 5.248 ns), wider than the 1.118 ns of the second round, since the third round moved launching registers earlier and capture registers later on purpose.
- The top's control mutant on the crossing's response clear (`rtl/xtc_crossing.v` line 56, numbered 97 or 98 by the draw) survives. It can be told apart: when a core reset arrives between a performed CAPTURE_CTRL write and the fabric's collection of its response, the mutant answers SLVERR where the RTL answers OKAY. The interface specification (section 5.2) allows SLVERR for a write in flight across a reset, so a testbench written from it cannot reject the mutant.
- With the specification's 5% derates kept on both sides (`XTC_KEEP_DERATES=1` for `scripts/check_liberty_model.tcl`), the top's Liberty views of top_route_5 eco3 are optimistic at the inputs by up to 0.495 ns of setup and 0.319 ns of hold at slow (0.203 and 0.142 ns at fast), while their outputs agree within 7.1 ps. The likely cause, not traced on a path: a view's arc is derated whole, where flat timing derates the data path late and the clock path inside the block early. The views serve for planning; the block must be signed off in the chip from its netlists and parasitics.
- The flow's own final report still reads one nominal extraction at both corners; only the ECO stages repair on sign-off's extraction.
- Timing-driven global placement stays off. On the tile its first timing round stopped on the reset tree net (RSZ-2008), whose 24 set register loads lay at one point; with that net held it ran, for 23% more wirelength. At the top its stall was not traced.
- Repeated code: `flow/xtc_tile/eco.tcl`, `flow/xtc_top/eco.tcl` and `flow/xtc_top/eco_final.tcl` share their mode, parasitics, net-snapshot and reroute blocks, `flow/xtc_tile/eco_diodes.tcl` repeats the tile ECO's route, fill and write tail, `eco_final.tcl` repeats `eco_clock.tcl`'s clock arrival procedure and, within itself, the trial of a clock pin move in its early-launch and late-capture steps, and the two `eco_parasitics.tcl` share their extraction of three corners. They belong in one sourced file; moving them needs a rerun of every ECO round and whole run, which was not done.
- The recorded databases were made in a work folder, each round run on the stages before it (`runs/tile_eco.rst` section 6, `runs/top_route.rst` section 13), and the release's views and checksums come from them. A rebuild's SPEF files differ from the release's in their date line. The tile's netlists and SPEF and the GDS of both levels also carry the checkout's folder in 54 wire names that synthesis made from a function of the set registers, so their checksums in the release notes repeat only in a checkout of the same folder; with the folder replaced they are equal, and the GDS of both levels show no difference under `strmxor` (release notes sections 5 and 6). The committed views repeat byte for byte (sign-off's rebuilt check).

## Layout of the repository

| Folder | Content |
|---|---|
| `doc/` | Specification, interface specification, design review, integration notes, release notes |
| `rtl/` | Verilog RTL, one module per file |
| `model/` | Bit-exact reference model |
| `tb/`, `tests/` | Self-checking top-level testbench, generated arithmetic cases |
| `constraints/` | SDC by level, mode, clock and interface |
| `flow/` | OpenROAD-flow-scripts settings, Tcl hooks and ECO stages of both levels, and the hand-off target |
| `scripts/` | The project's own checks (floorplan, constraints, stage balance, flat timing, skew, utilization, TopMetal2, fanout, latency, Liberty views), reports (placement bins, fences, cell counts), IR drop and power summaries, and the hand-off writers |
| `views/` | Hand-off views of both levels (LEF, Liberty per mode and corner, SDC per mode, scan description), generated by `make handoff` and held equal to it by sign-off |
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
`tile-grt` and `tile-route` stop earlier), `make tile-eco` repairs the
routed tile in three rounds on sign-off's extraction and adds the input
diodes in a fourth, writing the variants `eco` to `eco4` beside it, `make
top-final` carries the top to GDS (`top-place` through detailed
placement), `make top-eco` repairs the routed top in three rounds (`eco`,
`eco2`, `eco3`), `make top-merge` merges the last round's layout with the
final tile's, `make handoff` writes the views of both levels with a
manifest, and `make cases` regenerates `tests/cases`. `make signoff`
rebuilds both levels as the recorded databases were built: the tile with
its four ECO rounds; the top to its GDS against the tile's global route
(views estimated from placement), so that it starts while the tile is
routed; the top's first two ECO rounds against the tile after its third
round (its views, and the netlist and SPEF of a sign-off extraction of it
in `build/signoff/xtc_tile_eco3`); its third round; its layout merged with
the final tile's. It runs on each level `signoff run --only parasitics`,
the level's hand-off views and the whole `signoff run` (the top's with the
final tile's views), and then the project's own scripts (`layout-scripts`,
`sim-scripts`) on the ECO variants, and fails if any part failed. The
tile's chain (six threads, `SIGNOFF_TILE_THREADS`) and the top's (seven,
`SIGNOFF_TOP_THREADS`) run side by side; each step's end is written to
`build/logs/signoff_steps.log`. It runs outside CI. From an empty build
folder on a clean clone of commit 013840c it took 4 h 22 min (15,701 s),
ended with status 0 (the top's `SIGNOFF OPEN` exits 0), and repeated
the recorded figures of both levels exactly (`runs/runs.rst` section 2):
the tile's whole run ended after 2 h 2 min, the top's detailed route
after 1 h 45 min, its GDS and first two ECO rounds after 3 h 19 min, its
third round and merge after 3 h 53 min, its whole run after 4 h 10 min,
and the own scripts after 4 h 22 min. The top's run leaves out the kit's
extra DRC rules, as a release over 10,000 cells does.
