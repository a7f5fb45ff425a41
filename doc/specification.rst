==========================================================
Amiens-XTC Drive Crosstalk Cancellation Network
==========================================================

1 Design
========

Amiens-XTC is the drive crosstalk cancellation network of a 12-qubit
frequency-multiplexed control chip. Six drive lines carry two qubit tones
each. For every line the block outputs the line's own two tones plus up to
four weighted and delayed copies of any of the twelve tones, summed exactly
and rounded once, as one 28-bit complex sample per core cycle to the line's
on-die I/Q DAC. The six lines together deliver 800 MS/s at 133.33 MHz.

Correction coefficients are held in gain sets in SRAM and swapped in all
lines on the same sample by a strobe from the pulse sequencer. Two capture
SRAMs record 256 output samples of any two lines for calibration. An
AXI4-Lite slave on the fabric clock writes and reads gain sets, controls
capture and reads captured samples.

The block is hardened in two levels on IHP SG13G2. The line tile
``xtc_tile`` is hardened once and placed six times. The top level
``xtc_top`` holds the tone input and broadcast, the gain-set store, the set
loader, capture, the AXI4-Lite slave, the reset synchronizers and the six
tiles.

The ports, registers and the behaviour seen at them are specified in the
Amiens-XTC Interface Specification. This document gives the structure,
formats, timing and physical plan behind them.

2 Units
=======

The units of each level are listed below. Each unit is one Verilog module
of the same name in the RTL.

=====================  =====  ==========================================================
Unit                   Level  Function
=====================  =====  ==========================================================
xtc_tone_input         top    R1: tone streams, frame markers and set select at the pins
xtc_tone_clone         top    R2: one clone of the 288-bit tone bus, drives two tiles
xtc_set_loader         top    Strobe spacing, set read schedule, pending writes, swap
xtc_gain_port          top    Port registers, arbitration and read registers of one SRAM
xtc_gain_sram          top    Wrapper of the 256 x 64 gain SRAM
xtc_capture            top    Triggers, capture SRAM ports, capture read registers
xtc_cap_sram           top    Wrapper of the 256 x 32 capture SRAM
xtc_axi_slave          top    AXI4-Lite slave on ``fabric_clk``, reads the registers from the core domain
xtc_crossing           top    Toggle handshake between ``fabric_clk`` and ``core_clk``
xtc_core_access        top    Core side of register and memory accesses
xtc_reset_sync         top    Two-flop reset synchronizer
xtc_reset_dist         top    Reset distribution stages and shift-mode bypass
xtc_clock_gate         both   Wrapper of the scan clock gate sg13g2_slgcp_1
xtc_tile_reset         tile   Reset re-timing flop and shift-mode bypass
xtc_tone_taps          tile   Tap 0 register and gated taps 1 to 3 of all 12 tones
xtc_set_regs           tile   Pending and active sets, one-hot selects, Booth digits, tap enables
xtc_slot_select        tile   48-to-1 (tone, tap) select per slot, own-tone select register
xtc_cmul_sum           tile   Partial products and one carry-save tree, stages SA and SB
xtc_round_sat          tile   Carry-propagate add, rounding, OUT and capture registers
xtc_saturate           tile   Saturation select, one copy each for OUT and capture
=====================  =====  ==========================================================

The sizing parameter ``SLOTS`` is the number of correction slots per line.
Its value is fixed by the first synthesis (section 10).

3 Arithmetic
============

3.1 Formats
-----------

Tones and gains are signed Q1.11 (12 bits). The output of each line is
signed Q2.12 per component (14 bits). The formats used on the way are
listed below.

==================  ========  ======  =============================================
Quantity            Format    Bits    Range
==================  ========  ======  =============================================
Tone, gain          Q1.11     12      -1 to 1 - 2^-11
Real product        Q2.22     24      exact 12 x 12 signed product
Slot product        Q3.22     25      ``g_i x_i - g_q x_q`` or ``g_i x_q + g_q x_i``
Own tone, aligned   Q1.22     23      tone shifted left by 11
Exact sum           Q6.22     28      -32 to 32 - 2^-22, never overflows
Rounded sum         Q6.12     18      after rounding at bit 10
Output              Q2.12     14      -2 to 2 - 2^-12 after saturation
==================  ========  ======  =============================================

3.2 Line function
-----------------

For line ``L`` and each component, the block computes the exact sum of the
line's own tones ``2L`` and ``2L+1`` and of every active slot's complex
product:

.. code-block:: text

   sum_i = 2^11 (x_i[2L] + x_i[2L+1]) + SUM over slots ( g_i * x_i[k](n-d) - g_q * x_q[k](n-d) )
   sum_q = 2^11 (x_q[2L] + x_q[2L+1]) + SUM over slots ( g_i * x_q[k](n-d) + g_q * x_i[k](n-d) )

where slot ``s`` has source ``k``, delay ``d`` and gain ``(g_i, g_q)``, and
``x[k](n-d)`` is the sample of tone ``k`` presented ``d`` samples before the
current one. With SLOTS = 3, the largest magnitude is
2 x 2^22 + 3 x 2 x 2^22 = 8 x 2^22, and even four slots would give
10 x 2^22, well inside the 28-bit range, so no bit is dropped anywhere
before rounding. This follows the exact
long-accumulator dot product of Kulisch, "Die fünfte Gleitkommaoperation
für top-performance Computer", sections 6 and 9: the products are summed
without intermediate rounding and the result is rounded once.

Source codes 12 to 15 switch a slot off, so it adds exactly zero.

The sum is rounded once to Q6.12 at bit 10, half to even: the 18-bit result
is ``floor(sum / 2^10)``, plus one when the discarded ten bits exceed
``2^9``, or equal ``2^9`` and bit 10 of the sum is 1. The result is then
saturated to the 14-bit range -8192 to 8191. The DAC word carries I in bits
27 to 14 and Q in bits 13 to 0.

3.3 Slot fields
---------------

A slot is a 30-bit field, laid out as follows.

===========  ======  ==============================================
Field        Bits    Meaning
===========  ======  ==============================================
source       29:26   Tone 0 to 11; 12 to 15 switch the slot off
delay        25:24   Samples of delay, 0 to 3
gain_i       23:12   Real part of the gain, Q1.11
gain_q       11:0    Imaginary part of the gain, Q1.11
===========  ======  ==============================================

Gain set ``s`` (0 to 127) occupies words ``2s`` and ``2s+1`` of its line's
gain SRAM. Word ``2s`` holds slot 0 in bits 29:0 and slot 1 in bits 61:32.
Word ``2s+1`` holds slot 2 in bits 29:0. Bits 31:30 and 63:62 are stored
and read back but not used by the datapath. With SLOTS = 3, the upper half
of word ``2s+1`` (slot 3 of a four-slot layout) is stored and read back
but not used, so the layout stays that of four slots.

4 Pipeline and Latency
======================

The register stages on the path from a tone port to a DAC port are listed
below. Stage 1 is the top's input register, stages 2 and 3 carry the tone
bus across the die, and stages 4 to 6 are the tile's pipeline. Register
groups carry the names in the second column in their instance paths, so
scripts find them by name.

=====  ==========  =====================================================================
Stage  Register    Logic in front of it
=====  ==========  =====================================================================
1      R1          Input buffers from the tone bus pins
2      R2          Broadcast wire to the three clones, each near a pair of tiles
3      T0          Feed wire from a clone into its two tiles (tile input register)
4      SA          48-to-1 select, Booth partial products, first compressor level
5      SB          Remaining compressor levels over all slots and own tones
6      OUT         28-bit carry-propagate add, rounding and saturation
=====  ==========  =====================================================================

The latency from a tone port to a DAC port is L = 6 core cycles at zero
programmed delay: a sample presented at edge ``p`` is latched by the DAC at
edge ``p + 6``. It is the same for every line, every slot and both own
tones, because every contribution passes through the same six registers. A
slot with delay ``d`` carries the sample presented ``d`` edges earlier, so
its latency is ``6 + d``. The requirement allows up to 11 cycles.

The taps T1 to T3 of each tone are a delay line behind T0 and are exempt
from the stage-balance rule. Stages 4 to 6 are held to it: each one's worst
register-to-register path at the slow corner lies within 1.2 ns of the
slowest. The stage boundaries are at compressor levels, so they can be
moved without changing the latency.

5 Gain Sets and the Swap
========================

5.1 Memories
------------

The memories are the kit's single-port macros behind wrappers that tie
``A_DLY`` to 1 and hold the BIST inputs inactive.

===========  ================================  =========  =========================
Instance     Macro                             Size um    Content
===========  ================================  =========  =========================
u_gain0..5   RM_IHPSG13_1P_256x64_c2_bm_bist   784 x 119  Line L, 128 gain sets
u_cap0..1    RM_IHPSG13_1P_256x32_c2_bm_bist   417 x 119  256 samples of line A, B
===========  ================================  =========  =========================

The read data of every SRAM is registered next to the macro one cycle after
the read, because its clock-to-output is about 5.2 ns at the slow corner.
The set loader and the AXI path have separate read registers. The AXI read
register is loaded only in the cycle that returns an AXI read, so a set
load never replaces AXI read data (review finding O2).

5.2 Swap schedule
-----------------

A strobe on ``seq_set_strobe`` loads set ``seq_set_index`` into all six
tiles. The schedule below counts core edges from the edge at which the
strobe is presented (edge 0).

=====  ===================================================================
Edge   Action
=====  ===================================================================
0      R1 takes the strobe and the set index
1      Port registers of all six gain SRAMs take a read of word 2s
2      SRAMs read word 2s; port registers take word 2s+1
3      Loader read registers take word 2s; SRAMs read word 2s+1
4      Loader read registers take word 2s+1; transfer registers take word 2s
5      Tile pending slots 0 and 1 written; transfer registers take word 2s+1
6      Tile pending slot 2 written (second pending write)
7, 8   Taps of newly used tones fill
9      Tile active set takes the pending set (third fill edge)
=====  ===================================================================

The swap constant is therefore K = 7. The new set applies to every line
from the output sample that carries the input sample presented at edge 7
(latched by the DAC at edge 13). The sample presented at edge 6 still uses
the old set.

Tap ``d`` of tone ``k`` is enabled while any slot of the active or the
pending set has source ``k`` and a delay of ``d`` or more (review finding
O1). Each tap is loaded from the one before it, so a newly used tap holds a
correct sample after ``d`` enabled edges. The three fill edges 7, 8 and 9
count from the second pending write.

A strobe presented fewer than K edges after the previous accepted strobe is
ignored and counted in STROBE_OVERRUN. A strobe exactly K edges later is
accepted. Strobes during core reset are ignored and not counted. After core
reset every slot is off, so every line outputs its own tones.

Set loads have priority on the gain SRAMs. An AXI access that meets a set
load waits for its two reads, and one cycle more when an AXI read and an
AXI write meet on the same SRAM, so at most three core cycles (review
finding L6). The write is then performed first.

6 Capture
=========

A capture writes 256 consecutive output samples of line A into ``u_cap0``
and of line B into ``u_cap1``, as words ``{4'b0, sample[27:0]}`` at
addresses 0 to 255. It is armed by a write of CAPTURE_CTRL with START set,
and starts on one of three triggers.

=================  ===============================================================
Trigger            First captured sample (word 0)
=================  ===============================================================
Software           An output sample shortly after the write is performed
Frame marker       The output that carries the marked input sample (DAC edge p + 6)
``dac_align``      The DAC word latched at the edge at which ``dac_align`` is high
=================  ===============================================================

A frame marker presented at edge ``p`` on the chosen stream is delayed in
step with the datapath, so word 0 is the sample that the DAC latches at
edge ``p + 6``. The tile's capture register is a clock-gated copy of its
output register, enabled for lines A and B while a capture is armed or
running. At the top, each tile has its own line select and sample
register for each store. The sample register holds the tile's capture
data when the tile is that store's line and zero otherwise, and the
store's data register takes the OR of the six, so the samples reach the
stores with the same latency as through a multiplexer. A select follows
CAPTURE_CTRL one edge later. Line numbers can change only while no capture
is armed, and the first sample that reaches a store is taken three edges
after the arming write, so every stored sample sees settled selects.

7 Clocks and Modes
==================

Both clocks come from one source. The rising edges of ``fabric_clk`` are
aligned to every second rising edge of ``core_clk`` at the block's pins.

============  ============  ========  ========  ==========================================
Clock         Port          func      shift     Drives
============  ============  ========  ========  ==========================================
core_clk      core_clk      7.5 ns    40 ns     Datapath, SRAMs, loader, capture, tiles
fabric_clk    fabric_clk    15 ns     40 ns     AXI4-Lite slave
============  ============  ========  ========  ==========================================

The slave reads the registers from the core domain, where they are held.

Setup uncertainty is 3% of each period and hold uncertainty 50 ps, met at
the slow and the fast corner. Paths between the two clocks are timed as
synchronous, with no synchronizer and no multicycle path. Requests cross by
a toggle handshake (section 8).

The two modes are ``func`` and ``shift``. In ``shift``, ``scan_mode`` and
``scan_en`` are 1 and both clocks run at 25 MHz. ``scan_en`` drives the
test enable of every clock gate and the scan enable of every flop.
``scan_mode`` selects the reset pin at the root of every reset tree, so
during shift no chain flop can reset another (review finding L2).

7.1 Scan chains
---------------

Every flip-flop is a scan flip-flop on a chain, stitched by placed location
within one clock domain and ending on no first stage of a synchronizer.
Tile L's chain c is the top's chain 4L + c, so the top's ``scan_in`` and
``scan_out`` bits 0 to 23 run through the six tiles. Bits 24 to 27 are the
top's own ``core_clk`` chains and bit 28 its ``fabric_clk`` chain. The
chains stitched so far are listed below.

==============  ======  ==========  ====================================
Chains          Count   Flops each  Domain
==============  ======  ==========  ====================================
Tile 0 to 3     4       621         ``core_clk`` (per tile)
Top 24 to 26    3       721         ``core_clk``
Top 27          1       719         ``core_clk``
Top 28          1       109         ``fabric_clk``
==============  ======  ==========  ====================================

The lengths are those of top_route_2, which the scan shift simulation
measured in every chain.

8 Resets and the Clock Crossing
===============================

8.1 Reset structure
-------------------

Each domain has an active-low reset pin, ``core_rst_n`` and
``fabric_rst_n``. The pin clears a two-flop synchronizer asynchronously,
and the synchronizer releases it on the domain's clock. These are the only
flops that a reset pin clears directly. Registered distribution stages
follow, so every other register sees its reset change only right after an
edge of its own clock. The clock must therefore run while a reset is held.

The synchronized core reset reaches every tile through equal registered
stages, and each tile re-times its ``rst_n`` input once. The top's own core
logic takes its reset through the same number of stages, so all core logic
in the block leaves reset at the same core edge (review finding L4).

The SRAM port registers, the crossing registers and every register that
feeds them (set loader, arbiters and the AXI control state) take a
synchronously asserted and released reset. A reset therefore never moves an
SRAM's inputs inside its setup and hold window (review finding L3), and an
access in flight when a reset starts either completes or does not start.

8.2 Toggle handshake
--------------------

A request crosses from ``fabric_clk`` to ``core_clk`` as a request toggle
and a payload held stable in the fabric domain. The core performs the access
and answers with an acknowledge toggle, a performed bit and read data, held
stable in the core domain. On a reset of one side alone, that side's toggle
takes the other side's value, and both toggles clear when both sides are in
reset, so a reset of one domain can neither lose nor invent an access
(review finding L1). The core starts no request while it sees the fabric
domain in reset, so a fabric reset that meets an acknowledge cannot invent
an access.

8.3 Minimum reset lengths
-------------------------

The minimum lengths below are long enough for the synchronizers, the
distribution stages, the longest core access with its acknowledge, and the
request toggle's final update.

==============  =====================  ==========================================
Reset           Minimum (pin low)      Covers
==============  =====================  ==========================================
core_rst_n      8 core_clk cycles      Synchronizer, distribution, status to fabric
fabric_rst_n    16 fabric_clk cycles   Longest core access, acknowledge, toggle update
Both            16 fabric_clk cycles   The longer of the two
==============  =====================  ==========================================

9 Floorplan, Power Grid and Clock Tree
======================================

9.1 Die
-------

The die is stacked from south to north as listed below. The tile outline is
derived from 52% utilization and is fixed, since RTL freeze is declared
(commit 4585f44). The top's outline follows from the bands.

=================  ==========  ============================================================
Band               Height um   Content
=================  ==========  ============================================================
Gain SRAM row      125         G0 to G5, pins facing south, 784.48 x 118.78 um each
Port band          45          Gain SRAM port registers, each line's set register, R1
Logic band         325         C0, C1, capture engine, R2 clones, tile fan-in, loader control,
                               core access, AXI slave and crossings
Tile row           720         Tiles 0 to 5 in line order, about 900 um wide, R0
South strip        22.68       DAC port buffers and their hold cells
=================  ==========  ============================================================

The ``dac_align`` register belongs to the capture engine and is placed
with it in the logic band (at about 2,543, 953 um in release 1.1), since
no region holds it in the south strip. Its input comes up channel 2/3 from
the pin and meets setup by 0.838 ns at slow.

The tile is 888.00 x 721.98 um (section 10). Six tiles with five channels
of 30.24 um give a row of 5,479.2 um, and the die is 5,499.36 um wide and
1,243.62 um tall. Gain SRAM L sits over tile L. G2 and G3 are flush with
the outer edges of tiles 2 and 3, which opens a centre gap of 237 um
between them.

The capture SRAMs C0 and C1 stand over channels 1/2 and 3/4, where the
fewest tone wires pass from the clones to the tiles, 90 um below the
logic band's top. The channel over them carries the core access's wires
to the gain ports of the far side (at most 325 nets at C0's north-west
corner, 47% of the tracks across it), and the 110 um under them the tone
and capture wires (at most 251 nets, 49%). In release 1.0 they stood flush
with the port band under the AXI and scan pins, the band was 280 um, and
the die 1,202.04 um tall; 320 nets then had to cross 263 tracks at C0's
north-west corner, where the route left shorts. The logic band is 325 um
for that channel, and its busiest cut beside the centre gap, crossed by
about 1,300 nets, then needs about 72% of the horizontal tracks of Metal3
and Metal5. Each capture SRAM's edges lie in the outer halves of the gcell
rows and columns of global route (7.2 um from the die origin), so that the
gcells they cut lie mostly beside the SRAM.

9.2 Pin capacity
----------------

North pins are placed on Metal2 and Metal4 at two-track spacing
(0.96 um). The capacity of each gap is listed below.

===========  ========  =========  =====================================  ======
Gap          Width um  Slots      Pins                                   Used
===========  ========  =========  =====================================  ======
Centre 2/3   237       2 x 247    Tone bus, set select, clocks, resets    310
Gap 0/1      134       2 x 139    AXI4-Lite                               114
Gap 4/5      134       2 x 139    Scan                                    60
Tile north   800       2 x 833    Tile inputs, capture data, scan         399
===========  ========  =========  =====================================  ======

The tile's tone pins stand in bit order: bit b of the twelve I streams,
then bit b of the twelve Q streams, for b from 0 to 11, five sites
(2.40 um) apart, with one slot left free for the clock at the centre of
the north edge. The control and set pins stand at 0.96 um west of them,
and the set, capture and scan output pins east of them, so the north pins
span 800 um. Each tap register of the tile then sits in the column under
the pins of its bit, and the 48 inputs of one select bit stack in that
column.

9.3 Timing budgets
------------------

Budgets at each boundary in ``func`` are listed below. A port budget counts
from the mean clock arrival at the registers.

===========================  ====================================================
Boundary                     Budget
===========================  ====================================================
Tone bus and set select in   3.4 ns outside, 3.875 ns to R1 after uncertainty
AXI4-Lite in and out         6.75 ns outside, 7.8 ns inside after uncertainty
R2 to tile T0                3.5 ns outside the tile (clone, wire, tile pin)
OUT to DAC port              2.375 ns: tile 1.4, top 0.45, OUT skew 0.3, margin 0.225
===========================  ====================================================

The DAC budget is 7.5 - 4.9 - 0.225 = 2.375 ns from the mean clock arrival
to the die pin. The tile's 1.4 ns share is measured from the OUT registers'
clock pins to its ``dac_data`` pin, so the tile's own clock insertion delay
is not charged to it. The tile's output constraint is therefore
7.5 - 0.225 - 1.4 = 5.875 ns of external delay counted from the mean clock
arrival at its registers. The OUT registers' clock arrival must lie within
150 ps of the mean.

9.4 Power grid
--------------

Static IR drop is shared as 1.0% for the tile and 1.0% for the top, 2% per
rail in total. The tile grid has Metal1 rails, Metal4 stitch straps and
Metal5 straps, which are the tile's supply pins. The top's grid uses Metal5,
also across the SRAMs to reach their Metal4 supply pins, and TopMetal1,
which crosses the tiles and joins their Metal5 straps. TopMetal2 belongs to
the chip and is not used.

9.5 Clock tree
--------------

The core clock enters at the north centre. The top's tree feeds the six
tile clock pins by matched branches and its own registers, allowing for the
tile's internal insertion delay from its timing view. The gain and capture
SRAM clock pins hang on an early branch, about 0.6 ns ahead of their port
registers, because the macros need about 1 ns of input hold at the slow
corner (review finding B5). The fabric tree is balanced to the core tree at
the crossing registers. Both trees keep the kit's fanout limit of 8.

10 Size
=======

The active set holds, for each slot, a one-hot (tone, tap) select and the
Booth radix-4 digits of its gains, recoded when the pending set is
written, so stage 4 starts from registers. An off slot has an all-zero
select and adds exactly zero whatever its digits. ``line_id`` is decoded
into a one-hot own-tone register that is loaded every cycle with the
tones, so ``line_id`` must be static in use.

``SLOTS`` was set from the first synthesis of the tile in the flow
(ABC area script, flat, slow corner), counted without the buffers that ABC
inserts. The counts are listed below.

=======  ===========  ============  ==========  ================
SLOTS    Cells        Flip-flops    Buffers     Cells less buffers
=======  ===========  ============  ==========  ================
4        24,770       2,582         2,273       22,497
3        18,722       2,289         1,264       17,458
=======  ===========  ============  ==========  ================

Three slots bring the tile nearest the 17,000 cells of the requirements, so
``SLOTS`` is 3. The throughput does not depend on it. After stage 4 was made
to start from registers (Booth digits and the own-tone select) and one
compressor level moved from stage 4 to stage 5 for stage balance, the tile
synthesizes to 18,365 cells, or 17,061 without ABC buffers, with 2,484
flip-flops and 40 clock gates.

The top's own logic, with the tiles and SRAMs as macros, synthesizes in
the flow to 6,968 cells with 3,283 flip-flops and four clock gates
(top_route_4, with the capture engine's per-tile sample registers).

The placed counts, without fill and diodes (the IHP rows need no tap
cells), lie well above the plan of about 17,000 cells a tile, 13,000 at
the top and 115,000 in all, and the planned sizes are corrected to them.
The tile holds 22,656 cells after its ECO (tile_route_15): 2,524
flip-flops, 3,414 buffers and delay cells (clock tree, repair and port
buffers) and 16,718 other cells, where ABC's area mapping gave 17,061
without its buffers. The top holds 22,137 (top_route_5 before its ECO):
3,287 flip-flops, 11,156 buffers and delay cells and 7,694 other cells.
Its buffers are the long wires of the tone bus, the SRAM ports and the
register read path, the clock branches to the tiles and SRAMs, and hold
buffers at the tile and SRAM inputs. The block therefore holds about
158,000 placed cells, six tiles of about 22,700 and a top of about
22,000.

The tile outline follows from the placed cell area of the first routed
tile, 333,244 um2, at 52% utilization. The height is the tile row, 191
rows of 3.78 um or 721.98 um, so the width is 333,244 / 0.52 / 721.98 =
887.6 um, rounded up to 1,850 sites of 0.48 um, or 888.00 um. The tile is
888.00 x 721.98 um, 641,118.24 um2. The die of section 9.1 is 5,499.36 x
1,243.62 um, 6,839,114.1 um2.
