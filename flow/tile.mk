# ============================================================================
# tile.mk : tile flow targets with content-hashed stamps
# ============================================================================

XTC_ROOT   := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
include $(XTC_ROOT)/flow/xtc_tile/sources.mk

TILE_WORK   ?= $(XTC_ROOT)/build/xtc_tile
NUM_CORES   ?= 6
TILE_FLOW    = $(XTC_ROOT)/flow/xtc_tile
TILE_STAMPS  = $(TILE_WORK)/stamps
TILE_CHECKS  = $(TILE_WORK)/checks
TILE_RESULTS = $(TILE_WORK)/results/ihp-sg13g2/xtc_tile/base
TILE_ORFS    = $(MAKE) --no-print-directory -C $(XTC_ROOT) -f $(FLOW_HOME)/Makefile \
               DESIGN_CONFIG=$(TILE_FLOW)/config.mk WORK_HOME=$(TILE_WORK) \
               NUM_CORES=$(NUM_CORES) XTC_TILE_RTL="$(XTC_TILE_RTL)"
TILE_OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit

# stage inputs
TILE_SYNTH_INPUTS        = $(XTC_TILE_RTL) $(TILE_FLOW)/config.mk $(TILE_FLOW)/sources.mk $(TILE_FLOW)/synth_names.tcl \
                           $(wildcard $(XTC_ROOT)/constraints/xtc_tile_*.sdc)
TILE_FLOORPLAN_INPUTS    = $(TILE_FLOW)/floorplan.tcl $(TILE_FLOW)/pins.tcl $(TILE_FLOW)/pdn.tcl \
                           $(TILE_FLOW)/tracks.tcl $(TILE_FLOW)/fastroute.tcl
TILE_GLOBAL_PLACE_INPUTS = $(TILE_FLOW)/global_place.tcl $(XTC_ROOT)/flow/scripts/scan_stitch.tcl
TILE_PLACE_INPUTS        = $(TILE_FLOW)/resize.tcl $(TILE_FLOW)/supply.tcl
TILE_CTS_INPUTS          = $(TILE_FLOW)/backend.mk $(TILE_FLOW)/cts.tcl
TILE_GRT_INPUTS          = $(TILE_FLOW)/fastroute.tcl $(TILE_FLOW)/global_route.tcl \
                           $(TILE_FLOW)/post_global_route.tcl
TILE_ROUTE_INPUTS        = $(TILE_FLOW)/backend.mk
TILE_FINAL_INPUTS        = $(TILE_FLOW)/backend.mk

# Each stage reruns only when the hash of its inputs' content, the tools'
# versions and the stage before it differ from its stamp; file dates are
# ignored. Paths are hashed relative to the project, so a checkout
# elsewhere keeps the stamps. A lock keeps two runs from sharing the work
# folder at once.
define tile_stage
	@mkdir -p $(TILE_STAMPS)
	@( flock 9; \
	hash=$$( { sha256sum $(sort $(2)) | sed 's|  $(XTC_ROOT)/|  |'; cat $(3) /dev/null; \
	           yosys -V; openroad -version; } 2>&1 | sha256sum | cut -c1-64 ); \
	if [ -f $(4) ] && [ "$$hash" = "$$(cat $(TILE_STAMPS)/$(1).sha 2>/dev/null)" ]; then \
	    echo "tile-$(1): inputs unchanged, $(notdir $(4)) kept"; \
	else \
	    rm -f $(TILE_STAMPS)/$(1).sha; \
	    $(5) && echo $$hash > $(TILE_STAMPS)/$(1).sha; \
	fi ) 9> $(TILE_WORK)/flow.lock

endef

# ----------------------------------------------------------------------------
# flow stages
# ----------------------------------------------------------------------------
.PHONY: tile-synth tile-floorplan tile-global-place tile-place tile-cts tile-grt tile-route tile-final

tile-synth:
	$(call tile_stage,synth,$(TILE_SYNTH_INPUTS),,$(TILE_RESULTS)/1_synth.odb,\
	    $(TILE_ORFS) clean_synth && $(TILE_ORFS) synth)

tile-floorplan: tile-synth
	$(call tile_stage,floorplan,$(TILE_FLOORPLAN_INPUTS),$(TILE_STAMPS)/synth.sha,\
	    $(TILE_RESULTS)/2_floorplan.odb,$(TILE_ORFS) do-floorplan)

tile-global-place: tile-floorplan
	$(call tile_stage,global_place,$(TILE_GLOBAL_PLACE_INPUTS),$(TILE_STAMPS)/floorplan.sha,\
	    $(TILE_RESULTS)/3_3_place_gp.odb,\
	    $(TILE_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp)

tile-place: tile-global-place
	$(call tile_stage,place,$(TILE_PLACE_INPUTS),$(TILE_STAMPS)/global_place.sha,\
	    $(TILE_RESULTS)/3_place.odb,\
	    $(TILE_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc)

tile-cts: tile-place
	$(call tile_stage,cts,$(TILE_CTS_INPUTS),$(TILE_STAMPS)/place.sha,\
	    $(TILE_RESULTS)/4_cts.odb,$(TILE_ORFS) do-cts)

tile-grt: tile-cts
	$(call tile_stage,grt,$(TILE_GRT_INPUTS),$(TILE_STAMPS)/cts.sha,\
	    $(TILE_RESULTS)/5_1_grt.odb,$(TILE_ORFS) do-5_1_grt)

tile-route: tile-grt
	$(call tile_stage,route,$(TILE_ROUTE_INPUTS),$(TILE_STAMPS)/grt.sha,\
	    $(TILE_RESULTS)/5_route.odb,\
	    $(TILE_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)

tile-final: tile-route
	$(call tile_stage,final,$(TILE_FINAL_INPUTS),$(TILE_STAMPS)/route.sha,\
	    $(TILE_RESULTS)/6_final.gds,$(TILE_ORFS) do-finish && $(TILE_ORFS) do-gds)

# ----------------------------------------------------------------------------
# checks and reports
# ----------------------------------------------------------------------------
.PHONY: tile-check-constraints tile-check-floorplan tile-stages tile-picture tile-ci

# Every mode's SDC and the flow's on the globally placed tile.
tile-check-constraints: tile-global-place
	@mkdir -p $(TILE_CHECKS)
	@cd $(XTC_ROOT); status=0; \
	for mode in flow func shift; do \
	    XTC_ODB=$(TILE_RESULTS)/3_3_place_gp.odb XTC_SDC=constraints/xtc_tile_$$mode.sdc \
	        $(TILE_OPENROAD) scripts/check_constraints.tcl > $(TILE_CHECKS)/constraints_$$mode.log 2>&1 \
	        || status=1; \
	    grep -E '^(FAIL|check_constraints)' $(TILE_CHECKS)/constraints_$$mode.log || status=1; \
	done; \
	exit $$status

tile-check-floorplan: tile-place
	@mkdir -p $(TILE_CHECKS)
	@cd $(XTC_ROOT); status=0; \
	XTC_ODB=$(TILE_RESULTS)/3_place.odb XTC_CONFIG=$(TILE_FLOW)/config.mk \
	    $(TILE_OPENROAD) scripts/check_floorplan.tcl > $(TILE_CHECKS)/floorplan.log 2>&1 || status=1; \
	grep -E '^(FAIL|check_floorplan)' $(TILE_CHECKS)/floorplan.log || status=1; \
	exit $$status

tile-stages: tile-place
	@mkdir -p $(TILE_CHECKS)
	@cd $(XTC_ROOT) && XTC_ODB=$(TILE_RESULTS)/3_place.odb XTC_REPORT=$(TILE_CHECKS)/stages_paths.rpt \
	    $(TILE_OPENROAD) scripts/report_tile_stages.tcl > $(TILE_CHECKS)/stages.log 2>&1
	@sed -n '/^stage/,$$p' $(TILE_CHECKS)/stages.log

tile-picture: tile-place
	@cd $(XTC_ROOT) && XTC_ODB=$(TILE_RESULTS)/3_place.odb XTC_PICTURE=$(TILE_WORK)/xtc_tile_place.png \
	    QT_QPA_PLATFORM=offscreen $(TILE_OPENROAD) flow/scripts/tile_picture.tcl > $(TILE_CHECKS)/picture.log 2>&1
	@test -s $(TILE_WORK)/xtc_tile_place.png && echo "tile-picture: $(TILE_WORK)/xtc_tile_place.png"

tile-ci: tile-check-constraints tile-check-floorplan

# ============================================================================
# ECO on the routed tile
# ============================================================================
# The ECO reads the finished tile and writes its own variant beside it, in
# three repair rounds (eco, eco2, eco3), each on the one before: on tile_route_15
# the reroute of the first round's changes took back 0.08 ns of its setup
# repair and left 8 antenna nets. The parasitics come first in a session of
# their own, since extraction drops the router's patches from the database
# that it reads.
TILE_ECO_INPUTS  = $(TILE_FLOW)/eco.tcl $(TILE_FLOW)/eco_parasitics.tcl $(TILE_FLOW)/fastroute.tcl \
                   $(TILE_FLOW)/global_route.tcl $(wildcard $(XTC_ROOT)/constraints/xtc_tile_*.sdc)
TILE_VARIANTS    = $(TILE_WORK)/results/ihp-sg13g2/xtc_tile
TILE_ECO_RESULTS = $(TILE_VARIANTS)/eco4

# one round: variant, source variant
define tile_eco_round
	mkdir -p $(TILE_VARIANTS)/$(1) && cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_VARIANTS)/$(1)/ && \
	$(TILE_ORFS) FLOW_VARIANT=$(1) XTC_TILE_FLOW=$(TILE_FLOW) XTC_ECO_SOURCE=$(TILE_VARIANTS)/$(2) \
	    run RUN_SCRIPT=$(TILE_FLOW)/eco_parasitics.tcl RUN_LOG_NAME_STEM=6_eco_parasitics && \
	$(TILE_ORFS) FLOW_VARIANT=$(1) XTC_TILE_FLOW=$(TILE_FLOW) XTC_ECO_SOURCE=$(TILE_VARIANTS)/$(2) \
	    run RUN_SCRIPT=$(TILE_FLOW)/eco.tcl RUN_LOG_NAME_STEM=6_eco && \
	$(TILE_ORFS) FLOW_VARIANT=$(1) do-6_report do-gds
endef

.PHONY: tile-eco tile-eco1 tile-eco2 tile-eco3

tile-eco1: tile-final
	$(call tile_stage,eco,$(TILE_ECO_INPUTS),$(TILE_STAMPS)/final.sha,$(TILE_VARIANTS)/eco/6_final.gds,\
	    $(call tile_eco_round,eco,base))

tile-eco2: tile-eco1
	$(call tile_stage,eco2,$(TILE_ECO_INPUTS),$(TILE_STAMPS)/eco.sha,$(TILE_VARIANTS)/eco2/6_final.gds,\
	    $(call tile_eco_round,eco2,eco))

tile-eco3: tile-eco2
	$(call tile_stage,eco3,$(TILE_ECO_INPUTS),$(TILE_STAMPS)/eco2.sha,$(TILE_VARIANTS)/eco3/6_final.gds,\
	    $(call tile_eco_round,eco3,eco2))

# A fourth round puts a diode beside each gate behind a tile input, so that
# the top's wires cannot break the antenna rule inside the tile. It changes
# no logic and reroutes only the input nets.
TILE_DIODE_INPUTS = $(TILE_FLOW)/eco_diodes.tcl $(TILE_FLOW)/eco_parasitics.tcl $(TILE_FLOW)/fastroute.tcl \
                    $(TILE_FLOW)/global_route.tcl

tile-eco: tile-eco3
	$(call tile_stage,eco4,$(TILE_DIODE_INPUTS),$(TILE_STAMPS)/eco3.sha,$(TILE_ECO_RESULTS)/6_final.gds,\
	    mkdir -p $(TILE_VARIANTS)/eco4 && cp $(TILE_RESULTS)/1_2_yosys.v $(TILE_VARIANTS)/eco4/ && \
	    $(TILE_ORFS) FLOW_VARIANT=eco4 XTC_TILE_FLOW=$(TILE_FLOW) XTC_ECO_SOURCE=$(TILE_VARIANTS)/eco3 \
	        run RUN_SCRIPT=$(TILE_FLOW)/eco_diodes.tcl RUN_LOG_NAME_STEM=6_eco && \
	    $(TILE_ORFS) FLOW_VARIANT=eco4 do-6_report do-gds)
