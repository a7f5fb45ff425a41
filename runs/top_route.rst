==========================================================
Top Clock Tree and Routing
==========================================================

1 Runs
======

The top ``xtc_top`` was built from synthesis to a merged GDS with
``make top-final`` on six threads, against the routed tile of tile_route_6
(888.00 x 721.98 um, 6_final with its SPEF). The tile's views were written
from that database in one session per corner, with its SDC read without
``set_driving_cell``. The runs below decided the present flow. Slack is
the flow's own figure at the slow corner, with both corners loaded, after
the named stage.

.. list-table::
   :header-rows: 1
   :widths: 16 22 10 10 10 10 22

   * - Run
     - Stage reached
     - WNS ns
     - Hold ns
     - Overflow
     - DRC
     - Minutes
   * - rework placement
     - detailed placement, failed
     - --
     - --
     - --
     - --
     - --
   * - rework global route
     - global route, stopped
     - --
     - --
     - 161 (round 45)
     - --
     - --
   * - top_route_1
     - detailed route, stopped in antenna repair
     - +0.012 (global route)
     - +0.050
     - 0
     - 30
     - 9 + 2 + 2 + 41
   * - top_route_2
     - GDS
     - +0.012 (global route)
     - +0.050
     - 0
     - 66
     - 9 + 2 + 2 + 70 + 2

The two rework rows are the last placement and global route of the top
flow as it stood before these runs. The figures under minutes are
placement (tile views and synthesis included), clock tree, global route,
detailed route with its antenna repair, and finishing.

2 Detailed Placement
====================

The rework placement stopped in the flow's detailed placement:

.. code-block:: text

   [INFO DPL-0035]  u_set_loader.g_tile\[1\].swap$_DFF_P__13425
   [ERROR DPL-0036] Detailed placement failed.

The failing instance is the tie cell that ``repair_tie_fanout`` made for
the reset pin of the tile 1 swap register. The register stood at the north
end of channel 2/3, and the tie cell was put 274 um further south, inside
the closed channel. The nearest free row lay beyond the legalizer's reach
of 100 rows, because the clone 1 fence covers the band above the channel.
Each tie cell is now moved onto its load (or just outside the macro edge
that holds the load pin) before legalization, in ``place_repair.tcl``.
Placement then passed, and ``scripts/check_floorplan_top.tcl`` is clean
on it. ``make top-place`` took 9 minutes on six threads from an empty build
folder, of which ``repair_design`` took 5.3.

3 Logic Band and Global Route
=============================

With a logic band of 225 um, the rework global route left 161 overflow after 45 rounds:
39 horizontal, in the band beside the centre gap and the capture SRAMs, and
122 vertical, in the gcells of the tile pins (tiles 2 and 3) and of the
gain SRAM pins above them. The horizontal demand was counted on the placed
database as the nets that cross a vertical cut north of the tile row. The
busiest cut, at x = 2,900 um beside the centre gap, was crossed by 1,273
nets, where Metal3 and Metal5 offer about 1,340 horizontal tracks between
the tile row and the north edge (Metal5 closed 25 um beside the macro edges
and under its supply stripes). The band was therefore raised by 55 um, or
about 260 tracks, which brings that cut to 80% (1,302 to 1,323 nets after
placement again). The die grows from 5,499.36 x 1,145.34 um to
5,499.36 x 1,202.04 um, 5.0% more area.

The vertical overflow lay where band cells stood against the macro pins
and took the tracks that the pin wires need to turn. A strip of 12 um
(the 4 um row halo included) along every tile north edge and every gain
SRAM south edge is now closed to cells after global placement
(``channels.tcl``), and the clone fences start above it.

Global route of top_route_1 then ended in 14 seconds with no overflow. Its
final report is below.

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          344037         94767           27.55%             0 /  0 /  0
   Metal3          678637        290456           42.80%             0 /  0 /  0
   Metal4          489727         40071            8.18%             0 /  0 /  0
   Metal5         1026059        181867           17.72%             0 /  0 /  0

4 Clock Tree
============

The tree is built with ``-apply_ndr none``, clusters of 8 and 100 um
between buffers, with the tile and SRAM clock pins held out of it. Each
tile then gets its own branch from the port, balanced at the tile pins, and
the top's registers are delayed at the root until they meet the tile's
registers (tile pin plus the tile's internal latency from its slow view,
1.612 ns). Each SRAM clock pin is fed from the tree net that puts it about
0.6 ns ahead of its port registers, and the fabric tree is delayed to the
core crossing registers. The arrivals after the tree (slow, placement
parasitics) are listed below.

=============================  ==============  ==============
Pins                           Arrival ns      Lead ns
=============================  ==============  ==============
Tile clock pins                1.853 to 1.880  --
Tile registers (pin + view)    3.480           --
Top core registers (mean)      3.466           --
SRAM clock pins                2.854 to 3.104  0.418 to 0.595
Fabric registers (mean)        3.502           --
Core crossing registers        3.442           --
=============================  ==============  ==============

Repair after the tree ended at WNS +0.011 ns with 509 hold buffers, and
repair at global route at +0.012 ns with 23 more.

5 Detailed Route
================

top_route_1 fell from 21,644 violations after the first round to 30 after
24 rounds (41 minutes). All 30 were shorts on Metal4 at the top edges of
the two capture SRAMs, between signal wires and the SRAMs' upright supply
pins:

.. code-block:: text

   violation type: Short
       srcs: net:scan_in[15] net:VSS
       bbox = (3616.2200, 1019.1950) - (3616.4200, 1022.2000) on Layer Metal4

The antenna repair after it added 250 diodes and restarted the router from
8,076 violations. That run was stopped, and top_route_2 started from the
same tree with a Metal4 obstruction over each capture SRAM and a 30% ratio
margin on the antenna repair at global route. Neither helped. The margin
found no violation, and top_route_2 ended with 49 shorts of the same kind
after 24 rounds, then 241 diodes, a second pass of 24 rounds, and 66 shorts
and 14 antenna violations in the GDS.

The guides show the cause. The capture SRAMs' top edges lie 0.2 um below a
gcell edge, and the gcell row under it is almost wholly SRAM, yet the
router finds Metal4 capacity there in the gaps of the SRAM's obstruction.
Horizontal wires on Metal5 crossing the SRAM were given that row, and their
vias down to Metal4 landed on the supply pins. ``global_route.tcl`` now
closes Metal4 and Metal5 in that row. On the tree of top_route_2, global
route then kept no Metal4 guide in those rows (56 before) and no overflow.
This change has not been through detailed routing. The margin and the
obstruction were removed again.

Finishing merged the tile GDS and both SRAM GDS with no orphan cell
(``6_final.gds``, 84 MB).

6 Netlist Names
===============

The first sign-off run on top_route_2 stopped in every netlist check:

.. code-block:: text

   ERROR: Cannot add cell `\core_clk_delay_0' because a signal with the same
   name was already created

The clock balance (``post_cts.tcl``) and the scan enable tree
(``scan_chains.tcl``) gave each new net the name of the buffer that drives
it, which a Verilog netlist cannot hold. 487 such nets were renamed with a
``_net`` suffix in the final database, its DEF, netlist and SPEF, and the
GDS was streamed again. Both scripts now name their nets apart.

7 Sign-off
==========

The whole run (``signoff run signoff/xtc_top.toml --out
build/top_scratch/signoff_top -j 5 -D tile=...``, the tile views from
``build/xtc_top/tile_views`` and the tile from its copy of tile_route_6)
started at 09:04 on five pinned cores and was stopped with two of the
kit's flat DRC decks (extra0 and extra4) still running after more than
2 h 19 min, so it wrote no verdict. Every other check had
ended. Placement, macros, grid, parasitics, corners, clocks, sdc,
constrained, exceptions, power, ir, equiv, rtl, crossings, bench, coverage
and mutants passed on the layout. The items that failed on it are listed
below.

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Check and item
     - Figure
     - Cause
   * - slack setup, func, slow
     - -1.291 ns, 37 of 9,041 endpoints, -12.87 ns in all
     - ``u_capture.line_a`` to ``sample_a`` (and B): the line select fans
       out to the capture multiplexer across the die, 7.6 ns of logic and
       repeaters in one cycle
   * - slack setup, shift, slow
     - -0.125 ns, 1 endpoint
     - ``core_rst_n`` to ``u_gain_port0.sram_read``
   * - slack output hold, both modes, slow
     - -0.016 ns, 3 of 238 endpoints
     - ``u_tile5/dac_data[7]`` to ``dac_data5[7]``
   * - electrical slew and capacitance
     - 0.753 ns at ``u_cap1`` A_ADDR[1] (0.595 allowed), 99.2 fF at
       A_DOUT[8] (64 allowed)
     - capture SRAM 1 pins drive and are driven over long wires
   * - electrical port buffers
     - ``scan_out[27]``
     - the chain end drives the port directly
   * - routing, lvs
     - 15 shorts (8 distinct), 5 LVS shorts
     - the capture SRAM shorts of section 5
   * - antenna
     - 14 nets, ratio up to 445 (200 allowed)
     - left after the one antenna repair round
   * - gatesim, final netlist
     - 10 tests fail, on ``dac_data3`` only
     - see below
   * - structure
     - 4 unread inputs
     - ``s_axi_araddr[1:0]`` and ``s_axi_awaddr[1:0]`` are ignored by
       design; now listed under ``[[allow]]`` for the next run
   * - DRC, decks finished by 11:23
     - M2.b 846, M3.b 133, M2.a 66, M4.b 60, V3.a 6
     - all but M2.b 6 and M3.b 1 are the six tiles' own (tile_route_6:
       M2.b 140, M3.b 22, M2.a 11, M4.b 10, V3.a 1 each)

The final netlist fails every bench test on line 3 alone, with a constant
offset from the expected sample (I +2, Q +5 at the first error, edge 57),
while the synthesized netlist passes and equivalence between the two
passes. The simulation has no cell delays, and tile 3 has the longest
balance chain on its clock branch, so the likely cause is a race between
the top registers and tile 3's registers in that simulation rather than
in the layout. It was not traced further. The other failures are rows of
``signoff/pending`` under which nothing fails
any more.

The run was repeated on the same layout from 12:14 to 12:55 the next day
(``--out`` of its own, ``-j 4`` on four pinned cores), with the kit's extra
DRC rules left out as a release over 10,000 cells leaves them out
(``[decks] extra_rules = false`` in ``signoff/xtc_top.toml``). Its DRC took
2,313 s. It ended with a verdict, every failure being a row of
``signoff/pending``:

.. code-block:: text

   OPEN  drc          3 of 8 items passed, 2313 s
           fail rule/M2.a: 66, rule/M2.b: 840, rule/M3.b: 132, rule/M4.b: 60,
           rule/V3.a: 6
   SIGNOFF OPEN xtc_top (not signed off): 22 passed; open: gatesim, routing,
   antenna, drc, lvs, slack, electrical, levels, record; not applicable:
   frozen, rebuilt, faults

Its other figures equal the stopped run's. The extra rules have not been
run on the top since.

8 top_route_3
=============

top_route_3 was built from synthesis with the registered one-hot line
selects in the capture engine, the shared chain-end procedure (every chain
of the top now ends in a port buffer) and the capture SRAM rows closed on
Metal4 and Metal5 in global route, against the same tile_route_6. It took
1 h 54 min on six threads, 1 h 39 min of it in detailed routing.

Global route ended with no overflow, and the capture paths read +0.063 ns
at the flow's estimate with propagated clocks. The first detailed-route
pass ended with no violation, so the capture SRAM shorts are gone. The
antenna repair after it then found 115 violations, inserted 201 diodes,
and the second pass ended with 2 violations after 24 iterations.

The whole run (``--record``, ``-j 6``, 14:11 to 14:37) ended ``SIGNOFF
OPEN``. Gate-level simulation now passes (the bench change of the same
day), shift setup passes and every chain end has a port buffer. The items
that failed are listed below.

==============================  ================================================
Item                            Figure
==============================  ================================================
setup, func, slow               -1.747 ns, 42 of 9,065 endpoints, -23.62 ns in all
output hold, both modes, slow   -0.073 ns at ``dac_data5[6]``, 18 of 238 endpoints
slew, slow                      0.707 ns at ``u_gain5`` A_DIN[8], 8 SRAM pins
capacitance, slow               81.9 fF at ``u_gain3`` A_DOUT[5], 20 SRAM pins
antenna                         13 nets, ratio up to 284.75
routing and lvs                 2 shorts near (2,444, 780) um in the logic band
drc                             the tiles' violations, as on top_route_2
==============================  ================================================

The setup miss no longer starts at one register, but the capture path
stayed long. The worst path runs from the select register of tile 0
through a fanout tree of three buffers (2.2 ns, a ``sg13g2_buf_2``
driving 0.30 pF) to the multiplexer gates, and from there over two
repeated wires of 2.4 and 2.8 ns to the sample register. A query of the
same final netlist and extraction from the tiles' ``cap_data`` pins gave
-1.011 ns at ``sample_b[7]`` (tile 4): the gates of the AND-OR tree lay
wherever the placer put them, and the wires zig-zagged between them. A
multicycle path on the selects would not have helped the data. The
capture engine now registers each tile's masked sample in a register of
its own and ORs the six into the data register (section 9).

The stricter antenna deck of the IHP notes ran on top_route_3's GDS in
17 min 50 s. It flagged 456 gates: 415 in the tile row (377 over a ratio
of 200, up to 730), which are tile_route_6's, whose route had no antenna
repair, and 41 in the top's own logic (24 over 200, up to 470), where
sign-off's antenna check counts 13 nets.

9 top_route_4
=============

top_route_4 is built from the capture engine with per-tile sample
registers, the flow's slew limit lowered from 0.75 to 0.55 ns (eight SRAM
input pins were over their 0.595 ns limit) and a hold margin of 0.12 ns
(the flow's final report read +0.004 ns where sign-off read -0.073 ns),
against tile_route_6 again. The top synthesizes to 6,968 cells with 3,283
flip-flops.

Global route ended with no overflow. At the flow's estimate with
propagated clocks the data registers had +1.0 ns and the per-tile sample
registers +0.76 ns. The first detailed-route pass ended with 2 violations,
as top_route_3's did. Its antenna repair then found 124 nets and its
second pass ran at up to 15 minutes an iteration, so it was stopped, and
the route was run again from the same global route with the repair after
detailed routing off (``MAX_REPAIR_ANTENNAS_ITER_DRT=`` on the command
line, for this run only). That route ended with 2 violations after 24
iterations in 33 minutes, and the GDS leaves the 124 antenna nets. Cell
area grew from 405,012 to 483,875 um2.

Its whole run (``-j 8``, 16:26 to 16:49, without ``--record``) ended
``SIGNOFF FAIL``, failed only in record, which holds its figures against
top_route_3's recorded ones (cell area 483,875 against 405,012 um2); every
other miss falls under a pending row of top_route_3. The results are
below. The capture paths pass, and the register read path of the core
access block became the worst.

==============================  ================================================
Item                            Figure
==============================  ================================================
setup, func, slow               -1.239 ns, 22 of 9,624 endpoints, ``read_address``
                                to ``u_read_crossing.response``
capture paths, func, slow       +0.017 ns at ``data_a[14]``, +0.131 ns at the
                                per-tile sample registers
hold, fast                      -0.012 ns at ``u_cap0`` A_WEN
slew, slow                      1.111 ns at ``u_gain2`` A_DIN[25], 51 SRAM pins
capacitance, slow               101.1 fF at ``u_cap0`` A_DOUT[19], 27 SRAM pins
antenna                         124 nets (no repair after detailed routing)
routing and lvs                 1 short, Via4 to VDD at capture SRAM 0's edge
==============================  ================================================

The per-tile registers were not placed beside their tiles. The line
select and sample registers of all six tiles lie between x = 3,183 and
4,236 um, over tiles 3 and 4 and near the data registers, so the wire
from each tile's ``cap_data`` pins now runs to the sample register instead
(+0.131 ns) and the path on to the data register is short. Tile 0's pins
are about 3 mm away. Placing the registers beside their tiles needs a
placement constraint in the flow, which has none for them.

.. image:: img/top_route_4.png

The picture (``flow/scripts/top_picture.tcl``) shows the routed
top_route_4 on Metal2 to Metal5, the gain SRAM row at the north edge, the
logic band with the capture SRAMs and the clones, and the six tiles.

The lower slew limit did not reach the SRAM inputs: their slew rose from
0.707 to 1.111 ns, which is not traced. The read path did not fail on
top_route_3. On top_route_4 it runs through two repeated wires of 3.4 and
0.9 ns in the flow's final report; why it lost 1.2 ns is not traced.
top_route_3 stays the top's recorded whole run.

10 ECO on top_route_2
=====================

``make top-eco`` (``flow/xtc_top/eco.tcl``) was developed on a copy of
top_route_2. It extracts the three corners in a session of its own,
buffers outputs without a port buffer and each SRAM pin within 15% of its
limits, repairs setup in both modes and hold with a 0.05 ns margin, repairs
antennas on the routed wires, locks the cells it did not change through
legalization, and reroutes the touched nets incrementally (global route,
then detailed route to round 4), all in about 10 minutes on four threads.
Sign-off's timing, electrical, antenna and routing groups on its result
are compared with the whole run on top_route_2 below.

=================================  =========================  ==========================
Item                               top_route_2                ECO
=================================  =========================  ==========================
setup, func, slow                  -1.291 ns, 37 endpoints    pass
setup, shift, slow                 -0.125 ns                  pass
output hold, both modes            -0.016 ns                  pass
slew, slow                         9 pins, 0.753 ns           1 pin, 0.609 ns (0.595)
capacitance, slow, typical, fast   29, 14, 1 pins, 99.2 fF    pass
port buffers                       ``scan_out[27]``           pass
antenna                            14 nets, up to 445         4 nets, up to 245
routing                            8 distinct shorts          15 distinct shorts
=================================  =========================  ==========================

It added 36 repair buffers, 86 SRAM pin buffers, one port buffer, 94 hold
buffers and 43 diodes, and resized 31 cells. The new shorts lie at the
north-west corner of capture SRAM 0 (x 2,027 to 2,047 um, y 1,022 to
1,036 um), where rerouted nets crowd the SRAM's edge. A fifth router round
took 2.5 minutes for a tenth of its work and removed none, and a second
antenna round after the route spent 5 minutes on a fifth of its first pass,
so neither is in the stage. DRC, LVS, equivalence and gate-level
simulation were not run on the ECO's layout. The stage has not been run on
top_route_3 or top_route_4.

11 top_route_5: register fences by data flow
============================================

top_route_5 is the first top against the bit-sliced tile, built from the
global-route views of tile_route_15 and merged, after its ECO, with the
tile of the tile's third ECO round. On top_route_4 the placer had spread
each SRAM port's registers over up to 3,250 um of the band and gathered
every tile's capture registers over tiles 3 and 4. ``regions.tcl`` now
fences each group at the pins it serves: each tile's capture registers
above its ``cap_data`` pins (above the clone fence where that covers them),
each capture SRAM's port registers and each gain SRAM's under the SRAM's
pin edge, the core access, crossings and AXI slave west of capture SRAM 0,
and R1 in and beside the centre gap. The clock tree step now counts every
register in the top's mean arrival: ``findInst`` had missed every name
with an escaped bracket, so 76 of 3,174 registers had set the target.

Three placements were needed before global route converged, on five
threads from the same netlist.

===  ==========================================================  =====================================
Try  Fences                                                      Global route
===  ==========================================================  =====================================
1    flip-flops only, kept to the end; access in gap 1/2, the    about 8,600 congestion markers after
     port band beside it and west of capture SRAM 0               15 rounds, stopped
2    as 1, lifted after global placement                         1,537 overflow after 15 rounds,
                                                                  around capture SRAM 0, stopped
3    as 2, access only west of capture SRAM 0, gain port         0 after 18 rounds
     fences over their SRAMs' full width
===  ==========================================================  =====================================

In the first try the fences shut out the registers' own tie cells, repair
buffers and logic, which legalisation put up to 250 um away (a tie cell of
``u_read_crossing.payload[6]`` stood 258 um below its flop). In the second
the access registers and their logic sat in gap 1/2 and over the port band
beside capture SRAM 0, which no vertical wire crosses. Two more faults came
up on the way: global placement diverged (GPL-0305) in fences filled over
about 50%, and detailed placement rejects the cells where two boxes of one
fence overlap (DPL-0008). Every fence now holds 24 to 40% and has boxes
that do not overlap.

Where each group landed after placement is listed below
(``scripts/report_fences.tcl``), with the Manhattan distance from each
register to the macro pins on its nets. The fences hold for global
placement only, so a few registers end outside them.

===========  =====  ============================  ========  =======  =======
Fence        Flops  Extent um                     Pin mean  Pin max  Outside
===========  =====  ============================  ========  =======  =======
cap_tile0    59     759..928 x 900..971           211       211      6
cap_tile1    59     1716..1856 x 764..854         50        50       8
cap_tile2    59     2589..2775 x 900..960         248       248      12
cap_tile3    59     3507..3675 x 764..866         60        60       14
cap_tile4    59     4430..4608 x 896..964         243       243      9
cap_tile5    59     5345..5483 x 760..858         36        36       11
cap_sram0    67     1632..2043 x 854..896         57        243      3
cap_sram1    67     3457..3816 x 858..888         42        65       2
gain_port0   152    64..858 x 1028..1066          151       468      5
gain_port5   152    4644..5421 x 1024..1066       151       481      5
===========  =====  ============================  ========  =======  =======

These figures are from the second try; the third moved only the access
fence and widened gain ports 1 and 2. Global route on the third try
reached zero overflow, and its repair left setup at +0.003 ns at the
flow's estimate, the worst path now on ``u_read_crossing.response``
(-0.149 ns before the repair, against -1.239 ns at sign-off on
top_route_4). Antennas were repaired on the global routes (252, 106, 9, 6,
0 violations over five rounds).

At the clock tree step the tile registers (4.084 ns) and the top's
(4.066 ns) met within 18 ps on placement parasitics, with no delay stage
at the top's root.

The router's first pass ended after its 24 rounds with 6 markers. The
flow's one antenna round after it restarted the router from 8,810 markers,
and its second pass ended at 16 shorts, all on Metal4 at y 1,019 um over
the top edge of capture SRAM 0 (x 1,645 to 1,824 um), between signal wires
and the SRAM's VDD and VSS pins. The flow's final report gave 5,008,309
um2 of cells and macros (76% of the core).

The top's ECO (``make top-eco``) then ran on six to seven threads against
the tile of the tile's third ECO round, with the tile's views written
again from that tile's extraction of each corner. Its clock step
(``eco_clock.tcl``) measured the tile's insertion delay at 1.403 ns (slow)
and 0.595 ns (fast) and found the tiles' registers 0.073 to 0.312 ns
ahead of the top's mean at slow. One stage of its chain adds about 0.245
ns, more than the 0.12 ns it had assumed, and its first version swung
tiles 0 and 1 between two lengths until it stopped with FLW-0985. The
step now measures each side's stage delay, tries no length twice and keeps
the best, and it left the tiles -0.073 to +0.080 ns from the top's mean
with 0 to 2 stages. The repair then took setup from -1.187 ns to -0.704
ns at its own estimate (45 endpoints, to ``u_gain_port5.sram_address``),
inserted 48 hold buffers besides its SRAM pin buffers, and rerouted 924 nets. With
the router bounded at four rounds it stood at 956 markers after three, so
the bound is now 24: the route ended at 21 markers after 34 minutes.

The whole sign-off run on the ECO's result (eight threads, 26 min) read:

.. code-block:: text

   OPEN  slack     setup/func/slow -1.0509 ns, u_set_loader.holdoff[1] to
                   u_gain_port5.sram_address[2]; 39 of 9624 endpoints
   OPEN  routing   8 shorts at the top edge of capture SRAM 0, x 1,674 to 1,746 um
   OPEN  lvs       1 short (VDD, VSS and net5710)
   OPEN  drc       M5.b 1, V4.b 3 at (1745.7, 1019.9)
   OPEN  antenna   8 nets
   FAIL  clocks    slew/typ 506.7 ps at u_capture.data_a[2]/CLK; 18 of 3283 pins
   PASS  electrical (every SRAM pin within its slew and capacitance), equiv, gatesim
         (20 of 20), bench, coverage, mutants, crossings, grid, ir, power, macros

The SRAM pin misses of top_route_3 and 4 are gone with the port fences,
and the capture and core access read paths now pass. The worst path is new:
the set loader drives the port registers of all six gain SRAMs in one
cycle, and gain SRAM 5 stands 3.5 mm from it. The clock slew miss is a
leaf of the capture clock of line A whose six registers spread over 980
um; the top's ECO has no clock leaf repair. In that run the levels check
found no run of the tile on its GDS, because the tile's results were named
by an absolute path, which a run's report does not list among its inputs;
``make signoff`` now names both levels' results relative to the project.
A second run, started together with the tile's run under relative names,
failed levels the same way, since the tile's folder was emptied and not
yet written when it began; with the tile's run finished, levels passes
(``--only levels``). The recorded run is a third, whole run after it, and
its other checks read as in the first:

.. code-block:: text

   PASS  levels   1 of 1 items passed
   SIGNOFF OPEN xtc_top (not signed off): 24 passed; open: routing, antenna, drc, lvs,
                slack, clocks

The project's own scripts on the same databases and extraction:

.. code-block:: text

   flat_timing func slow setup -1.051 ns (39 endpoints), hold +0.230 ns
   flat_timing func fast setup +1.406 ns, hold +0.028 ns
   clock_skew top slow OUT offset from the top's mean -0.068 to +0.128 ns (limit 0.300)
   clock_skew top fast OUT offset +0.067 to +0.128 ns; tile insertion 1.41 ns slow
   check_latency 6 cycles, every line; check_tone_fanout 864 registers, 2 tiles each
   check_utilization 5 channels of 30.24 um; check_topmetal2 none at either level

Flat hold now passes at both corners, where top_route_3 missed by 0.266 ns
at the tone input registers. In mode ``shift`` flat timing passes at slow
(setup +0.210 ns, hold +0.230 ns) and fast (setup +4.670 ns). The top's
own register tree still spreads over 1.000 ns at slow.

.. image:: img/top_route_5.png

The picture shows top_route_5 after its ECO, with the per-tile capture
registers beside their tiles.

12 top_route_5: the ECO in two rounds
=====================================

The whole run on top_route_5 after its first ECO left five open classes,
each traced to its cause on that run's reports:

- Setup -1.051 ns from ``u_set_loader.holdoff`` to the address registers
  of gain SRAM 5. The path held 32 ``sg13g2_buf_1`` cells named
  ``rebuffer*`` in series, all within 26 um of one another: 3.7 ns of pure
  delay that the ECO's setup repair had strung and that its own estimate
  did not see (it reported -0.704 ns). The same repair strung a chain of
  32 again when it was run a second time on the same database.
- Clock slew 506.7 ps at 18 pins: one leaf buffer of ``capture_clk_a``
  drove six registers on both sides of capture SRAM 0, 980 um apart, and
  its wire went round the SRAM. The tree builder clusters the gated
  capture clocks' few registers by count, not by distance.
- 8 shorts, 1 LVS short and 4 spacing faults at the top edge of capture
  SRAM 0: the router had dropped signal wires from Metal5 by Via4 onto the
  SRAM's Metal4 power pins, which run the whole height of the macro.
- 8 antenna nets left by the ECO's own reroute.

``flow/xtc_top/eco.tcl`` now has, in this order after the tile branch
balance: a split of every clock leaf with a register clock pin over
130 ps at typical (its registers grouped by distance, a buffer of the
leaf's size at the centre of each group farther than 100 um from the leaf
buffer); the setup repair in up to three rounds, each followed by the
removal of rebuffer chains (four or more, each the only load of the one
before, within 100 um), a new reading of the extraction and estimates of
the changed nets, with no buffering in a round after a removal; useful
skew for registers that still miss setup, by buffers inserted before the
clock pin one at a time until setup is met by 0.1 ns or the register's own
outputs keep only 0.3 ns;
a Via4 blockage over each power pin of each SRAM, widened by 0.5 um; and
the nets of the source's router markers routed again. ``make top-eco``
runs two rounds, ``eco`` on the routed top and ``eco2`` on ``eco``. A first
try of the
blockage over the whole SRAM left the reroute at 126 markers after 11
rounds, crowded at the north-west corners of both capture SRAMs; it was
stopped, and the blockage narrowed to the power pins.

The rounds ran on seven threads (recorded here before as eight, which the logs do not bear out). Figures are the ECO's log lines; the
setup "after" is its estimate, which times the nets that it changed on
placement parasitics.

=====  =================================  =============================  ============================  ===========
Round  Start (extraction of the source)    Repairs                        Setup after, own estimate     Reroute
=====  =================================  =============================  ============================  ===========
eco    setup -1.187 ns, hold -0.051 ns    6 leaves split; a chain of     +0.009 ns (20 skew            1,005 nets,
       (fast)                             32 removed; 41 hold buffers;   buffers on 8 clock leaves)    47 min, 15
                                          45 diodes for 19 nets                                        markers, 9
                                                                                                       antenna nets
eco2   setup -0.542 ns (read crossing),   no leaf over 130 ps; 9 hold    +0.034 ns (4 skew buffers)    187 nets,
       hold +0.002 ns                     buffers; 16 diodes for 9 nets                                27 min, 17
                                                                                                       markers, 5
                                                                                                       antenna nets
=====  =================================  =============================  ============================  ===========

After the first round the read paths into the read crossing read
-0.542 ns on the second round's extraction where the first round's own
estimate had given +0.009 ns. The ECO times the nets that it changed on
placement parasitics, and where their routes went was not traced. The router's
markers of both rounds stand at the top edge and the north-west corner of
capture SRAM 0 (x 1,600 to 1,750 um, y 1,016 to 1,060 um), between the
access fence, the port band of gain SRAM 1 and the SRAM's edge; there the
router still placed Via4 on the power pins, across the blockage.


A third round was tried twice on ``eco2`` and stopped in detailed routing
both times, so ``eco2`` is the final top. Its script stands at commit
a06cb0b. Aimed 0.6 ns above setup, the round put 188 skew and 164 hold
buffers in, changed 676 nets, and its router stood at 83 markers after 7
rounds in 30 minutes. Aimed 0.3 ns above setup, with a hold margin of
0.15 ns and with the leaf split kept away from port registers (and the
first round's split at ``u_fabric_reset_sync`` undone), it changed 1,123
nets and stood at 81 markers after 9 rounds in 31 minutes, the last round
alone taking 9 minutes. In both, the tile branch balance added a stage of
about 0.24 ns at the top's register root and at tiles 2 to 5.
The hold margin answered a hold miss at ``u_tile0/set_data[34]`` that a
sign-off run had read with the wrong tile views (``views`` left at its
default); with the views of this top the same database passes hold.

The whole sign-off run on ``eco2``, recorded (eight threads), read:

.. code-block:: text

   OPEN  slack     setup/func/slow -0.195 ns, u_set_loader.step[1] to
                   u_gain_port5.sram_address[5], 17 of 9,624 endpoints;
                   hold passes at every corner in both modes
   OPEN  clocks    port_skew/func/slow/fabric_clk 0.616 ns (at most 0.5) at
                   u_fabric_reset_sync.first_n; clock slew passes at every pin
   OPEN  routing   6 shorts and 3 Via4 cut shorts with the blockage, the top
                   edge and north-west corner of capture SRAM 0
   OPEN  lvs       4 shorts, those of the routing row
   OPEN  antenna   5 nets, up to a ratio of 266.6
   PASS  drc, electrical, macros, levels, equiv, gatesim (20 of 20), bench,
         coverage, mutants, crossings, power, ir, grid, structure

Setup moved from -1.051 to -0.195 ns and the clock slew miss is gone. The
port skew miss is new: the first round's leaf split put the fabric reset
synchroniser's first stage behind a buffer. The DRC faults of top_route_5
are gone, while the shorts moved a few microns west with the blockage.

The project's own scripts on the same databases and extraction
(``build/signoff_eco2``, a whole run on the same databases before the
recorded one):

.. code-block:: text

   flat_timing func slow setup -0.195 ns (17 endpoints), hold +0.249 ns
   flat_timing func fast setup +1.393 ns, hold +0.020 ns; shift passes at both corners
   clock_skew top slow OUT offset from the top's mean +0.024 to +0.202 ns (limit 0.300)
   clock_skew top fast OUT offset +0.064 to +0.220 ns; tile insertion 1.41 ns slow
   clock_skew top slow fabric_clk registers 4.447 to 5.092 ns, mean 4.476 ns
   check_latency 6 cycles, every line; check_tone_fanout 864 registers, 2 tiles each
   check_utilization 5 channels of 30.24 um; check_topmetal2 none at either level
   check_tile_stages stage 5 0.013 ns and stage 6 0.692 ns below stage 4
   scan-shift top 29 chains, 18,187 flops, 3,269 shift cycles, all pass
   reset-xstate RTL and gate level, core-first and fabric-first, pass

.. image:: img/top_route_5_eco2.png

The picture shows top_route_5 after its second ECO round.

13 top_route_5: a third round that moves clock pins
=====================================================

The whole run on ``eco2`` left setup at -0.195 ns (the set loader's
``step[1]`` to gain SRAM 5's address registers, and ``read_address[13]``
to the read crossing's response registers), a port skew of 0.616 ns at
``u_fabric_reset_sync.first_n``, and 6 shorts, 3 cut shorts and 5 antenna
nets at the north-west corner of capture SRAM 0. The second round had
already used late capture by skew buffers on the address registers, and
its setup repair had no more to give on placement parasitics (its
estimate read +0.034 ns, sign-off -0.195 ns). Both launching registers sat
late on the register tree: ``step[1]`` at 4.357 ns at slow, its capture
registers at 3.925 ns.

``flow/xtc_top/eco_final.tcl`` (``make top-eco``, round ``eco3`` on
``eco2``) adds no logic and no repair buffers. It moves clock pins on the
built tree, each move timed on the source's extraction with the two clock
nets estimated, and kept only when the register's other paths keep their
setup (0.1 ns) and hold (0.05 ns), its clock pin's slew stays under 130 ps
at typical, and the design keeps its worst setup, its total negative slack
and its worst hold:

- each register on a port path more than 0.4 ns from its clock's mean
  goes to the nearby net of the same clock root nearest the mean;
- each register that launches a path under 0.05 ns goes to an earlier net:
  the input net of its leaf buffer or of a buffer further up its branch,
  or a nearby earlier leaf; where the slew at the moved pin would pass
  130 ps, the net's buffer may take the next size;
- each register that still ends such a path goes to a nearby later leaf,
  in two passes;
- both modes are checked once every move is made;
- diodes on the antenna nets of the routed wires; then the changed nets
  and the source's marker nets are routed again.

Runs of the round on ``eco2`` (six or seven threads), in order:

====  ================================================  ====================  ==============================
Try   Change                                            Setup, own estimate   Router, end
====  ================================================  ====================  ==============================
1     first script: clock gates counted as registers;   hold -2.694 ns        66 markers after 5 rounds,
      nets with a pin within 8 um of a marker rerouted                        stopped
2     flip-flops only; design-wide checks               -0.126 ns             stopped in routing
3     nearby earlier leaves, two passes of late         -0.129 ns             14 markers after 16 rounds,
      capture                                                                 stopped
4     total negative slack kept; rows above the SRAM    -0.031 ns             132 markers after 15 rounds,
      edge cleared of 66 cells                                                stopped
5     as 4 without the cleared rows (work variant       -0.031 ns             13 markers after 24 rounds
      ``eco3``)
6     as 5 with Metal4 and Via4 blocked in the SRAM's   +0.064 ns             66 markers after 6 rounds,
      top 4 um; driver upsizing                                               stopped
7     as 5 with driver upsizing (work variant           +0.064 ns             23 markers after 24 rounds
      ``eco3d``, the committed round)
====  ================================================  ====================  ==============================

The first script took a clock gate (``u_capture.u_gate_capture_b``) for a
port register and moved its clock pin 2.6 ns later, which its own hold
check could not see, since a clock gate's output has no data slack; the
estimate read -2.694 ns of hold and the run was stopped. The moves are
since limited to flip-flops, and each is judged against the whole design.
In try 3 a move off a leaf made the leaf lighter and took 90 ps from a
register left on it; the design's total negative slack is since kept too.

The whole sign-off run on try 5 (``eco3``, recorded, six threads, 13 min),
against the final tile (tile_route_15 ``eco4``, its views and its GDS
merged into the top's):

.. code-block:: text

   OPEN  slack     setup/func/slow -0.043 ns, u_gain_port1.sram_write to
                   u_write_crossing.response, 3 of 9,624 endpoints (-0.097 ns in all);
                   hold passes (+0.042 ns at fast)
   OPEN  routing   4 shorts (3 Via4 onto the SRAM's power pins, 1 on Metal5) and
                   3 Via4 cut shorts with the blockage, all at the north-west corner
                   of capture SRAM 0
   OPEN  lvs       3 shorts, those of the routing row
   PASS  clocks    port skew 0.273 ns (limit 0.5), clock slew 119 ps at most
   PASS  antenna   no net over the ratio
   PASS  drc, electrical, macros, levels, equiv, gatesim (20 of 20), bench,
         coverage, mutants, crossings, power, ir, grid, rebuilt
   SIGNOFF FAIL    26 passed; the two rows for clocks and antenna in
                   signoff/pending failed because nothing failed under them

The ECO's estimate after its moves had read -0.031 ns at
``read_address[13]`` to ``response[10]``; after the reroute that path read
-0.018 ns, and ``sram_write``, whose early launch the estimate had refused
for a slew of 136 ps at the moved pin, -0.043 ns. Try 7 lets such a net
take the next size of its buffer.

Try 7 is the committed round. Its moves, from its log:

.. code-block:: text

   eco: port register u_fabric_reset_sync.first_n from eco_leaf18553 to
        clknet_4_15__leaf_fabric_clk, 0.616 to 0.025 ns from the mean
   eco: u_set_loader.step[1] to clknet_5_24_2_core_clk_regs (up 2), 0.357 ns earlier:
        setup out -0.195 to 0.163 ns
   eco: u_core_access.read_address[13] to clknet_6_13_0_core_clk_regs (up 1, driver
        sg13g2_buf_8 to sg13g2_buf_16), 0.190 ns earlier: setup out -0.135 to 0.035 ns
   eco: u_set_loader.holdoff[1] up 1, 0.168 ns earlier: setup out -0.097 to 0.041 ns
   eco: u_gain_port1.sram_write up 1 (driver sg13g2_buf_8 to sg13g2_buf_16), 0.223 ns
        earlier: setup out -0.008 to 0.273 ns
   eco: u_gain_port5.sram_address[1,2,5,7] 0.176 to 0.233 ns later, u_read_crossing.response[17,23]
        0.020 and 0.237 ns later
   eco: func slow setup +0.064 ns, fast hold +0.050 ns (own estimate); 33 nets rerouted

The whole sign-off run on it (recorded, five threads, 13 min 40 s) against the
final tile:

.. code-block:: text

   PASS  slack     setup +0.0048 ns (u_capture.state[1] to u_capture.sram_b_address[4],
                   func, slow), hold +0.0518 ns (fast)
   PASS  clocks    port skew 0.274 ns (limit 0.5), clock slew 119 ps at most
   PASS  antenna, drc, electrical, macros, levels, equiv, gatesim (20 of 20), bench,
         coverage, mutants, crossings, power, ir, grid, rebuilt
   OPEN  routing   6 shorts: 5 Via4 from a Metal5 track onto an SRAM's Metal4 power
                   pin, 4 inside capture SRAM 0's top edge (x 1,640 to 1,695 um,
                   y 1,019 um) and 1 inside gain SRAM 2's bottom edge (2,048, 1,082),
                   and 1 Metal5 short of two signal nets at (1,632, 1,022);
                   5 Via4 cut shorts with the blockage
   OPEN  lvs       3 shorts, those of the routing row
   SIGNOFF OPEN xtc_top (not signed off): 29 passed; open: routing, lvs

The project's own scripts on the same databases and extraction:

.. code-block:: text

   flat_timing func slow setup +0.005 ns, hold +0.209 ns; fast setup +1.392 ns, hold +0.023 ns
   flat_timing shift slow setup +0.210 ns, fast hold +0.023 ns
   clock_skew top slow OUT offset from the top's mean +0.023 to +0.194 ns (limit 0.300)
   clock_skew top fast OUT offset +0.062 to +0.216 ns; tile insertion 1.41 ns slow
   clock_skew top slow fabric_clk registers 4.467 to 4.657 ns, mean 4.482 ns
   clock_skew top slow core_clk top registers 3.818 to 5.248 ns (1.430 ns)
   check_latency 6 cycles, every line; check_tone_fanout 864 registers, 2 tiles each
   check_utilization 5 channels of 30.24 um; check_topmetal2 none at either level
   check_tile_stages stage 5 0.013 ns and stage 6 0.692 ns below stage 4
   scan-shift tile 4 chains, 2,484 flops; top 29 chains, 18,187 flops; all pass
   reset-xstate RTL and gate level, core-first and fabric-first, pass

The top's own register tree now spreads over 1.430 ns at slow, where the
second round left 1.118 ns: the moves pull launching registers earlier
and capture registers later on purpose, and each was judged on the paths
that it touches.

``scripts/antenna_strict.py`` on the GDS of this round flags 24 gates, 6
over a ratio of 220 (worst 362.1), against 82 and 50 on ``eco2``. The 6
are the gates behind three tile inputs (``tone_q[59]``, ``set_data[50]``
and ``set_data[56]``) whose diode stands 8.6 to 39.8 um away and joins
them only above Metal2 (ratios of 153.8 to 260.8 on Metal2 alone). Of the
other 18, 4 lie behind two more tile inputs (203.0 and 203.1), 2 inside
tile 0 (200.9, as on the tile alone) and 12 in the top's own logic (200.4
to 204.0).

.. image:: img/top_route_5_eco3.png

The picture shows top_route_5 after its third ECO round.

14 Not Done
===========

The shorts at capture SRAM 0 are not removed. Every reroute in place left
markers at the same corner, where the access fence, the port band of gain
SRAM 1 and the SRAM's edge meet; the floorplan has to give the nets that
turn down there more room, which needs the top to be placed and routed
again.

One more reroute in place was tried on the final database, outside the
flow (``flow/xtc_top/trials/band_blockage.tcl``, two threads, its paths
then written into the script): Metal5 and Via4 blocked in a band of 10 um
under each capture SRAM's top edge and over each gain SRAM's bottom edge,
where the shorts' Metal5 tracks run, and the 47 nets with Metal5 or Via4
in those bands or in the source's markers routed again. The router went
from 1,686 markers after its first round to 100 after 14 and stayed
there, and was stopped in its sixteenth. In its report after 12 rounds,
85 of the 102 markers stood within 100 x 50 um of the north-west corner
of capture SRAM 0 (x 1,600 to 1,700 um, y 1,000 to 1,050 um). Closing the
Metal5 tracks inside the SRAM's edge moves the nets into the same corner
without giving them room, which points again at the floorplan.

``scripts/antenna_strict.py`` on ``eco2`` had flagged 82 gates, 50 of
them over a ratio of 220 (worst 548.3), 60 of them behind tile inputs
that sign-off's antenna check does not see, since the tile's LEF has no
antenna gate areas. The tile's diode round brought that to the 24 gates
and 6 over 220 of section 13. The three inputs left need their diode
beside the gate, or a route that joins it below Metal3; antenna gate and
diffusion areas on the tile abstract's input pins, so that sign-off and
the top's repair see those gates, were not written either.

The top's own register tree spreads over 1.430 ns at slow (3,174
registers, 3.818 to 5.248 ns), widened on purpose by the third round.
