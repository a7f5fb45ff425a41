==========================================================
Tile Clock Tree and Routing
==========================================================

1 Global Route Convergence
==========================

The earlier trial (tile_grt_trial, ``runs/tile_place.rst`` section 5) was
still in its overflow rounds after an hour. Its log shows why it took so
long: after every ten rounds the router dropped the non-default rule of one
clock net and started again.

.. code-block:: text

   [INFO GRT-0101] Running extra iterations to remove overflow.
   [INFO GRT-0102] Start extra iteration 9/10
   [WARNING GRT-0273] Disabled NDR (to reduce congestion) for net: u_taps.tone\[6\].T1_clk

The clock tree builder gives its nets a wider rule by default, and the
tile has 775 clock nets behind its 40 clock gates. Its congestion map had
most of the overflow in the horizontal direction, where Metal3 is the only
routing layer, spread over the middle six eighths of the tile rather than
in one spot.

Three probes ran global route on the same database after the tree with
every non-default rule removed, ten congestion rounds each, at three sets of
layer adjustments. The table below gives the final congestion report of
each.

=========================  ==========  ==========  ==========
Adjustment Metal2/3/4      0.65/0.15/  0.45/0.10/  0.30/0.00/
                           0.15        0.10        0.00
=========================  ==========  ==========  ==========
Metal2 usage               80.8%       70.9%       57.8%
Metal3 usage               80.0%       72.7%       60.5%
Metal4 usage               58.0%       45.9%       27.7%
Overflow                   4,170       324         0
Wirelength um              2,358,388   2,343,513   2,105,215
=========================  ==========  ==========  ==========

The flow now builds the tree with ``-apply_ndr none`` and routes with
adjustments of 0.30, 0.00 and 0.00. Metal3 keeps its full capacity because
it carries every horizontal wire.

2 Stage Balance and Outline
===========================

With the present tree and adjustments, the placed tile on the RTL with two
compressor levels in stage 4 (tile_route_1) reached global route with no
overflow in 3 min 52 s. Its stage report at placement showed stage 5 1.94
ns below stage 4, outside the 1.2 ns rule:

.. code-block:: text

   stage                   slack  arrival  fails  worst endpoint
   set regs to SA         -0.098    6.914      4  u_sum.SA_rows_i[404]$_DFF_P_/D
   SA to SB                1.913    4.977      0  u_sum.SB_rows_q[13]$_DFF_P_/D
   SB to OUT               0.495    6.341      0  u_round.OUT_sample[14]$_DFF_P_/D

One compressor level therefore moved from stage 4 to stage 5
(``SA_LEVELS`` = 1 in ``xtc_cmul_sum``). Synthesis gave 270,262 um2
against 265,631 um2 (+1.7%), since constant bits of the wider SA rows are
removed. The placed cells then filled 333,244 um2, so the outline was set
to 888.00 x 721.98 um for 52% (``flow/xtc_tile/config.mk``).

The worst stage-4 path runs from an ``active_select`` register through
``sg13g2_buf_1`` fanout trees of the select and of the selected tone bit,
which carry about 2 ns of the 6.9 ns. The setup repair after the tree
therefore kept a margin of 0.2 ns (``SETUP_SLACK_MARGIN``) in tile_route_4,
and 0.6 ns from tile_route_5 on (section 5).

3 Clock Buffers
===============

Left to itself, the tree builder used ``sg13g2_buf_16`` for every buffer:
804 of them with 36,469 um2, which took the design area from 333,302 to
371,707 um2. With ``sg13g2_buf_16`` at the root and buffers up to
``sg13g2_buf_8`` below it, the area after the tree was 356,421 um2 with the
same timing (setup skew 1.04 against 1.05 ns, placement parasitics, slow).

4 Detailed Route
================

tile_route_4 is the present flow on the RTL of section 2: no overflow at
global route (Metal2 68.3%, Metal3 66.5%, Metal4 20.3%), WNS +0.159 ns
after repair there, 290 antenna diodes and 363,755 um2 of cells. Detailed
routing on eight threads fell slowly. The table below gives the violation
count after each of its first iterations.

=========  ==========  ========
Iteration  Violations  Minutes
=========  ==========  ========
0          33,703      10.7
1          25,724      9.9
2          24,356      8.2
3          13,875      13.7
4          11,231      --
5          9,817       --
6          8,837       --
=========  ==========  ========

The report after iteration 5 holds 4,295 shorts on Metal2, 2,816 on Metal3
and 857 on Metal4, and 1,616 spacing violations on Metal2. They lie in the
upper half of the tile, most in the band 450 to 630 um from the south edge,
and in the north-west corner near the set registers. The nets named most
often are ``T0_tone_*``, ``T2_tone_*``, ``select_decoded`` and the tap clock
nets, which are the wires of the 48-to-1 select. A cell density map of the
same database in 111 x 90 um bins shows the cause. The routability mode of
the placer inflated the cells of the middle band and raised its own target
density to 0.90, so the tap registers were packed at 78 to 90% along the
north edge and the CSA rows at 70 to 98% in the south, while the band that
all select wires cross held 25 to 60%.

Three placements were tried against it, each taken through the tree and
then global route with the stricter adjustments 0.65, 0.15 and 0.15 as a
measure of margin. The table below gives the results.

=======================================  ========  ==========  ==============
Placement                                Overflow  HPWL um     Density range
=======================================  ========  ==========  ==============
tile_route_4 (routability mode)          549       996,177     24 to 98%
Routability mode, max density 0.70       2,879     --          5 to 70%
No routability mode, density 0.55        1,755     --          35 to 62%
Tone pins ordered bit by bit             2,476     971,276     --
=======================================  ========  ==========  ==============

None improved on the present placement at global route, so the present
placement stays. Padding every cell by one site in global placement
(density 0.70) gave 32,836 violations after iteration 0 against 33,703.
tile_route_4 was stopped after iteration 7 at 8,434 violations.

5 Global Route Layer Balance
============================

At 0.30, 0.00 and 0.00 global route put 78,888 of its demand on Metal2 and
only 35,006 on Metal4, while Metal2 also carries every pin access. A probe
on the same tree with 0.65, 0.10 and 0.00 moved the vertical demand to
Metal4 (Metal2 43,942, Metal4 78,533) with no overflow. The placer keeps
the adjustments of ``fastroute.tcl``, and global route now takes its own
in ``global_route.tcl`` (``PRE_GLOBAL_ROUTE_TCL``).

Two runs stopped in global route with GRT-0232. In the first, the
incremental round after timing repair found 18 overflowed gcells near the
north-west corner, because each incremental call clears the router's
overflow flag; the hook now passes ``-allow_congestion`` to every call. In
the second, antenna repair at global route placed 165 diodes into the same
corner and stopped on overflow. Antennas are now repaired after detailed
routing only, and the adjustments are 0.55, 0.05 and 0.00.

tile_route_5 used these settings with a setup margin of 0.6 ns in the
repairs after the tree and at global route. Global route had no overflow
(Metal2 74.1%, Metal3 70.6%, Metal4 37.7%) and WNS +0.571 ns at its own
estimate. Detailed routing then started from 18,448 violations after
iteration 0, about half of tile_route_4's.

The violation count after each iteration of tile_route_5 is listed below.

=========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========
0          18,448      13         377
1          10,190      14         351
2          10,123      15         335
3          4,571       16         328
4          2,818       17         723
5          1,888       18         286
6          1,274       19         160
7          1,111       20         153
8          1,056       21         152
9          815         22         143
10         557         23         143
11         521         24         139
12         392         --         --
=========  ==========  =========  ==========

The report after iteration 5 placed 511 of the remaining violations in the
north-west corner, 111 x 90 um, which holds 184 fanout buffers of the
``active_select`` registers beside the registers themselves. Each of these
one-hot select bits drives 24 select gates across the tap area, so every
buffer tree leaves the corner at once. The run was stopped after iteration
24, since at about 3.5 minutes an iteration it would not have ended in this
revision.

6 Capped Detailed Route
=======================

tile_route_6 repeats tile_route_5 from the same tree and global route,
which it reproduced exactly (18,448 and 10,190 violations after the first
two iterations), with detailed routing capped at eight iterations
(``DETAILED_ROUTE_END_ITERATION = 8``) and no antenna repair after it
(``MAX_REPAIR_ANTENNAS_ITER_DRT`` empty), both on the command line, so that
the tile reached GDS in this revision. Its violations are left in the
layout and fail sign-off's routing and DRC checks.

The capped run ended after nine iterations with 1,056 violations in the
router's count. The whole sign-off run on it (``signoff run
signoff/xtc_tile.toml``, twelve cores, 11 minutes) ended in SIGNOFF FAIL,
partly because rows of the open-item list written before routing had
nothing left under them; those rows are removed. The items that failed on
the layout are listed below and stand in ``signoff/pending``; every other check passed, among them
bench, coverage, mutants, gate-level simulation on both netlists,
equivalence, crossings, power, IR drop, corners and parasitics.

=====================  ===========================================================
Check                  Result on tile_route_6
=====================  ===========================================================
routing                366 shorts; 213, 37 and 12 spacing violations on Metal2 to 4
antenna                128 nets over the ratio of 200, up to 288
drc                    M2.a 11, M2.b 140, M3.b 22, M4.b 10, V3.a 1
lvs                    33 shorts, some to VDD and VSS
slack                  setup -0.600 ns in func at slow, 133 of 5,008 endpoints
clocks                 clock slew 182.53 ps at typical on 11 of 2,484 clock pins
electrical             ``scan_out[0]`` to ``[3]`` without a port buffer
structure              ``set_data[30]``, ``[31]``, ``[62]``, ``[63]`` unread
record                 no row in ``runs/signoff.csv``
=====================  ===========================================================

The project's own checks on the same database gave the figures below.

.. code-block:: text

   check_tile_stages stage 4 T0, taps, set to SA  path  6.879 ns  slack -0.116 ns
   check_tile_stages stage 5 SA to SB             path  5.467 ns  slack  1.331 ns  below the slowest 1.411 ns
   check_tile_stages stage 6 SB to OUT            path  5.775 ns  slack  0.997 ns  below the slowest 1.103 ns
   check_utilization tile placed utilization 51.99%  die 888.00 x 721.98 um  target 52.0 +- 2.0
   check_utilization tile final utilization 56.73%  (363,726 um2 of cells)
   check_topmetal2 xtc_tile: TopMetal1 shapes 0, TopMetal2 shapes 0, TopVia2 shapes 0
   scan-shift tile: 4 chains, 2484 flops, 2552 shift cycles, 0 of 4 chains failed: PASS

Stage balance misses by 0.21 ns, because stage 4 is still long. The stage
figures use the flow's single extraction, not sign-off's corner SPEF. The
next change is to copy the ``active_select`` registers by bit group and
place each copy with its select gates, which removes the corner's buffer
trees that both the congestion and the stage-4 paths run through.

.. image:: img/tile_route.png

The picture shows the placement of tile_route_6 with the same colours as
``runs/img/tile_place.png``: the set registers sit in the north-west corner.

7 Set Registers at Their Loads
==============================

A measurement of the global placement of tile_route_6 showed that the copies
would not have been local: the 24 loads of one ``active_select`` bit lie
across the whole tap area (x 40 to 820 um, y 300 to 620 um), because the
tap registers of one tone are spread over the tile by bit, not grouped by
tone. The centroids of the registers' loads are given below.

==========================  =========  ==========  ====================
Registers                   Count      Loads       Centroid of loads um
==========================  =========  ==========  ====================
``active_select``           144        3,224       (432, 479)
``active_gain_*``           126        2,509       (410, 137)
``pending_stored``          90         465         (281, 369)
==========================  =========  ==========  ====================

All 363 set registers had been placed in the north-west corner, 450 to 600
um from these points. Disconnecting the gated clock nets of the set
registers in a trial global placement left them there, so the clock gates
do not pull them together; their loads span the tile and give the placer
no position of their own.

The worst setup path at sign-off (tile_route_6, -0.600 ns) runs from an
``active_select`` register through an ``sg13g2_buf_2`` driving 0.28 pF
(0.70 ns) and an ``sg13g2_buf_4`` (0.70 ns), the select gates, and a tree of
three buffers down to ``sg13g2_buf_1`` for the selected tone bit (1.7 ns).
The flow never grew those buffers: the platform sets
``MATCH_CELL_FOOTPRINT = 1``, which lets repair swap a cell only for one of
the same outline.

The runs below went from global placement through global route, each on
the tile_route_6 netlist and outline. Density is the cell area over the
worst 55 x 45 um bin after the tree; the bins around the set registers
held 30 to 60%.

===========  ===========================================  ========  ======  =======  ===========
Run          Change                                       Overflow  Usage   Setup    Worst bins
                                                                            ns
===========  ===========================================  ========  ======  =======  ===========
tile_route_6 reference, set registers in the corner       0         58.1%   +0.24    --
tile_route_7 exclusive boxes at the load centroids,       15        60.3%   -0.23    --
             60% fill
tile_route_8 as 7, ``MATCH_CELL_FOOTPRINT = 0``           11        60.1%   -0.20    --
tile_route_9 as 8, boxes lifted after global placement,   0         56.6%   +0.59    86 to 96%
             second repair on the final routes
tile_route_10 as 9, select box at 30% fill                0         55.6%   +0.37    79 to 98%
tile_route_11 as 10, one site of padding in the select    0         55.4%   +0.59    83 to 93%
             box at every legalisation
tile_route_12 as 9, select registers on a 12 x 12 grid    0         56.2%   +0.53    84 to 95%
             of seats over 40% of the core
tile_route_13 as 12, pending registers and tap clock      0         56.6%   -0.52    81 to 92%
             gates on seats too
===========  ===========================================  ========  ======  =======  ===========

In tile_route_7 and 8 the boxes kept other cells out until the end, and the
placement picture showed legalised repair buffers piled in columns along
their west edges, where the overflow lay (x 338 to 375 um). Their worst
path kept an ``sg13g2_buf_1`` driving 0.21 to 0.29 pF: the repair at global
route reached +0.30 ns, and the reroute after its own changes took the path
back to -0.20 ns. tile_route_9 lifts the boxes once global placement has
seated the registers, and a hook after global route
(``flow/xtc_tile/post_global_route.tcl``) repairs again on the final routes.
A probe of tile_route_8's tree with the global-route adjustments of 0.65,
0.15 and 0.15 gave 2,273 overflow, so the adjustments stay at 0.55, 0.05
and 0.00.

tile_route_9 went on to detailed routing and stalled: 20,175, 10,478 and
10,838 violations after the first three iterations, then 5,376, 3,900,
3,299, 3,023 and 2,805 at about 8 minutes an iteration, when it was
stopped. The report after iteration 5 put 1,667 of 3,299 violations (most
of them Metal2 shorts at pins) in one 111 x 90 um bin at the select box,
where the cell density after the tree was 86 to 96%. A breakdown of the
hottest bins of tile_route_10 and 12 by cell name gave the set registers
and their fanout buffers, the roots of the 36 gated tap trees, which the
tree builder puts at the centroid of their sinks (the whole tap area), tap
registers and the select decoders. Spreading the select registers
(tile_route_12) moved them out of the hot bins for 0.06 ns of setup slack;
the tap tree roots stay, since no placement of the gates moves them, and
seating the gates too (tile_route_13) cost 1 ns of setup. A global padding
of one site at every legalisation (``CELL_PAD_IN_SITES_DETAIL_PLACEMENT =
1``) stopped in detailed placement on a fenced output register (DPL-0011).
tile_route_12 is taken on to detailed routing. A second run of its flow
files, on eight threads as the first, gave the same placed, clock-tree and
global-route databases bit for bit; the stitching script was changed after
that run only by moving its settings behind a guard for the top, which the
tile passes, and has not been rerun since.

The port buffers of ``scan_out`` and the unread ``set_data`` bits are dealt
with in the same revision: the stitching script gives each scan output a
buffer, and the tile's sign-off configuration lists bits 31:30 and 63:62 as
unread inputs (specification, section 3.3).

.. image:: img/tile_route_9_place.png

The picture shows the placement of tile_route_9 with the colours of
``runs/img/tile_place.png``; the set registers (dark green) sit at the two
load centroids.

8 Detailed Route of tile_route_12
=================================

tile_route_12 went on from its global route to detailed routing, capped at
16 iterations (``DETAILED_ROUTE_END_ITERATION = 15``) with two antenna
repair rounds after it (``MAX_REPAIR_ANTENNAS_ITER_DRT = 2``), both on the
command line, twelve threads. The first seven iterations were also run
uncapped on eight threads, with the same counts, so the router repeats
across thread counts. The count after each iteration is listed below.

=========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========
0          18,322      8          1,025
1          9,071       9          975
2          9,192       10         613
3          4,049       11         504
4          2,500       12         428
5          1,664       13         391
6          1,222       14         326
7          1,120       15         307
=========  ==========  =========  ==========

From iteration 3 to 5 the counts run 11 to 12% below tile_route_5's; from
iteration 6 on they stay within about 20% of them either way (975 against
815 after iteration 9, 307 against 335 after iteration 15). The 307
left after iteration 15 (130 Metal2 shorts, 70 Metal2 spacing, 54 Metal3
and 43 Metal4 shorts) all lie in two 111 x 90 um bins at x 333 to 555 um,
y 450 to 540 um: the centre of the tap area, where the roots of the gated
tap trees and the select decoders sit (section 7). The first antenna
repair then found 133 nets over the ratio and inserted diodes, after which
the router restarted from 11,340 violations (3,477 after its second
iteration). The run was stopped there, because the two repair rounds would
not have left time for a whole sign-off run in this revision; it has no
GDS. The GDS at hand is still tile_route_6's.

What stands in the way of a clean route is therefore local: the cells at
the centre of the tap area reach 84 to 95% after the tree. The next steps
are to move the roots of the 36 gated tap trees off that point (they
follow the centroid of the tap registers, which is the tile centre), to
give the router a lower density there, and to repair antennas in one round
with diodes placed before the final route.

9 tile_route_14
===============

tile_route_14 is the committed flow of tile_route_12 with three changes.
The stitching procedure that both levels now share gives each scan output
a port buffer. Antennas are repaired on the final global routes in
``post_global_route.tcl`` (``repair_antennas -ratio_margin 20 -iterations
5 -allow_congestion``), and the flow's rounds after detailed routing are
off, since each of them restarted the router. The router is bounded at 32
iterations.

Two global routes tried first to keep through-traffic out of the hot
centre with region adjustments over x 333 to 555 um, y 450 to 540 um. Both
overflowed and were stopped before detailed routing.

==========================  ========  ========================================
Metal2 / Metal3 / Metal4    Overflow  Result
==========================  ========  ========================================
0.80 / 0.35 / 0.25          600       Metal3 494, Metal4 94; setup -0.72 ns in repair
0.80 / 0.10 / 0.10          469       Metal3 429, Metal4 36
none (tile_route_14)        0         setup +0.38 ns, hold +0.05 ns
==========================  ========  ========================================

The cells inside the region need more than the upper layers left to them,
so the adjustments were taken out again. A trial of one site of padding
on every cell in a 55 x 45 um bin over 75% after the tree (79 such bins,
the worst at 98.5%, 11,166 cells) left the worst bin at 91.7% and 89
bins over 75%, and was not used either.

The repair on the final global routes inserted 179, 15 and 2 diodes in its
three rounds and ended with no antenna violation at global route.

Detailed routing ran its 33 iterations in 2 h 23 min on eight threads, and
the antenna repair after it was off. The count after each iteration is
listed below.

=========  ==========  =========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========  =========  ==========
0          14,650      11         661         22         125
1          9,907       12         600         23         119
2          10,215      13         580         24         89
3          4,174       14         424         25         89
4          3,285       15         369         26         65
5          2,581       16         351         27         54
6          1,810       17         774         28         54
7          1,284       18         363         29         23
8          1,197       19         245         30         20
9          1,113       20         155         31         20
10         745         21         145         32         9
=========  ==========  =========  ==========  =========  ==========

The flow's final report read setup +0.065 ns and hold +0.067 ns, with
362,806 um2 of cells (57.8% of the outline) and 196 antenna diodes. The
whole sign-off run (``--record``, eight threads, 17 min) ended as below,
once the pending rows of tile_route_6 had been replaced by its own. The
kit's DRC decks, with the extra rules, found no marker.

.. code-block:: text

   OPEN  antenna   33 nets break an antenna rule (ratio up to 344)
   OPEN  electrical  port_buffers: scan_in[3]
   OPEN  slack     setup/func/slow -0.41861 ns, active_select[1] to SA_rows_q[233]; 90 of 5008
   OPEN  lvs       7 shorts
   OPEN  clocks    slew/func/typ 178.05 ps (at most 150), 13 of 2484 pins
   OPEN  routing   rules/Short/Metal2: 8, rules/Short/Metal3: 1, at x 475 to 486 um
   PASS  drc, gatesim, equiv, rtl, bench, coverage, mutants, crossings, grid, ir, power
   SIGNOFF OPEN xtc_tile (not signed off)

The remaining shorts lie where tile_route_12's last violations lay, in the
centre of the tap area. The worst setup slack at sign-off is 0.48 ns
below the flow's final report; which paths and parasitics make the
difference is not traced. The stage
balance on sign-off's extraction is in ``runs/checks_layout.rst``
section 6.

The stricter antenna deck of the IHP notes (the kit's deck with diodes
counted only where they stand) flagged 67 gates on this GDS, 59 of them
over a ratio of 200 and the worst at 335.5, in 5 minutes.

.. image:: img/tile_route_14.png

The picture shows the routed tile_route_14 with the colours of
``runs/img/tile_place.png``.


10 tile_route_15: a bit-sliced floorplan
========================================

The router's last faults in tile_route_12 and 14 lay at the centre of the
tap area, where cells reached 84 to 98% after the tree. The tone pins were
placed by stream, all 24 bits of stream 0 first. Every select bit needs bit
b of all twelve streams and their four taps, so every select gate was
pulled to the tile centre, and with it the 36 tap clock gates and the roots
of their trees, which the tree builder puts at the centroid of each gate's
24 registers.

The pins now stand in bit order (bit b of the twelve I streams, then of the
twelve Q streams), 2.40 um apart over 691 um of the north edge, with the
control pins west and the set, capture and scan output pins east of them.
Four floorplans were taken from the netlist through global route on four
threads and compared with tile_route_14 there. Density is the cell area of
the worst 55 x 45 um bin (``scripts/report_bins.tcl``) and setup the
flow's estimate after its last repair at global route.

==============  =============================================  ==========  ======  ========  ==============
Run             Floorplan                                      Wirelength  Setup   Bins      Worst bin
                                                               um          ns      over 75%
==============  =============================================  ==========  ======  ========  ==============
tile_route_14   pins by stream, select registers on a grid     2,237,191   +0.38   85        99.2%
bit order A     pins by bit, select seats in a band            2,211,055   +0.51   65        94.7% (centre)
bit order B     as A, tap clock gates on seats                 2,232,324   +0.55   59        94.2% (centre)
bit order C     as B, tree roots moved beside their gates      2,231,971   +0.58   59        96.9% (centre)
tile_route_15   pins by bit, every tap and select register     2,291,817   +0.41   72        98.2% (multiplier)
                seated by bit column and by stream and tap
==============  =============================================  ==========  ======  ========  ==============

In A to C the worst bin stayed at the tap centre, holding 12 to 15 roots of
tap clock trees. The tree builder moves each clock gate to the centroid of
its registers, so the seats of B held only through placement, and the
roots moved in C went back with their gates. In tile_route_15 each tap
register takes a seat under the pins of its bit, I west of Q, and each
stream and tap takes its own line of seats, two rows apart, from the north
edge down over 363 um. The 24 registers behind one clock gate, and the 24
select gates of one ``active_select`` bit, then lie along one line across
the tile, so the gates and their roots stand on the centre line at 48
heights. The active_select registers sit on the row under their line. The
seats hold for global placement only. Its worst bins lie in the partial
product rows, which routed clean in every earlier run.

Detailed routing on eight threads ended with no violation after 17
iterations in 29 min, where tile_route_14 left 9 after 33 iterations in
2 h 23 min.

=========  ==========  =========  ==========  =========  ==========
Iteration  Violations  Iteration  Violations  Iteration  Violations
=========  ==========  =========  ==========  =========  ==========
0          14,746      6          268         12         5
1          6,995       7          215         13         1
2          6,814       8          205         14         1
3          1,235       9          148         15         0
4          639         10         73
5          397         11         10
=========  ==========  =========  ==========  =========  ==========

Each scan chain now starts at a port buffer of its own. ``buffer_ports``
runs before the chains exist and passed over every ``scan_in`` port; the
hold buffers that repair put on ports 0 to 2 had hidden that none was
there.

The flow's final report read setup +0.01 ns and hold +0.04 ns, with
359,404 um2 of cells (57% of the outline). A whole sign-off run (not
recorded, eight threads, 11 min) read:

.. code-block:: text

   OPEN  antenna   45 nets break an antenna rule: T1_tone_i[31] on Metal2 (ratio 203.54) ...
   OPEN  slack     setup/func/slow -0.47013 ns, active_select[1] to SA_rows_i[571]; 78 of 5008
   PASS  routing, lvs, clocks, electrical, drc, gatesim, equiv, bench, coverage, mutants, ir, power
   FAIL  record    power_mw 26.761 (27.734 recorded), wire_length_um 1.8915e+06 (1.8331e+06)

The shorts, the clock slew at the gated tap registers and the missing
port buffer are gone. The stage balance on sign-off's extraction passes:
stage 4 7.038 ns, stage 5 0.387 ns and stage 6 1.024 ns below it
(``checks-tile-stages``).

.. image:: img/tile_route_15.png
