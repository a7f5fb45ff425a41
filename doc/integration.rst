==========================================================
Amiens-XTC Integration Notes
==========================================================

1 Block
=======

``xtc_top`` is a hard block of about 5,499 x 1,202 um on IHP SG13G2. It
routes on Metal1 to Metal5, carries its power grid on Metal5 and TopMetal1,
and leaves TopMetal2 to the chip. Its six line tiles ``xtc_tile`` are hard
macros inside it. The figures in this document come from the placed
databases recorded in the run records (tile_place_6 and top_place_3); they
change at RTL freeze and after routing.

2 Connection
============

The connections that the chip must make are listed below.

=================  =====================================================================
Item               Requirement
=================  =====================================================================
Power              VDD and VSS on TopMetal1 straps; feed points at the crossings with the
                   chip's TopMetal2 straps. Static IR drop inside the block is budgeted at
                   2% of the supply per rail (section 3)
Clocks             ``core_clk`` and ``fabric_clk`` from one source, rising edges of
                   ``fabric_clk`` aligned to every second rising edge of ``core_clk`` at
                   the block's pins; both enter at the north centre
Resets             ``core_rst_n`` and ``fabric_rst_n`` active low, any timing; hold each low
                   for at least 8 core cycles and 16 fabric cycles with the clocks running
Tone bus           North centre gap, driven from the sequencer's registers with 3.4 ns of
                   delay at most after the mean clock arrival
AXI4-Lite          North, gap between gain SRAMs 1 and 2; 6.75 ns in and out
DAC                South edge, ``dac_dataL`` under tile L, ``dac_align`` under channel 2/3;
                   4.9 ns in and out, DAC latches behind the analog guard ring
Scan               North, gap between gain SRAMs 3 and 4; ``scan_en`` and ``scan_mode`` at 0
                   in functional use
=================  =====================================================================

3 Power Budget
==============

The 2% static IR drop per rail is shared as 1.0% for the tile and 1.0% for
the top, because their drops add. The chip's own drop to the block's
TopMetal1 feed points is outside this budget.

4 Views
=======

The hand-off views are built by ``make`` from the committed sources into
``build/``. In this revision both levels stop at detailed placement, so
the views built are the synthesized netlists, the placed databases, the
SDC of each mode, and the tile's LEF and Liberty at the slow, typical and
fast corners (``make top-tile-views``). Each Liberty view of the tile is
written in a session with one corner loaded and from an SDC without a
driving cell, so that the top reads the right clock-to-output at every
corner. These views rest on placement parasitics and ideal clocks and are
estimates. GDS, routed netlists and SPEF come with routing, which has not
been run.
