==========================================================
Power and IR Drop Analyses
==========================================================

1 Runs
======

The figures below are read from the two recorded whole sign-off runs,
the tile's on tile_route_15 after its fourth ECO round (eco4) and the
top's on top_route_5 after its third ECO round (eco3), which holds that
tile. The top's run ended open on routing and LVS, and its power and ir
checks passed. Nothing was rebuilt or rerun for these analyses. Two
scripts read the runs' output folders (``build/signoff/NAME`` of each
run).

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
``power_summary.py`` prints them.

==========  ========  =========  =======  =======  =======  =======
Level       Internal  Switching  Leakage  Tiles    Total    Clock
==========  ========  =========  =======  =======  =======  =======
xtc_tile    16.944    9.842      0.0049   --       26.791   6.702
xtc_top     37.630    36.384     0.0108   160.746  234.771  18.116
==========  ========  =========  =======  =======  =======  =======

The clock column is the share of the total in the clock network. The
top's internal, switching and leakage figures cover its own cells and the
eight SRAMs (0.34 mW together). Its tiles are counted with 26.79 mW each,
the power of the tile's own run on tile_route_15 eco4, as the check's note
says:

.. code-block:: text

   activity comes from a run without cell delays, so glitch power is left out
   each xtc_tile counts with the 26.79 mW of its own run

At 800 MS/s the block spends 293 pJ per output sample. Glitch power, the
slow and fast corners and peak current were not computed.

3 Static IR Drop
================

3.1 Each level
--------------

Sign-off's ir check solves each supply net at the workload power with the
net held at the supply over its pins. Its lines for both levels are
below.

.. code-block:: text

   xtc_tile  drop/VSS  0.090917 % (at most 1), 1.09 mV at eco_input_diode_116 (295.44, 714.42)
   xtc_tile  drop/VDD  0.093833 % (at most 1), 1.13 mV at u_sum.SB_rows_i[15]$_DFF_P_ (874.612, 136.571)
   xtc_tile  note      static, with ideal supplies: VSS over its 57 pin shapes on Metal5; ...
   xtc_top   drop/VSS  0.39567 % (at most 1), 4.75 mV at antenna_u_tile3_1348 (2840.4, 903.42)
   xtc_top   drop/VDD  0.51733 % (at most 1), 6.21 mV at clkbuf_leaf_280_core_clk_regs (2810.36, 900.092)
   xtc_top   note      static, with ideal supplies: VSS over its 215 pin shapes on TopMetal1; ...

Each level meets its 1.0% share. The two figures do not add up to the
block's drop on their own, for two reasons. The top's solver holds every
TopMetal1 strap at the supply along its whole 1,202 um, where the chip
feeds it only at the crossings with its TopMetal2 straps. It also draws
each tile's current from a few nodes of the tile's Metal5 pins (the two
ends and the middle of each strap), where the tile really draws it along
the whole strap.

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
(tile_route_15 eco4) are moved to the top's crossings on the same strap,
split between the two nearest crossings as on a strap fed at both. A span
between two feeds is grounded at both ends, and the ends beyond the outer
feeds hang from one. The worst drop is taken over 16 phases of the feeds
along the strap, at the loads over the tiles for the tile path and at any
load for the top path. The loads add up to 195.6 mA on each rail, the
top's whole current at 1.2 V, because the top's run counts each tile at the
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
straps. That comparison was not repeated on the final runs. The figures at
a 300 um pitch are listed below in mV, for both load sets on the earlier
runs and for the tile's own map on the final runs.

=================================  ===============  ===============  ===============
Term                               Solver loads     Tile's own map   Tile's own map
                                   (top_route_4)    (top_route_4)    (top_route_5)
=================================  ===============  ===============  ===============
VDD along TopMetal1, over tiles    4.642            1.717            1.712
VSS along TopMetal1, over tiles    5.393            1.999            1.987
VDD to the worst tile cell         6.640 (0.553%)   3.715 (0.310%)   3.294 (0.274%)
VSS to the worst tile cell         7.441 (0.620%)   4.047 (0.337%)   3.529 (0.294%)
VDD to the worst top cell          10.981 (0.915%)  9.155 (0.763%)   8.568 (0.714%)
VSS to the worst top cell          11.585 (0.965%)  8.911 (0.743%)   7.115 (0.593%)
=================================  ===============  ===============  ===============

On the final runs the script printed these lines:

.. code-block:: text

   VDD strap drop over tiles    1.712 mV at (4665.78, 54.36), 2.20 um strap, worst of 16 phases, ...
   VDD strap drop anywhere      2.358 mV at (2752.78, 1195.00), 2.20 um strap, worst of 16 phases, ...
   VDD top at tile terminal     0.452 mV at u_tile5, x 1.000 (tile 26.79 mW, counted 26.79 mW)
   VDD to worst tile cell      3.294 mV, 0.274% (at most 2.00%): PASS
   VSS to worst tile cell      3.529 mV, 0.294% (at most 2.00%): PASS
   ir_combined: 0 failure(s)

The chip's TopMetal2 pitch is not known, so the pitch was swept on the
final runs. The results are listed below in mV, VDD over VSS, with the
pitch that the integration notes require at 300 um.

=========  =====================  =====================  ==============
Pitch um   Crossings to tile      Crossings to top       Verdict
=========  =====================  =====================  ==============
1,210      25.29 / 26.00          35.99 / 35.94          fails 2%
800        11.30 / 12.93          20.17 / 19.20          top share over
600        7.68 / 8.71            14.98 / 13.77          top share over
400        4.67 / 5.08            10.34 / 8.99           pass
300        3.29 / 3.53            8.57 / 7.12            pass
200        2.24 / 2.32            7.30 / 5.76            pass
100        1.67 / 1.69            6.50 / 4.97            pass
=========  =====================  =====================  ==============

A pitch of 1,210 um leaves one crossing per strap, as when the chip feeds
the block from one edge only. From 600 um the top's part exceeds its
1.0% share (12 mV) although the block stays within 2%. At 300 um the top's
part is 8.57 mV, which leaves 3.4 mV of its share, and the block's worst
cell sees 0.71% of the supply.

3.4 Seen to fail
----------------

On the earlier runs (tile_route_14 and top_route_4), a scratch copy of the
tile's report with its VDD drop raised from 1.52 to 22.52 mV made the
combination fail, and a top folder without its instance power made it
stop:

.. code-block:: text

   VDD to worst tile cell     24.715 mV, 2.060% (at most 2.00%): FAIL
   FAIL  VDD: 24.715 mV from the chip's strap crossings to the worst tile cell, 2.060% of 1.20 V
   ir_combined: 1 failure(s)

   FAIL  cannot read the top's instance power: [Errno 2] No such file or directory: '.../power/instances.tsv'
   ir_combined: 1 failure(s)

``power_summary.py`` stopped with exit 1 on a folder without a report.
The scratch copies are not kept, and the test was not repeated on the
final runs.

4 Not Done
==========

Power and IR drop were computed at the typical corner only, as sign-off
does, and without glitch power. Dynamic drop and current density were not
judged. The drop along TopMetal1 is an estimate from a line model, and the
crossing pitch is a requirement on the chip rather than a measured figure.
The chip's own grid up to the crossings and the TopVia2 arrays are outside
the block's limit and were not modelled.
