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

![Floorplan of release 1.1, top_fp5](runs/img/top_fp5_floorplan.png)

## Status

Release 1.0 (commit 76d14c8, `doc/release_notes.rst`) left the top at
`SIGNOFF OPEN` on routing and LVS, and must not be taped out. Main holds
the work towards release 1.1, which takes the top through a new floorplan
and route setup; both levels now pass their whole sign-off runs, but
release 1.1 is not yet released (below).

- The tile `xtc_tile` is **signed off** again as tile_route_16: its names
  no longer hold the checkout's folder, which gave a new global route and
  a new layout, and its whole run after four ECO rounds ends `SIGNOFF
  PASS` (recorded in `runs/signoff.csv`, setup +0.057 ns, hold +0.052 ns;
  `runs/tile_eco.rst` section 7), as does its `signoff run --release`
  with the record check passed. Its views are committed.
- The top `xtc_top` has a new floorplan (die 5,499.36 x 1,243.62 um): the
  capture SRAMs off the pin gaps with an open channel over them, the AXI
  and scan pins over no SRAM, the set loader and core access fenced at the
  centre, Metal4 and Via4 kept off the SRAMs by construction, timing-driven
  placement. Five tries were judged at global route (`runs/top_floorplan.rst`);
  the last (top_fp8) routes globally with no overflow and no Metal4 guide
  over an SRAM, and its detailed route's first pass ends with no marker
  and 309 nets over the antenna ratio. The antenna rounds before the fill
  (`flow/xtc_top/antenna_eco.tcl`: each diode on the free site nearest its
  gate, a tile pin's diode in the pin strip, a gate that fails again given
  a diode pushed in beside it) took it to no marker and no antenna net in
  four rounds (top_fp8_r4, `runs/top_floorplan.rst` section 8). Its ECO
  round, with the same rounds after its own route, moved no clock pin.
  A last ECO stage (`flow/xtc_top/eco_electrical.tcl`) grew the one
  buffer that the ECO had left over its capacitance limit. The whole
  sign-off run of that top (top_fp8_r4 eco, recorded) ends **`SIGNOFF
  PASS`** (setup +0.063 ns, hold +0.016 ns; `runs/top_floorplan.rst`
  section 9). Its `signoff run --release`, the project's own layout and
  simulation scripts, the stricter antenna deck and `make signoff` on a
  clean clone have not yet been run on it, so release 1.1 is not yet
  released.
- Release 1.0's top (top_route_5 after three ECO rounds) ended `SIGNOFF
  OPEN` on routing (6 shorts, 5 cut shorts) and LVS (3 shorts); both pass
  on the release 1.1 top, and their rows are gone from `signoff/pending`.

**RTL freeze is declared** at commit 4585f44, and the RTL and bench have
not changed since. The table below sets the targets against the measured
figures. Tile figures come from tile_route_16, built by the tile flow as
committed at f48a6ee (unchanged since), its views by the hand-off scripts
of b879a88 (whole run and `--release` on them: SIGNOFF PASS); the release
1.1 top's figures from the flow as committed at 437b832 (top_fp6 ran it
with the tile edge diodes set off on the command line, before that commit
made it the default; top_route_7 ran the commit), at 3bcb438 (top_fp8's
global route and first pass), at 568fa07 (top_fp8_r4's antenna rounds;
c2a7dfb only lets the ECO round name its own reports and diodes) and at
c2a7dfb (top_fp8_r4's ECO round) and e9829e5 (its electrical stage,
hand-off and whole run, whose views the commit after 199d255 holds); the top figures that the release 1.1 top has not yet
reached (the project's layout and simulation scripts: flat timing,
latency, scan, reset, tone fanout) from release 1.0's top_route_5 eco3,
built by the flow of 9514a93. Function figures
come from the whole runs, whose bench, coverage and mutant checks run on
the frozen RTL and bench.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput (bench_msps) | at least 800 MS/s | 800 | bench `test=workload` |
| Tone port to DAC port latency | at most 11 cycles, identical | 6, identical for every line, slot and own tone | bench `test=latency`; `check_latency` on top_route_5 eco3 |
| Coverage, lines and branches | 90% each | tile 100% and 100%; top 99.6% and 99.4% | coverage |
| Mutants caught, all and control | 85%, 70% | tile 30 of 30 and 13 of 13; top 30 of 30 and 19 of 20 | mutants |
| Gate-level bench on the final netlists | every run passes | tile 20 of 20; top 20 of 20 | gatesim, tile_route_16 eco4, top_fp8_r4 eco |
| Placed cells without fill and diodes | about 17,000 a tile, 13,000 at the top (corrected in the specification) | tile 22,656; top 22,137 before its ECO; about 158,000 in all | tile_route_15 eco3, top_route_5 |
| Tile utilization (placed cells over the outline) | 52% | 52.2% of 888.00 x 721.98 um at placement; 56.6% at the end, diodes included | tile_route_15, tile_route_15 eco4 |
| Tile detailed route | no violation | none after every round | tile_route_16 and its four ECO rounds |
| Tile DRC, the kit's decks with the extra rules | no marker | none | tile_route_16 eco4 |
| Tile antennas, the stricter deck of the IHP notes | ratio at most 200 (220 may stand) | no gate flagged | tile_route_16 eco4 |
| Tile setup and hold, worst over modes and corners | not negative | setup +0.057 ns, hold +0.052 ns | tile_route_16 eco4 |
| Tile scan shift | every chain flushes | 4 chains, 2,484 flops, pass | tile_route_15 eco4 |
| Top cut lines round the SRAMs before placement (own check) | at most half the tracks | 49% at most | top_fp5 |
| Top global route | no overflow, no Metal4 guide over an SRAM | none, none | top_fp5, top_fp8 |
| Top detailed route | no violation | release 1.1: none after the first pass (round 38), after each of four antenna rounds (309, 18, 5, 2 and 0 antenna nets) and after the ECO round, in the router's reports, its check of the whole top and sign-off's routing check; release 1.0: 23 router markers after its third ECO round | top_fp8, top_fp8_r4, top_fp8_r4 eco; top_route_5 eco3 |
| Top setup and hold, worst over modes and corners | not negative | setup +0.063 ns, hold +0.016 ns | top_fp8_r4 eco |
| SRAM pin slew and capacitance | within the kit's limits | every pin within them (one ECO buffer over its own limit was grown by the electrical stage) | top_fp8_r4 eco |
| Flat timing across both levels (own check) | not negative | func slow setup +0.005 ns; hold +0.209 ns (slow), +0.023 ns (fast); shift passes | top_route_5 eco3 |
| Tile OUT registers against the top's mean clock arrival (own check) | within 0.3 ns | +0.023 to +0.194 ns (slow), +0.062 to +0.216 ns (fast) | top_route_5 eco3 |
| Tone-bus fanout | at most two tiles a register | 864 registers, two tiles each | top_route_5 eco3 |
| Top scan shift | every chain flushes | 29 chains, 18,187 flops, pass | top_route_5 eco3 |
| Four-state reset | no unknown control output | RTL and routed netlists pass | top_route_5 eco3 |
| Channels between tiles | at most 40 um | 30.24 um | top_route_5, top_fp5 |
| TopMetal2 | none | none at either level | top_route_5 eco3 |
| Liberty views against flat timing with derates (own check) | at most 20 ps optimistic | inputs within 0.1 ps, outputs within 7.2 ps | views rewritten from the rebuilt release 1.0 databases |
| Sign-off | SIGNOFF PASS at both levels | tile SIGNOFF PASS (tile_route_16 eco4, also `--release`); top SIGNOFF PASS (top_fp8_r4 eco; `--release` not yet run) | tile_route_16 eco4, top_fp8_r4 eco |

The tile outline is fixed at RTL freeze: 888.00 x 721.98 um (641,118.24
um2), the tile row of 191 rows of 3.78 um and 333,244 um2 of placed cells
over 52% utilization, rounded up to 1,850 sites of 0.48 um. The top's
outline follows from its bands (`doc/specification.rst` section 9.1): the
DAC strip of 22.68 um, the tile row, the logic band of 325 um, the port
band of 45 um and the gain SRAM row of 125 um from south to north, six
tiles with five channels of 30.24 um across, 5,499.36 x 1,243.62 um
(6,839,114.1 um2). Release 1.0's die was 1,202.04 um tall, with a logic
band of 280 um; the 45 um more hold the channel over the capture SRAMs.

Closed:
- Specification, interface specification, review table and integration notes (`doc/`). The review table holds the cases R1 to R10 of a reading of release 1.0's layout, each with its fix and its check.
- Bit-exact model, generated arithmetic cases, RTL of both levels at full size, and the self-checking bench; each control mutant of the tile is caught.
- Constraints of both levels in modes `func` and `shift`; early sign-off passes on both placed databases.
- The tile, signed off (tile_route_16), with netlist names that hold no folder (`scripts/check_synth_folder.sh`: the tile synthesized from two folders gives the same netlist byte for byte).
- The abstracts carry the gate area of every input pin, and a diffusion area only where a diode joins the pin on its own layer or below, or, on an output, where the driver does (`scripts/handoff/lef_antenna.tcl`), so the top's antenna check and repair see the gates behind the tile's inputs and the outputs whose drivers do not protect the top's wires.
- The Liberty views carry the specification's derates in their setup and hold constraints, and `scripts/check_liberty_model.tcl` holds them within 20 ps of flat timing with derates (integration notes section 10.3): views rewritten from the rebuilt release 1.0 databases pass it, release 1.0's own views fail it. `make handoff-check` passed on tile_route_16's views and on the views of the release 1.1 top before its electrical stage (12 of 12 checks, optimistic by 3.0 ps at most).
- The top's floorplan checks before placement (`scripts/check_cutlines.tcl`, nets across each SRAM corner's cut lines against the tracks) and at global route (`scripts/check_grt_srams.tcl`, guides over the SRAMs, overflow, the densest gcells beside each SRAM), each seen to fail on release 1.0.
- The top's global route stage gives the same DEF, netlist, guides and metrics at seven threads, under load and at three threads; only the `.odb` files' bytes differ (`runs/top_floorplan.rst` section 5).
- `make tile-eco`: three rounds of repair on sign-off's extraction of every corner and a fourth that puts a diode beside each gate behind the tile's inputs (`runs/tile_eco.rst`).
- `make handoff` writes the views of both levels with a manifest; the tile's are committed under `views/` and held equal to a rebuild by sign-off's rebuilt check.
- Power at the workload and the combined static IR drop (`runs/analyses.rst`), and the project's own scripts (`runs/checks_layout.rst`, `runs/checks_sim.rst`), on release 1.0's databases.

Open:
- Release 1.1 is not yet released. Not yet run on the release 1.1 top: `signoff run --release`; the project's own layout and simulation scripts (`make layout-scripts sim-scripts`: flat timing, `scripts/clock_skew.tcl` with the register tree spread beside release 1.0's 1.430 ns and each tile clock pin's arrival, latency, scan, reset, tone fanout, and the stricter antenna deck at both levels); `make handoff-manifest`; the power and IR records of `runs/analyses.rst`; release notes 1.1; `make signoff` from an empty build folder on a clean clone. `make handoff-check` (Liberty views against flat timing with derates) passed on both levels' views of top_fp8_r4 eco before its electrical stage.
- The antenna rounds' free-site diodes often fail again (eight of the gates that failed a second time on top_fp8_r4 had one), and each round costs a router call of 1 to 56 minutes; the ECO's repair_design sizes new buffers on placement estimates (one sg13g2_buf_1 on a 960 um net), which only the electrical stage after the route catches.
- The top's control mutant on the crossing's response clear (`rtl/xtc_crossing.v` line 56, numbered 97 or 98 by the draw) survives. It can be told apart: when a core reset arrives between a performed CAPTURE_CTRL write and the fabric's collection of its response, the mutant answers SLVERR where the RTL answers OKAY. The interface specification (section 5.2) allows SLVERR for a write in flight across a reset, so a testbench written from it cannot reject the mutant.
- The flow's own final report still reads one nominal extraction at both corners; only the ECO stage repairs on sign-off's extraction.
- The flow's stage stamps hash the tools' version strings only, so two builds of OpenROAD that print the same version (26Q2) keep each other's stages.
- `make signoff` has not yet been run from an empty build folder on a clean clone of a release 1.1 commit; release 1.0's rebuild in another folder repeated the tile but not the top (`doc/design_review.rst` case R10).
- Repeated code: `flow/xtc_tile/eco.tcl` and `flow/xtc_top/eco.tcl` share their mode, parasitics, net-snapshot and reroute blocks, `flow/xtc_tile/eco_diodes.tcl` repeats the tile ECO's route, fill and write tail, the two `eco_parasitics.tcl` share their extraction of three corners, `flow/xtc_top/antenna_eco.tcl` repeats the router-report reading of `flow/xtc_top/eco.tcl` and `post_detail_route.tcl` and the diode creation of `antenna_cells.tcl`, and `flow/xtc_top/eco_electrical.tcl` repeats the three-corner Liberty loading of both `eco.tcl` files, the buffer-size list of `flow/xtc_top/eco.tcl` and the lock, legalize and unlock block of `flow/xtc_tile/eco_diodes.tcl` and `antenna_eco.tcl`.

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
both levels (the top's cut-line count on its floorplan database among
them).

Other targets: `make tile-final` carries the tile to GDS (`tile-cts`,
`tile-grt` and `tile-route` stop earlier), `make tile-eco` repairs the
routed tile in three rounds on sign-off's extraction and adds the input
diodes in a fourth, writing the variants `eco` to `eco4` beside it, `make
top-final` carries the top to GDS (`top-place` through detailed
placement; `top-route` checks the global route around the SRAMs before
the detailed route and fails on any router marker or antenna net left),
`make top-eco` repairs the routed top in one round on sign-off's
extraction (variant `eco`), `make top-pictures` draws the floorplan, the
congestion map and the capture SRAMs' corners, `make handoff` writes the
views of both levels with a manifest, and `make cases` regenerates
`tests/cases`. `make signoff` builds the tile with its four ECO rounds and
the sign-off extraction of the final tile, then the tile's hand-off views
and whole run (`SIGNOFF_TILE_THREADS`, six) beside the top's build
(`SIGNOFF_TOP_THREADS`, eight), which reads only the final tile's files:
its views, its layout, and for the top's ECO round the netlist and SPEF of
that extraction. After both, it runs the top's hand-off views and whole
run, and then the project's own scripts (`layout-scripts`, `sim-scripts`)
on the ECO variants, and fails if any part failed. Each step's end is
written to `build/logs/signoff_steps.log`. It runs outside CI and has not
yet been timed from an empty build folder in this form. The top's run
leaves out the kit's extra DRC rules, as a release over 10,000 cells does.
