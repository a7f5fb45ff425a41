==========================================================
Amiens-XTC Integration Notes
==========================================================

1 Block
=======

``xtc_top`` is the drive crosstalk cancellation network of the chip, a hard
block of 5,499.36 x 1,243.62 um on IHP SG13G2. It takes the twelve tone
streams of the pulse sequencer on its north edge and drives the six line
DACs from its south edge, one 28-bit complex word per line and core cycle.
Its six line tiles ``xtc_tile`` (888.00 x 721.98 um each) are hard macros
inside it, in one row along the south edge in line order, with the gain
SRAMs along the north edge above them.

The block routes on Metal1 to Metal5 and carries its power grid on Metal5
and TopMetal1. TopMetal2 is left to the chip. Pin positions and layout
figures in this document are those of release 1.1. They come from
top_fp8_r4 after its ECO round and electrical stage (top_fp8_r4 eco) and
from the recorded whole sign-off run on it, which holds the tile of
tile_route_16 after its fourth ECO round (eco4). Tile figures come from
tile_route_16 eco4 and its recorded whole sign-off run. Both runs end
``SIGNOFF PASS`` and are recorded in the run records. The few figures that
still rest on another run name that run where they appear.

Against release 1.0, the die is 41.58 um taller, and the AXI and scan pins
stand in other gaps of the gain SRAM row (section 2, specification section
9). The views of both levels carry antenna areas on their pins and the
specification's derates in their Liberty constraints (section 10).

2 Pin Map
=========

The signal pins are listed below by interface. North pins are 0.20 x 0.80 um
and stand on every 0.48 um track, alternating between Metal2 and Metal4, so
each layer carries them at 0.96 um. Bits run from west to east in ascending
order. Each ``dac_dataL`` bit stands straight under the tile pin that
drives it, on the same layer.

.. list-table::
   :header-rows: 1
   :widths: 26 8 10 24 32

   * - Ports
     - Edge
     - Pins
     - x um (top_fp8_r4 eco)
     - Place
   * - ``seq_tone_i[143:0]``
     - north
     - 144
     - 2,674.94 to 2,743.78
     - centre gap between gain SRAMs 2 and 3
   * - ``seq_frame[11:0]``
     - north
     - 12
     - 2,744.06 to 2,749.54
     - centre gap
   * - ``core_rst_n``, ``core_clk``, ``fabric_clk``, ``fabric_rst_n``
     - north
     - 4
     - 2,749.92, 2,750.40, 2,750.88, 2,751.36
     - centre gap, over the root of the clock trees
   * - ``seq_set_index[6:0]``, ``seq_set_strobe``
     - north
     - 8
     - 2,751.74 to 2,755.30
     - centre gap
   * - ``seq_tone_q[143:0]``
     - north
     - 144
     - 2,755.58 to 2,824.42
     - centre gap
   * - ``s_axi_*`` (AW, W, B, AR, R, no PROT)
     - north
     - 114
     - 885.98 to 940.42
     - gap between gain SRAMs 0 and 1
   * - ``scan_en``, ``scan_mode``, ``scan_in[28:0]``, ``scan_out[28:0]``
     - north
     - 60
     - 4,571.90 to 4,600.42
     - gap between gain SRAMs 4 and 5
   * - ``dac_data0[27:0]`` to ``dac_data5[27:0]``
     - south
     - 168
     - 440.54 to 466.66 for line 0, then 918.24 um further east for each line
     - under tile L
   * - ``dac_align``
     - south
     - 1
     - 2,749.92 (Metal2)
     - under the channel between tiles 2 and 3

The supply pins are the TopMetal1 straps of section 6. The Metal1 rails and
Metal5 straps that reach the east and west edges are pins of the same nets
but are not feed points.

3 Port Budgets
==============

Every budget counts from the mean clock arrival at the block's registers,
in mode ``func``, at every corner. The budgets of the top follow from the
requirements as a share of each period, and the tile's follow from the
top's, as listed below.

.. list-table::
   :header-rows: 1
   :widths: 24 12 14 14 36

   * - Interface
     - Clock
     - Outside
     - Inside
     - Derivation
   * - Tone bus and set select in
     - ``core_clk``
     - 3.4 ns
     - 3.875 ns
     - 45% of 7.5 ns for the sequencer, the rest less 0.225 ns of
       uncertainty to R1
   * - AXI4-Lite in and out
     - ``fabric_clk``
     - 6.75 ns
     - 7.8 ns
     - 45% of 15 ns for the fabric, the rest less 0.45 ns of uncertainty
   * - ``dac_data`` out, ``dac_align`` in
     - ``core_clk``
     - 4.9 ns
     - 2.375 ns
     - 65% of 7.5 ns for the DAC, the rest less 0.225 ns, shared as 1.4 ns
       in the tile, 0.45 ns in the top, 0.3 ns of OUT register skew and
       0.225 ns of margin
   * - Tile inputs from R2
     - ``core_clk``
     - 3.5 ns
     - 3.775 ns
     - clone register, feed wire and tile pin
   * - Tile ``dac_data`` and ``cap_data`` out
     - ``core_clk``
     - 5.875 ns
     - 1.4 ns
     - 7.5 less 0.225 less the tile's 1.4 ns share
   * - ``scan_in``, ``scan_out``
     - own chain clock
     - 2.0 ns
     - rest of period
     - no functional budget, closed at 7.5 ns and 40 ns
   * - ``scan_en``, ``scan_mode``
     - ``core_clk``
     - 0 ns
     - 7.5 ns
     - static in each mode, settled within one functional period
   * - ``core_rst_n``, ``fabric_rst_n``
     - none
     - any
     - 7.5 ns
     - asynchronous, bounded from the pin to the synchronizers

The constraints drive every input from an ``sg13g2_buf_2`` and load every
output with 10 fF, and each DAC pin with 20 fF. The chip must drive the
inputs at least as strongly and load the outputs no more. Minimum input
and output delays are 0 ns, so the chip must hold each input at least
until the mean clock arrival, and its capturing registers may need an
output held no longer than that arrival.

The worst slack at each interface in the recorded sign-off run of
top_fp8_r4 eco is listed below, setup over hold, in ns, for mode ``func``.
Each figure is the least of the endpoint slacks that the run's timer lists
for paths starting at an input of the interface or ending at an output of
it. The tiles are timed there by their Liberty views.

==========================  =================  =================  =================
Interface                   slow 1.08 V 125 C  typ 1.20 V 25 C    fast 1.32 V -40 C
==========================  =================  =================  =================
Tone bus and set select in  +1.459 / +0.373    +2.430 / +0.200    +2.961 / +0.098
AXI4-Lite in                +0.969 / +0.428    +3.712 / +0.227    +5.227 / +0.116
AXI4-Lite out               +6.822 / +0.577    +7.209 / +0.336    +7.422 / +0.196
``dac_align`` in            +0.838 / +0.394    +1.429 / +0.234    +1.754 / +0.135
``dac_data`` out            +0.834 / +0.582    +1.393 / +0.391    +1.702 / +0.276
==========================  =================  =================  =================

4 Clocks
========

Both clocks must come from one source. Every rising edge of
``fabric_clk`` must coincide with a rising edge of ``core_clk`` at the
block's pins, one in two. Paths between the two clocks are timed as
synchronous with no synchronizer and with the edges coincident at the pins.
Skew between the two clock pins is therefore covered only by the 50 ps of
hold uncertainty. The clocks in each mode are listed below.

==============  ========  ========  ===================  ==================
Clock           func      shift     Setup uncertainty    Hold uncertainty
==============  ========  ========  ===================  ==================
``core_clk``    7.5 ns    40 ns     0.225 ns (func)      50 ps
``fabric_clk``  15 ns     40 ns     0.45 ns (func)       50 ps
==============  ========  ========  ===================  ==================

The budgets of section 3 count from the mean clock arrival at the block's
registers. The chip's registers on the other side of each port must
therefore see their clock at that arrival, which is listed below from the
pin of each clock (top_fp8_r4 eco, its whole sign-off run). The project's
clock skew check finds the same means at slow and fast. The top's tree
allows for the tile's own insertion delay at the tile clock pins, 1.73 ns at
slow in tile_route_16 eco4.

==============  =======  =======  =======
Mean arrival    slow ns  typ ns   fast ns
==============  =======  =======  =======
``core_clk``    4.139    2.568    1.694
``fabric_clk``  3.838    2.412    1.650
==============  =======  =======  =======

5 Resets
========

``core_rst_n`` and ``fabric_rst_n`` are active low and may be asserted at
any time, without reference to a clock. Each clears a two-flop synchronizer
and is released on its own clock, so both clocks must run while a reset is
held and for the release. A pulse shorter than the minimum is not
allowed. The minimum lengths below cover the synchronizers, the
distribution stages and the longest access in flight across the crossing.

==================  ========================  ===========================================
Reset               Minimum (pin low)         Domain
==================  ========================  ===========================================
``core_rst_n``      8 ``core_clk`` cycles     datapath, gain-set loader, capture, tiles
``fabric_rst_n``    16 ``fabric_clk`` cycles  AXI4-Lite slave
==================  ========================  ===========================================

The two resets may be asserted and released in any order, alone or
together. All core logic, in the top and in the six tiles, leaves reset at
the same core edge. Counting the first core edge at which the synchronizer
samples ``core_rst_n`` high as edge 1, a gain-set strobe is first accepted
at edge 6. Counting the same way for ``fabric_rst_n`` on the fabric clock,
an AXI transfer is first accepted at fabric edge 5. While the core domain
is in reset, the slave accepts no write and no read of the gain or capture
stores, and STATUS shows the reset. The datapath keeps running through a
core reset, and from the first sample presented while the pin is low each
line outputs only its own two tones.

6 Power
=======

6.1 Hookup
----------

The block's supply pins are its TopMetal1 straps, which run north to south
across the whole block. The chip feeds them from TopMetal2 straps of its
own that run east to west across the block, with TopVia2 at every crossing
of a strap of the same net. The straps are listed below (top_fp8_r4 eco).

========  ======  =====  ============================================  ==================
Net       Straps  Width  x of the centres, um                          y, um
========  ======  =====  ============================================  ==================
VDD       71      2.20   74.58 + 76.52 k, k = 0 to 70                  0 to 1,243.62
VSS       71      2.20   68.38 + 76.52 k, k = 0 to 70                  0 to 1,243.62
VDD       2       2.20   35.66 and 5,471.18                            1,043.48 to 1,240.06
VSS       2       2.20   28.82 and 5,464.34                            1,043.48 to 1,240.06
========  ======  =====  ============================================  ==================

The chip's TopMetal2 straps of each net must cross the block at most
300 um apart, over its whole height. At that pitch the drop along the
TopMetal1 straps between crossings stays within the top's share (section
6.2). The chip's own TopMetal2 straps over the block must keep the kit's
TM2.bR spacing (5 um between lines where one is wider than 5 um and they
run side by side for over 50 um).

6.2 IR drop share
-----------------

Static IR drop is limited to 2% of the supply per rail, counted from the
crossings with the chip's TopMetal2 straps to every cell of the block. The
drop of the chip's own grid up to those crossings is outside this limit.
The 2% is shared as 1.0% in the tile, from its Metal5 pins to its cells,
and 1.0% in the top, from the crossings to its own cells and to the tile
pins. The figures at the 300 um pitch are listed below, in mV of the 1.2 V
supply at the workload power of section 6.3.

=============================================  ==========  ==========  ======
Part                                           VDD         VSS         Limit
=============================================  ==========  ==========  ======
Tile, pins to worst cell (tile_route_16 eco4)  1.13        1.10        12
Top, pins to worst cell (top_fp8_r4 eco)       5.17        4.28        12
Top, pins to tile supply terminal              0.45        0.45        --
Along TopMetal1 over the tiles (estimate)      1.71        1.99        --
Along TopMetal1 anywhere (estimate)            2.27        2.26        --
Crossings to the worst tile cell               3.29        3.54        24
Crossings to the worst top cell                7.44        6.54        24
=============================================  ==========  ==========  ======

The drop along the straps is estimated by ``scripts/ir_combined.py`` from
both recorded sign-off runs, by the method given in the run record Power
and IR Drop Analyses, section 3.

6.3 Current
-----------

The block draws 228.7 mW at the typical corner on the bench's sustained
workload, 191 mA from each rail, with each tile counted at 26.8 mW
(top_fp8_r4 eco and tile_route_16 eco4). Peak and corner-dependent
currents were not computed.

7 DAC Boundary
==============

The DAC latches sit south of the block, behind the analog guard ring. Each
``dac_dataL`` word comes from the output registers of tile L through a port
buffer in the block's south strip, with no logic between them. In
top_fp8_r4 eco, 40 of the 168 bits also pass a hold delay cell in the
strip. Each word carries I in bits 27 to 14 and Q in bits 13 to 0, both
signed Q2.12. The sample presented on the tone bus at core edge ``p`` is
latched by the DAC at edge ``p + 6`` (the project's latency check on
top_fp8_r4 eco).

The chip has 4.9 ns from the die pin to the DAC latch, covering the wire
through the guard ring, the latch setup time and the latch clock's offset
from the block's mean ``core_clk`` arrival. In top_fp8_r4 eco each word is
settled at the pin 1.54 ns after the mean arrival at slow, which is the
2.375 ns inside the budget less the worst setup slack of section 3. The
budget's minimum output delay of 0 ns means that the DAC latch may need the
data no longer than the mean arrival, and the block holds it 0.28 ns beyond
that at fast.

``dac_align`` passes a buffer in the south strip and is sampled by a
register of the capture logic in the logic band, against the same 4.9 ns
budget. It is used only as a capture trigger, and the capture starts with
the DAC word latched at the edge at which ``dac_align`` is presented high.

8 Scan
======

The block is full scan with 29 chains. Chains 0 to 23 run through the tiles
(tile L's chain c is chain 4L + c), chains 24 to 27 are the top's
``core_clk`` chains and chain 28 is its ``fabric_clk`` chain. Their lengths
in top_fp8_r4 eco, as its scan description gives them, are listed below.

=============  ======  ============  ==============
Chains         Count   Flops each    Clock
=============  ======  ============  ==============
0 to 23        24      621           ``core_clk``
24 to 26       3       794           ``core_clk``
27             1       792           ``core_clk``
28             1       109           ``fabric_clk``
=============  ======  ============  ==============

A load takes 794 shift cycles, 31.8 us at 25 MHz. Shift is entered in the
following order:

1. Hold ``core_rst_n`` and ``fabric_rst_n`` high. In shift the reset trees
   follow the pins directly, so a low pin clears the chain flops.
2. Set ``scan_mode`` and ``scan_en`` to 1, at least one 7.5 ns period
   before the first shift edge.
3. Run both clocks at 40 ns, with the rising edges of ``fabric_clk`` on
   rising edges of ``core_clk``.

Capture cycles (``scan_en`` at 0 with ``scan_mode`` at 1) are not a
signed-off mode, and their timing is not specified. After scan, ``scan_mode`` and ``scan_en`` are returned to 0 and both
resets are asserted for their minimum lengths before functional use,
because the registers hold the last shifted pattern.

9 What the Chip Must Keep
=========================

The conditions below are assumed by the constraints and the sign-off of
the block and must not be changed by the chip.

- ``scan_en`` and ``scan_mode`` are tied to 0 in functional use.
- ``core_clk`` and ``fabric_clk`` come from one source in the 2:1
  alignment of section 4, at the periods of each mode.
- The chip's registers at each port are clocked at the block's mean
  arrival and keep the budgets, drive strengths and loads of section 3.
- TopMetal2 over the block carries the chip's supply straps at the pitch
  of section 6.1. The block occupies Metal1 to TopMetal1 over its whole
  outline.
- Supply reaches the block only through TopVia2 onto its TopMetal1
  straps.
- The block is placed in R0, so the north edge faces the sequencer and
  ``dac_data0`` is the westmost line.
- The reset pins are held high during shift and are free of glitches.

10 Hand-off Views
=================

``make handoff`` writes the views of both levels into ``build/handoff/tile``
and ``build/handoff/top`` from the finished database of each level and the
extraction of its whole sign-off run. The make variables
``HANDOFF_TILE_RESULTS``, ``HANDOFF_TOP_RESULTS``, ``HANDOFF_TILE_SIGNOFF``
and ``HANDOFF_TOP_SIGNOFF`` select them. The views of the top are listed
below. The tile has the same set under the name ``xtc_tile``.

================================  =================================================
File                              Content
================================  =================================================
``xtc_top.gds``                   Layout with the six tiles merged
``xtc_top.lef``                   Abstract with pins, supply pins and obstructions
``xtc_top.v``                     Netlist for timing, without fill and decap cells
``xtc_top.pg.v``                  Netlist with supply connections and every cell
``xtc_top_CORNER.spef``           Parasitics of the sign-off extraction
``xtc_top_MODE.sdc``              Constraints of mode ``func`` or ``shift``
``xtc_top_MODE_CORNER.lib``       Liberty view of one mode and corner
``xtc_top_scan.json``, ``.stil``  Scan chains
``MANIFEST``                      Size, SHA-256 and source of every file
================================  =================================================

The corners are slow (1.08 V, 125 C), typ (1.20 V, 25 C) and fast
(1.32 V, -40 C).

The views of each level that are read in chip integration are committed
under ``views/xtc_tile`` and ``views/xtc_top``. These are the LEF
abstract, the Liberty view of each mode and corner, the SDC of each mode
and the scan description. The committed views of both levels are release
1.1's, written from tile_route_16 eco4 and top_fp8_r4 eco. The sign-off
configuration of each level lists them as rebuilt views, so its rebuilt
check fails when a committed view differs from the one that
``make handoff`` builds. The recorded runs named in section 1 pass that
check on all 11 views of each level. The GDS, the netlists and the SPEF
are not committed. They are rebuilt by ``make handoff``, and those of
release 1.1 are named by their SHA-256 checksums in its release notes
(Amiens-XTC Release 1.1, section 3). A rebuild repeats those checksums
only in part: the SPEF carry the date of their extraction, and in release 1.0 the tile's netlists
and SPEF and the GDS of both levels carry the checkout's folder in 54 wire
names made by synthesis (Amiens-XTC Release 1.0, sections 5 and 6).
Compare such a GDS by geometry (KLayout's ``strmxor``) and such a netlist
with the folder replaced. The netlists and GDS of release 1.1 name no
folder at either level.

10.1 Abstracts
--------------

The top's abstract blocks Metal1 to TopMetal1 over the whole outline and
gives VDD and VSS as pins on their TopMetal1 straps and on the Metal1 rails
and Metal5 straps at the east and west edges (section 2). It has no
TopMetal2. The tile's abstract blocks Metal1 to Metal4 and leaves Metal5
open between its supply straps, over which the top routes. The target
checks every abstract against its netlist and these layer rules, and checks
that the tile inside the top's GDS is the handed-off tile.

Every input pin carries ``ANTENNAGATEAREA`` on its own layer, the gate area
of the cell inputs on its net inside the block, and ``ANTENNADIFFAREA`` only
where a diode joins the pin's shape on that layer or below, so that the
chip's antenna check and repair see the gates behind the pin. A diode that
joins only above the pin's layer gives no credit. Every output pin carries
``ANTENNADIFFAREA`` where the block joins its driver's output to the pin on
that layer or below, and none otherwise, so that the chip's check counts
the wires from such an output to its own gates as unprotected, as they are
until the higher metal is made. The abstracts of both levels are written
this way, and their figures are listed below.

=====================  ===============  ===================  ====================
Abstract               Inputs with      Inputs with          Outputs with
                       gate area        diffusion area       driver diffusion
=====================  ===============  ===================  ====================
tile_route_16 eco4     367 of 367       215                  40 of 60
top_fp8_r4 eco         417 of 417       50                   170 of 238
=====================  ===============  ===================  ====================

The largest gate area is 2.90 um2 on a tile input and 11.61 um2 on the
top's ``core_clk``. The outputs without diffusion area are pins whose
drivers join above the pin's layer (all 20 of the tile's on Metal2, and 66
of the top's 68 on Metal2 and 2 on Metal4). ``scripts/handoff/check_lef.py``
requires the gate area on every input and checks that every antenna area
lies on one of the pin's own layers.

10.2 Constraints
----------------

Each SDC is the project's constraint set of the mode, read on the routed
layout and written back by the timer with every value resolved. The port
budgets refer to the clock pin of the register nearest the mean clock
arrival, which the file names, so the file applies to the netlists with
their parasitics.

10.3 Liberty views
------------------

Each view is written from the flat netlists of its level, the top with its
six tiles, and the sign-off parasitics, one corner per session, from the
mode's SDC without its port drivers. Inputs carry setup and hold
constraints against their clock pin, outputs carry clock-to-output delays
over the output load, and the clock pins carry the block's insertion delay.
``core_rst_n`` and ``fabric_rst_n`` appear as setup arcs against their
clocks. Their bound of one core period from the pin to the synchronizers
stands only in the SDC. The views contain no clock uncertainty.

The specification's derates (0.95 early, 1.05 late) are shared between the
views and the chip. The clock-to-output delays and the insertion delay are
nominal, and the chip must derate them as it derates any other cell. The
setup and hold constraints already contain the block's derates, with late
data and early clock inside the block for setup and early data and late
clock for hold, so the chip must not derate them again. A constraint is the
data delay less the clock delay inside the block, and no factor applied to
the whole constraint can stand for derates on both parts. In OpenSTA,
``set_timing_derate -early 0.95`` and ``set_timing_derate -late 1.05``
derate cell and net delays and leave timing checks alone, which is the
required use, and the mode's SDC holds exactly these lines. A derate on
timing checks (``-cell_check``) must not be set on the block's instance.
The views of release 1.0 hold nominal constraints. Used with the derates,
they are optimistic at the inputs by up to 0.504 ns of setup and 0.319 ns
of hold at slow, and they must be replaced.

``scripts/check_liberty_model.tcl`` times every port of a level from its
view, used as above, and from the flat netlists with the sign-off
parasitics, both with the mode's derates, with the budgets at the clock
pin and without drivers. It fails where the view's setup or hold slack
exceeds the flat slack by more than 20 ps at any port, and it reports the
largest difference of each sign. The worst differences of release 1.1's
views (tile_route_16 eco4 and top_fp8_r4 eco, each with its sign-off
extraction, ``make handoff-check`` on the final databases) are listed
below in ps, for mode ``func``. A positive figure is optimistic. Mode
``shift`` gave the same figures within 0.1 ps, and all 12 checks passed.

=====  ======  ===========  ==========  ============  ===========
Level  Corner  Input setup  Input hold  Output setup  Output hold
=====  ======  ===========  ==========  ============  ===========
tile   slow    0.0          0.0         0.0 to +0.8   -0.8 to +0.1
tile   typ     0.0          0.0         0.0 to +1.1   -0.9 to 0.0
tile   fast    0.0          0.0         0.0 to +1.0   -0.9 to 0.0
top    slow    0.0          0.0         -0.1 to +3.0  -2.8 to +0.2
top    typ     0.0          0.0         0.0 to +2.2   -2.1 to +0.1
top    fast    0.0          0.0         0.0 to +2.8   -2.6 to 0.0
=====  ======  ===========  ==========  ============  ===========

The input figures are within 0.1 ps, since the constraints are found path
by path as flat timing finds them. The output figures come from the
clock-to-output tables over the load and not from the derates. Note that every arc is
characterized at a sharp edge on each input and clock pin, and a slow edge
at a clock pin moves every arc. The block must therefore be signed off in
the chip from its netlists and parasitics, and the views serve for
planning.

10.4 Scan description
---------------------

The chains are traced from the netlists. ``xtc_top_scan.json`` gives each
chain's scan input and output, clock, edge, length and its flops in order
from the scan input, with the positions that hold the input inverted (none
in this block). ``xtc_top_scan.stil`` holds the same chains as a STIL
(IEEE 1450) ScanStructures block, without patterns. ``scan_en`` at 1
selects the scan path, and ``scan_mode`` must be 1 throughout.
