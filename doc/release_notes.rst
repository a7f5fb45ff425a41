==========================================================
Amiens-XTC Release 1.0
==========================================================

1 Release
=========

Release 1.0 of the Amiens-XTC drive crosstalk cancellation network is
the line tile ``xtc_tile`` and the top level ``xtc_top`` on IHP SG13G2 at
133.33 MHz. The RTL is frozen at commit 4585f44. The layouts were made by
the flow as committed at 9bae130 (tile, tile_route_15 after three ECO
rounds) and at 6aae2de (top, top_route_5 after two ECO rounds), which the
flow of this release equals; the views and records below were made from
those layouts at commit 0034251.

The tile is signed off. The top is not: five checks of its whole run stay
open, each listed in section 4. The block can be integrated for floorplan,
power and timing studies of the chip, but its top level must not be taped
out before those items are closed.

2 Sign-off Runs
===============

Each level's recorded whole run is a row set of ``runs/signoff.csv``; the
release runs apply the release bars, under which an open item fails.

==========  ================================  ==========================================  ===============
Level       Run                               Verdict                                     Record
==========  ================================  ==========================================  ===============
xtc_tile    whole run, tile_route_15 eco3     SIGNOFF PASS, 28 checks passed              runs/signoff.csv
xtc_tile    ``--release``                     SIGNOFF PASS, 30 checks passed              not recorded
xtc_top     whole run, top_route_5 eco2       SIGNOFF OPEN, 25 checks passed; open:       runs/signoff.csv
                                              routing, antenna, lvs, slack, clocks
xtc_top     ``--release``                     SIGNOFF FAIL, 27 checks passed (rebuilt     not recorded
                                              among them); failed: routing, antenna,
                                              lvs, slack, clocks
==========  ================================  ==========================================  ===============

3 Views
=======

``make handoff`` writes the views of both levels into ``build/handoff``
with a manifest (``scripts/handoff/manifest.py``). The LEF, Liberty, SDC
and scan views are committed under ``views/`` and sign-off's rebuilt
check holds them equal to a rebuild. The GDS, netlists and SPEF are
rebuilt by the target and named here by checksum. The table is copied from
the manifest of this release. The top's SPEF files were copied from a whole
run on the same database just before the recorded one. Extraction repeats
exactly, but the SPEF's date line differs from run to run, so a rebuild's
SPEF checksums will differ.

============================  ==========  ================================================================  =========
File                               Bytes  SHA-256                                                           Committed
============================  ==========  ================================================================  =========
tile/xtc_tile.gds               30972232  4de5adf2dcb8ca69ca11b5a3efa02a76cdaab48c15b7ac781e4be39e40ccaea8  no
tile/xtc_tile.lef                  72892  a9996db588c5aedb353d84fd9ffea82516a10fc65cbfa1c8413bd1b761f5a57d  yes
tile/xtc_tile.pg.v               7762884  3035a1b51d65b1185915fc5b6ca83974cc7b9245bdf915f4eababef6b0e7a407  no
tile/xtc_tile.v                  2632837  1644b23d06ba650c3587936724fa9521bc5ee4cbecc67c75cdc1a81d26a13af1  no
tile/xtc_tile_fast.spef         26654519  d5341a777de0e44fc78ff5da6cc99666fa8d41eee7250e8c819959cc79e202bb  no
tile/xtc_tile_func.sdc            187565  b958bb739854a42e944cf76ea0d34da93e11aef5545771f75c3f8b0217bc6c15  yes
tile/xtc_tile_func_fast.lib       269968  895202c662807c553dfcd7574c1d0c83bac23df86836afbb9233966b73e0c221  yes
tile/xtc_tile_func_slow.lib       269966  8a6edf29a7ed6806d8b329df87f9f3fd29097cbd4a54602cede273075a495031  yes
tile/xtc_tile_func_typ.lib        269966  4af1cef08f4caab9a4da2ab9ea48c639f3ecd1e68683a0b5eeff0615dd901f13  yes
tile/xtc_tile_scan.json            98650  2dbfc65e3b98492c773b3d399e63a3666347d65e2c8b1b63183b2e89a8ef2bbe  yes
tile/xtc_tile_scan.stil           116041  f14f6a51dec47f366f1b044df443710d8378a94953bf23db9c9e1b7fb793bbc9  yes
tile/xtc_tile_shift.sdc           187569  f466b0fd5d01b2cb3ffc66512ae2c2a7d77589c2a7a9b4bacebe40f86f0249b6  yes
tile/xtc_tile_shift_fast.lib      269969  2ddc2ae79e49459bd8bce471e4e092dd0b047d812dec8ef574332211c09b9ab0  yes
tile/xtc_tile_shift_slow.lib      269967  563b930b642c0f70351cf519f12035087342f6d94cbc5275cc2503c29df10b14  yes
tile/xtc_tile_shift_typ.lib       269967  0615b024090663f7567af394a0a0cd0c465f9f68f5a558b4749a58af263aa325  yes
tile/xtc_tile_slow.spef         26654519  b6fe00f5385cdb1d1c4d0cd18bb489a9bf116af9f5fcc227b4a964c133791531  no
tile/xtc_tile_typ.spef          26654516  41b6812311d2155bccbf7909e945762d7c442e356384c639f104c4cdbb1973db  no
top/xtc_top.gds                 87077766  0de089358f353dddca0639f80bb2b1a7add4f20171957cf3de435a5035ac8599  no
top/xtc_top.lef                   138902  ff6957f0069cd5ddfa0505dc87992300ff58a1ae1c4a101ebac9cd94f9af37d0  yes
top/xtc_top.pg.v                23692259  3a10f8d3462a1cb216811b82fe2ccf7cc97ed7555e4f6cd92f62922976e6b60c  no
top/xtc_top.v                    2856671  2eb340a6818d0d3b5c6f2d3f4538929535c19cf374a11b2f51302e4d66f3dca0  no
top/xtc_top_fast.spef           37979306  cc1e15fad71174eda6669ca2e23e8214dacbdd0d18d3c9ce008bc11f91fa51bf  no
top/xtc_top_func.sdc              305274  f65197529c3903430eaa6eb7474a3909b99d47621ee74a28a712c15ea613dc49  yes
top/xtc_top_func_fast.lib         485159  7003151b5a31f2a2bbbedffd438427a8f006ae64793ec90f90e3df5be97e043e  yes
top/xtc_top_func_slow.lib         485119  c89b4313428598d6dda16704c93c8148030052ef8eb519fa2999244775e80401  yes
top/xtc_top_func_typ.lib          485133  66e71b5047d82468e7e60f02c354103a85ae68b36a1e2b7f0a46f52a69c80921  yes
top/xtc_top_scan.json             847799  8d81c756b5ef99b4658aa80b4fb23efa805eb83e95af32aea1e21f79b3aa40f8  yes
top/xtc_top_scan.stil             975805  d5f0ce78c2680b832e1a523e9be492530612afa4fadca36d9ece4b924f106443  yes
top/xtc_top_shift.sdc             305278  07e7d6fa1db1b7d9450f836afca87530a424081ea0c5d2bf9ea17233644af898  yes
top/xtc_top_shift_fast.lib        485307  73154313031608768fe875b3991386d65ac5055be256eae0c6199b89993d7260  yes
top/xtc_top_shift_slow.lib        485266  603525a6f460a363094140592458ef02db2fb7b1be70ceebdca0693efebe39f2  yes
top/xtc_top_shift_typ.lib         485281  880cce96c557867ef3e91562648390e68b2358892377055edc4e245d7396841f  yes
top/xtc_top_slow.spef           37979306  fcc01a73eab5250b9524f8bb75ea74c8f4ee9023ef83452a155688b362aa861e  no
top/xtc_top_typ.spef            37979303  8a4a8fad81771dc497b4913fd71e27b0c962105584cc9a5574f71c66c2da9ccb  no
============================  ==========  ================================================================  =========

The manifest's own check found the tile in the top's GDS equal to the
handed-off tile (285,279 instances, no layer differs). The top's Liberty
views agree with flat timing of the routed top within 6.5 ps at every
port, in both modes and at every corner.

4 Open Items
============

The following items fail in the top's whole run and stand in
``signoff/pending``. Each is described with its cause in
``runs/top_route.rst`` section 12.

==========  ====================================================================
Check       Miss
==========  ====================================================================
slack       setup -0.195 ns in ``func`` at slow, 17 of 9,624 endpoints, from
            the set loader to the address registers of gain SRAM 5
clocks      port skew 0.616 ns on ``fabric_clk`` (limit 0.5 ns) at the fabric
            reset synchroniser's first stage
routing     6 shorts and 3 cut shorts at the top edge and north-west corner of
            capture SRAM 0
lvs         4 shorts, those of the routing row
antenna     5 nets over the ratio of 200, up to 266.6
==========  ====================================================================

5 Known Weaknesses
==================

The items below pass sign-off or lie outside it, and are listed in the
README with their reasons.

- The stricter antenna deck of the IHP notes flags 82 gates on the top's
  GDS, 50 of them over a ratio of 220 (worst 548.3), 60 of the 82 at tile
  inputs driven by the top's wires. Sign-off's antenna check does not see
  those, since the tile's LEF carries no antenna gate areas. On the tile
  alone the deck passes.
- The top's control mutant on the crossing's response clear survives,
  because the interface specification allows the mutant's SLVERR.
- The top's own register tree spreads over 1.118 ns at slow.
- With the specification's 5% derates the Liberty views were optimistic at
  the inputs by up to 0.47 ns on an earlier top; this was not measured on
  the views of this release.
- ``make signoff`` from an empty build folder was not run end to end on the
  flow of this release.
