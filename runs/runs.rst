==========================================================
Amiens-XTC Runs
==========================================================

1 Table of Runs
===============

Each run that decided something is listed below, with its record.
Slack is at the slow corner (1.08 V, 125 C) in mode ``func`` with 5%
derates and 3% setup uncertainty, from placement parasitics and ideal
clocks unless stated; tile_route_6, tile_route_14, tile_route_15, top_route_2 and
top_route_3 are from their whole sign-off runs, and "(global route)"
marks the flow's own estimate there.
Hold is not judged before the clock tree. Area is
standard-cell area without macros. A dash marks a figure that the run did
not reach.

.. list-table::
   :header-rows: 1
   :widths: 14 12 10 10 8 10 8 12 16

   * - Run
     - Stage
     - WNS ns
     - TNS ns
     - Hold ns
     - Overflow
     - DRC
     - Area um2
     - Record
   * - tile_place_1
     - placed
     - -4.203
     - --
     - --
     - --
     - --
     - 366,893
     - `tile_place`_
   * - tile_place_6
     - placed
     - -0.077
     - -0.17
     - --
     - --
     - --
     - 319,980
     - `tile_place`_
   * - tile_place_7
     - placed
     - +0.001
     - 0
     - --
     - --
     - --
     - 323,070
     - `tile_place`_
   * - tile_grt_trial
     - global route
     - --
     - --
     - --
     - see record
     - --
     - 319,980
     - `tile_place`_
   * - tile_route_4
     - detailed route, stopped
     - +0.159 (global route)
     - --
     - --
     - 0
     - 8,434 (iteration 7)
     - 363,755
     - `tile_route`_
   * - tile_route_5
     - detailed route, stopped
     - +0.571 (global route)
     - --
     - --
     - 0
     - 139 (iteration 24)
     - 363,726
     - `tile_route`_
   * - tile_route_6
     - GDS, capped route
     - -0.600
     - -20.8
     - +0.043
     - 0
     - 1,056 (router); sign-off 366 shorts, DRC 184
     - 363,726
     - `tile_route`_
   * - tile_route_7
     - global route
     - -0.23 (global route)
     - --
     - --
     - 15
     - --
     - 362,606
     - `tile_route`_
   * - tile_route_8
     - global route
     - -0.20 (global route)
     - --
     - --
     - 11
     - --
     - 361,828
     - `tile_route`_
   * - tile_route_9
     - detailed route, stopped
     - +0.59 (global route)
     - --
     - +0.05
     - 0
     - 2,805 (iteration 7)
     - 359,411
     - `tile_route`_
   * - tile_route_10
     - global route
     - +0.37 (global route)
     - --
     - +0.06
     - 0
     - --
     - 359,736
     - `tile_route`_
   * - tile_route_11
     - global route
     - +0.59 (global route)
     - --
     - +0.05
     - 0
     - --
     - 359,436
     - `tile_route`_
   * - tile_route_12
     - detailed route, stopped
     - +0.53 (global route)
     - --
     - +0.05
     - 0
     - 307 (iteration 15)
     - 361,695
     - `tile_route`_
   * - tile_route_13
     - global route
     - -0.52 (global route)
     - --
     - +0.06
     - 0
     - --
     - 361,414
     - `tile_route`_
   * - tile_grt_region_1
     - global route, stopped
     - -0.72 (repair)
     - --
     - --
     - 600
     - --
     - --
     - `tile_route`_
   * - tile_grt_region_2
     - global route, stopped
     - --
     - --
     - --
     - 469
     - --
     - --
     - `tile_route`_
   * - tile_route_14
     - GDS
     - -0.419 (sign-off)
     - -10.07
     - +0.055
     - 0
     - 9 (router); sign-off 7 shorts, no DRC marker
     - 362,806
     - `tile_route`_
   * - tile_route_15
     - GDS, bit-sliced floorplan
     - -0.470 (sign-off)
     - -7.19
     - +0.037
     - 0
     - 0 (router); no DRC marker, no short
     - 359,404
     - `tile_route`_
   * - tile_route_15 eco3
     - GDS after three ECO rounds
     - +0.080 (sign-off)
     - 0
     - +0.052
     - 0
     - 0 (router); SIGNOFF PASS
     - 360,726
     - `tile_eco`_
   * - tile_route_15 eco4
     - GDS after a fourth round, diodes at the 363 inputs
     - +0.079 (sign-off)
     - 0
     - +0.054
     - 0
     - 0 (router); SIGNOFF PASS, also with ``--release``
     - 362,708
     - `tile_eco`_
   * - top_place_1
     - placed
     - -15.4
     - --
     - --
     - --
     - --
     - --
     - `top_place`_
   * - top_place_3
     - placed
     - +0.196
     - 0
     - -0.76
     - --
     - --
     - 285,607
     - `top_place`_
   * - top_grt_trial
     - global route
     - --
     - --
     - --
     - 109,782
     - --
     - 285,607
     - `top_place`_
   * - top_route_1
     - detailed route, stopped
     - +0.012 (global route)
     - --
     - +0.050
     - 0
     - 30 (router)
     - --
     - `top_route`_
   * - top_route_2
     - GDS against tile_route_6
     - -1.291 (sign-off)
     - -12.87
     - -0.016 (output)
     - 0
     - 66 (router); sign-off 15 shorts, decks in section 7
     - --
     - `top_route`_

   * - top_route_3
     - GDS against tile_route_6
     - -1.747 (sign-off)
     - -23.62
     - -0.073 (output)
     - 0
     - 2 (router); sign-off 2 shorts
     - 405,012
     - `top_route`_

   * - top_route_4
     - GDS against tile_route_6
     - -1.239 (sign-off)
     - -5.73
     - -0.012
     - 0
     - 2 (router); sign-off 1 short
     - 483,875
     - `top_route`_
   * - top_route_5 eco
     - GDS against tile_route_15 eco3, after its ECO
     - -1.051 (sign-off)
     - -19.28
     - +0.055
     - 0
     - 21 (router); sign-off 8 shorts, SIGNOFF OPEN
     - 509,534
     - `top_route`_
   * - top_route_5 eco2
     - two ECO rounds (``make top-eco``)
     - -0.195 (sign-off)
     - -1.06
     - +0.050
     - 0
     - 17 (router); sign-off 6 shorts, 3 cut shorts, SIGNOFF OPEN
     - 511,507
     - `top_route`_
   * - top_route_5, third round
     - tried twice on eco2, stopped in detailed routing
     - --
     - --
     - --
     - 0
     - 83 and 81 (router) after 7 and 9 rounds
     - --
     - `top_route`_
   * - top_route_5 eco3, try 5
     - third round (clock pins moved), against tile_route_15 eco4
     - -0.043 (sign-off)
     - -0.10
     - +0.042
     - 0
     - 13 (router); sign-off 4 shorts, 3 cut shorts, SIGNOFF OPEN
     - 511,550
     - `top_route`_
   * - top_route_5 eco3, try 7
     - third round with driver upsizing (``make top-eco``), against tile_route_15 eco4
     - +0.005 (sign-off)
     - 0
     - +0.052
     - 0
     - 23 (router); sign-off 6 shorts, 5 cut shorts, SIGNOFF OPEN
     - 511,594
     - `top_route`_

   * - top_fp1
     - global route, stopped (release 1.1 floorplan, try 1)
     - -1.736 (placement)
     - --
     - --
     - 186 after 20 rounds
     - --
     - --
     - `top_floorplan`_
   * - top_fp2
     - placement (try 2)
     - -3.934 (placement)
     - --
     - --
     - --
     - --
     - --
     - `top_floorplan`_
   * - top_fp3
     - global route (try 3)
     - -0.017 (global route)
     - --
     - +0.113
     - 0
     - --
     - 519,301
     - `top_floorplan`_
   * - top_fp4
     - clock tree (try 4)
     - -1.388 (clock tree)
     - -13.8
     - --
     - --
     - --
     - --
     - `top_floorplan`_
   * - top_fp5
     - global route (try 5, timing-driven placement)
     - +0.272 (global route)
     - 0
     - +0.117
     - 0
     - --
     - 469,423
     - `top_floorplan`_

   * - tile_route_16 eco4
     - four ECO rounds, names independent of the folder
     - +0.057 (sign-off)
     - 0
     - +0.052
     - 0
     - 0 (router, every round); sign-off none, SIGNOFF PASS
     - 362,617
     - `tile_eco`_
   * - top_route_6
     - detailed route against tile_route_16, tile edge diodes, stopped
     - +0.372 (global route)
     - 0
     - +0.104
     - 0
     - 2,345 (router, round 5)
     - 465,914
     - `top_floorplan`_
   * - top_fp6
     - detailed route without tile edge diodes, stopped in the pass after the antenna repair
     - +0.491 (global route)
     - 0
     - +0.116
     - 0
     - 0 after the first pass (round 20); 155 in the second after 13 rounds
     - 452,557
     - `top_floorplan`_
   * - top_route_7
     - as top_fp6 in the main build (``make``), stopped in the second pass
     - +0.491 (global route)
     - 0
     - +0.116
     - 0
     - same counts as top_fp6
     - 452,557
     - `top_floorplan`_
   * - top_fp7
     - detailed route with diodes only at the tile pins that the abstract leaves unprotected (1,008), stopped in the second pass
     - +0.290 (global route)
     - 0
     - +0.120
     - 0
     - 3 after the first pass (round 40), 329 antenna nets; 1,469 in the second after 9 rounds
     - 455,507
     - `top_floorplan`_
   * - top_fp8
     - as top_fp7, antenna repair at global route by diodes only (915); antenna rounds before the fill
     - +0.292 (global route)
     - 0
     - +0.120
     - 0
     - 0 after the first pass (round 38), 309 antenna nets; see section 7
     - 454,919
     - `top_floorplan`_
   * - top_fp8_r3
     - top_fp8's first pass, antenna rounds (third version, four rounds) before the fill
     - -
     - -
     - -
     - 0
     - 0 markers after each round; 309, 18, 6, 5 and 2 antenna nets; gate failed
     - -
     - `top_floorplan`_ section 8
   * - top_fp8_r4
     - top_fp8's first pass, antenna rounds (fourth version, five rounds) before the fill
     - -
     - -
     - -
     - 0
     - 0 markers after each round (and in a check of the whole top); 309, 18, 5, 2 and 0 antenna nets; gate passed
     - -
     - `top_floorplan`_ section 8
   * - top_fp8_r4 eco
     - ECO round on top_fp8_r4 (sign-off extraction, antenna rounds after its route), then the electrical stage (one buffer grown); whole sign-off run SIGNOFF PASS
     - +0.063
     - 0
     - +0.016
     - 0
     - none (routing, drc, lvs, antenna pass); before the electrical stage, electrical failed on one pin (312.5 fF, at most 300)
     - 464,050
     - `top_floorplan`_ section 9
   * - top_fp8_r4 eco, SRAM antenna stage
     - The same top after ``eco_sram_antenna.tcl``: two diodes at SRAM input pins that the stricter antenna deck had flagged (251.0, 243.3); final database of release 1.1
     - +0.061
     - 0
     - +0.016
     - 0
     - none; router and whole-top check 0 markers, 0 antenna nets with the SRAMs' own metal counted
     - 464,056
     - `top_floorplan`_ section 10
   * - rebuild of 4395961
     - ``make signoff`` from an empty build folder on a clean clone (14 and 13 threads, 5 h 2 min): both levels to their final databases, views, whole runs and the project's scripts; tile and top whole runs SIGNOFF PASS
     - +0.061
     - 0
     - +0.016
     - 0
     - none; tile and top databases equal the release's
     - 464,056
     - section 3 below

.. _tile_place: tile_place.rst
.. _top_place: top_place.rst
.. _tile_route: tile_route.rst
.. _top_route: top_route.rst
.. _tile_eco: tile_eco.rst
.. _top_floorplan: top_floorplan.rst

2 Rebuild from an Empty Build Folder
====================================

``make signoff`` ran on a clean clone of commit 013840c with an empty
build folder, the tile's chain on six threads beside the top's on seven
(15 cores), from 09:19:44 to 13:41:25 UTC on 26 December 2026, 15,701 s
(4 h 22 min) in all. The steps' ends, from ``build/logs/signoff_steps.log``:

.. code-block:: text

   09:24:53  tile-grt               tile to global route
   10:54:33  tile-eco3              tile to GDS and its first three ECO rounds
   10:55:07  tile-eco3-extraction   sign-off extraction of the tile after its third round
   11:05:08  top-route              top to detailed route, against the tile's global route
   11:09:07  tile-eco               the tile's diode round
   11:21:55  signoff-tile           extraction, views and whole run of the tile
   12:38:19  top-eco2               top GDS and its first two ECO rounds
   13:12:57  top-merge              third round, merged with the final tile
   13:29:45  signoff-top            extraction, views and whole run of the top
   13:35:33  layout-scripts         the project's layout scripts on both levels
   13:41:25  sim-scripts            scan shift and four-state reset; make signoff ended, status 0

Every stage's metrics (the flow's JSON files of each stage and round, 39
of them) equal those of tile_route_15 and top_route_5 to the last figure,
but for run times; the router's marker counts of every stage and round
and the ECO rounds' log lines are the same. The recorded runs were made on
two to eight threads (tile) and five to seven (top), so here the results
did not depend on the thread count. The tile's whole run gave the recorded
figures (setup +0.078891 ns, hold +0.054128 ns, cell area 362,707.632 um2,
wire length 1,898,452.105 um) but for the RTL simulation's run time, and
``SIGNOFF PASS``; its ``--release`` run (three threads, 703 s, not
recorded) ended ``SIGNOFF PASS`` with the record check passed (17 of 17
items). The top's whole run gave the recorded figures (setup +0.004786 ns,
hold +0.0518 ns, cell area 511,593.6672 um2, wire length 5,197,405.355 um)
but for the RTL simulation's run time, and ``SIGNOFF OPEN``, 29 checks
passed, routing and lvs open with the same 6 shorts, 5 cut shorts and 3
LVS shorts; its ``--release`` run (four threads, 1,031 s, not recorded)
ended ``SIGNOFF FAIL`` on routing and lvs only, with the record check
passed (18 of 18 items). In the clone the lock check had nothing to
compare and stood not applicable.

``strmxor`` found no difference between the rebuild's GDS and the
release's, for the tile (flat) and for the top (hierarchical mode). The
checksums of the GDS and of the tile's netlists and SPEF differ, since 54
wire names made by synthesis carry the checkout's folder (release notes
section 5); those netlists and SPEF are equal to the release's once the
folder is replaced and the SPEF date line left out.

An earlier rebuild, of commit d7b152b, had built the top against the
tile's views after its third ECO round from the start, where top_route_5
had been built against the tile's global route; its top differed from
the floorplan's power estimate on and ended detailed routing at 11
markers, not 16. ``make signoff`` since builds the top as top_route_5 was
built (``TOP_TILE_MAKE`` in the Makefile).

3 Rebuild of Release 1.1 from an Empty Build Folder
===================================================

``make signoff SIGNOFF_TILE_THREADS=14 SIGNOFF_TOP_THREADS=13`` ran on a
clean clone of commit 4395961 in another folder, with an empty build
folder, from 20:03:03 UTC on 27 December 2026 (the start of a session) to
01:05:32 UTC on 28 December, 5 h 2 min in all, and ended with status 0,
on 15 cores. Beside it ran only the drawing of the top's pictures (about a minute)
at the start and a CI run pinned to four cores during the project's
scripts. The steps' ends, from
``build/logs/signoff_steps.log``, and the stages' ends from their logs:

.. code-block:: text

   20:03:04  make signoff started
   20:07:14  tile to global route
   20:34:23  tile base variant to GDS and its extraction (detailed route 26 min)
   21:23:11  tile-extraction   the tile's four ECO rounds and its sign-off extraction
   21:35:04  top to global route (against the final tile)
   21:35:31  signoff-tile      the tile's views and whole run, beside the top's build
   22:36:51  top's first detailed route (33 rounds to 0 markers, 62 min)
   23:38:56  top's antenna rounds, fill and GDS (base variant)
   00:11:43  top-extraction    ECO round, electrical stage, SRAM antenna stage, extraction
   00:35:27  signoff-top       the top's views and whole run
   01:00:21  layout-scripts    the project's layout scripts on both levels
   01:05:32  sim-scripts       scan shift and four-state reset; make signoff ended, status 0

Compared with the main build's databases of release 1.1 (tile_route_16
eco4 and top_fp8_r4 eco), which were made stage by stage in separate
runs at other thread counts:

- Tile: every stage's metrics (the flow's JSON files of the base run, 16,
  and the reports of its ECO variants) are equal but for run times; the
  netlists, DEF and SDC of the base run and of all four ECO variants are
  equal byte for byte, the SPEF of every corner but for its date line, and
  the five GDS files under ``strmcmp``.
- Tile's whole run: ``SIGNOFF PASS``, 29 checks, the record check passed
  (17 of 17); every figure and item of its report equals the main build's
  but for run times, the RTL simulation's run time and the folder named in
  the drc item (the main build's run was the recording one, where the
  record check stands not applicable). The lock check had no locked files to compare in the
  clone's folder and stood not applicable (it passes in the main build).
- Top through global route: every stage's metrics equal (the flow's JSON
  files of the base run through its final report, 15, and the ECO
  variant's report); the route guides equal byte for byte; the synthesis
  netlist equal once the checkout's folder in its ``src`` attributes is
  replaced.
- Top's detailed route: the router's marker count of every round of the
  first pass equal to the recorded one; the antenna rounds 309, 18, 5, 2 and 0 nets as
  recorded; the base variant's DEF, netlist and SDC equal, its SPEF but
  for the date line, its GDS under ``strmcmp``.
- Top's ECO variant (the final top): after the ECO round, the electrical
  stage and the SRAM antenna stage (whose log lines of the project's own
  messages are equal to the recorded stage's: the same two SRAM gates at
  251.0 and 243.3, two diodes, 0 markers, 0 antenna nets), the DEF,
  netlist and SDC equal the release's byte for byte, the SPEF of every
  corner but for its date line, and the GDS under ``strmcmp``.
- Top's whole run: ``SIGNOFF PASS``, 31 checks, the record check passed
  (18 of 18); every figure equals the recorded run's (setup +0.061095 ns,
  hold +0.015589 ns, cell area 4.6406e+05 um2, wire length
  5.1387e+06 um, power 228.66 mW) but for the RTL simulation's run time,
  and every item's text but for the folder named in it; its levels check
  read the tile's whole run of the same rebuild, where the recorded run
  had read the tile's ``--release`` run.
- Hand-off views of both levels: LEF, Liberty, SDC, netlists and scan
  files equal the main build's byte for byte, so the committed views too
  (both whole runs' rebuilt checks passed); the SPEF differ only in their
  date line, and the GDS are equal under ``strmcmp``.
- The project's scripts: every script passed. The lines of their logs
  equal those of the same scripts on the main build's final databases but
  for run times, thread counts and folders, for flat timing, clock skew,
  utilization, TopMetal2, tone fanout, tile stages, latency, the stricter
  antenna deck at the top (22 gates flagged, none over 220, worst 204.6),
  scan shift (4 and 29 chains) and four-state reset (RTL and gate level,
  both orders). The tile's antenna deck (no gate flagged) and the
  synthesis folder check passed too; the main build kept no log of theirs
  on the final databases to compare.

The last lines of the two whole runs in the rebuild's log:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS xtc_tile: 29 passed; not applicable: lock, frozen, macros, levels, faults
   PASS  record       18 of 18 items passed, 0 s
   figures: ... cell_area_um2=4.6406e+05 wire_length_um=5.1387e+06 power_mw=228.66 period_ns=7.5
            setup_slack_ns=0.061095 hold_slack_ns=0.015589 timed_endpoints=19832 ...
   SIGNOFF PASS xtc_top: 31 passed; not applicable: lock, frozen, faults

The final top's GDS equals the release's, so no new picture was drawn:
the routed top is pictured after its ECO round (``img/top_fp8_r4_route.png``,
``top_floorplan.rst`` section 9; the electrical stage then grew one buffer),
and the SRAM antenna stage's two diodes on the final database in section
10.2.

So release 1.1 is repeated from its committed files by ``make signoff``,
at these thread counts, in 5 h 2 min. An earlier rebuild of commit
4439bf3 (the flow before the SRAM antenna stage; ten and twelve threads)
had repeated the same stages up to the top's whole run before it was
stopped.
