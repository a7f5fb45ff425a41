==========================================================
Top Placement
==========================================================

1 Runs
======

The top ``xtc_top`` was carried through detailed placement with
``make top-place`` (six threads), with the tile as a hard macro from the
abstract of its placed database (LEF, and Liberty at slow, typical and
fast, each written in a session with one corner loaded and without the
tile's driving cell). The die is 5,316 x 1,073.5 um, with the tile outline
of tile_place_6 and channels of 30.24 um.

=====================  ============  ============
Figure                 top_place_1   top_place_3
=====================  ============  ============
Cells placed           --            17,435
Cell area um2          --            285,607
WNS ns (flow SDC)      -15.4         +0.196
Worst slack, func SDC  --            +0.52
Hold ns (before tree)  --            -0.76
=====================  ============  ============

2 Cause and Fix
===============

top_place_1 missed by 15.4 ns. Long wires were left unbuffered, because the
Liberty slew limit of 2.5 ns allows it, and tie cells sat up to 5 mm from
their loads. A flow-only slew limit of 0.75 ns, tie cells placed beside
their loads and setup repair at placement brought it to -0.25 ns. Global
placement also pulled the three tone-bus clones to the centre of the die
(clone 0 at x = 3,001 um), since it ignores plain regions. Exclusive fences
now hold each clone within 150 um of its channel, and each clone register
drives exactly two tiles (clone 0 tiles 0 and 1, clone 1 tiles 2 and 3,
clone 2 tiles 4 and 5). With these, top_place_3 met setup at placement.
The worst functional paths were the capture and gain SRAM reads into their
read registers (+0.52 and +0.61 ns) and ``dac_align`` (+0.67 ns). The hold
misses of -0.76 ns lie at the SRAM input pins, which the early SRAM clock
branch and hold repair after the clock tree address.

3 Global Route Trial
====================

A global route of top_place_3 (run once, 22 minutes) ended with 109,782
overflow after 30 iterations, with Metal3 at 98.5%. About 70% of the
overflow in the reported gcells lies over the tiles, where the router gives
no capacity. The tile abstract obstructs all of Metal4, and the router then
also closes Metal5 over it. In a copy with the Metal4 obstruction removed
(a test, not a legal abstract) first-pass overflow fell from 79,900 to
22,800. The routing abstract of the tile, and the height of the logic band,
are the next decisions. Detailed routing was not started.

.. image:: img/top_place.png

The picture shows the gain SRAM row at the north edge, the logic band with
R1 at the centre and the clones over channels 0/1, 2/3 and 4/5, and the six
tiles on the south edge.
