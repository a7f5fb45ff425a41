# ============================================================================
# config.mk : ORFS settings of the top level xtc_top
# ============================================================================

XTC_FLOW := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
include $(XTC_FLOW)/sources.mk

# ----------------------------------------------------------------------------
# design
# ----------------------------------------------------------------------------
export DESIGN_NAME     = xtc_top
export DESIGN_NICKNAME = xtc_top
export PLATFORM        = ihp-sg13g2
export VERILOG_FILES   = $(XTC_TOP_RTL)
export SDC_FILE        = $(XTC_ROOT)/constraints/xtc_top_flow.sdc
export XTC_TOP_FLOW    = $(XTC_FLOW)

# The flow unsets SDC_FILE after placement; the clock tree hook reads this.
export XTC_TOP_SDC     = $(SDC_FILE)

# ----------------------------------------------------------------------------
# macros
# ----------------------------------------------------------------------------
# The tile enters as its abstract, written from its database one corner per
# session (top.mk, target top-tile-views).
XTC_TILE_VIEWS ?= $(XTC_ROOT)/build/xtc_top/tile_views
SRAM_VIEWS      = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SRAMS           = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist

export XTC_TILE_LEF    = $(XTC_TILE_VIEWS)/xtc_tile.lef
export ADDITIONAL_LEFS = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lef/$(sram).lef) $(XTC_TILE_LEF)
export ADDITIONAL_GDS  = $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/gds/$(sram).gds)

# Slow and fast corners for every step, with the SRAM and tile views in
# both; synthesis maps at slow.
export CORNERS         = slow fast
export SLOW_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                         $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_slow_1p08V_125C.lib) \
                         $(XTC_TILE_VIEWS)/xtc_tile_slow.lib
export FAST_LIB_FILES  = $(PLATFORM_DIR)/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                         $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_fast_1p32V_m55C.lib) \
                         $(XTC_TILE_VIEWS)/xtc_tile_fast.lib
export TYP_LIB_FILES   = $(PLATFORM_DIR)/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                         $(foreach sram,$(SRAMS),$(SRAM_VIEWS)/lib/$(sram)_typ_1p20V_25C.lib) \
                         $(XTC_TILE_VIEWS)/xtc_tile_typ.lib
export LIB_FILES       = $(SLOW_LIB_FILES)

# ----------------------------------------------------------------------------
# synthesis
# ----------------------------------------------------------------------------
# The tile's Liberty view makes it a black box.
export ABC_AREA               = 1
export ABC_CLOCK_PERIOD_IN_PS = 7500
export SYNTH_CANONICALIZE_TCL = $(XTC_FLOW)/synth_keep.tcl

# ABC's buffers go before placement; the resizer buffers by load instead.
export REMOVE_ABC_BUFFERS = 1

# ----------------------------------------------------------------------------
# floorplan
# ----------------------------------------------------------------------------
# The die follows the tile outline (plan.tcl). The core spans its width, one
# row in from the south and north edges, since the block has no ring and its
# pins sit on the die edge.
export DIE_AREA  := $(shell XTC_TILE_LEF=$(XTC_TILE_LEF) tclsh $(XTC_FLOW)/plan.tcl die 2>/dev/null)
export CORE_AREA := $(shell XTC_TILE_LEF=$(XTC_TILE_LEF) tclsh $(XTC_FLOW)/plan.tcl core 2>/dev/null)

export MAKE_TRACKS          = $(XTC_FLOW)/tracks.tcl
export FASTROUTE_TCL        = $(XTC_FLOW)/fastroute.tcl
export MIN_ROUTING_LAYER    = Metal2
export MAX_ROUTING_LAYER    = Metal5

# Flops become scan flops before the power grid, because scan_replace fails
# on IHP once the grid exists.
export POST_FLOORPLAN_TCL   = $(XTC_FLOW)/scan_replace.tcl

export MACRO_PLACEMENT_TCL  = $(XTC_FLOW)/macros.tcl
export POST_MACRO_PLACE_TCL = $(XTC_FLOW)/pins.tcl
export TAPCELL_TCL          = $(XTC_FLOW)/rows.tcl
export PDN_TCL              = $(XTC_FLOW)/pdn.tcl
export POST_PDN_TCL         = $(XTC_FLOW)/sram_keepout.tcl

# ----------------------------------------------------------------------------
# placement
# ----------------------------------------------------------------------------
# With the channels closed to cells, 0.45 made global placement diverge
# (GPL-0307); 0.40 spreads the band's cells a little more.
export PLACE_DENSITY          = 0.40
export GPL_ROUTABILITY_DRIVEN = 1

# Timing-driven: on the release 1.1 floorplan (four threads) it took
# 7.5 minutes with its two timing rounds, and placement repair then found no
# setup violation, where without it the repair strung 40 rebuffer cells in
# series on the set loader's path to gain port 5 and left -1.0 ns. After the
# clock tree and global route the design held +0.27 ns with 10% less cell
# area (runs/top_floorplan.rst section 4).
export GPL_TIMING_DRIVEN      = 1
export POST_RESIZE_TCL        = $(XTC_FLOW)/place_repair.tcl

# Scan chains are stitched by location once cells are placed, and the
# channels between tiles are then closed. Chains 24 to 27 take the core_clk
# flops and chain 28 the fabric_clk flops.
export POST_GLOBAL_PLACE_TCL  = $(XTC_FLOW)/global_place.tcl
export XTC_SCAN_CORE_CHAINS   = 24 25 26 27
export XTC_SCAN_FABRIC_CHAINS = 28
export XTC_SCAN_CHAIN_LIMIT   = 1000
export XTC_SCAN_SYNC_FIRST    = *reset_sync.first_n*

# ----------------------------------------------------------------------------
# clock tree, routing and finishing
# ----------------------------------------------------------------------------
# Kept apart so that a change there reruns only the stages from the tree on.
include $(XTC_FLOW)/backend.mk
