==========================================================
Amiens-XTC Design Review
==========================================================

1 Scope
=======

The plan was reviewed before design work by working concrete cases through
it: area and pin counts against the floorplan, timing budgets across
boundaries and corners, clock and power plans, and the design's own
hazards. Each finding below was shown by a failing case, and the plan was
changed as stated. No requirement was eased. A second reading of the plan
against the requirements gave the cases S1 to S4.

The table names, for each finding, the bench run (``test=NAME`` of
``tb/xtc_tb.sv``), the project script or the flow run that covers it.
Severity is high where the block would compute or store a wrong result in
normal use, medium where it would do so in a corner of use or miss a
budget, and low where a stated figure was wrong.

2 Findings
==========

The findings of the review are listed below with their fix and coverage.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - O1
     - high
     - Tap gates followed only their own tap. A set whose only delayed slot
       is tone 5 at delay 2 enabled T2 of tone 5 while T1 stayed gated at
       0, so the slot multiplied 0 while the set was active.
     - Tap ``d`` of tone ``k`` is enabled while any slot of the active or
       pending set has source ``k`` and a delay of ``d`` or more. The fill
       edges count from the second pending write.
     - ``test=review``: sets whose only delayed slot has delay 3, and delay
       2, swapped in with every tap gated before, on every line, slot and
       tone.
   * - O2
     - medium
     - A strobe one or two core cycles after a granted AXI read overwrote a
       shared read register before the fabric sampled it, so the read
       returned set-load data with OKAY.
     - Separate AXI read register, loaded only in the cycle that returns
       the AXI read and held until the fabric takes it.
     - ``test=review``: strobes from four edges before to ten edges after
       a read handshake, in both phases of ``core_clk`` against
       ``fabric_clk``.
   * - O3, B3
     - medium
     - The DAC budget of 1.9 ns in the tile and 0.4 ns in the top left
       75 ps of the 2.375 ns, less than the 150 ps of port-register skew
       that sign-off accepts.
     - Tile 1.4 ns from the OUT registers' clock pins, top 0.45 ns, 0.3 ns
       for OUT skew and 0.225 ns margin. OUT clock arrival within 150 ps
       of the mean.
     - Sign-off timing of both levels (port budgets and port skew), and the
       flat timing script on the DAC ports at the slow corner.
   * - L1
     - high
     - A core reset alone during an AXI write cleared both toggles, so the
       slave saw request equal to acknowledge and returned OKAY for a write
       that was never performed.
     - Crossing registers take a synchronously asserted and released
       reset. One side's reset copies the other side's toggle, both clear
       together, and the acknowledge carries a performed bit.
     - ``test=access_reset``: each reset asserted in each cycle of
       request, perform and acknowledge, for writes and reads, also for
       accesses that wait for a set load and so complete in the other
       phase of ``fabric_clk``.
   * - L2
     - high
     - In shift the reset distribution flops and each tile's re-timing
       flop are chain flops, so a 0 shifted through them reset the tile's
       chains and every chain read back zeros.
     - ``scan_mode`` mux at the root of every reset tree, after the last
       stage, in the top and in each tile.
     - ``test=reset_length``: with ``scan_mode`` set and ``scan_en``
       low, the sets are off three samples earlier than in func, since the
       reset trees follow the pin. The scan shift simulation
       (``make scan-tile``, ``make scan-top``) flushes every chain with
       patterns that hold both values.
   * - L3
     - medium
     - A core reset near a clock edge moved a gain SRAM's address and write
       enable inside its setup and hold window, which could write another
       set.
     - SRAM port registers take a synchronously asserted reset. The access
       in flight completes or does not start.
     - ``test=access_reset``: core reset in each cycle of a gain write,
       then every word of the line read back.
   * - L4
     - medium
     - The top's core logic left reset before the tiles, so a strobe in the
       first cycle after release was accepted while the tiles' set
       registers were still in reset.
     - The top's core logic takes its reset through the same stages as the
       tiles, so all core logic leaves reset at one edge.
     - ``test=swap``: strobe in the first cycle after core reset ends and in
       the cycle before.
   * - L5
     - medium
     - Answering SLVERR during core reset completes the AW, W or AR
       handshake, so a transfer is accepted while the logic behind it is in
       reset.
     - READY held low for the stores (and, after S3, every write) while
       the core is in reset. SLVERR only for an access accepted before the
       reset.
     - ``test=store_reset``: an access to each store in each cycle of a
       core reset and in the first cycle after it.
   * - L6
     - low
     - A read and a write meeting a set load on one SRAM wait three core
       cycles, not the two that the plan stated.
     - The specification states three.
     - ``test=review``: read and write together during a strobe, with the
       response latency checked.
   * - B1
     - high
     - 310 pins in a 145.5 um gap on one layer at two-track spacing give
       151 slots.
     - G2 and G3 flush with the outer edges of tiles 2 and 3, a 261 um
       gap, pins on Metal2 and Metal4: 542 slots.
     - Top floorplan check in CI (every pin on its side and in its gap;
       pin spacing is set by the pin script, not checked), and top_place_3.
   * - B2
     - high
     - A capture SRAM 118.78 um tall in a 140 um strip under G1 left 21 um
       for G1's port registers, tile 1's 400 pins and its own pins.
     - Band of 210 um. C0 and C1 over channels 1/2 and 3/4, clear of the
       clones and of each tile's fan-in.
     - top_place_3 and its global route trial, which overflowed over the
       tiles (runs, top placement record); not yet closed.
   * - B4
     - medium
     - Capture SRAM read data travelling 2.3 mm to the AXI slave in one
       core cycle needed about 8.0 ns against 7.5.
     - Capture read data registered next to each capture SRAM, with one
       more cycle of read latency.
     - Sign-off timing of the top.
   * - B5
     - medium
     - SRAM input hold is about 1 ns at slow, so each port register next
       to a macro missed hold by about 0.65 ns, needing about 1,900 delay
       cells.
     - SRAM clock pins on an early branch, about 0.6 ns ahead of their port
       registers. Remaining hold cells counted in the top's size.
     - Hold at slow and fast in sign-off timing, and the top's cell count
       after routing.

3 Second Reading
================

The cases found in the second reading are listed below.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - S1
     - high
     - An asynchronously cleared loader switched the arbiter to a waiting
       AXI write just before an edge, so the port registers sampled write
       enable 1 with a mixed address and corrupted another word.
     - Only the synchronizer flops take the reset pin. Every other register
       changes reset right after an edge of its clock, and the loader,
       arbiters and AXI control state reset synchronously.
     - ``test=access_reset``: core reset at each phase of a loader read
       with a waiting AXI write, then every word of the line read back.
   * - S2
     - high
     - A fabric reset on the same edge as a core acknowledge left the
       toggles unequal, so the core performed an access that nobody issued
       and the next real write was taken as acknowledged.
     - The core starts no request while it sees the fabric in reset. The
       minimum fabric reset covers the longest core access, its
       acknowledge and the toggle's final update.
     - ``test=access_reset``: fabric reset on each edge of an access,
       then a write that must be performed.
   * - S3
     - medium
     - A capture start written during core reset was accepted and lost.
     - During core reset AWREADY and WREADY stay low for every write.
       Register-file reads are still served.
     - ``test=store_reset``: capture start written during core reset.
   * - S4
     - medium
     - The tile's 1.4 ns DAC share counted from the tile clock pin, so it
       also held the tile's clock tree (about 0.8 to 1.0 ns).
     - The 1.4 ns counts from the OUT registers' clock pins. The tile's
       output constraint counts from the mean clock arrival at its
       registers.
     - Tile sign-off timing of ``dac_data`` and the flat timing script.

4 Layout Reading of Release 1.0
===============================

A reading of release 1.0's layout, flow and hand-off gave the cases R1 to
R10 below. Release 1.0 left the top at ``SIGNOFF OPEN`` on routing and LVS.

.. list-table::
   :header-rows: 1
   :widths: 6 7 35 32 20

   * - ID
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - high
     - The AXI bus came down gap 1/2 onto capture SRAM 0 and turned along
       its top edge, among gain SRAM 1's port registers and the set
       loader's feeds to gain ports 2 to 5: 320 nets had to cross 263
       tracks at the SRAM's north-west corner, where the route shorted.
     - Capture SRAMs over channels 1/2 and 3/4 with a 90 um channel under
       the port band, logic band 325 um, AXI and scan pins in gaps 0/1 and
       4/5 over no SRAM, AXI slave and crossings under their pins, core
       access and set loader fenced at the centre, each line's set register
       under its gain port.
     - ``scripts/check_cutlines.tcl`` in ``make top-check-floorplan``
       (fails on release 1.0, passes at 49% at most); runs top_fp1 to
       top_fp5.
   * - R2
     - high
     - Global route planned Metal4 in gcells over the SRAMs (103 guides
       over capture SRAM 0), in rows that SRAM edges cut, counted from a
       grid origin that the guides did not use.
     - Global route on the die origin's grid; Metal4 closed over every
       SRAM, Metal4 and Metal5 in each row and Metal4 in each column that an
       SRAM edge cuts; capture SRAM edges in the outer halves of their
       gcells.
     - ``scripts/check_grt_srams.tcl`` before every detailed route (fails
       on release 1.0, clean on top_fp5).
   * - R3
     - high
     - The flow's one antenna round restarted the router from 8,810
       markers, and its second pass ended at 16 shorts.
     - Diodes before global route at the tile pins that the abstract
       leaves unprotected, and diodes only (no jumpers) with a 30% margin
       after it; the antenna rounds run before the fill in a session of
       their own, routing again only the nets that get a diode or hold a
       marker, each diode on the free site nearest its gate or, for a
       gate failing again, pushed in beside it; the stage fails on any
       marker (in the router's last report or a check of the whole top)
       or antenna net left. The ECO round runs the same rounds and gate
       after its own route.
     - ``antenna_eco.tcl`` gate in ``make top-route`` and ``make
       top-eco``. The flow's own antenna round, in the route's session,
       routed the whole top again (top_fp6: 155 markers after 13 rounds,
       top_fp8: 1,280 after five); the rounds before the fill on
       top_fp8's first pass: top_fp8_r4 passed the gate after four rounds
       (``runs/top_floorplan.rst`` sections 7 and 8).
   * - R4
     - high
     - Signal Via4 from Metal5 landed on the SRAMs' Metal4 supply pins.
     - Metal4 and Via4 obstructions over every SRAM, written after the
       power grid so that the grid's vias stay.
     - Routing and LVS of the final top; the grid and IR checks: all
       pass in the whole run of top_fp8_r4 eco (``runs/top_floorplan.rst``
       section 9).
   * - R5
     - medium
     - Release 1.0 met setup at the top only after three ECO rounds, the
       last moving clock pins and widening the top's register tree to
       1.430 ns.
     - Set loader and core access fenced at the centre, timing-driven
       global placement, one ECO round on sign-off's extraction.
     - Placement and global route of top_fp5 and top_fp6 (setup +0.49 ns
       at global route). top_fp8_r4's ECO round moved no clock pin (no
       skew buffer), and its whole run passes slack (setup +0.063 ns,
       hold +0.016 ns). ``scripts/clock_skew.tcl`` on it: the top's own
       register tree spreads over 0.973 ns at slow (3,174 registers, 3.907
       to 4.880 ns), the tile clock pins arrive at 2.767 to 2.825 ns with
       the tile's 1.407 ns inside, and the tiles' OUT registers lie
       +0.050 to +0.109 ns from the top's mean (``runs/top_floorplan.rst``
       section 10).
   * - R6
     - medium
     - The tile abstract had no antenna data, so the top could not see the
       gates behind the tile's inputs; the stricter deck flagged 6 gates
       over a ratio of 220.
     - Gate area on every input pin, and diffusion area only where a diode
       joins the pin on its own layer or below
       (``scripts/handoff/lef_antenna.tcl``).
     - ``check_lef.py`` (fails on release 1.0's abstracts);
       ``check_antennas`` on the rebuilt release 1.0 top (0 nets before,
       23 after). The stricter deck on release 1.1 found no gate behind a
       tile input over 220, but two SRAM input gates (251.0, 243.3) whose
       metal inside the SRAM the SRAM abstracts leave out; the SRAM
       antenna stage put diodes at both pins (the stricter deck then passes at both levels, worst 204.6 at the top;
       ``runs/top_floorplan.rst`` section 10).
   * - R7
     - medium
     - The Liberty views were nominal and, with the specification's
       derates, up to 0.504 ns of setup and 0.319 ns of hold optimistic at
       the inputs.
     - Setup and hold constraints found again with the derates in force.
     - ``scripts/check_liberty_model.tcl`` with derates on both sides
       (fails on release 1.0's 12 views, passes on the rewritten ones and
       on release 1.1's final views, 3.0 ps optimistic at most).
   * - R8
     - low
     - 54 wire names of the tile's netlists, SPEF and GDS held the
       checkout's folder.
     - Function result names made private at synthesis, source
       attributes dropped.
     - ``scripts/check_synth_folder.sh`` (``make checks-synth-folder``).
   * - R9
     - low
     - The top's layout pictures showed the logic band in one colour.
     - ``scripts/top_pictures.tcl``: floorplan with macros and fences,
       congestion map, capture SRAM corners.
     - ``runs/img/top_fp5_*.png``; ``runs/img/top_fp8_r4_*.png``
       (floorplan, routed top, each capture SRAM's four corners on the
       final database).
   * - R10
     - medium
     - ``make signoff`` in another folder did not repeat the top: its
       global route's antenna rounds and its router differed.
     - The top is built against the final tile only, after it, and the
       tile's names no longer hold the folder. The top's global route
       stage repeated byte for byte at seven threads, under load and at
       three threads, so the difference came from its inputs or the
       installation.
     - The global route stage run three ways (``runs/top_floorplan.rst``
       section 5); top_route_7 in the main build repeated top_fp6 in
       another folder round for round. A rebuild by ``make signoff`` of commit 4439bf3 (the flow
       before the SRAM antenna stage) from an empty build folder in
       another folder, at ten and twelve threads, repeated the tile and
       its four ECO rounds exactly (netlists, DEF, SPEF but for its
       date, GDS equal under ``strmcmp``) and the top's stages through
       global route (every metric and the guides); its detailed route, antenna rounds, ECO round and
       electrical stage gave the recorded databases exactly (DEF and
       netlists equal, GDS equal under ``strmcmp``), 4 h 56 min after the
       start, and the top's whole run passed with the recorded figures.
       ``make signoff`` on a clean clone of the release commit 4395961,
       from an empty build folder at fourteen and thirteen threads,
       ended with status 0 in 5 h 2 min: both levels' databases equal the
       release's (DEF, netlists, SDC; SPEF but for its date; GDS under
       ``strmcmp``) and both whole runs passed with the recorded figures
       (``runs/runs.rst`` section 3).
