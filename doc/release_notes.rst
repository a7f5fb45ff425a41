==========================================================
Amiens-XTC Release 1.1
==========================================================

1 Release
=========

Release 1.1 of the Amiens-XTC drive crosstalk cancellation network is the
line tile ``xtc_tile`` and the top level ``xtc_top`` on IHP SG13G2 at
133.33 MHz. The RTL is frozen at commit 4585f44, as in release 1.0. The
tile is tile_route_16 after four ECO rounds, made by the tile flow as
committed at f48a6ee. The top is top_fp8_r4 after its ECO round, its electrical stage and its
SRAM antenna stage (top_fp8_r4 eco), against that tile, made by the top
flow as committed at 3bcb438 (global route and first detailed route), at
568fa07 (antenna rounds before the fill), at c2a7dfb (ECO round), at
e9829e5 (electrical stage) and at 35df97f (SRAM antenna stage). The later
commits leave the earlier steps' behaviour as it was (the SRAM table
that 35df97f adds to the antenna rounds is loaded by its own stage only);
this was read from the code, and a rebuild of the release commit from an
empty build folder repeated both levels' databases (section 6). The views and records below were made from
those layouts, and the views are committed.

Both levels are signed off. Each ends ``SIGNOFF PASS`` in its recorded
whole run and in ``signoff run --release``, and ``signoff/pending`` holds
no item. Release 1.0's top, which ended ``SIGNOFF OPEN`` on routing and
LVS, is replaced.

2 Sign-off Runs
===============

Each level's recorded whole run is a row set of ``runs/signoff.csv``; the
release runs apply the release bars, under which an open item fails.

==========  ================================  =========================================  ================
Level       Run                               Verdict                                    Record
==========  ================================  =========================================  ================
xtc_tile    whole run, tile_route_16 eco4     SIGNOFF PASS, 29 checks passed             runs/signoff.csv
xtc_tile    ``--release``                     SIGNOFF PASS, 30 checks passed             not recorded
xtc_top     whole run, top_fp8_r4 eco         SIGNOFF PASS, 31 checks passed             runs/signoff.csv
xtc_top     ``--release``                     SIGNOFF PASS, 32 checks passed (rebuilt    not recorded
                                              and record among them)
==========  ================================  =========================================  ================

The checks that had nothing to judge are frozen and faults at both
levels, and at the tile also macros and levels. The main figures of the
recorded runs are listed below.

==============================  ==============  ==============
Figure                          xtc_tile        xtc_top
==============================  ==============  ==============
Setup slack, worst              +0.057 ns       +0.061 ns
Hold slack, worst               +0.052 ns       +0.016 ns
Cell area                       362,617 um2     464,056 um2
Placed cells                    23,332          25,518
Wire length                     1,899,409 um    5,138,736 um
Router violations               0               0
Power at the workload (typ)     26.79 mW        228.66 mW
Static IR drop, worst           0.094%          0.431%
==============================  ==============  ==============

The top's power counts each tile with the tile's own 26.79 mW. The
project's own layout and simulation scripts passed on the same databases
and extraction (``runs/top_floorplan.rst`` section 10).

3 Views
=======

``make handoff`` writes the views of both levels into ``build/handoff``
with a manifest (``scripts/handoff/manifest.py``). The LEF, Liberty, SDC
and scan views are committed under ``views/`` and sign-off's rebuilt
check holds them equal to a rebuild. The GDS, netlists and SPEF are
rebuilt by the target and named here by checksum. The table is copied from
the manifest of this release, whose SPEF files are copies of the recorded
whole runs' extraction. Extraction repeats exactly, but the SPEF's date
line differs from run to run, so a rebuild's SPEF checksums will differ.

============================  ==========  ================================================================  =========
File                               Bytes  SHA-256                                                           Committed
============================  ==========  ================================================================  =========
tile/xtc_tile.gds               31129574  86f517334c2a8774c25734999c20843c8a0a66c8756d1597edf142599eb636a7  no
tile/xtc_tile.lef                 109292  0fe18e582186d1c10d22099d9a8ebabf4d0a783179ee6f50de7a4568fd8d2695  yes
tile/xtc_tile.pg.v               7755015  dfe8296262a79fe765790d6bc468d8e3d45ea346a6e724ce209f893b30e43811  no
tile/xtc_tile.v                  2645012  aaa08c964fb9f23172f730ba6a1e3926403f2db698df0327aabff495716fa476  no
tile/xtc_tile_fast.spef         26840746  d625e7280fe97001459948104d6dc2cdfd652ac18321d4285b1f073c9feb1d9c  no
tile/xtc_tile_func.sdc            187565  0450f6f3f646c9fc9bd43b91fa12e7c81475cb76f409f677223ca5856fbbf377  yes
tile/xtc_tile_func_fast.lib       270014  f0820f32f480a50051a624b1524b7f31854fbd1e659c6aba32d12c6a3ec97a89  yes
tile/xtc_tile_func_slow.lib       270003  956395f15959c458bd572435633ff6b9f825a6a474dd42ea2361096b80f4ae6a  yes
tile/xtc_tile_func_typ.lib        270007  e6b3a77f3aefbb3e30f7a64f593c3a7dd53b11358318b621dee1c4fb2cf4dab9  yes
tile/xtc_tile_scan.json            98650  2dbfc65e3b98492c773b3d399e63a3666347d65e2c8b1b63183b2e89a8ef2bbe  yes
tile/xtc_tile_scan.stil           116041  f14f6a51dec47f366f1b044df443710d8378a94953bf23db9c9e1b7fb793bbc9  yes
tile/xtc_tile_shift.sdc           187569  bc5557f8fb6e99a6e7858f7bca7759348be36d1f391b4cd5dd6bb2f4aa0cd058  yes
tile/xtc_tile_shift_fast.lib      270015  f5b01df82be8416bd7e9d6054e863e2b6a44986f17b1fd6b3655a9dfa65a12f5  yes
tile/xtc_tile_shift_slow.lib      270004  290b12aeb5c82bf206d6685ae38d3982ef62f4d602ac4e520957064155c3a534  yes
tile/xtc_tile_shift_typ.lib       270008  addc0b2a89d2ade4dcfecc2a794a4e4e804bdd5e648714627802f7308fb4d33b  yes
tile/xtc_tile_slow.spef         26840746  6d26a37f11e94ab6a114f56f41f476293798d8486cca9039b8c92576c993db15  no
tile/xtc_tile_typ.spef          26840743  127bc7b593ec99f02d2211ac68dc6a8472366cbfd90ba5aed3daf731e5a6945f  no
top/xtc_top.gds                 90778310  c8ce3c7d099bc4ff950af524be54548a9959b4ab6bbe7f2779507ababeb40c2f  no
top/xtc_top.lef                   178273  166bbd2969d6c4d4a609c3d1bea29ed1907dce959c1a1f54398f679c610780d4  yes
top/xtc_top.pg.v                29485472  40073bc280ea8c6e1cc6bcc6faea3cf086abad81e230146f59761d926336b913  no
top/xtc_top.v                    2888707  6f37fe0dfc3b87c263e367ba56b93f7aef3c0548431581e09871614582ada2ff  no
top/xtc_top_fast.spef           37289897  dfeb8c46a1a6a3a126b8564dd42d8e24756fef34f6a9c494f24f1a3ccb94981c  no
top/xtc_top_func.sdc              306574  f196352d8adab7e58901f2241cec96f0cc11c983cb6277c0bdbb7fd9699acf77  yes
top/xtc_top_func_fast.lib         485160  873a6fd6ee443c10e389c3dafd0cd79c9bcfe5edcc562bbf565a03133cda8504  yes
top/xtc_top_func_slow.lib         485147  448153f4d43d03c236cf3fc4f6a7bc96e121269d2219bd6e6f69c35bf93678ff  yes
top/xtc_top_func_typ.lib          485147  457901e18ffd033854b5a5aad5a35e8f99021518e8aa5534053577b21255fab2  yes
top/xtc_top_scan.json             847799  54f646d436b72072a3ed16332022ea19c686bf0a93f08f497e0d799f0a2758f5  yes
top/xtc_top_scan.stil             975805  a8a750272629237fd0d530fff75a4f82bcfe0f7d30e5b60e104e3fe38bf25ac7  yes
top/xtc_top_shift.sdc             306578  d628bf76e625f70d950cf6bcb28eeef6de42cf6e3158fa9bd48b7385c78f9946  yes
top/xtc_top_shift_fast.lib        485307  2edfb9fb61d12e96d04faf46d6018cdee0d002c96af60513d4e1424bd1de36ee  yes
top/xtc_top_shift_slow.lib        485293  1ab94c47a00f1f583100c9d0e7affb6385e17f7e993d632942471e65d2092563  yes
top/xtc_top_shift_typ.lib         485293  2edc49c02c27bcd0fe5e4eddf013d37377a5822461b4f9b04158c73af29864a1  yes
top/xtc_top_slow.spef           37289897  0e09fbd6e5f7aa0b75409df3692c8aa8c3f21ee809a0f4e6cca429f531b677ec  no
top/xtc_top_typ.spef            37289894  3dd34dad2fd61455298b8fec9a689eae189e4e58491ba38679a3422653ff3944  no
============================  ==========  ================================================================  =========

The manifest's own check found the tile in the top's GDS equal to the
handed-off tile (286,351 instances, no layer differs). ``make
handoff-check`` held the Liberty views of both levels against flat timing
with the specification's derates: every one of the 12 level, mode and
corner checks passed, optimistic by 3.0 ps at most (``scan_out[14]``,
output setup at slow). The abstracts carry the gate area of every input
pin and a diffusion area only where a diode or driver protects the pin
(integration notes section 10.1).

4 Changes from Release 1.0
==========================

The RTL and the tile's outline are unchanged. The changes are in the
layout of both levels and in the views.

- The top is 41.58 um taller (5,499.36 x 1,243.62 um). The capture SRAMs
  stand over channels 1/2 and 3/4 with an open channel over them, the AXI
  and scan pins stand over no SRAM, in the gaps beside gain SRAMs 0/1 and
  4/5, and the set loader and core access are fenced at the centre
  (specification section 9.1).
- Global route uses the die origin's gcell grid, closes Metal4 over every
  SRAM and the layers that an SRAM edge cuts, and is checked around every
  SRAM before the detailed route (``scripts/check_grt_srams.tcl``). The
  floorplan is checked before placement for the nets across each SRAM
  corner (``scripts/check_cutlines.tcl``).
- Antenna diodes are placed before global route at the tile pins, and
  after the detailed route by rounds of their own ahead of the fill, each
  ending in the router's check of the whole top. The flow fails on any
  router marker or antenna net left.
- The top's ECO round moved no clock pin, and the top's own register tree
  spreads over 0.973 ns at slow against release 1.0's 1.430 ns. An
  electrical stage grows any driver over its slew or capacitance limit,
  and a last stage holds every SRAM input gate to the antenna ratio with
  the metal inside the SRAM counted, which the SRAM abstracts leave out
  (two diodes at SRAM pins).
- The tile's netlist names no longer hold the checkout's folder, so the
  tile was built again (tile_route_16).
- The Liberty views carry the specification's derates in their setup and
  hold constraints, and the abstracts carry antenna areas (section 3).

5 Known Weaknesses
==================

The items below pass sign-off or lie outside it, and are listed in the
README with their reasons.

- The stricter antenna deck of the IHP notes flags 11 gates at the top
  between ratios of 200.3 and 204.6 (up to 220 may stand); of the ten
  that its log lists, nine lie in the top's own logic and one inside
  tile 0. On the tile alone it flags none. Sign-off's antenna check passes at both levels.
- The top's control mutant on the crossing's response clear survives,
  because the interface specification allows the mutant's SLVERR.
- The ``dac_align`` register is placed with the capture engine in the
  logic band, not in the south strip as release 1.0's specification and
  a comment of the top's floorplan script said; the specification now
  says so (section 9.1). Its input meets setup by 0.838 ns at slow.
- The antenna rounds' diodes on a free site often fail again, and each
  round costs a router call of 1 to 56 minutes at the top. The ECO's
  repair sizes new buffers on placement estimates, which only the
  electrical stage after the route catches, and that stage leaves the
  judgement of its swap to sign-off.
- The flow's own final report reads one nominal extraction at both
  corners; only the ECO stages repair on sign-off's extraction.
- The flow's stage stamps hash the tools' version strings only, so two
  builds of OpenROAD that print the same version keep each other's
  stages.

6 Rebuild from an Empty Build Folder
====================================

``make signoff SIGNOFF_TILE_THREADS=14 SIGNOFF_TOP_THREADS=13`` rebuilt the
release from a clean clone of commit 4395961 in another folder, with an
empty build folder, started at the start of a session at 20:03:03 UTC on
27 December 2026, and ended with status 0 at 01:05:32 UTC on 28 December, after 5 h 2 min
(``runs/runs.rst`` section 3). The later commits change documents,
pictures, the picture script, the picture target in ``flow/top.mk`` and
two comments of the testbench. Of these, ``make signoff`` runs only the
testbench, and comments do not change what it does.

=========================================  ===================  ==========================================================
Part                                       Done after           Result
=========================================  ===================  ==========================================================
Tile to its fourth ECO round and its       1 h 20 min           every stage's metrics, the netlists, DEF and SDC of the
sign-off extraction                                             base run and of all four ECO variants equal
                                                                tile_route_16's, the SPEF but for its date line; the five
                                                                GDS files equal the recorded ones under ``strmcmp``
Tile's views and whole run (beside the     1 h 32 min           ``SIGNOFF PASS``, 29 checks, the record check passed (17 of
top's build)                                                    17); every figure equals the recorded run's but for the RTL
                                                                simulation's run time (the lock check had no locked files
                                                                to compare in that folder)
Top, synthesis to global route             1 h 32 min           every stage's metrics and the route guides equal
                                                                top_fp8's; the synthesis netlist differs only in the
                                                                checkout's folder in its ``src`` attributes, which the
                                                                final netlist does not carry
Top, first detailed route                  2 h 34 min           the router's markers round by round as recorded (33 rounds
                                                                to 0 markers, 62 min)
Top, antenna rounds and fill               3 h 36 min           309, 18, 5, 2 and 0 nets as recorded; DEF, netlist and SDC
                                                                equal the recorded base variant's, the SPEF but for its
                                                                date line, the GDS under ``strmcmp``
Top, ECO round, electrical stage, SRAM     4 h 9 min            DEF, netlist and SDC of the final top equal release 1.1's,
antenna stage and extraction                                    the SPEF of every corner but for its date line, the GDS
                                                                under ``strmcmp``; the SRAM stage's own log lines as
                                                                recorded (two diodes, 0 markers, 0 antenna nets)
Top's views and whole run                  4 h 32 min           ``SIGNOFF PASS``, 31 checks, the record check passed (18 of
                                                                18); setup +0.061095 ns, hold +0.015589 ns, cell area
                                                                4.6406e+05 um2, power 228.66 mW, the recorded figures
The project's layout and simulation        5 h 2 min            every script passed, with the log lines of the main
scripts                                                         build's final databases wherever it kept a log (all but
                                                                the tile's antenna deck and the synthesis folder check);
                                                                the stricter antenna deck at the top: worst 204.6, none
                                                                over 220; scan shift of 4 and 29 chains; four-state reset
=========================================  ===================  ==========================================================

An earlier rebuild, of commit 4439bf3 (the flow before the SRAM antenna
stage) at ten and twelve threads, had repeated the same stages up to the
top's whole run in 5 h 23 min before it was stopped.
