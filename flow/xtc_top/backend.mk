# ============================================================================
# backend.mk : top clock tree, routing and finishing settings
# ============================================================================
# top.mk hashes each section below into its own stage only.

# ----------------------------------------------------------------------------
# clock tree
# ----------------------------------------------------------------------------
# IHP's fanout limit of 8 binds the tree too. The tile clock pins are sinks
# whose own insertion delay comes from the tile's Liberty view. The tree gets
# no non-default rule, since the tile's global route did not converge with
# one, and buffers up to buf_8 below the root, as in the tile. The tile and
# SRAM clock branches and the fabric balance follow the tree.
export CTS_ARGS               = -sink_clustering_enable -repair_clock_nets \
                                -sink_clustering_size 8 -sink_clustering_max_diameter 60 \
                                -distance_between_buffers 100 -apply_ndr none \
                                -root_buf sg13g2_buf_16 \
                                -buf_list {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL            = $(XTC_FLOW)/pre_cts.tcl
export POST_CTS_TCL           = $(XTC_FLOW)/post_cts.tcl

# The flow's final report read +0.004 ns of hold on top_route_3 where
# sign-off read -0.073 ns at dac_data5[6], so repair keeps 0.12 ns.
export HOLD_SLACK_MARGIN      = 0.12

# ----------------------------------------------------------------------------
# global route
# ----------------------------------------------------------------------------
export PRE_GLOBAL_ROUTE_TCL   = $(XTC_FLOW)/global_route.tcl
export POST_GLOBAL_ROUTE_TCL  = $(XTC_FLOW)/post_global_route.tcl
# Diodes at the tile edges only where the tile abstract shows no diffusion
# joined on the pin's layer (antenna_cells.tcl). A diode at every tile input
# and at every gate behind a tile output (top_route_6) left the router at
# 2,345 markers after five rounds, against 1,029 with none (top_fp6, same
# placement); but with none, top_fp6's antenna round found 388 nets after a
# clean first pass and its 624 diodes restarted the router from 19,620
# markers at the tiles' north edges.
export XTC_TILE_EDGE_DIODES   ?= 1

# The flow's own antenna repair at global route mends most nets with
# jumpers, short hops to the next metal in the guides: on top_fp6 536
# jumpers and 181 diodes left no net over the ratio on the guides, yet its
# detailed route had 388 (408 gates, 361 of them top cells, most at
# Metal3). So the flow's repair is off, and post_global_route.tcl puts
# diodes only, with a margin. On top_fp8 that left 309 nets after the
# first pass, against 329 on top_fp7 with the jumpers, so the jumpers were
# not the main cause either: most faults come from the detailed router's
# own hops (antenna_eco.tcl).
export SKIP_ANTENNA_REPAIR    = 1
export XTC_GRT_ANTENNA_MARGIN = 30

# After 30 rounds 209 overflow was left, falling slowly in gcells with no
# track at the tile and SRAM edges; 60 rounds give the cost time to rise.
export GLOBAL_ROUTE_ARGS      = -congestion_iterations 60 -congestion_report_iter_step 5 -verbose

# ----------------------------------------------------------------------------
# detailed route
# ----------------------------------------------------------------------------
export PRE_DETAIL_ROUTE_TCL   = $(XTC_FLOW)/detail_route.tcl

# The first route took 41 minutes to 30 violations in 24 rounds. The
# antenna rounds and the gate of zero markers and zero antenna faults run
# before the fill (antenna_eco.tcl), in a session of their own, each round
# bounded at XTC_ANTENNA_ROUTE_ITERATIONS.
export DETAILED_ROUTE_END_ITERATION = 40
export SKIP_ANTENNA_REPAIR_POST_DRT = 1
export POST_DETAIL_ROUTE_TCL        = $(XTC_FLOW)/post_detail_route.tcl
export PRE_FILLCELL_TCL             = $(XTC_FLOW)/antenna_eco.tcl
export XTC_ANTENNA_ROUNDS           = 5
export XTC_ANTENNA_ROUTE_ITERATIONS = 24
export XTC_ANTENNA_REACH            = 15

# Fill only, no decap cells.
export FILL_CELLS             = sg13g2_fill_1 sg13g2_fill_2

# ----------------------------------------------------------------------------
# finishing
# ----------------------------------------------------------------------------
# The tile's layout is merged from its routed database.
XTC_TILE_GDS                 ?= $(XTC_ROOT)/build/xtc_tile/results/ihp-sg13g2/xtc_tile/base/6_final.gds
export ADDITIONAL_GDS        += $(XTC_TILE_GDS)
