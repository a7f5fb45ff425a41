# ============================================================================
# top.mk : top flow targets with content-hashed stamps
# ============================================================================

XTC_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(XTC_ROOT)/flow/xtc_top/sources.mk

TOP_WORK   ?= $(XTC_ROOT)/build/xtc_top
NUM_CORES  ?= 6
TOP_FLOW    = $(XTC_ROOT)/flow/xtc_top
TOP_STAMPS  = $(TOP_WORK)/stamps
TOP_RESULTS = $(TOP_WORK)/results/ihp-sg13g2/xtc_top/base
TOP_ORFS    = $(MAKE) --no-print-directory -C $(XTC_ROOT) -f $(FLOW_HOME)/Makefile \
              DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) \
              NUM_CORES=$(NUM_CORES) XTC_TOP_RTL="$(XTC_TOP_RTL)" \
              XTC_TILE_VIEWS=$(TOP_TILE_VIEWS)

# The tile is read from its own flow's database, never written here.
TOP_TILE_WORK    ?= $(XTC_ROOT)/build/xtc_tile
TOP_TILE_SOURCE  ?= 3_place
TOP_TILE_RESULTS  = $(TOP_TILE_WORK)/results/ihp-sg13g2/xtc_tile/base
TOP_TILE_VIEWS    = $(TOP_WORK)/tile_views

# stage inputs
TOP_VIEW_INPUTS      = $(TOP_TILE_RESULTS)/$(TOP_TILE_SOURCE).odb \
                       $(TOP_TILE_RESULTS)/$(TOP_TILE_SOURCE).sdc $(TOP_FLOW)/tile_views.tcl
TOP_SYNTH_INPUTS     = $(XTC_TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/sources.mk \
                       $(TOP_FLOW)/synth_keep.tcl $(wildcard $(XTC_ROOT)/constraints/xtc_top_*.sdc)
TOP_FLOORPLAN_INPUTS = $(TOP_FLOW)/plan.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/pins.tcl \
                       $(TOP_FLOW)/rows.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/tracks.tcl \
                       $(TOP_FLOW)/fastroute.tcl
TOP_PLACE_INPUTS     = $(TOP_FLOW)/config.mk $(TOP_FLOW)/place_repair.tcl

# Each stage reruns only when the hash of its inputs' content, the tools'
# versions and the stage before it differ from its stamp; file dates are
# ignored.
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@hash=$$( { sha256sum $(sort $(2)); cat $(3) /dev/null; \
	            yosys -V; openroad -version; } 2>&1 | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	    echo "top-$(1): inputs unchanged, $(notdir $(4)) kept"; \
	else \
	    rm -f $(TOP_STAMPS)/$(1).sha; \
	    $(5) && echo $$hash > $(TOP_STAMPS)/$(1).sha; \
	fi
endef

# One openroad session per corner: with several corners loaded, every view
# would get the slow clock-to-output.
TOP_VIEW_SESSION = VIEW_DIR=$(TOP_TILE_VIEWS) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
                   TILE_ODB=$(TOP_TILE_RESULTS)/$(TOP_TILE_SOURCE).odb \
                   TILE_SDC=$(TOP_TILE_RESULTS)/$(TOP_TILE_SOURCE).sdc \
                   openroad -threads $(NUM_CORES) -exit -no_init -no_splash $(TOP_FLOW)/tile_views.tcl

.PHONY: top-tile-views top-synth top-floorplan top-place

# The views come from the tile's placed database, which tile.mk builds.
top-tile-views: tile-place
	$(call top_stage,tile_views,$(TOP_VIEW_INPUTS),,$(TOP_TILE_VIEWS)/xtc_tile.lef,\
	    mkdir -p $(TOP_WORK)/logs && \
	    for corner in slow typ fast; do \
	        VIEW_CORNER=$$corner $(TOP_VIEW_SESSION) > $(TOP_WORK)/logs/tile_views_$$corner.log 2>&1 || exit 1; \
	    done)

top-synth: top-tile-views
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_STAMPS)/tile_views.sha,$(TOP_RESULTS)/1_synth.odb,\
	    $(TOP_ORFS) clean_synth && $(TOP_ORFS) synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_STAMPS)/synth.sha,$(TOP_RESULTS)/2_floorplan.odb,\
	    $(TOP_ORFS) do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_STAMPS)/floorplan.sha,$(TOP_RESULTS)/3_place.odb,\
	    $(TOP_ORFS) do-place)
