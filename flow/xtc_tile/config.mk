# ============================================================================
# config.mk : ORFS settings of the tile xtc_tile
# ============================================================================

XTC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(XTC_FLOW)/sources.mk

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = xtc_tile
export DESIGN_NICKNAME = xtc_tile
export PLATFORM        = ihp-sg13g2
export VERILOG_FILES   = $(XTC_TILE_RTL)
export SDC_FILE        = $(XTC_ROOT)/constraints/xtc_tile_flow.sdc

# Slow and fast corners for every step; synthesis maps at slow.
export CORNERS         = slow fast
export LIB_FILES       = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500

# Flat, so that constant bits of the Booth and carry-save rows propagate
# across module boundaries: hierarchical synthesis gave 611,000 um2 against
# 323,000 um2 flat at four slots, with the same flops.
export SYNTH_HIERARCHICAL     = 0

# Function results are named after the source file's path: made private so
# that no name carries the checkout's folder. Source attributes go too, so
# the netlist is the same from any folder.
export SYNTH_CANONICALIZE_TCL = $(XTC_FLOW)/synth_names.tcl
export SYNTH_REPEATABLE_BUILD = 1

# ----------------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------------
# The placed cells (scan flops, tie cells, port and repair buffers
# included) fill 52% of the die. The height is the tile row of the top,
# 191 rows of 3.78 um. With one compressor level in stage 4, a placement
# 855.84 um wide held 333,244 um2 of cells after setup repair, so the width
# is 333,244 / 0.52 / 721.98 = 887.6 um, rounded up to 1,850 sites of
# 0.48 um. The core keeps 10 sites and one row clear of the die edge for
# the pins.
export DIE_AREA          = 0 0 888.00 721.98
export CORE_AREA         = 4.80 3.78 883.20 718.20
export MAKE_TRACKS       = $(XTC_FLOW)/tracks.tcl
export FASTROUTE_TCL     = $(XTC_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = Metal4
export IO_PLACER_H       = Metal3
export IO_PLACER_V       = Metal2

# ABC's buffers go before placement; the resizer buffers by load instead.
export REMOVE_ABC_BUFFERS = 1

# The platform lets repair swap a cell only for one of the same outline, so
# no buffer or gate could grow: the worst stage-4 path kept an
# sg13g2_buf_1 driving 0.29 pF at a slew of 1.86 ns.
export MATCH_CELL_FOOTPRINT = 0

# Flops become scan flops before the power grid, because scan_replace fails
# on IHP once the grid exists. The same hook places the pins and fences.
export POST_FLOORPLAN_TCL = $(XTC_FLOW)/floorplan.tcl
export PDN_TCL            = $(XTC_FLOW)/pdn.tcl

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------
export PLACE_DENSITY         = 0.60
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven placement stops in its first timing round with RSZ-2008
# (no buffering option) on the reset tree net rst_tree_n, whose 360 loads
# include 24 set registers piled at one corner of the gain fence: with the
# loads at one point no wire step exists and the fanout limit of 8 is met
# by none. With that net held dont_touch it ran, for 23% more wirelength
# and a worse congestion estimate (tile_route_14's placement), so it stays
# off.
export GPL_TIMING_DRIVEN     = 0

export POST_GLOBAL_PLACE_TCL = $(XTC_FLOW)/global_place.tcl
export POST_RESIZE_TCL       = $(XTC_FLOW)/resize.tcl
export POST_DETAIL_PLACE_TCL = $(XTC_FLOW)/supply.tcl
export XTC_SCAN_CHAINS       = 4
export XTC_SCAN_CHAIN_LIMIT  = 1000

# ----------------------------------------------------------------------------
# clock tree, routing and finishing
# ----------------------------------------------------------------------------
# Kept apart so that a change there reruns only the stages from the tree on.
include $(XTC_FLOW)/backend.mk
