# ============================================================================
# sims.mk : scan shift and four-state reset simulations
# ============================================================================

SIM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
SIM_WORK ?= $(SIM_ROOT)/build/sim_scripts

# ----------------------------------------------------------------------------
# netlists and chain files
# ----------------------------------------------------------------------------
SIM_TILE_RESULTS ?= $(SIM_ROOT)/build/xtc_tile/results/ihp-sg13g2/xtc_tile/base
SIM_TOP_RESULTS  ?= $(SIM_ROOT)/build/xtc_top/results/ihp-sg13g2/xtc_top/base
SIM_TILE_NETLIST ?= $(SIM_TILE_RESULTS)/6_final.v
SIM_TOP_NETLIST  ?= $(SIM_TOP_RESULTS)/6_final.v
SIM_TILE_CHAINS  ?= $(SIM_TILE_RESULTS)/scan_chains.txt
SIM_TOP_CHAINS   ?= $(SIM_TOP_RESULTS)/scan_chains.txt

# Before the final netlists exist, SIM_TILE_ODB or SIM_TOP_ODB names a
# database whose netlist is written here instead.
ifdef SIM_TILE_ODB
SIM_TILE_NETLIST := $(SIM_WORK)/netlists/xtc_tile.v
$(SIM_TILE_NETLIST): $(SIM_TILE_ODB)
	@mkdir -p $(@D)
	SIM_ODB=$< SIM_NETLIST=$@ openroad -no_init -threads 1 -exit \
	    $(SIM_ROOT)/scripts/sim_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
endif

ifdef SIM_TOP_ODB
SIM_TOP_NETLIST := $(SIM_WORK)/netlists/xtc_top.v
$(SIM_TOP_NETLIST): $(SIM_TOP_ODB)
	@mkdir -p $(@D)
	SIM_ODB=$< SIM_NETLIST=$@ openroad -no_init -threads 1 -exit \
	    $(SIM_ROOT)/scripts/sim_netlist.tcl > $@.log 2>&1 || { tail -5 $@.log; exit 1; }
endif

# ----------------------------------------------------------------------------
# models
# ----------------------------------------------------------------------------
SIM_KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
SIM_LIBERTY  ?= $(SIM_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib
SIM_CELLS     = $(SIM_WORK)/sg13g2_cells.v
SIM_GATES     = $(SIM_CELLS) $(SIM_ROOT)/tb/sim_clock_gate.v
SIM_KIT_CELLS = $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v \
                $(SIM_KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v
SIM_SRAMS     = $(addprefix $(SIM_KIT)/sg13g2_sram/verilog/,RM_IHPSG13_1P_256x64_c2_bm_bist.v \
                RM_IHPSG13_1P_256x32_c2_bm_bist.v RM_IHPSG13_1P_core_behavioral_bm_bist.v)
SIM_SRAM_STUB = $(SIM_ROOT)/tb/sim_sram_stub.v
SIM_TOP_RTL   = $(addprefix $(SIM_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(SIM_ROOT)/design.json))
SIM_TIMEOUT  ?= 3600

# Gate-level cells come from the Liberty view, whose flops update by
# nonblocking assignment, because the kit's primitives in Icarus can lose
# bits behind a clock tree. The clock gate's model is written by hand.
$(SIM_CELLS): $(SIM_LIBERTY)
	@mkdir -p $(@D)
	yosys -q -p "read_liberty -ignore_miss_func $<; write_verilog -noattr $@"

# ----------------------------------------------------------------------------
# scan shift
# ----------------------------------------------------------------------------
.PHONY: scan-tile scan-top

scan-tile: $(SIM_TILE_NETLIST) $(SIM_CELLS)
	python3 $(SIM_ROOT)/scripts/scan_shift.py --level tile --work $(SIM_WORK)/scan_tile \
	    --tile-chains $(SIM_TILE_CHAINS) --timeout $(SIM_TIMEOUT) \
	    --bench $(SIM_ROOT)/tb/scan_shift_tb.sv $(SIM_TILE_NETLIST) $(SIM_GATES)

# No chain passes through an SRAM, so the top reads stubs in their place.
scan-top: $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST) $(SIM_CELLS)
	python3 $(SIM_ROOT)/scripts/scan_shift.py --level top --work $(SIM_WORK)/scan_top \
	    --tile-chains $(SIM_TILE_CHAINS) --top-chains $(SIM_TOP_CHAINS) --timeout $(SIM_TIMEOUT) \
	    --bench $(SIM_ROOT)/tb/scan_shift_tb.sv $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST) \
	    $(SIM_GATES) $(SIM_SRAM_STUB)

# ----------------------------------------------------------------------------
# four-state reset
# ----------------------------------------------------------------------------
.PHONY: reset-xstate reset-xstate-rtl reset-xstate-gate

# Core first: each pin at its minimum length. Fabric first: core_rst_n held
# for 40 core edges, past the fabric's 16 fabric edges.
SIM_RESET_ORDERS = core-first:8 fabric-first:40

define sim_reset_runs
	@status=0; \
	for order in $(SIM_RESET_ORDERS); do \
	    label=$(1)/$${order%%:*}; \
	    log=$(SIM_WORK)/reset_$(1)/$${order%%:*}.log; \
	    if ! timeout $(SIM_TIMEOUT) vvp -n $(SIM_WORK)/reset_$(1)/reset.vvp +label=$$label \
	        +core_cycles=$${order##*:} +fabric_cycles=16 > $$log 2>&1; then status=1; fi; \
	    grep '^reset-xstate' $$log || tail -5 $$log; \
	    grep -q "^reset-xstate $$label: PASS" $$log || status=1; \
	done; \
	exit $$status
endef

reset-xstate-rtl:
	@mkdir -p $(SIM_WORK)/reset_rtl
	iverilog -g2012 -DFUNCTIONAL -s reset_xstate_tb -o $(SIM_WORK)/reset_rtl/reset.vvp \
	    $(SIM_ROOT)/tb/reset_xstate_tb.sv $(SIM_TOP_RTL) $(SIM_KIT_CELLS) $(SIM_SRAMS) \
	    > $(SIM_WORK)/reset_rtl/compile.log 2>&1 || { tail -20 $(SIM_WORK)/reset_rtl/compile.log; exit 1; }
	$(call sim_reset_runs,rtl)

reset-xstate-gate: $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST) $(SIM_CELLS)
	@mkdir -p $(SIM_WORK)/reset_gate
	timeout $(SIM_TIMEOUT) iverilog -g2012 -DFUNCTIONAL -s reset_xstate_tb -o $(SIM_WORK)/reset_gate/reset.vvp \
	    $(SIM_ROOT)/tb/reset_xstate_tb.sv $(SIM_TOP_NETLIST) $(SIM_TILE_NETLIST) $(SIM_GATES) $(SIM_SRAMS) \
	    > $(SIM_WORK)/reset_gate/compile.log 2>&1 || { tail -20 $(SIM_WORK)/reset_gate/compile.log; exit 1; }
	$(call sim_reset_runs,gate)

reset-xstate: reset-xstate-rtl reset-xstate-gate

# ----------------------------------------------------------------------------
# all
# ----------------------------------------------------------------------------
.PHONY: sim-scripts

sim-scripts: scan-tile scan-top reset-xstate
