==========================================================
Amiens-XTC Release 1.0
==========================================================

1 Release
=========

Release 1.0 of the Amiens-XTC drive crosstalk cancellation network is
the line tile ``xtc_tile`` and the top level ``xtc_top`` on IHP SG13G2 at
133.33 MHz. The RTL is frozen at commit 4585f44. The layouts were made by
the flow as committed at 9514a93: the tile is tile_route_15 after four ECO
rounds (the fourth puts a diode beside each gate behind an input), the top
is top_route_5 after three ECO rounds, against that tile. The views and
records below were made from those layouts at commit 7222da4. ``make
signoff`` on a clean clone of commit 013840c rebuilt both layouts from an
empty build folder and repeated their sign-off figures (section 6).

The tile is signed off. The top is not: two checks of its whole run stay
open, routing and LVS, both from shorts that the router left at the
corner of capture SRAM 0 (section 4). Every other check of the top passes,
setup and hold among them. The block can be integrated for floorplan,
power and timing studies of the chip, but its top level must not be taped
out before those shorts are removed.

2 Sign-off Runs
===============

Each level's recorded whole run is a row set of ``runs/signoff.csv``; the
release runs apply the release bars, under which an open item fails.

==========  ================================  ==========================================  ===============
Level       Run                               Verdict                                     Record
==========  ================================  ==========================================  ===============
xtc_tile    whole run, tile_route_15 eco4     SIGNOFF PASS, 29 checks passed              runs/signoff.csv
xtc_tile    ``--release``                     SIGNOFF PASS, 30 checks passed              not recorded
xtc_top     whole run, top_route_5 eco3       SIGNOFF OPEN, 29 checks passed; open:       runs/signoff.csv
                                              routing, lvs
xtc_top     ``--release``                     SIGNOFF FAIL, 30 checks passed (rebuilt     not recorded
                                              and record among them); failed: routing,
                                              lvs
==========  ================================  ==========================================  ===============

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
tile/xtc_tile.gds               31119274  a45d1bc983c7810c40595f5cf9b231cf1224e6b1449d132870230810b7f3c1c0  no
tile/xtc_tile.lef                  72892  a9996db588c5aedb353d84fd9ffea82516a10fc65cbfa1c8413bd1b761f5a57d  yes
tile/xtc_tile.pg.v               7761841  437ecd48603f3aee382791c75433094972282568ef6fbac7470a76a788130abf  no
tile/xtc_tile.v                  2653280  1f5a116560d5aa3bd84eb0aaae6072e7c32b3a1f899640ce5d7dd9a8382b5e4c  no
tile/xtc_tile_fast.spef         26801151  1621455d856d4fe1d9e57a192f15c0cb2e768c22000208752da8120d6d19396a  no
tile/xtc_tile_func.sdc            189269  4b983d74f6989fc82ab246d145f1a929c9a8cfd7666a3bfc055686fdda729879  yes
tile/xtc_tile_func_fast.lib       269968  f79fdac329bf08728bf6385c7333160a2798ece94d98e4c6c048a7b21a2143d5  yes
tile/xtc_tile_func_slow.lib       269963  e763bb0e9a37af05b4deee606082fc27985634ead21a06a4a63e6543f38e5e67  yes
tile/xtc_tile_func_typ.lib        269965  c26a698c06f29eee6a6268144e4a731354792c362a66a3f2675911a69fe3ae34  yes
tile/xtc_tile_scan.json            98650  2dbfc65e3b98492c773b3d399e63a3666347d65e2c8b1b63183b2e89a8ef2bbe  yes
tile/xtc_tile_scan.stil           116041  f14f6a51dec47f366f1b044df443710d8378a94953bf23db9c9e1b7fb793bbc9  yes
tile/xtc_tile_shift.sdc           189273  2eb9faed336dfe8e5c065b8a7704f5af43073003b48383c88dfe1a1e45326a4b  yes
tile/xtc_tile_shift_fast.lib      269969  c2942f8d475d33cdc6ad97af130ffd4654d72f22153555b907e2e5392687f202  yes
tile/xtc_tile_shift_slow.lib      269964  710bfed62abadefd63a13d53fd1e788d8a55335d614bb341115cf2dbbc3160ff  yes
tile/xtc_tile_shift_typ.lib       269966  862272747568823805784fad0c81106fcc00758b6ac7c92233355238823a449b  yes
tile/xtc_tile_slow.spef         26801151  d300067b1cdde8992b5e743c87c31d123cbcaf1403e39438033332b3b102526e  no
tile/xtc_tile_typ.spef          26801148  ed1822c56d512f19efc810922d8a027461a5635d4584d1060f03d80344acc940  no
top/xtc_top.gds                 87297330  cf3e68e9c6bb190fa109455a9b7f2cda71d6ccbd092da62420e279a44a2182e8  no
top/xtc_top.lef                   138902  ff6957f0069cd5ddfa0505dc87992300ff58a1ae1c4a101ebac9cd94f9af37d0  yes
top/xtc_top.pg.v                23691392  23e5a7c1287d7028f5f8df65aa86fab4d5c619e7e7544c56bd1e8f699d2e0158  no
top/xtc_top.v                    2856978  4421ad0547a31f6414000eb2eac8598a22e4c9fffc58ad97116a04bdb3b8f90b  no
top/xtc_top_fast.spef           38050132  b0602b25cb8b3e6ad097aebecb5145dfa712122d68a1edc3f35dbdb44545dba6  no
top/xtc_top_func.sdc              305274  c6bc14126231728d51d108f6486f7e97b16bc416b84a12740dc1ffa2876a88ab  yes
top/xtc_top_func_fast.lib         485159  974d447e72e0eca02fc97a726fb2a0d184fe2a9e671b74bcccadec2186bfb0c5  yes
top/xtc_top_func_slow.lib         485119  02c44ca9e6531d357b5e32b2744d5270732cb05f3e748b00b69d237f6ff35608  yes
top/xtc_top_func_typ.lib          485134  b06134992d14b19c60aff256721003773f6ddd697b10cc90eabcfb28bdd62b83  yes
top/xtc_top_scan.json             847799  8d81c756b5ef99b4658aa80b4fb23efa805eb83e95af32aea1e21f79b3aa40f8  yes
top/xtc_top_scan.stil             975805  d5f0ce78c2680b832e1a523e9be492530612afa4fadca36d9ece4b924f106443  yes
top/xtc_top_shift.sdc             305278  8a58b14c05c8034c85d5e583c7b004a7c18e456711b383d123176949f46514ff  yes
top/xtc_top_shift_fast.lib        485307  c52c595d44254b85591595046181bc9812e3dfe3886a7206afd2167585c040f2  yes
top/xtc_top_shift_slow.lib        485266  a3edbdc3608dab38ac79054e3f5f5eaed12bb851154ccd5883ae5412f5a0c000  yes
top/xtc_top_shift_typ.lib         485282  b96374697e3963bab78254586e366d81bdb53ecbe8928da3b9435ee45d4a5abe  yes
top/xtc_top_slow.spef           38050132  0e4e90a389883b56ffa21f8c62c32736219f72908ca021d95ad83aa79ac9fcb3  no
top/xtc_top_typ.spef            38050129  ba49caaf37eb83fcfb8c339881a6623d09ac8e846c1555d72054ccbff3c11b93  no
============================  ==========  ================================================================  =========

The manifest's own check found the tile in the top's GDS equal to the
handed-off tile (286,181 instances, no layer differs). The top's Liberty
views agree with flat timing of the routed top within 7.1 ps at every
port, in both modes and at every corner.

4 Open Items
============

The following items fail in the top's whole run and stand in
``signoff/pending``. Each is described with its cause in
``runs/top_route.rst`` sections 12 and 13.

==========  ====================================================================
Check       Miss
==========  ====================================================================
routing     6 shorts and 5 Via4 cut shorts: 5 of the shorts are Via4 dropped
            from Metal5 onto an SRAM's Metal4 power pin, 4 just inside the top
            edge of capture SRAM 0 near its north-west corner and 1 just inside
            the bottom edge of gain SRAM 2; one is a Metal5 short of two signal
            nets at the same corner of capture SRAM 0
lvs         3 shorts, those of the routing row
==========  ====================================================================

5 Known Weaknesses
==================

The items below pass sign-off or lie outside it, and are listed in the
README with their reasons.

- The stricter antenna deck of the IHP notes flags 24 gates on the top's
  GDS, 6 of them over a ratio of 220 (worst 362.1): the gates behind three
  tile inputs whose diode stands 8.6 to 39.8 um away inside the tile. Before
  the tile's diodes it flagged 82, 50 over 220. Sign-off's antenna check
  passes at both levels, and on the tile alone the stricter deck passes.
- The top's control mutant on the crossing's response clear survives,
  because the interface specification allows the mutant's SLVERR.
- The top's own register tree spreads over 1.430 ns at slow, on purpose:
  the third ECO round moved launching registers earlier and capture
  registers later.
- With the specification's 5% derates kept on both sides, the top's
  Liberty views are optimistic at the inputs by up to 0.495 ns of setup and
  0.319 ns of hold at slow (0.203 and 0.142 ns at fast), while their
  outputs agree within 7.1 ps. The views serve for planning; the block must
  be signed off in the chip from its netlists and parasitics.
- The tile's netlists and SPEF carry the checkout's folder in the names
  of 54 wires that synthesis made from a function of the set registers
  (for example ``u_sets.booth_code$func$/FOLDER/rtl/xtc_set_regs.v:114...``),
  and the GDS of both levels carries those names too. A rebuild in another
  folder therefore gives other checksums for those files, though the
  netlists and SPEF are equal once the folder is replaced, the GDS show no
  difference under ``strmxor``, and every figure of sign-off is the same
  (section 6). The top's own netlists and
  its Liberty, LEF, SDC and scan views repeat byte for byte.

6 Rebuild from an Empty Build Folder
====================================

``make signoff`` ran on a clean clone of commit 013840c with an empty
build folder, the tile's chain on six threads beside the top's on seven,
and took 15,701 s (4 h 22 min); it ended with status 0 (``runs/runs.rst``
section 2). It rebuilt both levels as the recorded databases were built,
and every stage's metrics, every router count and every ECO round's log
lines equal those of tile_route_15 and top_route_5. The whole runs gave
the recorded figures but for the RTL simulation's run time:

=========  =====================================================================
Level      Whole run of the rebuild
=========  =====================================================================
xtc_tile   SIGNOFF PASS, 29 checks passed; setup +0.078891 ns, hold +0.054128 ns;
           ``--release`` SIGNOFF PASS with the record check passed (17 of 17)
xtc_top    SIGNOFF OPEN, 29 checks passed, open routing and lvs; setup
           +0.004786 ns, hold +0.0518 ns; ``--release`` SIGNOFF FAIL on routing
           and lvs only, with the record check passed (18 of 18)
=========  =====================================================================

The project's layout scripts gave the same lines as on the recorded
databases, and scan shift and four-state reset passed. Of the views, the
top's netlists, Liberty, LEF, SDC and scan views and the tile's LEF,
Liberty, SDC and scan views repeat byte for byte; the SPEF files differ in
their date line, and the tile's netlists and SPEF and the GDS of both
levels in the checkout's folder that 54 wire names carry (section 5).
KLayout's ``strmxor`` found no difference between the rebuild's GDS and
the release's, for the tile (flat) and for the top (hierarchical mode).
