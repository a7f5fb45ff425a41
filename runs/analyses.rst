==========================================================
Power and IR Drop Analyses
==========================================================

1 Runs
======

The figures below are read from the two recorded whole sign-off runs of
release 1.1: the tile's on tile_route_16 after its fourth ECO round
(eco4) and the top's on top_fp8_r4 after its ECO round, electrical stage
and SRAM antenna stage (top_fp8_r4 eco, the final top), which holds that
tile. Both ended ``SIGNOFF PASS``. The same scripts on the top's whole
run before its SRAM antenna stage gave the same lines but for the top's
switching power (34.338 mW). Nothing was rebuilt or rerun for these
analyses. Two scripts read the runs'
output folders (``build/signoff/NAME`` of each run). Release 1.0's
figures (tile_route_15 eco4, top_route_5 eco3, whose whole run ended
open on routing and LVS) are kept beside them where they were recorded.

.. code-block:: text

   scripts/power_summary.py TILE_OUT TOP_OUT
   scripts/ir_combined.py --top TOP_OUT --tile TILE_OUT [--pitch 300]

Both exit 1 on a missing or unreadable input. ``ir_combined.py`` also
exits 1 when a combined drop exceeds 2% of the supply. Neither is yet part
of ``make signoff``.

2 Power
=======

Sign-off's power check runs the bench's sustained workload
(``+test=workload +seed=1``, 82.3 us) on each level's final netlist, with
extracted parasitics, at the typical corner (1.20 V, 25 C). The workload
presents random full-scale samples on all twelve streams in every cycle,
swaps among ten random gain sets 70 times, reads the gain store over
AXI4-Lite throughout and runs one capture. The tile's activity is that of
``u_tile0`` in the same bench. The results are listed below in mW, as
``power_summary.py`` printed them on the release 1.1 runs, with release
1.0's totals for comparison.

==========  ========  =========  =======  =======  =======  =======  ===========
Level       Internal  Switching  Leakage  Tiles    Total    Clock    Release 1.0
==========  ========  =========  =======  =======  =======  =======  ===========
xtc_tile    16.943    9.840      0.0049   --       26.788   6.704    26.791
xtc_top     33.588    34.337     0.0089   160.725  228.660  17.427   234.771
==========  ========  =========  =======  =======  =======  =======  ===========

The clock column is the share of the total in the clock network. The
top's internal, switching and leakage figures cover its own cells and the
eight SRAMs. Its tiles are counted with 26.79 mW each, the power of the
tile's own run on tile_route_16 eco4, as the check's note says:

.. code-block:: text

   activity comes from a run without cell delays, so glitch power is left out
   each xtc_tile counts with the 26.79 mW of its own run

The top's own share fell by 6.1 mW from release 1.0 (internal 37.630 to
33.588 mW, switching 36.384 to 34.337 mW); the shorter buses of the new
floorplan are the likely cause, which was not traced net by net. At
800 MS/s the block spends 286 pJ per output sample. Glitch power, the slow
and fast corners and peak current were not computed.

3 Static IR Drop
================

3.1 Each level
--------------

Sign-off's ir check solves each supply net at the workload power with the
net held at the supply over its pins. Its lines for both levels of
release 1.1 are below.

.. code-block:: text

   xtc_tile  drop/VSS  0.091333 % (at most 1), 1.1 mV at eco_input_diode_103 (294, 714.42)
   xtc_tile  drop/VDD  0.094167 % (at most 1), 1.13 mV at u_sum.SB_rows_i[15]$_DFF_P_ (874.612, 136.571)
   xtc_tile  note      static, with ideal supplies: VSS over its 57 pin shapes on Metal5; ...
   xtc_top   drop/VSS  0.35658 % (at most 1), 4.28 mV at u_tone_input.tone_q[39]$_DFF_P__35460 (2863.16, 1130.09)
   xtc_top   drop/VDD  0.43058 % (at most 1), 5.17 mV at ANTENNA_914 (2853.36, 899.64)
   xtc_top   note      static, with ideal supplies: VSS over its 215 pin shapes on TopMetal1; ...

Each level meets its 1.0% share (release 1.0's top: 0.396% and 0.517%).
The two figures do not add up to the block's drop on their own, for two
reasons. The top's solver holds every TopMetal1 strap at the supply along
its whole 1,243 um, where the chip feeds it only at the crossings with its
TopMetal2 straps. It also draws each tile's current from a few nodes of
the tile's Metal5 pins (the two ends and the middle of each strap), where
the tile really draws it along the whole strap.

3.2 Combination
---------------

``ir_combined.py`` adds three terms for each rail:

- the drop along the TopMetal1 straps between the chip's crossings,
- the top's drop at the tile's supply terminal, from the top's solver,
- the tile's own worst drop, from the tile's run.

For the first term, every strap is taken as a line of 0.021 ohm per
square (the kit's figure, as the solver used it) and 2.20 um width, fed at
ideal points one pitch apart, with a fixed load at every via into it. The
loads are the via currents that the top's solver found, except over the
tiles. There each tile's own via currents into its Metal5 straps
(tile_route_16 eco4) are moved to the top's crossings on the same strap,
split between the two nearest crossings as on a strap fed at both. A span
between two feeds is grounded at both ends, and the ends beyond the outer
feeds hang from one. The worst drop is taken over 16 phases of the feeds
along the strap, at the loads over the tiles for the tile path and at any
load for the top path. The loads add up to 190.55 mA on each rail
(195.6 mA on release 1.0's runs), the top's whole current at 1.2 V,
because the top's run counts each tile at the
power of the tile's own run.

The second term is the same for all six tiles (0.452 mV on each rail),
because the straps repeat exactly with the tile pitch. It would be scaled
up if the tile drew more than the top's run counted for it, which it does
not, since both figures are 26.79 mW. The sum of maxima is an upper bound
where the three worst places differ, and the line model leaves out the
current that the Metal5 and Metal4 grid carries sideways between straps,
so both errors are on the safe side.

3.3 Results
-----------

The first loads tried, on tile_route_14 and top_route_4, were the top
solver's via currents everywhere. They put about 12 mA on the middle strap
of each tile, where the tile's own map spread its 23.1 mA over twelve
straps. That comparison was not repeated on later runs. The figures at a
300 um pitch are listed below in mV, for both load sets on the earlier
runs and for the tile's own map on release 1.0's final runs and on
release 1.1's.

=================================  ===============  ===============  ===============  ================
Term                               Solver loads     Tile's own map   Tile's own map   Tile's own map
                                   (top_route_4)    (top_route_4)    (top_route_5)    (top_fp8_r4 eco)
=================================  ===============  ===============  ===============  ================
VDD along TopMetal1, over tiles    4.642            1.717            1.712            1.710
VSS along TopMetal1, over tiles    5.393            1.999            1.987            1.985
VDD to the worst tile cell         6.640 (0.553%)   3.715 (0.310%)   3.294 (0.274%)   3.292 (0.274%)
VSS to the worst tile cell         7.441 (0.620%)   4.047 (0.337%)   3.529 (0.294%)   3.537 (0.295%)
VDD to the worst top cell          10.981 (0.915%)  9.155 (0.763%)   8.568 (0.714%)   7.444 (0.620%)
VSS to the worst top cell          11.585 (0.965%)  8.911 (0.743%)   7.115 (0.593%)   6.539 (0.545%)
=================================  ===============  ===============  ===============  ================

On release 1.1's runs the script printed these lines at 300 um:

.. code-block:: text

   VDD strap drop over tiles    1.710 mV at (1911.06, 54.36), 2.20 um strap, worst of 16 phases, ...
   VDD strap drop anywhere      2.274 mV at (2752.78, 1195.00), 2.20 um strap, worst of 16 phases, ...
   VDD top at tile terminal     0.452 mV at u_tile5, x 1.000 (tile 26.79 mW, counted 26.79 mW)
   VDD to worst tile cell      3.292 mV, 0.274% (at most 2.00%): PASS
   VDD to worst top cell       7.444 mV, 0.620% (at most 2.00%): PASS
   VSS to worst tile cell      3.537 mV, 0.295% (at most 2.00%): PASS
   VSS to worst top cell       6.539 mV, 0.545% (at most 2.00%): PASS
   ir_combined: 0 failure(s)

The chip's TopMetal2 pitch is not known, so the pitch was swept on
release 1.1's runs. The results are listed below in mV, VDD over VSS,
with the pitch that the integration notes require at 300 um.

=========  =====================  =====================  ==============
Pitch um   Crossings to tile      Crossings to top       Verdict
=========  =====================  =====================  ==============
1,210      22.65 / 25.53          32.35 / 30.88          fails 2%
800        11.29 / 12.94          19.79 / 18.08          top share over
600        7.67 / 8.72            13.57 / 12.16          top share over
400        4.66 / 5.09            9.37 / 8.29            pass
300        3.29 / 3.54            7.44 / 6.54            pass
200        2.24 / 2.33            6.19 / 5.38            pass
100        1.67 / 1.70            5.42 / 4.59            pass
=========  =====================  =====================  ==============

A pitch of 1,210 um leaves one crossing per strap, as when the chip feeds
the block from one edge only. From 600 um the top's part exceeds its
1.0% share (12 mV) although the block stays within 2%. At 300 um the top's
part is 7.44 mV, which leaves 4.6 mV of its share, and the block's worst
cell sees 0.62% of the supply (release 1.0: 8.57 mV and 0.71%).

3.4 Seen to fail
----------------

On release 1.1's runs (the top's before its SRAM antenna stage), a
scratch copy of the tile's report with its VDD
drop raised from 1.13 to 22.13 mV made the combination fail, a top folder
without its instance power made it stop, and ``power_summary.py`` stopped
on a folder without a report:

.. code-block:: text

   VDD to worst tile cell     24.292 mV, 2.024% (at most 2.00%): FAIL
   FAIL  VDD: 24.292 mV from the chip's strap crossings to the worst tile cell, 2.024% of 1.20 V
   ir_combined: 1 failure(s)

   FAIL  cannot read the top's instance power: [Errno 2] No such file or directory: '.../power/instances.tsv'
   ir_combined: 1 failure(s)

   power_summary: 1 failure(s)

Each exited 1. The scratch copies lie in the build folder and are not
kept in the repository.

4 Not Done
==========

Power and IR drop were computed at the typical corner only, as sign-off
does, and without glitch power. Dynamic drop and current density were not
judged. The drop along TopMetal1 is an estimate from a line model, and the
crossing pitch is a requirement on the chip rather than a measured figure.
The chip's own grid up to the crossings and the TopVia2 arrays are outside
the block's limit and were not modelled.
