==========================================================
Tile ECO: tile_eco_dev on tile_route_14
==========================================================

1 Cause of the Setup Gap
========================

On tile_route_14 the flow's final report reads +0.065 ns on the worst
stage-4 path (``active_select`` to ``SA``), while the whole sign-off run
reads -0.419 ns on the same path. The path was timed in separate sessions
on the routed database, changing one element at a time from the flow's
setting to sign-off's. Only the capacitance of the slow corner moves the
slack. The flow's report extracts once with the kit's nominal rules and
reads that one SPEF for both of its corners, while sign-off gives the slow
corner the same extraction with 12% more capacitance (``*C_UNIT 1.12 PF``).

.. code-block:: text

   flow     0.0646   slack (MET)        6_final.spef at slow and fast
   sign-off -0.4186  slack (VIOLATED)   slow_1p08V_125C.spef

The elements and their share of the 0.483 ns are listed below. A positive
difference makes sign-off's slack worse.

====================================  ======================  =========================  ==========
Element                               Flow                    Sign-off                   Difference
====================================  ======================  =========================  ==========
Extraction rules and via resistance   kit rules, 2 ohm vias   same rules, 20 ohm vias    0
                                      in the database         set before extraction
Capacitance at slow                   nominal                 nominal x 1.12             0.483 ns
  launch clock arrival                1.718 ns                1.777 ns                   +0.059 ns
  data path, clock pin to D           6.576 ns                7.039 ns                   +0.463 ns
  capture clock arrival               9.058 ns                9.110 ns                   -0.052 ns
  library setup time                  0.474 ns                0.487 ns                   +0.013 ns
Derates                               5%, cells and nets      5%, cells and nets         0
SDC                                   written flow SDC        ``func`` mode SDC          0
Corners in the session                slow and fast           one corner                 0
Clock                                 propagated              propagated                 0
Setup uncertainty                     0.225 ns                0.225 ns                   0
Analysis type                         derates only            on-chip variation          0
====================================  ======================  =========================  ==========

The two nominal SPEF files are equal net for net, so the via resistance
that the flow's RC settings leave in the database does not reach the
extraction. The data path grows by 7% for 12% more capacitance, because
the stage-4 select fans out through ``sg13g2_buf_1`` trees that drive up
to 0.15 pF each. Hold at the fast corner is read optimistically too: the
flow reads +0.067 ns and sign-off +0.055 ns, with 12% less capacitance.

2 ECO Stage
===========

``make tile-eco`` reads the finished tile and writes the ``eco`` variant
beside it. ``flow/xtc_tile/eco_parasitics.tcl`` extracts the routed tile in
a session of its own and writes the three corner files as sign-off does.
``flow/xtc_tile/eco.tcl`` then loads all three corners with those files and
both mode SDCs, and repairs in this order:

1. A buffer at each port that meets logic directly (``scan_in[3]``).
2. The next buffer size at each clock leaf whose register clock pins exceed
   130 ps at typical.
3. Slew and capacitance with 10% margin, with the nets that hold an antenna
   diode excluded.
4. Setup with 0.10 ns margin in both modes, in rounds that each end by
   reading the extraction again.
5. Hold with 0.05 ns margin in both modes.
6. Legalization of the new and resized cells only.
7. Antenna diodes on the routed wires, then incremental global route and
   detailed route of every net whose pins or cells changed.

The variant then goes through the flow's final report and GDS. The stage
ends by extracting its own result and reporting it at sign-off's corners,
which is the figure to compare with sign-off.

The resizer drops the extracted parasitics of every net it touches and
times that net with no wire (``EST-0027``). In the first trial its own
slack after repair was +0.106 ns and the extraction read again gave
-0.038 ns. Three rounds of repair, each followed by reading the extraction
again, reached +0.088 ns. ``repair_timing`` crashed (signal 11) in every
session where ``repair_design`` had not run before it.

3 Runs
======

Two runs of the stage were made on a copy of tile_route_14 on four
threads. The first (tile_eco_dev_1) also rerouted the 14 nets of the
source's router violations and let ``repair_design`` buffer the 22 nets
whose fanout of eight is raised to nine by an antenna diode. It was
stopped in detailed routing. The second (tile_eco_dev) is the committed
stage.

.. code-block:: text

   eco: setup round 1, slow 0.012 ns
   eco: setup round 2, slow 0.022 ns
   eco: setup round 3, slow 0.088 ns
   eco: 85 new or resized cells
   eco: 37 nets over the antenna ratio before the ECO route
   eco: 228 nets to reroute

The router's violations by round are listed below for both runs.

=====  ================  ================
Round  tile_eco_dev_1    tile_eco_dev
=====  ================  ================
0      10,207            8,743
1      4,961             3,987
2      4,386             3,654
3      3,749             3,101
4      3,607             2,852
5      3,497             2,760
6      --                2,698
=====  ================  ================

The router's incremental mode routes the 228 nets without wires around the
others in rounds 0 to 2, and each later round repairs markers as usual.
Almost every marker lies in the centre of the tap area (x 350 to 600 um,
y 350 to 550 um), where tile_route_14 itself needed 33 rounds. The
rounds took 3 to 10 minutes each, 45 minutes in all. The whole stage took
50 min 18 s, and the whole sign-off run of its result 16 min.

The stage's own report on its result reads the same worst path as the
sign-off run. Repair had reached +0.088 ns on the source's wires, and the
rerouted nets lost 0.128 ns of it.

.. code-block:: text

   eco: func   slow  setup   -0.040 ns  hold    0.236 ns  tns    -0.089 ns
   eco: func   fast  setup    1.053 ns  hold    0.065 ns  tns     0.000 ns
   eco: 0 register clock pins over 150 ps at typical
   FAIL  setup/func/slow_1p08V_125C: -0.040155 ns ... u_sets.field[0].active_select[0]$_DFF_PN0_/Q
         to u_sum.SA_rows_i[73]$_DFF_P_/D; 5 of 5008 endpoints miss, by 0.08876 ns in all

The whole sign-off runs on tile_route_14 and on the stage's result are
compared below.

=================================  ============================  ============================
Item                               tile_route_14                 tile_eco_dev
=================================  ============================  ============================
Setup, func, slow                  -0.419 ns, 90 endpoints       -0.040 ns, 5 endpoints
Setup TNS, func, slow              -10.07 ns                     -0.089 ns
Hold, worst (fast)                 +0.055 ns                     +0.067 ns
Clock pin slew, typical            178.05 ps, 13 pins over       141.55 ps, none over
Port buffers                       ``scan_in[3]`` bare           pass
Slew, capacitance, fanout          pass                          pass
Antenna                            33 nets, up to 344            5 nets, up to 263
Router violations                  9                             2,599
Routing shorts                     7                             1,238
DRC                                no marker                     296 (M2.b 228, M3.b 45, M4.b 23)
LVS                                7 shorts                      14 shorts, one of them VDD to VSS
Equivalence, RTL, gate-level       pass, 20 of 20 runs           pass, 20 of 20 runs
Cell area                          362,806 um2                   363,831 um2
Verdict                            SIGNOFF OPEN                  SIGNOFF FAIL
=================================  ============================  ============================

The stage added one port buffer and 84 diodes, gave 11 clock leaf buffers
the next size, and resized 73 cells on the setup paths. Hold needed no
buffer.

4 Failed or Unchecked
=====================

The result cannot replace tile_route_14. Its route leaves 2,599
violations and a supply short, against 9 violations on the source. Timing,
clock slew, port buffers and most antennas are met or nearly met, so the
repairs themselves hold, and the stage's own slack equals sign-off's within
1 ps for setup and 2 ps for hold. What is missing is a route that
converges in the tap centre. An incremental route that keeps every other
net's wires, or more room in the tap centre, is needed before the stage
can close there.

The following were not done or not checked:

- tile_eco_dev_1 was stopped in round 6 of its route and has no sign-off run.
- The stage was run from a copy of tile_route_14 with ``tile-final``
  taken as made, since the flow's stamps would otherwise have rebuilt the
  tile.
- The flow's final report on the ``eco`` variant still reads one nominal
  SPEF for both corners (+0.23 ns at slow), as it does on the base variant.
- The stricter IHP antenna deck was run afterwards (below).
- Read with the divider of sign-off's SPEF files, 54 nets of the set
  registers (``u_sets.booth_code$func$/...``, named with a slash) are not
  found, so sign-off times them without wires. Its parasitics check
  passes them. The stage's own files annotate them.
- The ``record`` check fails because ``setup_slack_ns`` moved by more than
  0.15 ns from the recorded figure, and the ``clocks`` and
  ``electrical`` checks fail only on pending rows that no longer fail.

5 Three Rounds on tile_route_15
===============================

On the bit-sliced tile_route_15 (``runs/tile_route.rst`` section 10) the
stage closes. The router there has room, so each round's reroute converges
to no violation. A round's reroute takes back part of its setup repair and
leaves a few new antenna nets, so the stage runs three rounds, each on the
variant before (``eco``, ``eco2``, ``eco3``). The rounds below were run with
the committed ``eco.tcl`` and ``eco_parasitics.tcl`` on four threads, from
a work folder whose earlier stages were taken as made. Each figure is the
stage's own, on its extraction of the result; the first round's
-0.125 ns equals the whole run on that variant (-0.12529 ns).

=======  ===========  ==========  ============  ==============  ==========  =======
Round    Setup        Antenna     Nets          Router rounds   Setup       Time
         before       nets        rerouted      to no marker    after
=======  ===========  ==========  ============  ==============  ==========  =======
eco      -0.470 ns    45 (41)     240           9               -0.125 ns   32 min
eco2     -0.125 ns    8           30            6               +0.033 ns   13 min
eco3     +0.033 ns    2           14            4               +0.080 ns   6 min
=======  ===========  ==========  ============  ==============  ==========  =======

The first count of antenna nets is sign-off's on the base variant, the one
in brackets the stage's own before its repair. Hold stayed at +0.210 ns
(slow), +0.119 ns (typical) and +0.048 to +0.051 ns (fast), and no register
clock pin exceeded 150 ps at typical.

The whole sign-off run on ``eco3`` (``--record``, eight threads, 17 min)
passed every check:

.. code-block:: text

   PASS  antenna, slack (setup +0.0797 ns, hold +0.0517 ns), electrical, clocks,
         routing, lvs, drc, equiv, gatesim (20 of 20), bench, coverage, mutants,
         crossings, grid, ir, power and the rest
   SIGNOFF PASS xtc_tile: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

On the same variant ``checks-tile-stages`` reads stage 4 at 6.665 ns, with
stage 5 0.013 ns and stage 6 0.692 ns below it, and the scan shift
simulation passes all 4 chains (2,484 flops).

Sign-off's timing logs on this tile show no SPEF warning, so no net
goes unfound; the 54 slash-named nets of tile_route_14 do not recur.

With the hand-off views committed under ``views/xtc_tile`` and listed
under ``[[rebuilt]]``, the release run (``signoff run --release``, six
threads) passed as well:

.. code-block:: text

   PASS  rebuilt  11 of 11 items passed
   PASS  record   17 of 17 items passed
   SIGNOFF PASS xtc_tile: 30 passed; not applicable: frozen, macros, levels, faults

``scripts/antenna_strict.py``, the stricter antenna deck of the IHP notes,
flags 2 gates on the GDS of ``eco3``, both at a cumulative ratio of 200.9,
and passes (a ratio up to 220 may stand). On tile_route_14 it flags 67
gates, 49 of them over 220 (worst 345.2), and fails.

6 A Fourth Round: Diodes at the Inputs
======================================

The stricter antenna deck of the IHP notes flagged 60 gates just inside
the tiles' north edges in the top's GDS (top_route_5 eco2, worst
cumulative ratio 548.3, from 477 on Metal3 alone). Each is the gate behind
a tile input: the top's wire reaches the input on Metal2 or Metal4 after a
long run on Metal3, and the top's own diode beside the tile edge joins the
net only where the top's router chose, there on Metal4. Sign-off cannot
see these gates, since the tile's abstract carries no antenna gate area,
and the kit's deck passes them.

``flow/xtc_tile/eco_diodes.tcl`` (``make tile-eco``, variant ``eco4`` on
``eco3``) puts an ``sg13g2_antennanp`` beside each gate that a tile input
drives, legalizes the diodes with every other cell locked, routes the
input nets again, and extracts the result for the top's views of the
tile. No logic changes. On tile_route_15 (two threads, 6 min):

.. code-block:: text

   eco: 364 diodes on 363 input nets
   eco: 158 diodes stand 10 to 40 um from their gates
   eco: 363 nets to reroute
   router: 0 markers after 5 rounds; check_antennas 0 nets

The rows by the tile's pins are full, so the legalizer moved 158 diodes
10 to 40 um from their gates; the round stops if one stands farther. The
stricter deck on the top's GDS is the judge of whether each diode joins
its gate below the top's wire.

The whole sign-off run on ``eco4`` (``--record``, three threads, 19 min)
passed every check, with the views rebuilt from ``eco4`` and committed:

.. code-block:: text

   PASS  slack (setup +0.0789 ns, hold +0.0541 ns), antenna, routing, lvs, drc,
         equiv, gatesim, rebuilt and the rest
   SIGNOFF PASS xtc_tile: 29 passed; not applicable: frozen, macros, levels, faults, record

Since every input net was routed again, the inputs' capacitance in the
views (pin and wire inside the tile) moved by -24.7 to +35.1 fF, +2.8 fF on
average over the pins of the slow view (``set_data[18]`` the most). On the
GDS of ``eco4`` alone the stricter deck flags the same 2 gates as on
``eco3`` (200.9) and passes.

The release run on ``eco4`` (``signoff run --release``, two threads,
17 min) passed too:

.. code-block:: text

   PASS  rebuilt  11 of 11 items
   PASS  record   17 of 17 items
   SIGNOFF PASS xtc_tile: 30 passed; not applicable: frozen, macros, levels, faults

7 tile_route_16: Names Independent of the Folder
================================================

Release 1.1 makes private, at synthesis, the 54 wire names that held the
checkout's folder (``flow/xtc_tile/synth_names.tcl``). The netlist is the
same cell for cell, and placement and the clock tree repeated
tile_route_15's metrics exactly, but global route did not: its vias at the
pins rose from 132,638 to 132,677 and its diodes fell from 186 to 169. The
stage was run again, on three threads under load, from both clock tree
databases, and each repeated its own first run byte for byte (metrics and
``route.guide``), so the router's result follows the net names, not the
thread count or the load. From there the tile is a new layout,
tile_route_16, made by ``make tile-eco`` on six threads from an empty
build folder (1 h 38 min). Every ECO round routed to no marker, as on
tile_route_15, and the fourth added the input diodes.

The sign-off run on ``eco4`` (four threads, 16 min, recorded) reads as
below, with the views written again from it and committed.

.. code-block:: text

   PASS  slack (setup +0.0566 ns, hold +0.0524 ns), antenna, routing, lvs, drc,
         equiv, gatesim, rebuilt and the rest
   SIGNOFF PASS xtc_tile: 29 passed; not applicable: frozen, macros, levels, faults, record

Cell area is 362,617 um2 and wire length 1,899,410 um, against 362,708
um2 and 1,898,452 um of tile_route_15. On its GDS the stricter antenna deck
flags no gate (``make checks-antenna-strict``, 4 min 40 s), where
tile_route_15 had 2 at 200.9.

The release run on ``eco4`` (``signoff run --release``, two threads,
16 min, not recorded) passed as well:

.. code-block:: text

   PASS  rebuilt  11 of 11 items
   PASS  record   17 of 17 items
   SIGNOFF PASS xtc_tile: 30 passed; not applicable: frozen, macros, levels, faults
