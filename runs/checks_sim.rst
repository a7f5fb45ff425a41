==========================================================
Amiens-XTC Scan and Reset Simulations
==========================================================

1 Scan Shift
============

Every scan chain of both levels is flushed in mode ``shift``
(``scan_mode`` = 1, ``scan_en`` = 1, both reset pins high and the other
inputs at 0) on the gate-level netlists in Icarus, with both clocks at
25 MHz. Tile L's chain c is the top's chain ``4L+c``. The top's netlist
and the tile's netlist are read side by side, and the SRAMs are replaced
by stubs with unknown read data, because no chain passes through them.
The expected length of each chain is its line count in the flow's
``scan_chains.txt``: the tile's file gives chains 0 to 3, and the top's
file gives chains 24 to 28 by their ``scan_out`` bit. A missing file, or
one with other chain numbers, fails the check.

Each chain takes the sequence below, where R is the longest expected
chain plus 16 and c is the chain number. The first 1 at ``scan_out``
gives the measured length. From the cycle at which the chain is full,
each bit at ``scan_out`` must be known and equal the bit shifted in one
chain length earlier.

.. list-table::
   :header-rows: 1
   :widths: 22 18 60

   * - Segment
     - Cycles
     - Purpose
   * - All 0
     - R
     - Flushes the unknown state and fills the chain with 0
   * - All 1
     - R + c
     - Fills the chain with 1; its first bit measures the length
   * - 0011 repeated
     - R
     - Walks both values through the chain, at a phase of c
   * - All 0
     - R + 29 - c (top), R + 4 - c (tile)
     - Shifts the pattern out

The different run lengths and phases make two chains whose ports are
swapped mismatch. Cell models are built by Yosys from the kit's typical
Liberty view, so the flops update by nonblocking assignment and no bit
is lost behind a clock tree. Liberty describes the clock gate
``sg13g2_slgcp_1`` by a state table that Yosys does not read, so its model
is written in ``tb/sim_clock_gate.v``.

2 Four-State Reset
==================

The top is simulated in Icarus from an all-unknown state, at RTL and on
the gate-level netlists, with the core clock at 133.33 MHz and the fabric
clock rising on every second core edge. Both reset pins are low from time
zero, and the other inputs hold defined values, with the scan inputs at 0
and the response READY inputs at 1. Each pin rises 1 ns after its last
low edge. The SRAMs are the kit's functional models.

The control outputs, taken from the Amiens-XTC Interface Specification,
section 2, are listed below. The block has no interrupt and no valid on
the DAC data. Read data, DAC data and ``scan_out`` are not control
outputs.

.. list-table::
   :header-rows: 1
   :widths: 30 10 60

   * - Output
     - Bits
     - Function
   * - ``s_axi_awready``, ``s_axi_wready``
     - 1, 1
     - Write address and data handshake
   * - ``s_axi_bvalid``, ``s_axi_bresp``
     - 1, 2
     - Write response
   * - ``s_axi_arready``
     - 1
     - Read address handshake
   * - ``s_axi_rvalid``, ``s_axi_rresp``
     - 1, 2
     - Read response

The nine bits are sampled at each falling core edge. After both pins are
high, one unknown or floating bit fails the check. Sixteen fabric cycles
after the later release, seven accesses run: a read of ID, a gain store write
and its read-back, a read of STATUS, a refused write of ID (SLVERR), an
unmapped read (DECERR) and a capture store read. Each must answer within
64 fabric cycles with the response of the Interface Specification,
section 4.2. The run ends 400 core edges after the later release. The two
release orders are listed below, each with the minimum lengths of the
Interface Specification, section 5.1.

.. list-table::
   :header-rows: 1
   :widths: 20 25 25 30

   * - Order
     - ``core_rst_n`` low
     - ``fabric_rst_n`` low
     - Released first
   * - core-first
     - 8 core edges
     - 16 fabric edges
     - Core, at core edge 8
   * - fabric-first
     - 40 core edges
     - 16 fabric edges
     - Fabric, at core edge 31

3 Results
=========

The netlists available now are the placed tile of tile_place_7 and the
top in global placement with chains 24 to 28 stitched, from a top flow
run in progress whose scripts are not part of this revision. The results
are listed below. Of the final netlists only the tile's (tile_route_6) has
been simulated since, and passed (``runs/tile_route.rst`` section 6).

.. list-table::
   :header-rows: 1
   :widths: 20 36 44

   * - Check
     - Netlists
     - Result
   * - ``make scan-tile``
     - tile_place_7 (2,349 flops)
     - Pass: chains of 588, 588, 588 and 585 measured as in the chain
       file, 1,833 to 1,836 bits compared a chain, none wrong or unknown
       (25 s)
   * - ``make scan-top``
     - Top in global placement (2,991 top-level scan flops) with six
       tile_place_7 tiles
     - Pass: 29 chains, 17,085 flops, 2,977 shift cycles; chains 24 to 28
       measured 721, 721, 721, 719 and 109 as in the chain file (7 min)
   * - ``make reset-xstate-rtl``
     - RTL
     - Pass in both orders: control outputs known from core edge 5,
       no unknown sample in 400 core edges after release, seven accesses
       answered as specified (1 s)
   * - ``make reset-xstate-gate``
     - Top in global placement, and top_place_3, each with six
       tile_place_7 tiles
     - Pass in both orders on both, with the figures of the RTL (4 min, of
       which 3.5 min compile)

On the clock tree netlist of tile_grt_trial (chains of 573, 573, 573 and
570 flops), the scan check passed with the Yosys models and with the
kit's cell models alike.

3.1 Routed Top
--------------

``make sim-scripts`` ran on the netlists of the routed top (top_route_2)
and of the tile it holds (tile_route_6):

.. code-block:: text

   scan-shift tile: 4 chains, 2484 flops, 2552 shift cycles, 0 of 4 chains failed: PASS
   chain 24: measured 721, chain file 721, 2257 bits compared, 0 mismatched, 0 unknown: PASS
   chain 27: measured 719, chain file 719, 2259 bits compared, 0 mismatched, 0 unknown: PASS
   chain 28: measured 109, chain file 109, 2869 bits compared, 0 mismatched, 0 unknown: PASS
   scan-shift top: 29 chains, 17895 flops, 2977 shift cycles, 0 of 29 chains failed: PASS
   reset-xstate gate/core-first: 401 core edges checked after release, 0 unknown samples: PASS
   reset-xstate gate/fabric-first: 400 core edges checked after release, 0 unknown samples: PASS

The top's own chains 24 to 27 (core_clk) hold 721, 721, 721 and 719 flops
and chain 28 (fabric_clk) 109.

On top_route_3, whose capture engine has the twelve line select
registers, and its tile_route_6, the same run (5 min 19 s on two cores)
gave:

.. code-block:: text

   scan-shift tile: 4 chains, 2484 flops, 2552 shift cycles, 0 of 4 chains failed: PASS
   chain 24: measured 724, chain file 724, 2266 bits compared, 0 mismatched, 0 unknown: PASS
   chain 27: measured 722, chain file 722, 2268 bits compared, 0 mismatched, 0 unknown: PASS
   chain 28: measured 109, chain file 109, 2881 bits compared, 0 mismatched, 0 unknown: PASS
   scan-shift top: 29 chains, 17907 flops, 2989 shift cycles, 0 of 29 chains failed: PASS
   reset-xstate rtl and gate, core-first and fabric-first: PASS

Each of the top's chains now ends in a port buffer, which the shift passes
through.

4 Checks and Their Failing Inputs
=================================

Each check was run once on a bad input in a scratch folder and failed as
listed below. The copies are not kept.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Check
     - Bad input
     - Result
   * - ``make scan-tile``
     - tile_place_7 netlist in which the scan input of flop 301 of chain 2
       is joined to that of flop 300, so that flop 300 is bypassed
     - Exit 1: "chain 2: measured 587, chain file 588, 1833 bits compared,
       302 mismatched, 0 unknown: FAIL"
   * - ``make scan-tile``
     - No chain file
     - Exit 1: "chain file ... is missing"
   * - ``make scan-top``
     - top_place_3, placed before the top's chains were stitched, with the
       chain file of the later top flow run (chains of 721, 721, 721, 719
       and 109 flops)
     - Exit 1: chains 0 to 23 pass, chains 24 to 28 show no 1 at
       ``scan_out`` (1,129 to 1,133 bits wrong each), "5 of 29 chains
       failed: FAIL"
   * - ``make reset-xstate-rtl``
     - RTL with the reset of ``s_axi_bresp`` removed in the AXI slave
     - Exit 1: "bresp xx" from the release on, "46 unknown samples", known
       only from core edge 77, after the first write response

5 Final Netlists
================

``make sim-scripts`` ran on release 1.1's final netlists (tile_route_16
eco4 and top_fp8_r4 eco, with the chain files of their flow runs) in 7
minutes:

.. code-block:: text

   scan-shift tile: 4 chains, 2484 flops, 2552 shift cycles, 0 of 4 chains failed: PASS
   scan-shift top: 29 chains, 18187 flops, 3269 shift cycles, 0 of 29 chains failed: PASS
   reset-xstate rtl/core-first: PASS
   reset-xstate rtl/fabric-first: PASS
   reset-xstate gate/core-first: PASS
   reset-xstate gate/fabric-first: PASS

6 Not Checked
=============

The simulations have zero delay, so shift timing is left
to sign-off's ``shift`` mode. The reset check covers the release from
power-up only. A reset in mid-traffic, each reset alone and an access in
the first cycle after a reset are covered by the self-checking testbench.
