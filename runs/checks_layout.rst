==========================================================
Amiens-XTC Layout and Timing Checks
==========================================================

1 Checks
========

The checks below cover the targets of the specification that the sign-off
command does not measure on the layout. ``make layout-scripts``
(``scripts/checks.mk``) runs all of them on the final databases of the tile
and the top, and each has a make target of its own. A check exits 1 on a
miss, on a missing or unreadable input, on a report section it does not find
and on anything it cannot parse. It prints one line for each figure it
measures, and its log goes to ``build/layout_scripts``.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Target and script
     - Measures
     - Fails when
   * - ``checks-flat-timing``, ``flat_timing.tcl`` (sta)
     - Setup and hold WNS and TNS of the top with the six tile netlists
       linked flat, each tile's SPEF read once per instance, in modes
       ``func`` and ``shift`` at the slow and fast corners, one corner per
       session, propagated clocks
     - Any slack is negative, or a loaded net has no parasitics
   * - ``checks-clock-skew``, ``clock_skew.tcl`` (sta)
     - For each clock and corner, the earliest, latest and mean clock
       arrival of the registers, and their skew, in the tile alone and in
       the flat top. At the top also each tile's clock pin arrival and its
       internal latency
     - An OUT register lies more than 150 ps from the tile's mean, or more
       than 0.3 ns from the top's mean in the flat top
   * - ``checks-utilization``, ``check_utilization.tcl``
     - Tile utilization, and the width of every channel between a tile and
       another macro at the top
     - Utilization outside 52 +- 2%, or a channel over 40 um
   * - ``checks-topmetal2``, ``check_topmetal2.py`` (KLayout)
     - TopMetal1, TopMetal2 and TopVia2 shapes under the top cell of each
       final GDS, with the kit's layer numbers. Where TopMetal2 appears, the
       kit's TM2.bR spacing
     - Any TopMetal2 or TopVia2 shape
   * - ``checks-tone-fanout``, ``check_tone_fanout.py``
     - The registers behind every tile ``tone_i`` and ``tone_q`` pin in the
       final top netlist, and the tiles that each one reaches
     - A register reaches more than two tiles, or a tile tone pin has no
       register behind it
   * - ``checks-tile-stages``, ``check_tile_stages.tcl``
     - Latest register-to-register arrival of stages 4 (into SA), 5 (into
       SB) and 6 (into OUT) of the routed tile at slow, with its SPEF
     - A stage lies more than 1.2 ns below the slowest
   * - ``checks-latency``, ``check_latency.py``
     - Registers on every path from each ``seq_tone_*`` bit to each
       ``dac_data*`` bit of the flat netlist, with the delay taps left out
     - The count differs between paths or lines, or exceeds 11

The figures follow these definitions:

- Utilization counts every cell that has a signal pin, over the tile's die
  area. Fill and decap cells are left out, and the kit has no tap cell.
- A channel is the free strip between the facing edges of a tile and
  another macro, with no macro in it, that is narrower than both macros
  are deep across it. The logic band between the tile row and the gain
  SRAMs (217.64 um) is wider than the SRAMs are deep, so it is listed but
  not held to 40 um.
- A register's clock arrival is the midpoint of its early and late rising
  arrival, as for the port budgets. Clock gates and SRAM clock pins are
  not counted as registers.
- In flat timing the top's SDC takes the mean clock arrival over every
  register of the flat design, tile registers included, so its port
  budgets count from a slightly different reference than sign-off at the
  top, where the tile is its Liberty view.
- The latency is the number of registers along a path. The DAC samples one
  edge after the last of them, so the count equals the latency in core
  cycles. Paths through the taps T1 to T3 give the programmed delay and are
  counted apart. Scan, clock and reset pins are not followed. The count
  covers every slot and both own tones together, so a missing path is seen
  only where no other path reaches that DAC bit.
- The fanout check follows the tile tone pins back through any
  combinational cell, not only buffers.

2 Inputs
========

By default the checks read ``6_final.odb``, ``6_final.v``, ``6_final.spef``
and ``6_final.gds`` under ``TILE_RESULTS`` and ``TOP_RESULTS``. The flow's
final report writes ``6_final.spef`` from one extraction with the
platform's rules, so both corners read the same file. ``SIGNOFF_TILE_OUT``
and ``SIGNOFF_TOP_OUT`` name the output folders of whole sign-off runs, whose
``layout/final.v`` and ``parasitics/slow.spef`` and ``fast.spef`` are then
read. ``CHECKS_VIEWS=own`` writes the netlist and SPEF of ``TILE_ODB`` and
``TOP_ODB`` first (``scripts/write_spef.tcl``), extracted where the database
is routed and otherwise estimated from placement. No final database and no
whole sign-off run existed when the checks were written, so every run below
used ``CHECKS_VIEWS=own``.

3 Checks and Their Failing Inputs
=================================

Each check was run once on a bad input, a scratch copy of a database,
netlist, SPEF or GDS, and failed as listed below. The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 20 44 36

   * - Check
     - Bad input
     - Result
   * - ``flat_timing.tcl``
     - Tile SPEF with 500 nets removed, in the flat top of section 4
     - Exit 1: "3000 loaded drivers without parasitics", and the slack
       misses of that top
   * - ``clock_skew.tcl``
     - Tile after its clock tree with four ``sg13g2_dlygate4sd3_1`` cells
       in front of the clock pin of ``OUT_sample[0]``
     - Exit 1: "OUT: clock arrival +2.235 ns from the mean, over 0.15",
       skew 2.391 ns
   * - ``check_utilization.tcl``
     - Placed tile with its die 10% wider, and placed top with tile 4
       moved 12 um east
     - Exit 1: "tile utilization 47.53%", "channel u_tile3 to u_tile4 is
       42.24 um, over 40.0"
   * - ``check_topmetal2.py``
     - Top GDS with two 6 um TopMetal2 straps 4 um apart over 100 um, and
       one 2 um line
     - Exit 1: "3 TopMetal2 and 0 TopVia2 shapes", "1 TM2.bR violations"
   * - ``check_tone_fanout.py``
     - Top netlist with ``u_tile2`` pin ``tone_i[5]`` on the net that feeds
       ``u_tile0``
     - Exit 1: "u_clone0.tone_i[5] reaches u_tile0 u_tile1 u_tile2"
   * - ``check_tile_stages.tcl``
     - Tile after its clock tree with four delay cells in front of
       ``SA_rows_i[119]``
     - Exit 1: stage 5 3.246 ns and stage 6 2.860 ns below stage 4
   * - ``check_latency.py``
     - Top netlist with one more register in front of ``dac_data3[0]``
     - Exit 1: "dac_data3: register stages differ between paths: [6, 7]"

A missing file fails every check as well, for example
``check_topmetal2.py`` on a GDS that does not exist and
``check_utilization.tcl`` on an unwritten database.

4 Figures on the Present Databases
==================================

The checks were run on the newest databases of each level: the tile after
its clock tree (``build/xtc_tile``, outline 888.00 x 721.98 um) and the
placed top (``build/xtc_top``, no clock tree). Flat timing and the top's
clock skew need a top with its tree, so they were run on an earlier top
with a trial tree instead (``build/top_flow/cts``), with the tile of the
route trial. All parasitics are placement estimates, so every figure in
the table is an estimate.

=================================  ===================  =========  ======
Figure                             Measured             Limit      Result
=================================  ===================  =========  ======
Tile utilization after the tree    56.15%               52 +- 2%   fail
Channels between tiles             30.24 um             40 um      pass
Channels tile to capture SRAM      45.36 um             40 um      fail
Stage 4, 5, 6 arrival, slow        8.314, 6.880, 7.528  1.2 ns     fail
Tile OUT offset, slow and fast     +0.019, +0.014 ns    0.15 ns    pass
Tile register skew, slow and fast  0.241, 0.111 ns      none       --
Tiles per tone-bus register        2 (864 registers)    2          pass
Latency at zero delay              6 cycles, all paths  11         pass
Latency through the taps           6 to 9 cycles        none       --
TopMetal2 shapes                   0                    0          pass
=================================  ===================  =========  ======

Three results need a decision. The tile's tree and repairs took its cells
from 52% to 56.15% of the outline, and the check holds the final tile to
the same 52 +- 2% as the placement check. Stage 5 is 1.435 ns below stage
4 once the clock tree is in. The capture SRAMs stand 45.36 um above the
tile row, which the check counts as a channel.

On the earlier top with its trial tree the registers spread over 5.16 ns
at slow, so flat timing failed in every mode and corner (setup WNS -3.219
ns and hold WNS -7.103 ns in ``func`` at slow) and the OUT registers of
five tiles lay up to 4.28 ns from the top's mean. These figures judge the
trial tree, not the design. The TopMetal2 check ran on GDS streamed from
the DEF of the two newest databases, which holds the grid's TopMetal1
(9,620 shapes at the top) but no signal wires.

5 Figures on the Routed Layouts
===============================

``make layout-scripts`` ran on the routed top of top_route_2 and the
routed tile of tile_route_6 that it holds, with the flow's final netlists
and its single extraction (``6_final.spef``) for both corners, since
sign-off's corner SPEF of those layouts was not kept. The top's SPEF
misses 356 loaded drivers, which the timing scripts report as a failure of
their own. The results are below.

.. code-block:: text

   flat_timing func  slow setup WNS   -0.732 ns  failing 22 of 39312  u_capture.sample_a[12]$_SDFF_PN0_/D
   flat_timing func  slow hold  WNS   -0.193 ns  failing 66 of 39306  u_tone_input.tone_q[116]$_DFF_P_/D
   flat_timing func  fast setup WNS    1.857 ns  failing  0 of 39312
   flat_timing func  fast hold  WNS   -0.085 ns  failing 68 of 39306  u_tone_input.tone_i[74]$_DFF_P_/D
   flat_timing shift slow setup WNS    0.359 ns, hold -0.193 ns; fast setup 4.568 ns, hold -0.085 ns
   clock_skew tile slow core_clk all  registers 2484  skew 0.339 ns; OUT worst offset -0.009 ns (0.150): clean
   clock_skew tile fast core_clk all  registers 2484  skew 0.162 ns; OUT worst offset -0.006 ns: clean
   clock_skew top  slow core_clk all  registers 17786 min 2.704 max 3.669 mean 3.123  skew 0.965 ns
   clock_skew top  slow core_clk top  registers 2882  skew 0.331 ns; fabric_clk 109 registers skew 0.090 ns
   clock_skew top  slow core_clk u_tile0 pin 1.397  internal latency 1.567 ns (u_tile5: 1.337, 1.564)
   FAIL  OUT u_tile0 to u_tile5: clock arrival -0.308 to -0.568 ns from the mean, over 0.300
   check_utilization tile placed 51.99%, final 56.73% of 888.00 x 721.98 um
   check_utilization top channels 5, widest 30.24 um, limit 40.0: clean
   check_topmetal2 xtc_top 5499.84 x 1202.04 um, TopMetal1 shapes 7948, TopMetal2 0, TopVia2 0: clean
   check_tone_fanout tile tone pins 1728 of 1728, tone-bus registers 864, most 2 tiles each: clean
   check_latency tone port to DAC port at zero delay: [6] cycles for every line, limit 11: clean
   check_tile_stages stage 4 6.879 ns, stage 5 5.467 ns (1.411 below), stage 6 5.775 ns: FAIL

Flat timing misses setup on the capture select paths, as sign-off does on
the top alone, and hold on the tone input registers by up to 0.193 ns,
which the top's own analysis, with the tile's views, does not see. The
tiles' OUT registers are clocked 0.31 to 0.57 ns ahead of the mean of all
core registers. Inside the tile they sit at its mean (-0.009 ns), but with
the final extraction the tile clock pins arrive at 1.34 to 1.58 ns, where
the tree was balanced at 1.85 to 1.88 ns on placement parasitics, so each
tile's registers (means 2.90 to 3.16 ns) run ahead of the top's (3.46 ns).

6 Sign-off Extraction
=====================

With sign-off's own netlists and corner SPEF (``SIGNOFF_TILE_OUT`` and
``SIGNOFF_TOP_OUT``, whose file names the checks now read correctly), flat
timing ran on top_route_3 and the tile_route_6 it holds, and the stage
check on tile_route_14. Every loaded driver had parasitics.

.. code-block:: text

   flat_timing func  slow setup WNS -1.747 ns  failing 767 of 39337  u_capture.sample_b[26]$_SDFF_PN0_/D
   flat_timing func  slow hold  WNS -0.266 ns  failing  21 of 39330  u_tone_input.tone_i[35]$_DFF_P_/D
   flat_timing func  fast setup WNS  1.828 ns; fast hold -0.110 ns (21 endpoints)
   flat_timing shift slow setup WNS  0.526 ns; hold as in func
   check_tile_stages stage 4 T0, taps, set to SA  path 7.051 ns  slack -0.248 ns
   check_tile_stages stage 5 SA to SB             path 5.734 ns  1.317 ns below the slowest
   check_tile_stages stage 6 SB to OUT            path 5.836 ns  1.215 ns below the slowest
   FAIL  stage 5 (SA to SB) is 1.317 ns below the slowest stage, over 1.2

The 767 setup failures include the tiles' own registers, which flat timing
counts in each of the six tiles; their split was not counted. The hold
misses at the tone input registers come from their clocks: the register of
``seq_tone_i[35]`` is clocked at 3.93 ns, 0.88 ns after the 3.04 ns from
which the port's input budget counts in this analysis. Stage 4 is the slowest
stage and also misses setup. Closing its setup takes it to 6.80 ns or
less, and at 6.93 ns it already lies within 1.2 ns of stages 5 and 6, so
the balance follows from setup and needs no change of the pipeline.

A second run with ``make -k`` (5 min 50 s on four cores) gave the other
checks on top_route_3:

.. code-block:: text

   clock_skew top  slow core_clk top  registers 2894  mean 3.645  skew 0.533 ns
   clock_skew top  slow core_clk u_tile0 to u_tile5  pin 1.392 to 1.600 ns, internal latency 1.60 ns
   FAIL  OUT u_tile0 to u_tile5: clock arrival -0.444 to -0.665 ns from the mean, over 0.300
   check_utilization top channels 5, widest 30.24 um, limit 40.0: clean
   check_topmetal2 xtc_top TopMetal1 shapes 7948, TopMetal2 0, TopVia2 0: clean
   check_tone_fanout tone-bus registers 864, most 2 tiles each: clean
   check_latency tone port to DAC port at zero delay: [6] cycles, limit 11: clean
   check_tile_stages (tile_route_6) stage 4 7.358 ns, stage 5 1.525 ns and stage 6 1.343 ns below: FAIL

With sign-off's extraction the tiles' OUT registers sit 0.44 to 0.67 ns
ahead of the top's mean, as the flow's extraction showed (0.31 to 0.57 ns):
the tree balanced the tile clock pins on placement parasitics.

7 Final Databases
=================

On the final databases, ``make layout-scripts`` (``build/checks_r4s``)
passed every check, the stricter antenna deck among them. Its lines on
release 1.1 (top_fp8_r4 eco and tile_route_16 eco4, with the whole runs'
netlists and extraction) are in ``runs/top_floorplan.rst`` section 10,
and those on release 1.0 (top_route_5 eco3) in ``runs/top_route.rst``
section 13.

8 Not Covered
=============

TM2.bR is measured
on the drawing layer, without the inductor regions that the kit's rule
leaves out, since the block has none. The clock skew check does not time
the SRAM clock branch, which the flat timing covers through its setup and
hold paths.
