==========================================================
Amiens-XTC Interface Specification
==========================================================

1 Overview
==========

This document specifies everything that is seen at the ports and
registers of ``xtc_top`` and of the line tile ``xtc_tile``, fully enough
to verify the block from its ports. The structure behind it is given in
the Amiens-XTC Specification.

Edges are rising edges of ``core_clk`` unless stated. A value is
*presented at edge n* when it is stable at the port before edge n and the
block samples it at edge n. An output is *latched at edge n* when a
receiver that samples it at edge n sees it.

2 Ports of xtc_top
==================

The top-level ports are listed below by interface. Budgets apply in mode
``func`` and count from the mean clock arrival at the registers.

================  ==========================  ====  ============  ==========  ====================
Interface         Port                        Dir   Width         Clock       Budget
================  ==========================  ====  ============  ==========  ====================
Clocks            core_clk                    in    1                         7.5 ns
                  fabric_clk                  in    1                         15 ns
Resets            core_rst_n                  in    1             async       active low
                  fabric_rst_n                in    1             async       active low
Tone bus          seq_tone_i                  in    144           core_clk    input 3.4 ns
                  seq_tone_q                  in    144           core_clk    input 3.4 ns
                  seq_frame                   in    12            core_clk    input 3.4 ns
Set select        seq_set_index               in    7             core_clk    input 3.4 ns
                  seq_set_strobe              in    1             core_clk    input 3.4 ns
AXI4-Lite         s_axi_awaddr                in    16            fabric_clk  input 6.75 ns
                  s_axi_awvalid, awready      in,   1, 1          fabric_clk  6.75 ns
                                              out
                  s_axi_wdata, wstrb          in    32, 4         fabric_clk  input 6.75 ns
                  s_axi_wvalid, wready        in,   1, 1          fabric_clk  6.75 ns
                                              out
                  s_axi_bresp, bvalid         out   2, 1          fabric_clk  output 6.75 ns
                  s_axi_bready                in    1             fabric_clk  input 6.75 ns
                  s_axi_araddr                in    16            fabric_clk  input 6.75 ns
                  s_axi_arvalid, arready      in,   1, 1          fabric_clk  6.75 ns
                                              out
                  s_axi_rdata, rresp, rvalid  out   32, 2, 1      fabric_clk  output 6.75 ns
                  s_axi_rready                in    1             fabric_clk  input 6.75 ns
DAC               dac_data0 .. dac_data5      out   28 each       core_clk    output 4.9 ns
                  dac_align                   in    1             core_clk    input 4.9 ns
Scan              scan_en, scan_mode          in    1, 1          static      shift only
                  scan_in, scan_out           in,   29, 29        both        shift only
                                              out
================  ==========================  ====  ============  ==========  ====================

Stream ``k`` (0 to 11) occupies bits ``12k+11`` to ``12k`` of
``seq_tone_i`` and ``seq_tone_q``, and bit ``k`` of ``seq_frame``. Each
DAC word carries I in bits 27 to 14 and Q in bits 13 to 0, both signed
Q2.12. ``scan_en`` and ``scan_mode`` are 0 in functional operation.
Scan chains ``4L+c`` pass through tile L's chain ``c``; chains 24 to 27
are the top's ``core_clk`` chains and chain 28 its ``fabric_clk`` chain.

3 Datapath
==========

3.1 Output sample
-----------------

In every core cycle each line outputs one sample computed from the
samples presented on the tone bus, as defined in the Amiens-XTC
Specification, section 3. A sample presented at edge ``p`` contributes to
the output latched at edge ``p + 6`` through the line's own tones and
through every slot with delay 0, and to the output latched at edge
``p + 6 + d`` through a slot with delay ``d``. The latency is the same for
every line, slot and own tone. There is no valid signal and no
backpressure: every cycle carries a sample.

3.2 Gain-set swap
-----------------

A strobe presented at edge ``t`` on ``seq_set_strobe`` with index ``s`` on
``seq_set_index`` is accepted when the core domain is out of reset and
no strobe was accepted at edges ``t - 6`` to ``t - 1``. An accepted strobe
makes set ``s`` active in all six lines for the outputs that carry input
samples presented at edge ``t + 7`` and later. Outputs that carry input
samples presented at edge ``t + 6`` or earlier use the previous set. A
slot with delay ``d`` of the new set carries, in the output of input
sample ``t + 7``, the tone sample presented at ``t + 7 - d``, even when
that tone was not used by the old set.

A strobe that is not accepted because of the spacing rule increments
STROBE_OVERRUN and has no other effect. A strobe presented while the
core domain is in reset has no effect and is not counted. After the core
domain leaves reset every slot of every line is off, so each line outputs
the sum of its own two tones.

The set read by a load is the content of the gain SRAM words ``2s`` and
``2s+1`` at edges 2 and 3 after the strobe. An AXI write to one of these
words that completes (BVALID) before the strobe is presented is seen by
the load. An AXI write that is in flight while the strobe is presented
may or may not be seen; the order is free.

4 AXI4-Lite Slave
=================

4.1 Protocol
------------

The slave handles one write and one read at a time. A write is accepted
when AWVALID and WVALID are both high: AWREADY and WREADY are then
asserted together for one cycle. The response follows on B. A read is
accepted with ARREADY and answered on R. Address bits 1:0 are ignored.
WSTRB selects the bytes written, both in the gain store and in
CAPTURE_CTRL. No PROT signals are present. READY is registered, so it
rises one fabric cycle after VALID at the earliest.

The response latency is counted in fabric cycles from the handshake edge
(the fabric edge at which VALID and READY are both high) to the first
fabric edge at which BVALID or RVALID is high. Its maximum for each target
is listed below.

==========================================  =======  =====================  ==================
Target                                      Idle     Meeting a set load     Load and a write
==========================================  =======  =====================  ==================
Register read, DECERR, other SLVERR write    1        1                      1
CAPTURE_CTRL write, OKAY or SLVERR           3        3                      3
Gain store write                             3        4                      4
Gain store read                              4        5                      6
Capture store read                           4        4                      4
==========================================  =======  =====================  ==================

Idle means that no set load or other AXI access meets the access on its
SRAM. A gain store read that meets an AXI write alone has the bound of the
column Meeting a set load.

4.2 Address map
---------------

The register and memory map is listed below. RESP gives the response of
every access.

================  =====================  ======  ===============================================
Address           Name                   Access  Response
================  =====================  ======  ===============================================
0x0000            ID                     RO      OKAY, reads 0x5854_4301; write SLVERR
0x0004            STATUS                 RO      OKAY; write SLVERR
0x0008            CAPTURE_CTRL           RW      OKAY; write while armed or running SLVERR
0x000C            STROBE_OVERRUN         RO      OKAY; write SLVERR
0x0010            ACTIVE_SET             RO      OKAY; write SLVERR
0x0014 - 0x00FF   unmapped               --      DECERR, read data 0
0x2000 - 0x23FF   Capture store, line A  RO      OKAY; SLVERR with data 0 while armed or running;
                                                 write SLVERR
0x2400 - 0x27FF   Capture store, line B  RO      as line A
0x4000 - 0x6FFF   Gain store             RW      OKAY
all others        unmapped               --      DECERR, read data 0
================  =====================  ======  ===============================================

A write that returns SLVERR or DECERR changes nothing. Capture word ``i``
of line A is at ``0x2000 + 4i`` and of line B at ``0x2400 + 4i``, with
the sample in bits 27:0 and zero in bits 31:28. Gain store line ``L``
(0 to 5), word ``w`` (0 to 255), half ``h`` (0 for bits 31:0, 1 for bits
63:32) is at ``0x4000 + 0x800 L + 8w + 4h``.

4.3 Registers
-------------

The register fields are listed below. Reserved bits read 0 and ignore
writes. All registers take their reset values when the core domain is
reset.

==============  ======  ============  =====  ======================================================
Register        Bits    Field         Reset  Meaning
==============  ======  ============  =====  ======================================================
STATUS          0       core_reset    --     1 while the core domain is in reset
                1       armed         0      Capture armed, waiting for its trigger
                2       running       0      Capture writing samples
                3       done          0      Last capture completed; cleared by START
CAPTURE_CTRL    2:0     line_a        0      Line captured into store A; 6 and 7 capture zeros
                6:4     line_b        0      Line captured into store B; 6 and 7 capture zeros
                9:8     trigger       0      0 software, 1 frame marker, 2 ``dac_align``,
                                             3 never triggers
                15:12   stream        0      Frame marker stream; 12 to 15 never trigger
                31      start         0      Write 1 to arm a capture; reads 0
STROBE_OVERRUN  15:0    count         0      Strobes ignored by the spacing rule, saturates at
                                             65,535
ACTIVE_SET      6:0     index         0      Set made active by the last swap
                8       valid         0      A set has been swapped in since reset
==============  ======  ============  =====  ======================================================

STATUS.core_reset is read from the fabric domain and is valid while the
core domain is in reset. A capture that never triggers stays armed until
the next core reset. Arming a capture clears ``done``. ACTIVE_SET changes
at edge 9 after the accepted strobe. A register read returns the value held
before its handshake edge, so a field that changes at core edge X is read
from the first handshake after X.

4.4 Capture
-----------

A write of CAPTURE_CTRL with START set and byte 3 strobed arms a capture
with the register's fields after that write. Fields in bytes not strobed
keep their values. The first captured word depends on the trigger, as
below. Words 0 to 255 are then consecutive outputs of the line.

Let ``f`` be the edge of the write handshake of CAPTURE_CTRL. The write
is performed at core edge ``w = f + 2``, and STATUS.armed reads 1 from
``w``. A trigger counts when it is presented at edge ``w + 3`` or later;
one presented at ``w + 1`` or ``w + 2`` is ignored.

=============  ======================================================================
Trigger        Word 0
=============  ======================================================================
Software       The DAC word latched at edge ``w + 3``
Frame marker   The output that carries the first input sample presented with
               ``seq_frame[stream]`` high at edge ``p >= w + 3``: the output latched at
               ``p + 6``
``dac_align``  The DAC word latched at the first edge ``a >= w + 3`` at which
               ``dac_align`` is presented high
=============  ======================================================================

STATUS.running rises at edge ``w + 3`` with the software trigger, and at
the edge after a frame marker or ``dac_align`` trigger is presented.
Running falls and done rises at the edge after the DAC latches word 255.
Reads of either capture store while ``armed`` or ``running`` is set return
SLVERR with zero data; at other times they return the stored words
(undefined before the first capture). The state is judged when the read
reaches the capture store. A capture store read with its handshake at
fabric edge ``h`` reaches the store at core edge ``h + 2``. A read whose
handshake is at or after that of a START write therefore returns SLVERR.
A capture that cannot trigger (trigger 3, or stream 12 to 15) stays armed,
with CAPTURE_CTRL writes refused, until the next core reset.

4.5 Requests that meet
----------------------

The outcome wherever requests meet on one address or resource is listed
below.

=============================================  =========================================================
Case                                           Outcome
=============================================  =========================================================
Set load and AXI access on one gain SRAM       The load goes first; the AXI access waits at most
                                               3 core cycles and then completes normally
AXI read and write on one gain SRAM            The write is performed first. A read whose handshake is
                                               at or after the write's returns the new data if both
                                               address the same word and half. A read handshaked
                                               earlier returns the old or the new data
AXI read and write to other resources          Performed independently; order free
AXI write to a word being loaded by a strobe   Seen by the load if its response came before the strobe,
                                               else the order is free (section 3.2)
Capture and AXI reads of the capture store     Reads during arming or capture return SLVERR, data 0
CAPTURE_CTRL write while armed or running      SLVERR, no change
Strobes closer than K = 7                      Later strobe ignored and counted
Strobe while the core domain is in reset       Ignored, not counted
Strobe in the first cycle after core reset     Accepted
``dac_align`` or frame marker before arming    Ignored
=============================================  =========================================================

5 Resets
========

5.1 Minimum lengths
-------------------

A reset pin must be held low for at least the length below, with both
clocks running.

==============  ======================  ========================================================
Reset           Minimum                 Reason
==============  ======================  ========================================================
core_rst_n      8 core_clk cycles       Synchronizer, distribution stages, status to the fabric
fabric_rst_n    16 fabric_clk cycles    The longest core access, its acknowledge and the request
                                        toggle's final update
==============  ======================  ========================================================

5.2 Core reset alone
--------------------

While the core domain is in reset:

- every line's datapath keeps running; after release every slot is off;
- a capture is aborted; STATUS.armed, running and done clear;
- STROBE_OVERRUN, ACTIVE_SET and CAPTURE_CTRL take their reset values;
- AWREADY and WREADY stay low for every write (DECERR and SLVERR writes
  included), and ARREADY stays low for reads of the gain and capture
  stores, so no such transfer is accepted. READY falls up to two core
  cycles before STATUS.core_reset reads 1;
- reads of ID, STATUS, CAPTURE_CTRL, STROBE_OVERRUN and ACTIVE_SET are
  served, with STATUS.core_reset = 1, and reads of unmapped addresses,
  answered DECERR with data 0;
- an access accepted before the reset and not performed ends with SLVERR
  and zero read data. A write in flight may have been performed and still
  end with SLVERR. Such an access answers by the fourth fabric edge after
  ``core_rst_n`` falls, or within its bound of section 4.1, whichever is
  later;
- the gain SRAMs keep their contents, except that a word whose write was in
  flight when the reset was asserted holds either its old or its new value.

Counting from the first core edge at which the synchronizer samples
``core_rst_n`` high as edge 1, all core logic, in the top and in the six
tiles, leaves reset at edge 5. A strobe or an AXI access in the first cycle
after that edge is served normally. A strobe is first accepted at edge 6,
and one presented at edge 5 is ignored. A store access that waits during
the reset is first accepted at the first fabric edge at or after core
edge 8.

The tiles clear their slots at core edge ``n + 2``, where ``n`` is the
first core edge at which the pin is low. The top's logic takes its reset
values at edge ``n + 3``. A strobe presented at edge ``n + 2`` or later is
ignored and not counted. STATUS.core_reset reads 1 for reads whose
handshake is from edge ``n + 3`` to edge 5 of the release. STROBE_OVERRUN,
ACTIVE_SET, CAPTURE_CTRL and the STATUS fields armed, running and done
hold their reset values from edge ``n + 3``. A swap due at edge ``n + 2``
therefore shows in ACTIVE_SET until then, although no output uses it. The
sample presented at edge ``n`` already carries the own tones alone, and
the sample presented at edge ``n - 1`` still uses the active set. With
``scan_mode`` high and ``scan_en`` low, the reset trees take ``core_rst_n``
directly, without the three registered stages: when the pin falls just
after core edge n-1, the sample presented at edge n-3 already carries the
own tones alone and the one presented at edge n-4 still uses the active
set. The timing of the datapath in mode ``shift`` is not specified.

5.3 Fabric reset alone
----------------------

All AXI READY and VALID outputs fall at the second fabric edge at which
``fabric_rst_n`` is low and stay low until fabric edge 4 of the release,
and an outstanding response is dropped. AWVALID, WVALID and ARVALID must
be low while ``fabric_rst_n`` is low. The edges of the release are counted
from the first fabric edge at which the synchronizer samples
``fabric_rst_n`` high, as edge 1, and a transfer is first accepted at
fabric edge 5. While the fabric domain is in reset, the core finishes an
access in flight and starts no new one. The datapath, set loads and a
running capture continue. Every register keeps its value. The first AXI
access after the release is served normally.

5.4 Both resets
---------------

When both domains are in reset, the handshake clears on both sides. Any
order of assertion and release is allowed, each reset held at least its
minimum length.

6 Ports of xtc_tile
===================

The tile's ports are listed below. The top drives every input from a
register and ties ``line_id`` to the line number.

==========  ====  =====  =====================================================================
Port        Dir   Width  Function
==========  ====  =====  =====================================================================
core_clk    in    1      Core clock
rst_n       in    1      Synchronous active-low reset from the top's distribution stages
line_id     in    3      Line number L, static; selects own tones 2L and 2L+1
tone_i      in    144    Tone bus I, stream k in bits 12k+11:12k
tone_q      in    144    Tone bus Q
set_data    in    64     Gain SRAM word for the pending set
set_write   in    2      Write pending slots of word 0 (slots 0, 1) or word 1 (slot 2)
set_swap    in    1      Active set takes the pending set
cap_enable  in    1      Capture register follows the output register
cap_data    out   28     Capture register
dac_data    out   28     Output register, I in 27:14 and Q in 13:0
scan_en     in    1      Scan enable of flops and clock gates
scan_mode   in    1      Reset bypass in shift
scan_in     in    4      Scan chain inputs
scan_out    out   4      Scan chain outputs
==========  ====  =====  =====================================================================

A tone presented at the tile inputs at edge ``t`` is computed with the
active set as it is after edge ``t`` and appears on ``dac_data`` after
edge ``t + 3``. ``set_write[w]`` high before edge ``n`` writes the pending
slots of word ``w`` at ``n``; ``set_swap`` high before edge ``n`` copies
the pending set to the active set at ``n``. When both are high in one
cycle, the active set takes the pending set from before the write.
