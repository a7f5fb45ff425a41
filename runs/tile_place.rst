==========================================================
Tile Placement
==========================================================

1 Runs
======

The tile ``xtc_tile`` was carried from RTL through detailed placement
with ``make tile-place`` (six threads). The first run used four slots and
no timing repair before legalization. tile_place_6 used the RTL with three
slots and the present flow, and tile_place_7 the RTL in which stage 4
starts from registers (section 4).

=====================  ============  ============  ============
Figure                 tile_place_1  tile_place_6  tile_place_7
=====================  ============  ============  ============
SLOTS                  4             3             3
Cells after synthesis  24,770        18,722        18,380
Cells placed           --            21,813        21,622
Cell area um2          366,893       319,980       323,070
Utilization            54%           51.8%         52.3%
Outline um             960 x 722     855.84 x 722  855.84 x 722
WNS ns                 -4.203        -0.077        +0.001
TNS ns                 --            -0.17         0
=====================  ============  ============  ============

2 Slot Count
============

The first flow synthesis gave 24,770 cells at four slots, of which 2,273
are ABC buffers, and 18,722 at three slots with 1,264 buffers. Without the
buffers that is 22,497 against 17,458 cells, so three slots bring the tile
nearest the required 17,000 and ``SLOTS`` was set to 3.

3 Cause and Fix
===============

In tile_place_1 the set registers missed SA by 4.2 ns. The path ran from
minimum-size drivers through ``sg13g2_buf_1`` fanout trees into the 48-to-1
select, since the stock flow does no setup repair before the clock tree.
A setup repair on placement parasitics was added ahead of legalization
(``flow/xtc_tile/resize.tcl``), for about 1% more area. A second miss,
SB to the capture register at -0.43 ns, came from one ``sg13g2_nand2_1``
driving a 700 um net with 1.5 ns of slew, which the Liberty limit of
2.5 ns allows. The flow's own SDC now limits slew to 1.0 ns, so such nets
are buffered, and the path came to +0.09 ns. Cells added after the power
grid had no supply until the placement hooks ran ``global_connect``.

The stage report of tile_place_6 (``make tile-stages``) gave the worst
path into each tile stage:

.. code-block:: text

   stage                   slack  arrival  fails  worst endpoint
   inputs to T0            2.742    4.033      0  u_taps.T0_tone_q[1]$_DFF_P_/D
   inputs to SA            0.032    6.828      0  u_sum.SA_rows_q[465]$_DFF_P_/D
   T0 to SA                1.060    5.749      0  u_sum.SA_rows_i[91]$_DFF_P_/D
   taps T1-T3 to SA        1.265    5.544      0  u_sum.SA_rows_i[91]$_DFF_P_/D
   set regs to SA         -0.077    6.946      3  u_sum.SA_rows_q[291]$_DFF_P_/D
   SA to SB                0.920    5.999      0  u_sum.SB_rows_q[17]$_DFF_P_/D
   SB to OUT               0.360    6.383      0  u_round.OUT_sample[11]$_DFF_P_/D
   SB to cap               0.090    6.788      0  u_round.cap_sample[1]$_DFF_P_/D
   OUT to dac_data         0.785    0.615      0  dac_data[25]

The stage arrivals 6.95, 6.00 and 6.38 ns lie within 1.2 ns of each other,
and WNS is inside the 0.375 ns (5% of the period) allowed at placement.
The floorplan check passed: 51.8% utilization, pins on their edges, four
chains of 573, 573, 573 and 570 flops, 40 clock gates kept.

4 Stage 4 from Registers
========================

The worst paths of tile_place_6 started at the active set registers (the
Booth recode and the OR of the one-hot select sat inside stage 4), at
``line_id`` through the own-tone select, and at the saturation result that
drove both the south OUT registers and the north capture registers. The
active set now holds Booth digits recoded from the pending set, ``line_id``
is decoded into a one-hot register loaded every cycle, and the last
saturation select is copied for each register bank. The ports behave as
before; both benches pass. tile_place_7 gave:

.. code-block:: text

   stage                   slack  arrival  fails  worst endpoint
   inputs to T0            2.736    4.037      0  u_taps.T0_tone_i[123]$_DFF_P_/D
   T0 to SA                0.630    6.184      0  u_sum.SA_rows_i[116]$_DFF_P_/D
   taps T1-T3 to SA        1.004    5.741      0  u_sum.SA_rows_i[94]$_DFF_P_/D
   set regs to SA          0.001    6.745      0  u_sum.SA_rows_i[94]$_DFF_P_/D
   SA to SB                2.184    4.720      0  u_sum.SB_rows_i[12]$_DFF_P_/D
   SB to OUT               0.484    6.404      0  u_round.OUT_sample[1]$_DFF_P_/D
   SB to cap               0.233    6.519      0  u_round.cap_sample[10]$_DFF_P_/D
   OUT to dac_data         0.787    0.613      0  dac_data[10]

Setup is met at placement. The stage arrivals are now 6.75, 4.72 and
6.40 ns, so stage 5 lies 2.03 ns below stage 4, outside the 1.2 ns rule.
Stage 5's logic did not change; its arrival moved with placement and slew
repair (6.00 ns in tile_place_6). The rule is judged after routing with
extracted parasitics. If the gap stays, one compressor level moves from
stage 4 to stage 5 (``SA_LEVELS`` in ``xtc_cmul_sum``), at the cost of more
SA flops. The capture copy of the saturation select is not yet fenced near
the capture registers at the north edge.

5 Global Route Trial
====================

tile_place_6 was taken through the clock tree (172 hold buffers) and into
global route in a scratch folder, with Metal2 to Metal4 and adjustments of
0.65, 0.15 and 0.15. The router derated Metal2 to 55,511 of 166,830
resources and was still in its extra iterations against overflow after 60
minutes (490 rounds), with about 12,000 congested gcells in its reports at
iterations 5 to 25. Two probes on the same database, with the Metal2
adjustment at 0.3 and at 0.65 and ten congestion iterations, had not ended
after 25 minutes either. None of the three runs was allowed to finish, so
no final overflow figure exists. Metal1 has no routing resources outside the cells. At 52%
utilization on three routing layers the tile's select and carry-save wiring
does not yet fit; the Metal2 adjustment and the width of the select
network are the first causes to examine. Detailed routing was not started.

.. image:: img/tile_place.png

The picture shows T0 in green, taps 1 to 3 in yellow, the set registers in
dark green, SA in cyan, SB in magenta and OUT and capture in red.
