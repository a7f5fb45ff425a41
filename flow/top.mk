# ============================================================================
# top.mk : top flow targets with content-hashed stamps
# ============================================================================

XTC_ROOT  := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(XTC_ROOT)/flow/xtc_top/sources.mk

TOP_WORK    ?= $(XTC_ROOT)/build/xtc_top
TOP_THREADS ?= 6
TOP_FLOW     = $(XTC_ROOT)/flow/xtc_top
TOP_STAMPS   = $(TOP_WORK)/stamps
TOP_RESULTS  = $(TOP_WORK)/results/ihp-sg13g2/xtc_top/base
TOP_ORFS_CALL = $(MAKE) --no-print-directory -C $(XTC_ROOT) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(TOP_FLOW)/config.mk WORK_HOME=$(TOP_WORK) \
               NUM_CORES=$(TOP_THREADS) XTC_TOP_RTL="$(XTC_TOP_RTL)"
TOP_ORFS     = $(TOP_ORFS_CALL) XTC_TILE_VIEWS=$(TOP_TILE_VIEWS) XTC_TILE_GDS=$(TOP_TILE_GDS)

# The tile is read from its own flow's database, never written here. Its
# views come from TOP_TILE_SOURCE of the flow variant TOP_TILE_VARIANT (with
# the extraction of each corner that the tile's ECO writes beside it), and
# its layout from that variant's GDS. CI builds the top against the placed
# tile; `make signoff` against the final tile (TOP_TILE_MAKE in the
# Makefile), so the top is placed, routed, repaired and signed off with the
# tile that it is handed off with.
TOP_TILE_WORK    ?= $(XTC_ROOT)/build/xtc_tile
TOP_TILE_SOURCE  ?= 3_place
TOP_TILE_VARIANT ?= base
TOP_TILE_STAGE   ?= tile-place
TOP_TILE_RESULTS  = $(TOP_TILE_WORK)/results/ihp-sg13g2/xtc_tile/$(TOP_TILE_VARIANT)
TOP_TILE_SPEF     = $(TOP_TILE_RESULTS)/$(TOP_TILE_SOURCE).spef
TOP_TILE_GDS      = $(TOP_TILE_RESULTS)/6_final.gds
TOP_TILE_VIEWS    = $(TOP_WORK)/tile_views

# stage inputs
TOP_VIEW_INPUTS      = $(TOP_TILE_RESULTS)/$(TOP_TILE_SOURCE).odb \
                       $(wildcard $(TOP_TILE_RESULTS)/6_eco_final_*.spef) \
                       $(TOP_TILE_RESULTS)/$(TOP_TILE_SOURCE).sdc $(TOP_FLOW)/tile_views.tcl \
                       $(XTC_ROOT)/scripts/handoff/lef_antenna.tcl \
                       $(wildcard $(TOP_TILE_SPEF))
TOP_SYNTH_INPUTS     = $(XTC_TOP_RTL) $(TOP_FLOW)/config.mk $(TOP_FLOW)/sources.mk \
                       $(TOP_FLOW)/synth_keep.tcl $(wildcard $(XTC_ROOT)/constraints/xtc_top_*.sdc)
TOP_FLOORPLAN_INPUTS = $(TOP_FLOW)/plan.tcl $(TOP_FLOW)/macros.tcl $(TOP_FLOW)/regions.tcl $(TOP_FLOW)/pins.tcl \
                       $(TOP_FLOW)/rows.tcl $(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/tracks.tcl \
                       $(TOP_FLOW)/fastroute.tcl $(TOP_FLOW)/scan_replace.tcl $(TOP_FLOW)/sram_keepout.tcl
TOP_PLACE_INPUTS     = $(TOP_FLOW)/config.mk $(TOP_FLOW)/place_repair.tcl $(TOP_FLOW)/global_place.tcl \
                       $(TOP_FLOW)/scan_chains.tcl $(TOP_FLOW)/channels.tcl \
                       $(XTC_ROOT)/flow/scripts/scan_stitch.tcl
TOP_CTS_INPUTS       = $(TOP_FLOW)/pre_cts.tcl $(TOP_FLOW)/post_cts.tcl
TOP_GRT_INPUTS       = $(TOP_FLOW)/global_route.tcl $(TOP_FLOW)/antenna_cells.tcl \
                       $(XTC_ROOT)/scripts/handoff/lef_antenna.tcl \
                       $(TOP_FLOW)/route_layers.tcl $(TOP_FLOW)/post_global_route.tcl
TOP_ROUTE_INPUTS     = $(TOP_FLOW)/detail_route.tcl $(TOP_FLOW)/post_detail_route.tcl $(TOP_FLOW)/antenna_eco.tcl
TOP_FINAL_INPUTS     = $(TOP_TILE_GDS)

# Back-end settings count for a stage only through their own section of
# backend.mk, so a later stage's setting reruns no earlier stage.
top_settings = sed -n '/^\# $(1)$$/,/^\# $(2)$$/p' $(TOP_FLOW)/backend.mk

# Each stage reruns only when the hash of its inputs' content, its settings,
# the tools' versions and the stage before it differ from its stamp; file
# dates are ignored. Paths are hashed relative to the project, so a
# checkout elsewhere keeps the stamps. A lock keeps two runs from sharing
# the work folder.
define top_stage
	@mkdir -p $(TOP_STAMPS)
	@( flock 9; \
	hash=$$( { sha256sum $(sort $(2)) | sed 's|  $(XTC_ROOT)/|  |'; cat $(3) /dev/null; $(or $(6),true); \
	           yosys -V; openroad -version; } 2>&1 | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(TOP_STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	    echo "top-$(1): inputs unchanged, $(notdir $(4)) kept"; \
	else \
	    rm -f $(TOP_STAMPS)/$(1).sha; \
	    $(5) && echo $$hash > $(TOP_STAMPS)/$(1).sha; \
	fi ) 9> $(TOP_WORK)/flow.lock
endef

# One openroad session per corner: with several corners loaded, every view
# would get the slow clock-to-output. A tile after its ECO has an extraction
# of each corner as sign-off makes it, which the views of that corner read.
# The stages after the views follow the views' content, so a tile rebuilt
# with the same views reruns none of them.
# $(1) views folder, $(2) tile results, $(3) tile database stem, $(4) log name
top_views = mkdir -p $(TOP_WORK)/logs && \
	for corner in slow typ fast; do \
	    spef=$(2)/6_eco_final_$$corner.spef; \
	    test -f $$spef || spef=$(2)/$(3).spef; \
	    VIEW_CORNER=$$corner VIEW_DIR=$(1) PLATFORM_DIR=$(FLOW_HOME)/platforms/ihp-sg13g2 \
	        TILE_ODB=$(2)/$(3).odb TILE_SDC=$(2)/$(3).sdc TILE_SPEF=$$spef \
	        openroad -threads $(TOP_THREADS) -exit -no_init -no_splash $(TOP_FLOW)/tile_views.tcl \
	        > $(TOP_WORK)/logs/$(4)_$$corner.log 2>&1 || exit 1; \
	done && \
	( cd $(1) && sha256sum xtc_tile.lef xtc_tile_slow.lib xtc_tile_typ.lib xtc_tile_fast.lib ) \
	    > $(TOP_STAMPS)/tile_views_content.sha

.PHONY: top-tile-views top-synth top-floorplan top-place top-cts top-grt top-check-grt top-route top-final

# The views come from the tile's database TOP_TILE_SOURCE, which tile.mk
# builds (TOP_TILE_STAGE).
top-tile-views: $(TOP_TILE_STAGE)
	$(call top_stage,tile_views,$(TOP_VIEW_INPUTS),,$(TOP_STAMPS)/tile_views_content.sha,\
	    $(call top_views,$(TOP_TILE_VIEWS),$(TOP_TILE_RESULTS),$(TOP_TILE_SOURCE),tile_views))

top-synth: top-tile-views
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),$(TOP_STAMPS)/tile_views_content.sha,$(TOP_RESULTS)/1_synth.odb,\
	    $(TOP_ORFS) clean_synth && $(TOP_ORFS) synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),$(TOP_STAMPS)/synth.sha,$(TOP_RESULTS)/2_floorplan.odb,\
	    $(TOP_ORFS) do-floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),$(TOP_STAMPS)/floorplan.sha,$(TOP_RESULTS)/3_place.odb,\
	    $(TOP_ORFS) do-place)

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),$(TOP_STAMPS)/place.sha,$(TOP_RESULTS)/4_cts.odb,\
	    $(TOP_ORFS) do-cts,$(call top_settings,clock tree,global route))

top-grt: top-cts
	$(call top_stage,grt,$(TOP_GRT_INPUTS),$(TOP_STAMPS)/cts.sha,$(TOP_RESULTS)/5_1_grt.odb,\
	    $(TOP_ORFS) do-5_1_grt,$(call top_settings,global route,detailed route))

# Global route is judged around the SRAMs before the detailed route starts.
top-check-grt: top-grt
	@mkdir -p $(TOP_WORK)/checks
	CHECK_ODB=$(TOP_RESULTS)/5_1_grt.odb openroad -no_init -exit $(XTC_ROOT)/scripts/check_grt_srams.tcl \
	    > $(TOP_WORK)/checks/grt_srams.log 2>&1 || { tail -40 $(TOP_WORK)/checks/grt_srams.log; exit 1; }
	@grep -E '^(PASS|FAIL|check_grt_srams)' $(TOP_WORK)/checks/grt_srams.log

top-route: top-check-grt
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_STAMPS)/grt.sha,$(TOP_RESULTS)/5_route.odb,\
	    $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,\
	    $(call top_settings,detailed route,finishing))

# The merge reads the routed tile's GDS, so the top cannot finish before it.
top-final: top-route
	$(call top_stage,final,$(TOP_FINAL_INPUTS),$(TOP_STAMPS)/route.sha,$(TOP_RESULTS)/6_final.gds,\
	    { test -s $(TOP_TILE_GDS) || { echo "top-final: no tile layout $(TOP_TILE_GDS)" >&2; false; }; } && \
	    $(TOP_ORFS) do-finish && $(TOP_ORFS) do-gds,\
	    $(call top_settings,finishing,end))

# ============================================================================
# ECO on the routed top
# ============================================================================
# One round on the finished top (eco.tcl), timed on sign-off's extraction
# of every corner, for the last violations that the flow's own repair,
# which reads one nominal extraction, leaves. It writes its own variant
# beside the flow's. The parasitics come first in a session of their own,
# since extraction drops the router's patches from the database that it
# reads. The round also routes again the nets of the route's markers.
TOP_VARIANTS    = $(TOP_WORK)/results/ihp-sg13g2/xtc_top
TOP_REPORTS     = $(TOP_WORK)/reports/ihp-sg13g2/xtc_top
TOP_ECO_RESULTS = $(TOP_VARIANTS)/eco
TOP_ECO_INPUTS  = $(TOP_FLOW)/eco.tcl $(TOP_FLOW)/eco_parasitics.tcl $(TOP_FLOW)/route_layers.tcl \
                  $(TOP_FLOW)/antenna_eco.tcl $(TOP_FLOW)/eco_electrical.tcl \
                  $(TOP_FLOW)/eco_sram_antenna.tcl $(TOP_FLOW)/sram_antenna.tcl \
                  $(TOP_FLOW)/eco_clock.tcl $(TOP_FLOW)/plan.tcl $(XTC_ROOT)/scripts/clock_skew.tcl \
                  $(wildcard $(XTC_ROOT)/constraints/xtc_top_*.sdc)
TOP_TILE_SIGNOFF ?= $(XTC_ROOT)/build/signoff/xtc_tile
TOP_ECO_ORFS    = $(TOP_ORFS) \
                  XTC_TILE_NETLIST=$(TOP_TILE_SIGNOFF)/layout/final.v \
                  XTC_TILE_SPEF_slow=$(TOP_TILE_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
                  XTC_TILE_SPEF_fast=$(TOP_TILE_SIGNOFF)/parasitics/fast_1p32V_m40C.spef

.PHONY: top-eco
top-eco: top-final
	$(call top_stage,eco,$(TOP_ECO_INPUTS) $(TOP_TILE_SIGNOFF)/layout/final.v,$(TOP_STAMPS)/final.sha,$(TOP_ECO_RESULTS)/6_final.gds,\
	    mkdir -p $(TOP_ECO_RESULTS) && cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/ && \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=eco XTC_ECO_SOURCE=$(TOP_RESULTS) \
	        run RUN_SCRIPT=$(TOP_FLOW)/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_eco_parasitics && \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=eco XTC_ECO_SOURCE=$(TOP_RESULTS) XTC_ECO_DRC=$(TOP_REPORTS)/base/5_route_drc.rpt \
	        run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=eco XTC_ECO_SOURCE=$(TOP_ECO_RESULTS) XTC_ECO_SPEF_STEM=6_eco_electrical \
	        run RUN_SCRIPT=$(TOP_FLOW)/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_eco_electrical_parasitics && \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_electrical.tcl RUN_LOG_NAME_STEM=6_eco_electrical && \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=eco do-6_report do-gds && \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=eco run RUN_SCRIPT=$(TOP_FLOW)/eco_sram_antenna.tcl RUN_LOG_NAME_STEM=6_eco_sram && \
	    $(TOP_ECO_ORFS) FLOW_VARIANT=eco do-6_report do-gds)

# ============================================================================
# Pictures
# ============================================================================
# The floorplan with macros and fences, the global route's congestion, and
# each capture SRAM's corners on the final database, named after the run.
TOP_PICTURE_RUN ?= top
TOP_PICTURES    ?= $(TOP_WORK)/pictures
# The SRAM input pins whose diodes the SRAM antenna stage placed
TOP_DIODE_PINS ?= u_cap1.u_macro/A_ADDR[4] u_gain0.u_macro/A_ADDR[0]
top_picture = QT_QPA_PLATFORM=offscreen XTC_VIEW=$(1) XTC_ODB=$(2) XTC_RUN="$(TOP_PICTURE_RUN)" \
	XTC_PICTURE=$(TOP_PICTURES)/$(subst $(space),_,$(TOP_PICTURE_RUN))_$(1).png \
	openroad -no_init -exit -threads 2 $(XTC_ROOT)/scripts/top_pictures.tcl >> $(TOP_PICTURES)/pictures.log 2>&1
space := $(subst ,, )

.PHONY: top-pictures
top-pictures:
	@mkdir -p $(TOP_PICTURES) && rm -f $(TOP_PICTURES)/pictures.log
	$(call top_picture,floorplan,$(TOP_RESULTS)/2_floorplan.odb)
	$(call top_picture,congestion,$(TOP_RESULTS)/5_1_grt.odb)
	$(call top_picture,corners,$(TOP_ECO_RESULTS)/6_final.odb)
	XTC_PINS='$(TOP_DIODE_PINS)' $(call top_picture,diodes,$(TOP_ECO_RESULTS)/6_final.odb)
	@ls $(TOP_PICTURES)/*.png
