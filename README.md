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

![Floorplan of release 1.1, top_fp8_r4](runs/img/top_fp8_r4_floorplan.png)

## Status

Release 1.1 (`doc/release_notes.rst`) replaces release 1.0 (commit
76d14c8, `doc/release_notes_1_0.rst`), whose top ended `SIGNOFF OPEN` on
routing and LVS and must not be taped out. Both levels of release 1.1 are
signed off, and `make signoff` rebuilt the release from an empty build
folder on a clean clone of its commit, repeating both levels' databases
and whole runs, in 5 h 2 min (below).

- The tile `xtc_tile` is **signed off** as tile_route_16 after four ECO
  rounds: its whole run ends `SIGNOFF PASS` (recorded in
  `runs/signoff.csv`, setup +0.057 ns, hold +0.052 ns; `runs/tile_eco.rst`
  section 7), as does its `signoff run --release` with the record check
  passed. Its names hold no folder of the checkout.
- The top `xtc_top` is **signed off** as top_fp8_r4 eco: a new floorplan
  (die 5,499.36 x 1,243.62 um; capture SRAMs off the pin gaps with an open
  channel over them, AXI and scan pins over no SRAM, set loader and core
  access fenced at the centre, Metal4 and Via4 kept off the SRAMs),
  judged over five tries at global route (`runs/top_floorplan.rst`), a
  detailed route with antenna rounds before the fill that ends with no
  marker and no antenna net (section 8), one ECO round that moved no
  clock pin, an electrical stage that grew one buffer (section 9) and an
  SRAM antenna stage that put diodes at two SRAM input pins which the
  stricter antenna deck had flagged (section 10). Its whole run ends
  **`SIGNOFF PASS`** (recorded; setup +0.061 ns, hold +0.016 ns), as
  does `signoff run --release` (32 checks).
- The project's own layout and simulation scripts pass on both levels'
  final databases, the stricter antenna deck among them (at the top 11
  gates between ratios of 200.3 and 204.6, none over 220), and `make
  handoff-check` holds the rewritten views within 3.0 ps of flat timing
  with derates. The views are committed, and the manifest and the power
  and IR records follow the final databases.
- Rebuild: `make signoff SIGNOFF_TILE_THREADS=14 SIGNOFF_TOP_THREADS=13`
  on a clean clone of commit 4395961 with an empty build folder, started
  at the start of a session (20:03:03 UTC), ended with status 0 after
  5 h 2 min. The tile's five variants and the final top's databases came out
  equal to the release's (DEF, netlists and SDC byte for byte, SPEF but
  for its date line, GDS under `strmcmp`), and both whole runs ended
  `SIGNOFF PASS` with the recorded figures, the record check passed
  (`runs/runs.rst` section 3, release notes section 6). The commits after
  4395961 change documents, pictures, the picture script, the picture
  target in `flow/top.mk` and two comments of the testbench. Of these,
  `make signoff` runs only the testbench, and comments do not change what
  it does.

**RTL freeze is declared** at commit 4585f44, and the RTL has not changed
since. The bench has changed since only in comments. The table below sets
the targets against the measured figures. Tile figures come from
tile_route_16, built by the tile flow as committed at f48a6ee (unchanged
since), its views by the hand-off scripts of b879a88. The top's figures
come from top_fp8_r4 eco, built by the top flow as committed at 3bcb438
(global route and first pass), 568fa07 (antenna rounds before the fill),
c2a7dfb (ECO round), e9829e5 (electrical stage) and 35df97f (SRAM antenna
stage), with its hand-off, whole runs and the project's own scripts
recorded at 6877feb. Function figures come from the whole runs, whose
bench, coverage and mutant checks run on the frozen RTL and bench.

| Target | Required | Measured | Run |
|---|---|---|---|
| Throughput (bench_msps) | at least 800 MS/s | 800 | bench `test=workload` |
| Tone port to DAC port latency | at most 11 cycles, identical | 6, identical for every line, slot and own tone | bench `test=latency`; `check_latency` on top_fp8_r4 eco |
| Coverage, lines and branches | 90% each | tile 100% and 100%; top 99.6% and 99.4% | coverage |
| Mutants caught, all and control | 85%, 70% | tile 30 of 30 and 13 of 13; top 30 of 30 and 19 of 20 | mutants |
| Gate-level bench on the final netlists | every run passes | tile 20 of 20; top 20 of 20 | gatesim, tile_route_16 eco4, top_fp8_r4 eco |
| Placed cells without fill and diodes | about 17,000 a tile, 13,000 at the top (corrected in the specification) | tile 22,658; top 23,245; about 159,000 in all | tile_route_16 eco4, top_fp8_r4 eco |
| Tile utilization (placed cells over the outline) | 52% | 52.2% of 888.00 x 721.98 um at placement; 56.6% at the end, diodes included | tile_route_16, tile_route_16 eco4 |
| Tile detailed route | no violation | none after every round | tile_route_16 and its four ECO rounds |
| Tile DRC, the kit's decks with the extra rules | no marker | none | tile_route_16 eco4 |
| Antennas, the stricter deck of the IHP notes | ratio at most 200 (220 may stand) | tile: no gate flagged; top: 11 gates from 200.3 to 204.6, none over 220 (before the SRAM antenna stage two SRAM gates at 251.0 and 243.3) | tile_route_16 eco4, top_fp8_r4 eco |
| Tile setup and hold, worst over modes and corners | not negative | setup +0.057 ns, hold +0.052 ns | tile_route_16 eco4 |
| Tile scan shift | every chain flushes | 4 chains, 2,484 flops, pass | tile_route_16 eco4 |
| Top cut lines round the SRAMs before placement (own check) | at most half the tracks | 49% at most | top_fp5 |
| Top global route | no overflow, no Metal4 guide over an SRAM | none, none | top_fp5, top_fp8 |
| Top detailed route | no violation | none after the first pass, after each antenna round, after the ECO round and after the electrical and SRAM antenna stages, in the router's reports, its check of the whole top and sign-off's routing check (release 1.0: 23 router markers after its third ECO round) | top_fp8, top_fp8_r4, top_fp8_r4 eco |
| Top setup and hold, worst over modes and corners | not negative | setup +0.061 ns, hold +0.016 ns | top_fp8_r4 eco |
| SRAM pin slew and capacitance | within the kit's limits | every pin within them | top_fp8_r4 eco |
| Flat timing across both levels (own check) | not negative | func slow setup +0.061 ns, hold +0.089 ns; fast hold +0.016 ns; shift passes | top_fp8_r4 eco |
| Top register tree and tile clock pins (own check) | none (release 1.0 spread 1.430 ns) | top's own registers 3.907 to 4.880 ns at slow (0.973 ns); tile clock pins 2.767 to 2.825 ns, 1.41 ns inside each tile | top_fp8_r4 eco |
| Tile OUT registers against the top's mean clock arrival (own check) | within 0.3 ns | +0.050 to +0.109 ns (slow), +0.078 to +0.124 ns (fast) | top_fp8_r4 eco |
| Tone-bus fanout | at most two tiles a register | 864 registers, two tiles each | top_fp8_r4 eco |
| Top scan shift | every chain flushes | 29 chains, 18,187 flops, pass | top_fp8_r4 eco |
| Four-state reset | no unknown control output | RTL and routed netlists pass | top_fp8_r4 eco |
| Channels between tiles | at most 40 um | 30.24 um | top_fp8_r4 eco |
| TopMetal2 | none | none at either level | top_fp8_r4 eco |
| Liberty views against flat timing with derates (own check) | at most 20 ps optimistic | 3.0 ps at most, 12 of 12 checks | views of tile_route_16 eco4 and top_fp8_r4 eco |
| Static IR drop, chip straps at 300 um to the worst cell | at most 2% | tile cells 0.295%, top cells 0.620% | tile_route_16 eco4, top_fp8_r4 eco |
| Sign-off | SIGNOFF PASS at both levels | tile and top SIGNOFF PASS, whole runs and `--release` | tile_route_16 eco4, top_fp8_r4 eco |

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
- The top of release 1.1, signed off (top_fp8_r4 eco), in its recorded whole run and in `--release`, with no item in `signoff/pending`.
- The abstracts carry the gate area of every input pin, and a diffusion area only where a diode joins the pin on its own layer or below, or, on an output, where the driver does (`scripts/handoff/lef_antenna.tcl`), so the top's antenna check and repair see the gates behind the tile's inputs and the outputs whose drivers do not protect the top's wires.
- The SRAM abstracts leave out the metal between each input pin and its gate; `scripts/sram_antenna_table.py` reads it from the kit's SRAM GDS into `flow/xtc_top/sram_antenna.tcl` (generated), and the top's last ECO stage holds every SRAM input gate to the antenna ratio with it counted (`runs/top_floorplan.rst` section 10).
- The Liberty views carry the specification's derates in their setup and hold constraints, and `scripts/check_liberty_model.tcl` holds them within 20 ps of flat timing with derates (integration notes section 10.3): release 1.0's views fail it, release 1.1's pass.
- The top's floorplan checks before placement (`scripts/check_cutlines.tcl`, nets across each SRAM corner's cut lines against the tracks) and at global route (`scripts/check_grt_srams.tcl`, guides over the SRAMs, overflow, the densest gcells beside each SRAM), each seen to fail on release 1.0.
- The top's global route stage gives the same DEF, netlist, guides and metrics at seven threads, under load and at three threads; only the `.odb` files' bytes differ (`runs/top_floorplan.rst` section 5).
- `make tile-eco`: three rounds of repair on sign-off's extraction of every corner and a fourth that puts a diode beside each gate behind the tile's inputs (`runs/tile_eco.rst`).
- `make handoff` writes the views of both levels with a manifest; they are committed under `views/` and held equal to a rebuild by sign-off's rebuilt check.
- `make signoff` from an empty build folder on a clean clone of commit 4395961: status 0 in 5 h 2 min at 14 and 13 threads, both levels' databases and whole runs repeated (`runs/runs.rst` section 3).
- Power at the workload and the combined static IR drop (`runs/analyses.rst`), and the project's own scripts (`runs/top_floorplan.rst` section 10, `runs/checks_layout.rst`, `runs/checks_sim.rst`), on release 1.1's databases.

Open:
- The antenna rounds' free-site diodes often fail again (eight of the gates that failed a second time on top_fp8_r4 had one), and each round costs a router call of 1 to 56 minutes; the ECO's repair_design sizes new buffers on placement estimates (one sg13g2_buf_1 on a 960 um net), which only the electrical stage after the route catches, and that stage leaves the judgement of its swap to sign-off.
- The SRAMs' own metal is counted only by the last ECO stage; the route's and the ECO round's antenna rounds still read the abstracts alone, so an SRAM gate over the ratio is mended only at the end.
- The top's control mutant on the crossing's response clear (`rtl/xtc_crossing.v` line 56, numbered 97 or 98 by the draw) survives. It can be told apart: when a core reset arrives between a performed CAPTURE_CTRL write and the fabric's collection of its response, the mutant answers SLVERR where the RTL answers OKAY. The interface specification (section 5.2) allows SLVERR for a write in flight across a reset, so a testbench written from it cannot reject the mutant.
- At a core reset, a swap due at edge n + 2 (n the first edge at which `core_rst_n` is low) loads the tiles' active slots at that edge, and the re-timed tile reset clears them asynchronously just after it. RTL simulation shows the clear in zero time, so no datapath register takes the swapped set; on the layout this rests on the clear reaching the slot registers within the cycle, a delay that the project has not read from its timing reports.
- The `dac_align` register is placed with the capture engine in the logic band; the comment of `flow/xtc_top/plan.tcl` that puts it in the south strip is wrong (the specification, section 9.1, now says where it stands).
- The top's synthesis netlist (`1_2_yosys.v`) carries the checkout's folder in its `src` attributes; its final netlists and GDS do not, and a rebuild in another folder gave the same layout.
- Commit 35df97f also carries the rename of release 1.0's notes to `doc/release_notes_1_0.rst`, so at that commit the README names a release-notes file that the next commit adds.
- The flow's own final report still reads one nominal extraction at both corners; only the ECO stages repair on sign-off's extraction.
- The flow's stage stamps hash the tools' version strings only, so two builds of OpenROAD that print the same version (26Q2) keep each other's stages.
- Repeated code: `flow/xtc_tile/eco.tcl` and `flow/xtc_top/eco.tcl` share their mode, parasitics, net-snapshot and reroute blocks, `flow/xtc_tile/eco_diodes.tcl` repeats the tile ECO's route, fill and write tail, the two `eco_parasitics.tcl` share their extraction of three corners, `flow/xtc_top/antenna_eco.tcl` repeats the router-report reading of `flow/xtc_top/eco.tcl` and `post_detail_route.tcl` and the diode creation of `antenna_cells.tcl`, and `flow/xtc_top/eco_electrical.tcl` repeats the three-corner Liberty loading of both `eco.tcl` files, the buffer-size list of `flow/xtc_top/eco.tcl` and the lock, legalize and unlock block of `flow/xtc_tile/eco_diodes.tcl` and `antenna_eco.tcl`; `eco_sram_antenna.tcl` repeats the fill and write tail of `eco_electrical.tcl`.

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
extraction, grows any driver over its slew or capacitance limit and puts
a diode at each SRAM input pin over the antenna ratio once the metal
inside the SRAM is counted (variant `eco`), `make top-pictures` draws the floorplan, the
congestion map, the capture SRAMs' corners and the SRAM antenna stage's diodes, `make handoff` writes the
views of both levels with a manifest, and `make cases` regenerates
`tests/cases`. `make signoff` builds the tile with its four ECO rounds and
the sign-off extraction of the final tile, then the tile's hand-off views
and whole run (`SIGNOFF_TILE_THREADS`, six) beside the top's build
(`SIGNOFF_TOP_THREADS`, eight), which reads only the final tile's files:
its views, its layout, and for the top's ECO round the netlist and SPEF of
that extraction. After both, it runs the top's hand-off views and whole
run, and then the project's own scripts (`layout-scripts`, `sim-scripts`)
on the ECO variants, and fails if any part failed. Each step's end is
written to `build/logs/signoff_steps.log`. It runs outside CI. From an
empty build folder, with `SIGNOFF_TILE_THREADS=14
SIGNOFF_TOP_THREADS=13` on 15 cores, it took 5 h 2 min: the tile's part 1 h 20
min, the top's build to its extraction 4 h 9 min, the top's whole run
4 h 32 min after the start, then the project's scripts (`runs/runs.rst`
section 3). The defaults (six and eight threads) were not timed. The top's run leaves out the kit's extra DRC rules, as a
release over 10,000 cells does.
