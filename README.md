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

![Routed top, top_route_5 after its second ECO round](runs/img/top_route_5_eco2.png)

## Status

The tile `xtc_tile` is **signed off**: its whole run on tile_route_15
after three ECO rounds ends `SIGNOFF PASS`, recorded in
`runs/signoff.csv` by `signoff run --record`, its release run
(`signoff run --release`) ends `SIGNOFF PASS` as well, and the project's
own scripts pass on it. The block is **not signed off**, since the top
`xtc_top` is not. Its whole run on top_route_5 after two ECO rounds,
recorded too, ends `SIGNOFF OPEN`: setup misses by 0.195 ns on the set
loader's path to the address registers of gain SRAM 5, one fabric clock
port register stands 0.616 ns from its clock's mean (limit 0.5), and 6
shorts, 3 cut shorts, 4 LVS shorts and 5 antenna nets remain at the top
edge of capture SRAM 0 and on rerouted nets. **RTL freeze is declared**
at commit 4585f44, and the RTL of both levels, the bench and the outline
below have not changed since. Every check that fails stands open in
`signoff/pending`, the only list of open items. Release 1.0 is described
in `doc/release_notes.rst`. The tile's figures come from the flow as
committed at 9bae130, the top's from the flow as committed at 6aae2de,
which the present flow equals.

The table below sets the targets against the measured figures. Function
figures come from the whole runs, whose bench, coverage and mutant checks
run on the frozen RTL and bench; layout figures from the runs named, all
recorded in `runs/runs.rst`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput (bench_msps) | at least 800 MS/s | 800 | bench `test=workload` |
| Tone port to DAC port latency | at most 11 cycles, identical | 6, identical for every line, slot and own tone | bench `test=latency`; `check_latency` on top_route_5 eco2 |
| Coverage, lines and branches | 90% each | tile 100% and 100%; top 99.6% and 99.4% | coverage |
| Mutants caught, all and control | 85%, 70% | tile 30 of 30 and 13 of 13; top 30 of 30 and 19 of 20 | mutants |
| Gate-level bench on the final netlists | every run passes | tile 20 of 20; top 20 of 20 | gatesim, tile_route_15 eco3, top_route_5 eco2 |
| Placed cells without fill and diodes | about 17,000 a tile, 13,000 at the top (corrected in the specification) | tile 22,656; top 22,137 before its ECO; about 158,000 in all | tile_route_15 eco3, top_route_5 |
| Tile utilization (placed cells over the outline) | 52% | 52.0% of 888.00 x 721.98 um at placement; 56.3% at the end | tile_route_6, tile_route_15 eco3 |
| Tile detailed route | no violation | none after 16 rounds (29 min on eight threads) | tile_route_15 |
| Tile DRC, the kit's decks with the extra rules | no marker | none | tile_route_15 eco3 |
| Tile antennas, the stricter deck of the IHP notes | ratio at most 200 (220 may stand) | 2 gates, up to 198.5 | tile_route_15 eco3 |
| Tile stage balance | within 1.2 ns | stage 4 6.665 ns, stage 5 0.013 ns and stage 6 0.692 ns below it (own check, sign-off extraction) | tile_route_15 eco3 |
| Tile setup and hold, worst over modes and corners | not negative | setup +0.080 ns, hold +0.052 ns | tile_route_15 eco3 |
| Tile scan shift | every chain flushes | 4 chains, 2,484 flops, pass | tile_route_15 eco3 |
| Top global route | no overflow | 0 after 18 rounds | top_route_5 |
| Top detailed route | no violation | 17 router markers after the second ECO round, at the top edge and north-west corner of capture SRAM 0 | top_route_5 eco2 |
| Top setup and hold, worst over modes and corners | not negative | setup -0.195 ns (set loader to the address registers of gain SRAM 5, func, slow); hold +0.050 ns | top_route_5 eco2 |
| SRAM pin slew and capacitance | within the kit's limits | every pin within them | top_route_5 eco2 |
| Flat timing across both levels (own check) | not negative | func slow setup -0.195 ns; hold +0.249 ns (slow), +0.020 ns (fast); shift passes | top_route_5 eco2 |
| Tile OUT registers against the top's mean clock arrival (own check) | within 0.3 ns | +0.024 to +0.202 ns (slow), +0.064 to +0.220 ns (fast) | top_route_5 eco2 |
| Tone-bus fanout | at most two tiles a register | 864 registers, two tiles each | top_route_5 eco2 |
| Top scan shift | every chain flushes | 29 chains, 18,187 flops, pass | top_route_5 eco2 |
| Four-state reset | no unknown control output | RTL and routed netlists pass | top_route_5 eco2 |
| Channels between tiles | at most 40 um | 30.24 um | top_route_5 |
| TopMetal2 | none | none at either level | top_route_5 eco2 |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS, also with `--release` (`runs/tile_eco.rst` section 5); top SIGNOFF OPEN, 25 checks passed (`runs/top_route.rst` section 12) | tile_route_15 eco3, top_route_5 eco2 |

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
- `make tile-eco`: three rounds of repair on sign-off's extraction of every corner, each rerouted, from -0.470 ns and 45 antenna nets to +0.080 ns and none (`runs/tile_eco.rst`). The flow's own report had read 0.48 ns better than sign-off, because it reads one nominal extraction at both corners, where sign-off's slow corner has 12% more capacitance (section 1 there).
- The top's register fences by data flow (capture registers by their tiles, SRAM port registers at their pin edges, core access beside capture SRAM 0, R1 at the centre gap), and a clock tree step that counts every register (`runs/top_route.rst` section 11).
- `make top-eco` in two rounds on sign-off's extraction: tile clock branches balanced against the tile's extracted insertion delay, capture clock leaves split by distance, rebuffer chains that the setup repair strings in series removed, useful skew for registers that still miss setup, Via4 blocked over the SRAMs' power pins, the source's marker nets rerouted (`runs/top_route.rst` section 12). Setup went from -1.051 to -0.195 ns and the clock slew miss is gone.
- `make handoff` on the final databases of both levels: abstracts, Liberty views per mode and corner, SDC, netlists, SPEF, scan chain description and manifest. The small views are committed under `views/` and held equal to a rebuild by sign-off's rebuilt check. The top's Liberty views agree with flat timing within 6.5 ps at every port, mode and corner (`doc/integration.rst` section 10).
- Power at the workload and the combined static IR drop from the top's source points to the worst tile cell (`runs/analyses.rst`).
- The project's own scripts for flat timing, clock skew and insertion delay, utilization and channels, TopMetal2, tone-bus fanout, stage balance, netlist latency, scan shift and four-state reset, each seen to fail on a bad input (`runs/checks_layout.rst`, `runs/checks_sim.rst`), and `scripts/antenna_strict.py` for the stricter antenna deck of the IHP notes (seen to fail on tile_route_14).
- Sign-off's reading of the tile's SPEF: no net goes unfound on tile_route_15 or top_route_5 (no warning in either timing log), so the earlier miss of 54 slash-named nets on tile_route_14 does not recur.

Open:
- Top setup misses by 0.195 ns (17 endpoints) from the set loader at the die's centre to the address registers of gain SRAM 5, 2.5 mm away, in one cycle. The ECO's own estimate after useful skew read +0.034 ns, because it times the nets that it changed on placement parasitics; the reroute took that back. Two tries of a third round, aimed 0.3 and 0.6 ns above setup, did not finish detailed routing (81 and 83 markers after 30 minutes). A register stage for the load request by each gain SRAM (an RTL change, justified by this path) or a fence for the set loader's control registers is the next step.
- Port skew on `fabric_clk` is 0.616 ns (limit 0.5) at the fabric reset synchroniser's first stage, which the first ECO round's leaf split put behind a buffer; the split does not spare port registers. A fix is written (commit a06cb0b) but not in the final flow, since its round did not finish.
- At the top edge and north-west corner of capture SRAM 0 the route leaves 6 shorts, 3 cut shorts with the Via4 blockage and 4 LVS shorts; the router drops Via4 onto the SRAM's power pins even across the blockage. The corner between the access fence, the port band of gain SRAM 1 and that SRAM is crowded; the floorplan, not the ECO, has to relieve it.
- 5 antenna nets (ratio up to 266.6) remain on nets that the second ECO round rerouted after its antenna repair.
- The stricter antenna deck of the IHP notes (`scripts/antenna_strict.py`) fails on the top: 82 gates, 50 over a ratio of 220 (worst 548.3). 60 of them are tile inputs just inside the tiles' north edge, driven by the top's wires, which sign-off does not see because the tile's LEF carries no antenna gate areas; 22 are in the top's own logic (`runs/top_route.rst` section 13). On the tile alone it passes (2 gates at 200.9).
- The top's own register tree spreads over 1.118 ns at slow.
- The top's control mutant on the crossing's response clear (`rtl/xtc_crossing.v` line 56, numbered 97 or 98 by the draw) survives. It can be told apart: when a core reset arrives between a performed CAPTURE_CTRL write and the fabric's collection of its response, the mutant answers SLVERR where the RTL answers OKAY. The interface specification (section 5.2) allows SLVERR for a write in flight across a reset, so a testbench written from it cannot reject the mutant.
- With the specification's 5% derates the Liberty views were optimistic at the inputs by up to 0.47 ns on top_route_4; this was not measured again on the final views.
- The flow's own final report still reads one nominal extraction at both corners; only the ECO stages repair on sign-off's extraction.
- Timing-driven global placement stays off. On the tile its first timing round stopped on the reset tree net (RSZ-2008), whose 24 set register loads lay at one point; with that net held it ran, for 23% more wirelength. At the top its stall was not traced.
- Repeated code: `flow/xtc_tile/eco.tcl` and `flow/xtc_top/eco.tcl` share their mode, parasitics and net-snapshot blocks, and the two `eco_parasitics.tcl` their extraction of three corners. They belong in one sourced file; moving them needs a rerun of both levels' ECO rounds and whole runs, which was not done.
- `make signoff` from an empty build folder was not run end to end on the final flow; the tile's figures come from a work folder whose flow stages were taken as made. From the stage times under Use below it would take about 5 h. A rebuild's SPEF files differ from the release's only in their date line, so their checksums in the release notes will not repeat.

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
routed tile in three rounds on sign-off's extraction and writes the
variants `eco`, `eco2` and `eco3` beside it, `make top-final` carries the
top to GDS (`top-place` through detailed placement), `make top-eco`
repairs the routed top in two rounds (`eco`, `eco2`), `make
handoff` writes the views of both levels with a manifest, and `make
cases` regenerates `tests/cases`. `make signoff` rebuilds both levels,
the tile's ECO rounds, the top against the tile's last round and the
top's ECO, runs on each level `signoff run --only parasitics`, the
level's hand-off views and the whole `signoff run`, and then the project's own
scripts (`layout-scripts`, `sim-scripts`) on the ECO variants, and fails
if any part failed. It runs outside CI. `tile-final` took 34 min on
eight threads (29 min of it in detailed routing), the three tile ECO
rounds 51 min on four, the tile's whole run 17 min, `top-final` about
1 h 35 min on five threads, the top's two ECO sessions 50 and 31 min on
eight (besides their extraction, report and GDS) and the top's whole run 11 min 22 s on eight (tile_route_15,
top_route_5). The top's run
leaves out the kit's extra DRC rules, as a release over 10,000 cells
does.
