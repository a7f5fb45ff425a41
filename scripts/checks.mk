# ============================================================================
# checks.mk : the project's own layout and timing checks
# ============================================================================

CHECKS_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
CHECKS_WORK    ?= $(CHECKS_ROOT)/build/layout_scripts
CHECKS_THREADS ?= 4
PYTHON_EXE     ?= python3

# ----------------------------------------------------------------------------
# inputs
# ----------------------------------------------------------------------------
TILE_RESULTS ?= build/xtc_tile/results/ihp-sg13g2/xtc_tile/base
TOP_RESULTS  ?= build/xtc_top/results/ihp-sg13g2/xtc_top/base

TILE_ODB ?= $(TILE_RESULTS)/6_final.odb
TILE_GDS ?= $(TILE_RESULTS)/6_final.gds
TOP_ODB  ?= $(TOP_RESULTS)/6_final.odb
TOP_GDS  ?= $(TOP_RESULTS)/6_final.gds

# Netlists and parasitics are the flow's final ones unless set otherwise.
# SIGNOFF_TILE_OUT and SIGNOFF_TOP_OUT (the --out folders of whole sign-off
# runs) select its netlists and its SPEF of each corner. CHECKS_VIEWS=own
# writes both from TILE_ODB and TOP_ODB first (scripts/write_spef.tcl),
# with the placement estimate where a database has no wires.
ifeq ($(CHECKS_VIEWS),own)
TILE_NETLIST   ?= $(CHECKS_WORK)/views/xtc_tile.v
TILE_SPEF_slow ?= $(CHECKS_WORK)/views/xtc_tile.spef
TILE_SPEF_fast ?= $(CHECKS_WORK)/views/xtc_tile.spef
TOP_NETLIST    ?= $(CHECKS_WORK)/views/xtc_top.v
TOP_SPEF_slow  ?= $(CHECKS_WORK)/views/xtc_top.spef
TOP_SPEF_fast  ?= $(CHECKS_WORK)/views/xtc_top.spef
CHECKS_INPUTS   = checks-views
endif
ifdef SIGNOFF_TILE_OUT
TILE_NETLIST   ?= $(SIGNOFF_TILE_OUT)/layout/final.v
TILE_SPEF_slow ?= $(SIGNOFF_TILE_OUT)/parasitics/slow_1p08V_125C.spef
TILE_SPEF_fast ?= $(SIGNOFF_TILE_OUT)/parasitics/fast_1p32V_m40C.spef
endif
ifdef SIGNOFF_TOP_OUT
TOP_NETLIST    ?= $(SIGNOFF_TOP_OUT)/layout/final.v
TOP_SPEF_slow  ?= $(SIGNOFF_TOP_OUT)/parasitics/slow_1p08V_125C.spef
TOP_SPEF_fast  ?= $(SIGNOFF_TOP_OUT)/parasitics/fast_1p32V_m40C.spef
endif
TILE_NETLIST   ?= $(TILE_RESULTS)/6_final.v
TILE_SPEF_slow ?= $(TILE_RESULTS)/6_final.spef
TILE_SPEF_fast ?= $(TILE_RESULTS)/6_final.spef
TOP_NETLIST    ?= $(TOP_RESULTS)/6_final.v
TOP_SPEF_slow  ?= $(TOP_RESULTS)/6_final.spef
TOP_SPEF_fast  ?= $(TOP_RESULTS)/6_final.spef

CHECKS_STA      = sta -no_init -threads $(CHECKS_THREADS) -exit
CHECKS_OPENROAD = openroad -no_init -threads $(CHECKS_THREADS) -exit

# Runs one check into its log, prints its summary lines and keeps its exit
# status: $(1) log name, $(2) line prefix, $(3) environment and command.
checks_run = $(3) > $(CHECKS_WORK)/$(1).log 2>&1 || status=1; grep -E '^($(2)|FAIL)' $(CHECKS_WORK)/$(1).log \
             || { echo "FAIL  $(1): no summary in $(CHECKS_WORK)/$(1).log"; status=1; };

FLAT_INPUTS = XTC_TOP_NETLIST=$(TOP_NETLIST) XTC_TILE_NETLIST=$(TILE_NETLIST)

.PHONY: layout-scripts checks-views checks-flat-timing checks-clock-skew checks-utilization \
        checks-topmetal2 checks-tone-fanout checks-tile-stages checks-latency checks-synth-folder \
        checks-antenna-strict

layout-scripts: checks-flat-timing checks-clock-skew checks-utilization checks-topmetal2 \
                checks-tone-fanout checks-tile-stages checks-latency checks-synth-folder \
                checks-antenna-strict

# ----------------------------------------------------------------------------
# netlist names
# ----------------------------------------------------------------------------
# The tile synthesized from two copies of the checkout in other folders
checks-synth-folder:
	@mkdir -p $(CHECKS_WORK)
	@cd $(CHECKS_ROOT); status=0; \
	$(call checks_run,synth_folder,check_synth_folder|same,CHECK_WORK=$(CHECKS_WORK)/synth_folder scripts/check_synth_folder.sh) \
	exit $$status

# ----------------------------------------------------------------------------
# netlists and parasitics from the databases
# ----------------------------------------------------------------------------
checks-views:
	@mkdir -p $(CHECKS_WORK)/views
	@cd $(CHECKS_ROOT); status=0; \
	$(call checks_run,views_tile,write_spef,SPEF_ODB=$(TILE_ODB) SPEF_FILE=$(TILE_SPEF_slow) \
	    SPEF_NETLIST=$(TILE_NETLIST) $(CHECKS_OPENROAD) scripts/write_spef.tcl) \
	$(call checks_run,views_top,write_spef,SPEF_ODB=$(TOP_ODB) SPEF_FILE=$(TOP_SPEF_slow) \
	    SPEF_NETLIST=$(TOP_NETLIST) $(CHECKS_OPENROAD) scripts/write_spef.tcl) \
	exit $$status

# ----------------------------------------------------------------------------
# timing across the levels
# ----------------------------------------------------------------------------
checks-flat-timing: $(CHECKS_INPUTS)
	@mkdir -p $(CHECKS_WORK)
	@cd $(CHECKS_ROOT); status=0; \
	$(foreach mode,func shift,$(foreach corner,slow fast,rm -f $(CHECKS_WORK)/flat_timing_$(mode)_$(corner).rpt; \
	$(call checks_run,flat_timing_$(mode)_$(corner),flat_timing,XTC_MODE=$(mode) XTC_CORNER=$(corner) \
	    $(FLAT_INPUTS) XTC_TOP_SPEF=$(TOP_SPEF_$(corner)) XTC_TILE_SPEF=$(TILE_SPEF_$(corner)) \
	    XTC_REPORT=$(CHECKS_WORK)/flat_timing_$(mode)_$(corner).rpt $(CHECKS_STA) scripts/flat_timing.tcl))) \
	exit $$status

checks-clock-skew: $(CHECKS_INPUTS)
	@mkdir -p $(CHECKS_WORK)
	@cd $(CHECKS_ROOT); status=0; \
	$(foreach corner,slow fast,$(call checks_run,clock_skew_tile_$(corner),clock_skew,XTC_LEVEL=tile \
	    XTC_CORNER=$(corner) XTC_TILE_NETLIST=$(TILE_NETLIST) XTC_TILE_SPEF=$(TILE_SPEF_$(corner)) \
	    $(CHECKS_STA) scripts/clock_skew.tcl)) \
	$(foreach corner,slow fast,$(call checks_run,clock_skew_top_$(corner),clock_skew,XTC_LEVEL=top \
	    XTC_CORNER=$(corner) $(FLAT_INPUTS) XTC_TOP_SPEF=$(TOP_SPEF_$(corner)) \
	    XTC_TILE_SPEF=$(TILE_SPEF_$(corner)) $(CHECKS_STA) scripts/clock_skew.tcl)) \
	exit $$status

checks-tile-stages: $(CHECKS_INPUTS)
	@mkdir -p $(CHECKS_WORK)
	@cd $(CHECKS_ROOT); status=0; \
	$(call checks_run,tile_stages,check_tile_stages,XTC_ODB=$(TILE_ODB) XTC_SPEF=$(TILE_SPEF_slow) \
	    $(CHECKS_OPENROAD) scripts/check_tile_stages.tcl) \
	exit $$status

# ----------------------------------------------------------------------------
# floorplan and layers
# ----------------------------------------------------------------------------
checks-utilization:
	@mkdir -p $(CHECKS_WORK)
	@cd $(CHECKS_ROOT); status=0; \
	$(call checks_run,utilization,check_utilization,XTC_TILE_PLACED_ODB=$(TILE_RESULTS)/3_place.odb XTC_TILE_ODB=$(TILE_ODB) XTC_TOP_ODB=$(TOP_ODB) \
	    $(CHECKS_OPENROAD) scripts/check_utilization.tcl) \
	exit $$status

checks-topmetal2:
	@mkdir -p $(CHECKS_WORK)
	@cd $(CHECKS_ROOT); status=0; \
	$(call checks_run,topmetal2,check_topmetal2,$(PYTHON_EXE) scripts/check_topmetal2.py \
	    $(TILE_GDS):xtc_tile $(TOP_GDS):xtc_top) \
	exit $$status

# The stricter antenna deck of the IHP notes on both levels' GDS; the top's
# run takes over half an hour.
checks-antenna-strict:
	@mkdir -p $(CHECKS_WORK)
	@cd $(CHECKS_ROOT); status=0; \
	$(call checks_run,antenna_tile,antenna_strict,$(PYTHON_EXE) scripts/antenna_strict.py \
	    --gds $(TILE_GDS) --top xtc_tile --out $(CHECKS_WORK)/antenna_tile) \
	$(call checks_run,antenna_top,antenna_strict,$(PYTHON_EXE) scripts/antenna_strict.py \
	    --gds $(TOP_GDS) --top xtc_top --out $(CHECKS_WORK)/antenna_top) \
	exit $$status

# ----------------------------------------------------------------------------
# structure of the netlists
# ----------------------------------------------------------------------------
checks-tone-fanout: $(CHECKS_INPUTS)
	@mkdir -p $(CHECKS_WORK)
	@cd $(CHECKS_ROOT); status=0; \
	$(call checks_run,tone_fanout,check_tone_fanout,$(PYTHON_EXE) scripts/check_tone_fanout.py \
	    $(TOP_NETLIST) $(TILE_NETLIST)) \
	exit $$status

checks-latency: $(CHECKS_INPUTS)
	@mkdir -p $(CHECKS_WORK)
	@cd $(CHECKS_ROOT); status=0; \
	$(call checks_run,latency,check_latency,$(PYTHON_EXE) scripts/check_latency.py \
	    $(TOP_NETLIST) $(TILE_NETLIST)) \
	exit $$status
