==========================================================
Top Floorplan, Release 1.1
==========================================================

1 Release 1.0 at Capture SRAM 0
===============================

Release 1.0 left 6 shorts and 5 Via4 cut shorts at the top, all within
about 3 um inside the top edge of capture SRAM 0 or the bottom edge of gain
SRAM 2, and seven reroutes in place left 13 to 132 markers at the same
corner. Two new checks, run on the rebuilt release 1.0 top, show the
causes.

``scripts/check_cutlines.tcl`` counts, before placement, the nets that
must cross each cut line round every SRAM corner: every net between fixed
points (top pins, macro pins, registers in a fence at the fence point
nearest the other end), collapsed through up to four unfenced gates and
routed round the macros on a 5 um grid, against the Metal2 to Metal5
tracks across the line after the power grid. The limit is half the
tracks, since unfenced logic, repair buffers, the clock tree and scan need
the rest. On release 1.0's floorplan it fails seven cuts, all in the 57 um
strip between the capture SRAMs' top edges and the gain SRAMs' pins:

.. code-block:: text

   FAIL  u_cap0 NW vertical cut (x 1623.12, y 1022.20-1079.48): 320 nets on 263 tracks, over 50%
   FAIL  u_cap0 NE vertical cut (x 2039.76, y 1022.20-1079.48): 175 nets on 263 tracks, over 50%
   FAIL  u_gain1 SE vertical cut (x 1764.56, y 1022.20-1079.48): 320 nets on 263 tracks, over 50%
   FAIL  u_gain2 SW vertical cut (x 1846.56, y 1022.20-1079.48): 211 nets on 263 tracks, over 50%
   check_cutlines: 7 of 64 cut lines over 50% of their tracks, 7 failures (35 s)

The 320 nets at capture SRAM 0's north-west corner are about 110 AXI nets
from the pins of gap 1/2 to the access fence, 56 nets from the core access
to gain ports 2 to 5 and 4 x 34 read-back nets from those ports. In the
routed release 1.0 top that strip carried 59 to 96% of its tracks, 252 of
263 at capture SRAM 0, where the shorts remain. In the logic band the count
reads low (14 to 34% where the route used 72 to 92%), since unfenced logic
and the spread of registers inside their fences are not counted, so the
check judges the SRAM corners only.

``scripts/check_grt_srams.tcl`` reads a global route database. Its guides
all lie on the gcell grid of 7.2 um from the die origin, and so do the
congestion reports, although release 1.0 passed the router an origin of
(0, 2,260 nm) at the tile pin foot, which the router reported and which
``route_layers.tcl`` counted its closed rows from. Capture SRAM 0's top edge
(1,022.2 um) thus lay 7.0 um into the row from 1,015.2 to 1,022.4 um, which
was left open, and every short lay in that row. On release 1.0's global
route the check fails with 103 Metal4 guides in gcells over capture SRAM 0,
25 over capture SRAM 1 and 7 over gain SRAMs 2 and 3, and with hundreds of
gcells at 90% or more within 50 um of each capture SRAM.

2 Fixes in the Flow
===================

The following changes hold for every try below.

- The global route origin is left at the die origin, so the rows that the
  flow closes are the rows of the guides and of the detailed router.
- Metal4 is closed over every SRAM, Metal4 and Metal5 in each gcell row
  that an SRAM's south or north edge cuts, and Metal4 in each column that
  its west or east edge cuts (``route_layers.tcl``, from the grid the
  database holds).
- Metal4 and Via4 obstructions cover every SRAM, written after the power
  grid (``sram_keepout.tcl``, a hook after the grid step), since the grid
  step drops any Metal4 to Metal5 via that touches an obstruction and those
  vias are the SRAMs' only supply feed.
- After global route, antenna repair runs again with a ratio margin of 30%
  (``post_global_route.tcl``). The detailed route's antenna rounds follow in
  ``post_detail_route.tcl``, each with a route of 64 rounds, and the stage
  fails unless the router ends with no marker and no antenna net.
- ``make top-route`` runs ``check_grt_srams.tcl`` on the global route
  first and stops if it fails.

3 Tries
=======

Each try below was carried to global route on four threads from the same
netlist, against the views of release 1.0's final tile, and judged by the
cut-line count, the slack after placement repair and the global route
around the SRAMs.

.. list-table::
   :header-rows: 1
   :widths: 10 40 12 12 26

   * - Try
     - Floorplan
     - Cut lines, worst
     - Setup after placement repair
     - Global route
   * - top_fp1
     - Capture SRAMs centred over tiles 1 and 4, 48 um below the port band;
       AXI pins in gap 1/2 with the core access, crossings and AXI slave
       under them; set loader fenced (control by the tone input registers,
       each line's set register under its gain port)
     - 68% (under capture SRAM 1), 4 fail
     - -1.736 ns
     - 555 overflow after 5 rounds, 186 after 20, 120 of it under capture
       SRAM 1; stopped
   * - top_fp2
     - Logic band 325 um; capture SRAMs over channels 1/2 and 3/4, 90 um
       below the band's top; AXI pins in gap 0/1 and scan pins in gap 4/5,
       over no SRAM; core access, crossings and AXI slave under gap 0/1
     - 48%, pass
     - -3.934 ns (gain port 5's address)
     - not run
   * - top_fp3
     - As top_fp2, with the core access fenced beside the tone input
       registers, opposite the set loader's control
     - 49%, pass
     - -0.089 ns
     - 0 overflow; 18 Metal4 guides over each capture SRAM in its south
       edge's row
   * - top_fp4
     - As top_fp3, with each capture SRAM's edges in the outer halves of
       their gcell rows and columns
     - 49%, pass
     - -1.004 ns (gain port 5's read request)
     - not judged; setup -1.388 ns after the tree
   * - top_fp5
     - As top_fp4, with timing-driven global placement
     - 49%, pass
     - no violation
     - 0 overflow, check clean; setup +0.272 ns, hold +0.117 ns

top_fp1 put the capture SRAMs over tiles 1 and 4, clear of every pin gap
with a channel above them. The cut lines under them then failed (57 to
68%), since clone 0 feeds tile 1's tone pins and clone 2 tile 4's from one
side, 230 nets each, and the capture data of every tile reaches both
capture SRAMs there. Global route agreed: 555 overflow after 5 rounds and
186 after 20, 120 of it under capture SRAM 1, where the check had counted
357 nets on 524 tracks.

top_fp2 returned the capture SRAMs to channels 1/2 and 3/4, where the
fewest tone wires pass under them, moved the AXI pins to gap 0/1 and the
scan pins to gap 4/5, which hold no SRAM below them, lowered the capture
SRAMs to 90 um below the band's top and raised the logic band by 45 um to
keep 113 um under them. The cut lines passed, but with the core access
under gap 0/1 its paths to gain port 5 ran 4 mm, and placement repair left
-3.934 ns there. top_fp3 fenced the core access at the centre, beside the
tone input registers and opposite the set loader's control, leaving the
AXI slave and crossings under the pins, and met setup after the tree
(+0.005 ns). Its global route had no overflow, but the check found 18
Metal4 guides over each capture SRAM, all in the row that the SRAM's south
edge cut 1.26 um above its lower edge, 5.9 um over the SRAM.

top_fp4 places each capture SRAM so that every edge lies in the outer half
of its gcell row or column (south edge at 854.28 um, 4.68 um into its row;
west edge 4.08 um into its column). Placement repair there left -1.004 ns:
on the set loader's path to gain port 5 it had strung 40 cells of
``sg13g2_buf_1`` in series, 4 ns of delay.

4 top_fp5
=========

top_fp5 is top_fp4 with timing-driven global placement, which stays on
from now. Its two timing rounds took 7.5 minutes on four threads, where
release 1.0's note had left a stall untraced, and placement repair found
no setup violation. The figures from global route are listed below, beside
top_fp3 (same floorplan but for the capture SRAMs' grid offsets, without
timing-driven placement).

=============================  ============  ============
Figure                         top_fp3       top_fp5
=============================  ============  ============
Setup after the tree, ns       +0.005        +0.021
Setup at global route, ns      -0.017        +0.272
Hold at global route, ns       +0.113        +0.117
Cell area, um2                 519,301       469,423
Wire length, um                5,856,933     5,661,208
Overflow                       0             0
Metal4 guides over an SRAM     36            0
=============================  ============  ============

``check_grt_srams.tcl`` on top_fp5's global route:

.. code-block:: text

   PASS  216523 guides on the gcell grid of 7.2 um from the die origin
   INFO  97 Metal4 and Metal5 guides give SRAM pins their access in the pin rows
   PASS  no Metal4 guide inside any SRAM
   INFO  31 guides of u_cap1.u_macro Metal4 in the gcell rows cut by its edges, such as tone_i_clone2\[0\]
   INFO  29 guides of u_cap0.u_macro Metal4 in the gcell rows cut by its edges, such as net27777
   PASS  no overflow on Metal2 to Metal5
   check_grt_srams: clean

The guides in the rows that the capture SRAMs' edges cut lie in the gcells
at their corners, mostly beside the SRAM, and carry vias. The gcells within
50 um of the capture SRAMs stay busy: 309 at 90% or more on Metal3 beside
capture SRAM 0 and 266 beside capture SRAM 1, against 450 and 392 on
release 1.0's global route.

.. image:: img/top_fp5_floorplan.png

The floorplan of top_fp5 (``scripts/top_pictures.tcl``) shows the macros
and the register fences: the AXI slave and crossings under gap 0/1, the
core access and the set loader's control either side of the tone input
registers, each line's set register under its gain port, and the capture
SRAMs over channels 1/2 and 3/4 with their port registers under them.

.. image:: img/top_fp5_congestion.png

The congestion map of top_fp5's global route is busiest in the logic band
from capture SRAM 0 to capture SRAM 1, where the tone bus feeds leave the
centre for the clones.

5 Repeating the Global Route
============================

A rebuild of release 1.0 in another folder on another machine repeated the
tile but not the top: its global route's antenna rounds found 261, 110, 8,
5 and 0 violations where the recorded run found 252, 106, 9, 6 and 0. The
stage was therefore run again from the rebuilt release 1.0 top's clock
tree database (release 1.0's flow, ``do-5_1_grt``) in three work folders:
on seven threads, on seven threads with four busy processes added to the
load, and on three threads. The figures are listed below.

=========================  =================  =========  ==========  =========
Figure                     Rebuild of 1.0     7 threads  7, loaded   3 threads
=========================  =================  =========  ==========  =========
Antenna rounds             252 106 9 6 0      same       same        same
Setup, hold at the stage   +0.00337, +0.0528  same       same        same
Wire length, um            5,639,234          same       same        same
route.guide, DEF, Verilog  reference          equal      equal       equal
Run time, s                262                256        287         360
=========================  =================  =========  ==========  =========

The stage repeats byte for byte in every output but the ``.odb`` files,
whose bytes differ in lists of back-references of the pin access points
that the router rebuilds. The other machine's difference thus came from
the stage's inputs or from the installation, which the stages' stamps do
not see beyond the tools' version strings. The tile's global route repeats
in the same way from its own clock tree database, on three threads under
load, but changes when only its net names change (``runs/tile_eco.rst``
section 7).

The top is now built against the final tile only, after the tile is done,
so no stage of the top reads a tile file that the tile's chain still
writes, and the tile's names no longer depend on the folder. A rebuild
of the release 1.1 commit by ``make signoff`` in another folder, from an
empty build folder on this machine, repeated the top's global route and
every later stage to the release's databases (``runs/runs.rst`` section
3); a rebuild on another machine has not been run.

6 Detailed Route
================

The detailed routes of the release 1.1 floorplan are listed below, each
from the same netlist, with the router's marker count after each fifth
round of its first pass.

.. list-table::
   :header-rows: 1
   :widths: 14 40 46

   * - Run
     - Setup
     - Router markers
   * - top_fp5
     - against release 1.0's final tile; R1's strip 122 um deep; diodes at
       the tile edges
     - 3,020 after 5 rounds, 1,183 after 10; in the eleventh round for 25
       minutes on few threads, 673 of its markers at x 2,800 to 2,900 um,
       y 900 to 950 um; stopped
   * - top_route_6
     - against tile_route_16 (``make``, main build); R1's strip 25 um deep;
       diodes at the tile edges (2,562)
     - 2,345 after 5 rounds; stopped
   * - top_fp6
     - as top_route_6 without the tile edge diodes (six threads)
     - 1,029 after 5 rounds, 472 after 10, 23 after 15, none after 20
   * - top_route_7
     - as top_fp6, from the committed flow in the main build (eight
       threads)
     - the same counts as top_fp6, round for round

In top_fp5 the router stalled where R1's fence reached 122 um down over
tile 2's capture registers and the top rows of clone 1: 677 cells in 180 x
90 um, 76% of the area, 225 of them repair buffers on the tone bus feeds.
The machine's load fell to about four threads while the router worked on
that corner. R1's strip under the centre gap is now 25 um deep.

The diodes beside every tile input and every top gate that a tile output
drives, 2,562 cells, crowd the strip along the tiles' north edges where
the tone and set wires leave the pins; without them the first pass of
top_fp6 converged as release 1.0's had (no marker after 20 rounds, where
top_route_5 kept 6 after 24). Global route of top_fp6 and top_route_7
gave the same figures: no overflow, the check clean, setup +0.491 ns and
hold +0.116 ns, cell area 452,557 um2, wire length 5,543,935 um.

The flow's antenna check after that pass then found 388 nets over the
ratio, where global route's last antenna round had found none, also with
a ratio margin of 30%. The repair put in 624 diodes and moved 113 cells,
and the router's second pass started from 19,620 markers: 3,990 after one
round, 1,640 after five, 422 after ten and 155 after thirteen, where it
was stopped. After five rounds most of them lay in the strip along the
tiles' north edges (y 750 to 800 um, at x 1,000, 2,400, 2,800 to 3,000 and
4,200 um), where the diodes stand beside the tile pins among the tone and
set wires. The tile's abstract gives 148 of
each tile's Metal2 inputs no diffusion area, since their diodes inside the
tile join above Metal2, so the top must protect them itself. Neither run
reached the gate of zero markers, and neither was carried to its GDS, ECO
round or sign-off. The route setup's next step is to give those inputs
their diodes before the detailed route, away from the pin strip, or to
join the tile's input diodes on the pin's own layer.

7 Antenna Faults of the Detailed Route
======================================

.. figure:: img/top_fp8_congestion.png

   Global route congestion of top_fp8 (``scripts/top_pictures.tcl``):
   no overflow; the densest gcells lie in the logic band between the
   capture SRAMs and along the tiles' north edges.

The antenna check after top_fp6's clean first pass was run again on the
same global route in a session of its own (the first pass repeated round
for round, 388 nets over the ratio, 408 gates). Only 47 of the gates were
tile inputs (``tone_i``, ``tone_q``, ``set_data``); 361 were top cells, 259
of them buffer inputs, and 387 of the faults were at Metal3. Two changes
followed, each carried through a first pass from the same placement:

- **top_fp7**: the tile abstract now gives the drivers' diffusion on the
  40 of the tile's 60 outputs whose drivers join on the pin's layer
  (``lef_antenna.tcl``), and the top puts a diode beside each tile pin that
  the abstract leaves unprotected (148 inputs a tile, and the top gates
  behind its 20 other outputs): 1,008 diodes, where the blanket rule of
  top_route_6 put 2,562. The first pass, on six threads beside other runs,
  took 80 minutes to 3 markers (one Metal5 short at x 2,500 um, y 744 um)
  after 40 rounds; its antenna check found 329 nets, 12 of them at tile
  pins. The flow's antenna round restarted the router from 16,430
  markers, 1,469 after nine rounds when stopped.
- **top_fp8**: as top_fp7, with the flow's own antenna repair at global
  route (536 jumpers and 181 diodes on top_fp6) replaced by diodes only,
  with a margin of 30%: 915 diodes, 11 nets left over the ratio on their guides. The
  first pass reached no marker after 38 rounds; the antenna check found
  309 nets (316 gates: 291 buffer inputs and flops, 17 tile pins, 14
  gain SRAM inputs). The flow's antenna round restarted the router from
  14,230 markers, 1,280 after five rounds, where it was stopped.

So neither the tile pins nor the global route's jumpers cause most of the
faults. Of top_fp8's 309 nets, 290 had no diode, their guides no fault,
and 1 to 3 sinks: buffer inputs behind 250 to 420 um of Metal3 that the
router joined to the driver only through a hop to Metal4 or Metal5 beside
the driver (``_1444_``: 261 um of Metal3 in one Metal3 guide, 3 um of
Metal4 and 7 um of Metal5 at the driver). A rule on the guides alone
(Metal3 length over gate area above 200) would mark 3,118 nets, of which
275 failed.

The flow's antenna round calls the router in the route's own session, and
the router then routes the whole top again: its track assignment counts
the same wires as the first pass, and it starts from thousands of
markers. The same holds in a fresh session when incremental global
routing runs after the diodes are placed: on top_fp8's first pass it
started from 22,204. Without incremental global routing, with the wires
of the 309 nets destroyed and the nets routed on their own guides, the
router started from 4,665 markers and stood at 39 after six rounds. The
antenna rounds and the route's gate therefore now run before the fill, in
the fill step's own session (``antenna_eco.tcl``, ``PRE_FILLCELL_TCL``):
each round puts a diode beside each gate over the ratio, with every other
cell locked, and routes those nets and the nets of any marker again, up
to three rounds of 24 router rounds; the stage fails unless the last
leaves no marker and no net over the ratio. ``5_2_route.odb`` is now the
first pass, and ``post_detail_route.tcl`` only reports it.

The first version of these rounds placed each diode beside its gate and
let the legalizer, with every other cell locked, find it a site. On
top_fp8's first pass the rounds went from 309 nets over the ratio to 38
and then 22, the router ending each of the first two with no marker
(4,665 markers at the start of the first, 577 at the start of the
second); 21 of the third round's 22 nets were among the first round's:
their diodes stood where the legalizer had found room, up to 180 um away,
and the router joined them above the faulty layer. The third round was
stopped. The rounds now put each diode on the free sites nearest its
gate's pin themselves, outside blockages and other fences, inside the
gate's own fence, within 15 um, or 30 um where nothing is free nearer,
or not at all (reported); on the first round of top_fp8 that placed 298
diodes, 10 of them beyond 15 um, and left 18 gates without one: 14 tile
pins, whose nearest rows lie beyond the strip that is closed to cells
along the tiles' north edges, and 4 buffers. The tile edge diodes of
``antenna_cells.tcl`` are legalized out of that strip too, which is why
12 to 17 tile pins still fail after the first pass. The router then went
from 4,289 markers to 399, 307, 104, 84 and 62 in six rounds, the sixth
taking 18 minutes on mostly one thread, and stayed in one worker of the
seventh for 40 minutes until it was stopped. The first version had
reached no marker in about ten rounds; diodes set on free sites right
beside other cells leave the router less room at those pins than the
legalizer's spread did. Neither version has passed the gate yet.

8 Antenna Rounds that Pass the Route's Gate
===========================================

Two more versions of the rounds ran on top_fp8's first pass
(``5_2_route.odb`` of top_fp8, copied into a build folder of each run),
on eight and seven threads. Both start alike: each diode on the free
site nearest its gate within 15 um, else 30 um; a tile pin's diode in the
strip along the tile's north edge, which the rounds make a soft blockage
(the legalizer counts no site under a hard one as a row); and, where no
site is free within 30 um, the cells of the gate's row or of a row up to
three away pushed apart in order, within 30 um, to open the diode's width
at the pin. A dry run of the first round's placement (the router call
replaced by a stub) placed all 309 gates' diodes and passed the
legalizer's checks. The free-site search now also counts a blockage that
starts inside a row; the second version had put 13 diodes under the gain
SRAMs' pin strips, which the legalizer then moved. The gate also runs the
router's own checker over the whole top (``drt::check_drc``, about 30 s),
since a round's router report covers only what it routed again; on an
earlier routed top kept in a saved build folder (its base variant of 25
December, not release 1.0's final top) that checker finds 2 shorts near
(2,444, 780) um, so it does fail on a faulty database. It skips some
LEF58_ENCLOSURE rules, as sign-off notes, so sign-off's routing and drc
checks stay the judges.

- **top_fp8_r3** (third version, four rounds): the rounds went from 309
  nets to 18, 6, 5 and 2, each round's router ending with no marker. The
  last two, ``hold36802/A`` (Metal2, ratio 254.8) and ``hold36821/A``
  (Metal4, 298.8), kept failing: the first had four diodes, each on the
  nearest free site 18.6 um away in one row, which the router joined to
  the net elsewhere; the second found no room at all after its first
  round. The gate failed.
- **top_fp8_r4** (fourth version, five rounds): a gate that fails again
  after an earlier round's diode gets its next diode at its own pin, its
  own row's cells (or the rows beside it) pushed apart within 30 um, else
  60 um. The first round repeated top_fp8_r3's exactly, on seven threads
  instead of eight (the same marker counts, round for round).

.. code-block:: text

   top_fp8_r4, antenna_eco.tcl (FLW-0968, FLW-0973, router rounds)
   round 1: 309 nets, 316 diodes in all (14 in tile pin strips, 21 beyond
            15 um, 4 gates by pushing 20 cells), 349 nets routed again;
            router 4669 476 373 166 128 94 87 87 29 29 21 16 16 2 2 2 0 (56 min)
   round 2:  18 nets, 334 diodes (7 gates failing again, 55 cells pushed),
            126 nets routed again; router 862 153 152 43 31 31 0 (11 min)
   round 3:   5 nets, 339 diodes (2 gates failing again, 19 cells pushed),
            36 nets routed again; router 311 78 47 10 10 0 (25 min)
   round 4:   2 nets, 341 diodes, 2 nets routed again; router 46 4 1 0 (1 min)
   round 5:   0 nets, 0 markers
   FLW-0969 Detailed route ends with 0 router markers in its last report,
            0 in a check of the whole top, and 0 antenna nets, 341 diodes
            added after it.

Of the 14 gates whose diodes were pushed in, only ``hold36821/A`` failed
again, whose first diode stood three rows away; the others passed in the
next round. The other eight gates that failed a second time (six after
the first round, two after the second) had had their first diode on a
free site. top_fp8_r4 is the top's route.

The stages after the route were tried first on top_fp8_r3's database, its
gate set to a warning in that trial's folder only: the ECO round
(sign-off's extraction of every corner) started from setup -0.196 ns and
hold -0.189 ns at the slow corner, ended its repairs at setup +0.021 ns,
and rerouted 268 nets from 1,105 markers to none in 27 minutes, but left 5
nets over the antenna ratio (three of them at gain SRAM inputs, one at a
new buffer). That trial's whole sign-off run passed drc, lvs, routing,
slack (setup +0.032 ns, hold +0.013 ns), electrical and the rest but for
the pending rows of release 1.0 that no longer fail, antenna (those 5
nets), the hand-off check and the record. The ECO round now runs the same
antenna rounds and gate after its own route (``eco.tcl``).

9 The Routed Top: ECO Round and Sign-off
========================================

.. figure:: img/top_fp8_r4_route.png

   top_fp8_r4 after its ECO round (``flow/scripts/top_picture.tcl``):
   Metal2 to Metal5 of the top; tiles and SRAMs drawn from their
   abstracts.

.. figure:: img/top_fp8_r4_floorplan.png

   Floorplan of top_fp8_r4 (``scripts/top_pictures.tcl``): macros
   outlined and named, fences drawn.

Each capture SRAM's four corners on the final database (drawn again
after the SRAM antenna stage of section 10) are in
``runs/img/top_fp8_r4_corners_u_cap0_*.png`` and ``..._u_cap1_*.png``
(Metal4 wires and SRAM pins, the SRAM's Metal4 obstruction, Via4 cuts,
Metal5, and the SRAM's supply pins outlined). Metal4 is closed over
every SRAM by obstructions written after the power grid
(``route_layers.tcl``), and sign-off's drc, lvs and grid checks pass on
this top (below).

The ECO round (``make top-eco``, eight threads) timed top_fp8_r4's routed
database on its own extraction of every corner, with the tile's sign-off
netlist and extraction linked flat:

.. code-block:: text

   eco: func   slow  setup   -0.194 ns  hold   -0.189 ns   (before)
   eco: func   typ   setup    1.431 ns  hold   -0.082 ns
   eco: func   fast  setup    1.758 ns  hold   -0.043 ns
   eco: 2 clock leaves split; setup repair to +0.023 ns; 0 skew buffers
   eco: 147 new or resized cells; 266 nets to reroute
   router 1104 158 114 36 32 32 2 2 0 (38 min)
   antenna round 1: 4 nets, 4 diodes; round 2: 0 nets, 0 markers (gate passed)

No clock pin was moved (no skew buffer), where release 1.0 needed three
rounds and moved clock pins. The whole sign-off run of that ECO top (run
top_fp8_r4 eco, recorded in ``runs/signoff.csv``) ended:

.. code-block:: text

   PASS  antenna      1 of 1    PASS  routing   6 of 6
   PASS  lvs         12 of 12   PASS  drc       3 of 3
   PASS  slack       36 of 36   PASS  rebuilt  11 of 11
   FAIL  electrical  17 of 19
         capacitance/func/slow_1p08V_125C: 1 pins over; worst
         fanout36959/X 312.5 fF (at most 300), and the same in shift
   SIGNOFF FAIL xtc_top: 30 passed; failed: electrical
   setup_slack_ns=0.062911 hold_slack_ns=0.015589 cell_area_um2=4.6404e+05
   wire_length_um=5.1388e+06 power_mw=228.66

The one miss is a sg13g2_buf_1 that the ECO's repair_design put on a net
of about 960 um (x 2,258 to 3,222 um), whose capacitance it estimated from
placement. A last stage of the ECO, ``eco_electrical.tcl``, reads the ECO
top with its own extraction, gives each driver of a pin over a slew or
capacitance limit the next buffer size, routes the changed nets again and
runs the antenna rounds and gate; the release 1.0 rows of
``signoff/pending`` (routing, lvs) were removed, since both checks pass.

That stage ran on top_fp8_r4 eco (``make top-eco``'s last step, ten
threads): it found the one pin, grew ``fanout36959`` from sg13g2_buf_1 to
sg13g2_buf_2 in place (the legalizer moved nothing), and routed its two
nets again, the router going from 95 markers to 0 in 15 minutes (in its
first run, the 10 markers left after four router rounds lay on the
rerouted net near ``u_clone1.tone_q[112]``); the antenna
rounds found no net over the ratio and the whole top's check no marker.
Its first run crashed after the route in an estimate of the changed nets
(``est::estimate_parasitic_net``), which the stage no longer makes.

The whole sign-off run of the result (top_fp8_r4 eco, recorded in
``runs/signoff.csv``, views rewritten by ``make handoff-top``) ended:

.. code-block:: text

   SIGNOFF PASS xtc_top
   setup_slack_ns=+0.063 hold_slack_ns=+0.016 cell_area_um2=464,050
   wire_length_um=5.1387e+06 power_mw=228.66

10 Release Runs and the Project's Own Scripts
=============================================

10.1 Before the SRAM antenna stage
----------------------------------

On top_fp8_r4 eco as section 9 left it, ``signoff run --release`` (four
threads, 25 minutes) ended ``SIGNOFF PASS`` with 32 checks passed, the
record check among them (18 of 18). ``make layout-scripts`` and ``make
sim-scripts`` ran on the same databases with the whole runs' netlists and
extraction (``build/checks_r4e``, 42 and 7 minutes). Their lines, beside
release 1.0's final top (top_route_5 eco3):

=============================================  ==========================  ==========================
Figure                                         top_fp8_r4 eco              top_route_5 eco3
=============================================  ==========================  ==========================
Flat timing, func slow, setup / hold           +0.063 / +0.089 ns          +0.005 / +0.209 ns
Flat timing, func fast, setup / hold           +1.680 / +0.016 ns          +1.392 / +0.023 ns
Flat timing, shift slow setup, fast hold       +1.668 / +0.016 ns          +0.210 / +0.023 ns
Top register tree, slow (3,174 registers)      3.907 to 4.880 ns (0.973)   3.818 to 5.248 ns (1.430)
``fabric_clk`` registers, slow (109)           3.814 to 4.218 ns           4.467 to 4.657 ns
Tile clock pins, slow                          2.767 to 2.825 ns           not recorded
Tile insertion inside the top, slow            1.407 to 1.408 ns           1.41 ns
OUT registers from the top's mean, slow        +0.050 to +0.109 ns         +0.023 to +0.194 ns
OUT registers from the top's mean, fast        +0.078 to +0.124 ns         +0.062 to +0.216 ns
Tile stages 5 and 6 below stage 4              0.056 and 0.623 ns          0.013 and 0.692 ns
Latency, tone port to DAC port                 6 cycles, every line        6 cycles, every line
Tone-bus fanout                                864 registers, 2 tiles      864 registers, 2 tiles
Channels between tiles                         30.24 um                    30.24 um
TopMetal2 at either level                      none                        none
Scan shift, tile / top                         4 / 29 chains pass          4 / 29 chains pass
Four-state reset, RTL and gate level           pass                        pass
Stricter antenna deck, tile                    no gate flagged             no gate flagged
Stricter antenna deck, top                     26 flagged, 4 over 220      24 flagged, 6 over 220
=============================================  ==========================  ==========================

Every script passed except the stricter antenna deck at the top. It
counts each gate's poly shapes, so its 4 over 220 are two gates, and both
lie inside SRAMs, not behind tile pins as in release 1.0:

.. code-block:: text

   antenna_strict xtc_top: 26 gates flagged, 26 over 200, 4 over 220, worst 251.0
        251.0  Ant.b_TopMetal2    polygon: (3673.435,894.77;3673.435,895.755;3673.565,895.755;3673.565,894.77)
        243.3  Ant.b_TopMetal2    polygon: (447.895,1153.15;447.895,1154.135;448.025,1154.135;448.025,1153.15)
   FAIL  4 gates over 220

The first lies in capture
SRAM 1 and the second in gain SRAM 0. Extracting each SRAM's own layout
with KLayout ties them to the input pins ``A_ADDR[4]`` of ``u_cap1`` (net
``cap_b_address[4]``) and ``A_ADDR[0]`` of ``u_gain0`` (``net28389``),
both nets with long Metal3 runs along the SRAM edge, where the flow's
check reads cumulative ratios of 189.0 and 197.7 on Metal3. Inside the
SRAM each pin joins its gate (0.2009 um2) through 12.4 and 9.2 um2 of
metal (Metal1 and Metal2 for the first), which the abstracts leave out:
189.0 + 62.0 = 251.0 and 197.7 + 45.5 = 243.3, the deck's figures.
Across the two SRAM types that own metal is 1.0 to 14.9 um2 per input pin,
but for ``A_BIST_EN`` (369 and 693 um2 over 27 and 50 um2 of gate), which
adds 4.8 to 74 to a pin's ratio. The table adds it on every layer from
Metal2 up, which is on the safe side where part of it lies higher.

10.2 SRAM antenna stage
-----------------------

``scripts/sram_antenna_table.py`` writes the gate area and own metal of
every SRAM input pin from the kit's GDS into
``flow/xtc_top/sram_antenna.tcl`` (436 pins, 7 minutes). With that table
loaded, ``antenna_eco.tcl`` raises each SRAM pin's cumulative ratio on
every layer by its own metal over its gate, holds it to the layer's
required ratio (which already counts any diode or driver joined at or
below that layer) and puts a diode beside each pin over it. A last step
of ``make top-eco``, ``eco_sram_antenna.tcl``, runs those rounds and the
route's gate on the finished ECO top. With no round allowed it found the
two gates at 251.0 and 243.3 and failed its gate, as it must.

Its first run placed ``u_gain0``'s diode beyond the 12 um strip that is
closed to cells under the gain SRAM pins, 20 um from the pin; the router
joined it through a longer Metal3 run, the ratio rose to 350.6, and the
next round found no room at the pin. The strips under the gain SRAMs now
open to those pins' diodes, as the tile pin strips do. The second run
placed the diodes at (449.28, 1111.32), 10 um below ``u_gain0``'s pin
inside the strip, and at (3676.8, 839.16), 15 um below ``u_cap1``'s pin,
routed the two nets again and ended in 6 minutes (four threads):

.. code-block:: text

   Antenna round 1: 2 nets over the ratio, 0 router markers.
   Antenna round 1: 2 diodes in all, ... 1 beyond 15 um, ... 0 cells moved by the legalizer, 2 nets routed again.
   Antenna round 2: 0 nets over the ratio, 0 router markers.
   Detailed route ends with 0 router markers in its last report, 0 in a check of the whole top,
   and 0 antenna nets, 2 diodes added after it.

The two diodes on the final database (``make top-pictures``, view
``diodes`` of ``scripts/top_pictures.tcl``, which fails on a pin whose
net carries no diode): each window shows Metal1 to Metal4 with the SRAM
pin's net and its nearest ``sg13g2_antennanp`` highlighted. The SRAM
lies above in both (its pins on its bottom edge).

.. figure:: img/top_fp8_r4_diodes_u_cap1_A_ADDR4.png

   ``u_cap1`` pin ``A_ADDR[4]`` and its diode ``antenna_eco8_1_1``,
   top_fp8_r4 eco (``eco/6_final.odb``).

.. figure:: img/top_fp8_r4_diodes_u_gain0_A_ADDR0.png

   ``u_gain0`` pin ``A_ADDR[0]`` and its diode ``antenna_eco8_1_2``,
   top_fp8_r4 eco (``eco/6_final.odb``).

10.3 After the SRAM antenna stage
---------------------------------

The result is release 1.1's final top (top_fp8_r4 eco). Its views were
written again by ``make handoff-top`` (the top's SDC names another
register as the mean-arrival reference, and six to eight lines of each
Liberty view moved), and its whole sign-off run, recorded in
``runs/signoff.csv``, ended:

.. code-block:: text

   PASS  antenna      1 of 1     PASS  routing      6 of 6
   PASS  lvs         12 of 12    PASS  drc          3 of 3
   PASS  electrical  19 of 19    PASS  slack       36 of 36
   PASS  rebuilt     11 of 11    PASS  gatesim     20 of 20
   SIGNOFF PASS xtc_top: 31 passed; not applicable: frozen, faults, record
   setup_slack_ns=0.061095 hold_slack_ns=0.015589 cell_area_um2=4.6406e+05
   wire_length_um=5.1387e+06 power_mw=228.66

``signoff run --release`` on it ended ``SIGNOFF PASS`` with 32 checks passed, the record check among them (18 of 18). The project's
scripts gave the lines of section 10.1 again, but for flat timing's
``func`` slow setup (+0.061 ns, as sign-off's) and the stricter deck at
the top, which now passes:

.. code-block:: text

   antenna_strict xtc_top: 22 gates flagged, 22 over 200, 0 over 220, worst 204.6
   antenna_strict: pass

The 22 are 11 gates of two poly shapes each, all from 200.3 to 204.6. The
log lists the worst ten: nine in the top's own logic (six in the centre
gap) and one inside tile 0 (201.6, as on the tile alone). No listed gate
lies in an SRAM or behind a tile pin. Scan shift (4 and 29 chains) and four-state reset (RTL
and gate level, both orders) passed, and ``make handoff-check`` held the
rewritten views of both levels within 3.0 ps of flat timing with derates (12 of 12 checks; integration notes section 10.3).
