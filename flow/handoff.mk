# ============================================================================
# handoff.mk : views of both levels for chip integration
# ============================================================================

HANDOFF_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
HANDOFF_DIR     ?= $(HANDOFF_ROOT)/build/handoff
HANDOFF_THREADS ?= 2
HANDOFF_PYTHON  ?= $(or $(PYTHON_EXE),python3)

# ----------------------------------------------------------------------------
# source databases and sign-off runs
# ----------------------------------------------------------------------------
# The finished database of each level and the --out folder of its whole
# sign-off run, whose extraction the views carry.
HANDOFF_TILE_RESULTS ?= $(HANDOFF_ROOT)/build/xtc_tile/results/ihp-sg13g2/xtc_tile/eco4
HANDOFF_TOP_RESULTS  ?= $(HANDOFF_ROOT)/build/xtc_top/results/ihp-sg13g2/xtc_top/eco
HANDOFF_TILE_SIGNOFF ?= $(HANDOFF_ROOT)/build/signoff/xtc_tile
HANDOFF_TOP_SIGNOFF  ?= $(HANDOFF_ROOT)/build/signoff/xtc_top

HANDOFF_COMMA  := ,
HANDOFF_MODES   = func shift
HANDOFF_CORNERS = slow typ fast
handoff_extraction = $(1)/parasitics/$(patsubst slow,slow_1p08V_125C,$(patsubst typ,typ_1p20V_25C,$(patsubst fast,fast_1p32V_m40C,$(2)))).spef

HANDOFF_LOGS     = $(HANDOFF_DIR)/logs
HANDOFF_OPENROAD = openroad -no_init -no_splash -threads $(HANDOFF_THREADS) -exit
HANDOFF_STA      = sta -no_init -threads $(HANDOFF_THREADS) -exit

# ----------------------------------------------------------------------------
# one level
# ----------------------------------------------------------------------------
# $(1) level, $(2) design, $(3) results, $(4) sign-off run, $(5) layer
# left open between the supply pins, $(6) supply pin layers, $(7) blocked
# layers, $(8) scan chains, $(9) netlists that hold the chains
define handoff_level
	@for file in $(3)/6_final.odb $(3)/6_final.gds \
	             $(foreach corner,$(HANDOFF_CORNERS),$(call handoff_extraction,$(4),$(corner))); do \
	    test -s $$file || { echo "handoff-$(1): $$file is missing" >&2; exit 1; }; \
	done
	rm -rf $(HANDOFF_DIR)/$(1)
	mkdir -p $(HANDOFF_DIR)/$(1) $(HANDOFF_LOGS)

	cp $(3)/6_final.gds $(HANDOFF_DIR)/$(1)/$(2).gds
	$(foreach corner,$(HANDOFF_CORNERS),cp $(call handoff_extraction,$(4),$(corner)) $(HANDOFF_DIR)/$(1)/$(2)_$(corner).spef;)

	cd $(HANDOFF_ROOT) && HANDOFF_DESIGN=$(2) HANDOFF_ODB=$(3)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	    HANDOFF_OPEN_LAYER=$(5) $(HANDOFF_OPENROAD) scripts/handoff/abstract.tcl \
	    > $(HANDOFF_LOGS)/$(1)_abstract.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_abstract.log; exit 1; }
	cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff/check_lef.py --design $(2) \
	    --netlist $(HANDOFF_DIR)/$(1)/$(2).v --supply-layers $(6) --blocked $(7) --open=$(5) \
	    $(HANDOFF_DIR)/$(1)/$(2).lef

	@cd $(HANDOFF_ROOT) && for mode in $(HANDOFF_MODES); do \
	    log=$(HANDOFF_LOGS)/$(1)_$${mode}_sdc.log; \
	    HANDOFF_DESIGN=$(2) HANDOFF_MODE=$$mode HANDOFF_ODB=$(3)/6_final.odb HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	        HANDOFF_TILE_DIR=$(HANDOFF_DIR)/tile $(HANDOFF_OPENROAD) scripts/handoff/sdc.tcl > $$log 2>&1 \
	        || { tail -5 $$log; exit 1; }; \
	    for corner in $(HANDOFF_CORNERS); do \
	        log=$(HANDOFF_LOGS)/$(1)_$${mode}_$$corner.log; \
	        HANDOFF_DESIGN=$(2) HANDOFF_MODE=$$mode HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR)/$(1) \
	            HANDOFF_TILE_DIR=$(HANDOFF_DIR)/tile $(HANDOFF_STA) scripts/handoff/timing.tcl > $$log 2>&1 \
	            || { tail -5 $$log; exit 1; }; \
	        grep '^timing: ' $$log; \
	    done; \
	done

	cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff/scan_chains.py --design $(2) --chains $(8) \
	    --json $(HANDOFF_DIR)/$(1)/$(2)_scan.json --stil $(HANDOFF_DIR)/$(1)/$(2)_scan.stil $(9) \
	    > $(HANDOFF_LOGS)/$(1)_scan.log 2>&1 || { tail -5 $(HANDOFF_LOGS)/$(1)_scan.log; exit 1; }
	@tail -1 $(HANDOFF_LOGS)/$(1)_scan.log
endef

.PHONY: handoff handoff-tile handoff-top handoff-check handoff-manifest

handoff: handoff-manifest

handoff-tile:
	$(call handoff_level,tile,xtc_tile,$(HANDOFF_TILE_RESULTS),$(HANDOFF_TILE_SIGNOFF),Metal5,Metal5,\
	    Metal1$(HANDOFF_COMMA)Metal2$(HANDOFF_COMMA)Metal3$(HANDOFF_COMMA)Metal4,4,$(HANDOFF_DIR)/tile/xtc_tile.v)

# The top's SDC takes the tile's Liberty views, and its views read the
# tile's netlist and parasitics, so the tile comes first.
handoff-top: handoff-tile
	$(call handoff_level,top,xtc_top,$(HANDOFF_TOP_RESULTS),$(HANDOFF_TOP_SIGNOFF),,Metal5$(HANDOFF_COMMA)TopMetal1,\
	    Metal1$(HANDOFF_COMMA)Metal2$(HANDOFF_COMMA)Metal3$(HANDOFF_COMMA)Metal4$(HANDOFF_COMMA)Metal5$(HANDOFF_COMMA)TopMetal1,29,\
	    $(HANDOFF_DIR)/top/xtc_top.v $(HANDOFF_DIR)/tile/xtc_tile.v)

# ----------------------------------------------------------------------------
# Liberty views against flat timing
# ----------------------------------------------------------------------------
handoff-check: handoff-top
	@mkdir -p $(HANDOFF_DIR)/checks
	@cd $(HANDOFF_ROOT); status=0; \
	for design in xtc_tile xtc_top; do \
	    for mode in $(HANDOFF_MODES); do \
	        for corner in $(HANDOFF_CORNERS); do \
	            log=$(HANDOFF_DIR)/checks/$${design}_$${mode}_$$corner.log; \
	            XTC_DESIGN=$$design XTC_MODE=$$mode XTC_CORNER=$$corner XTC_HANDOFF=$(HANDOFF_DIR) \
	                XTC_WORK=$(HANDOFF_DIR)/checks $(HANDOFF_STA) scripts/check_liberty_model.tcl > $$log 2>&1 \
	                || status=1; \
	            grep -E '^(check_liberty_model|FAIL)' $$log || { echo "FAIL  no summary in $$log"; status=1; }; \
	        done; \
	    done; \
	done; \
	exit $$status

# ----------------------------------------------------------------------------
# manifest
# ----------------------------------------------------------------------------
# The manifest is written first, so that it also records a top whose tile
# layout is not the handed-off tile, which then fails the target.
handoff-manifest: handoff-check
	cd $(HANDOFF_ROOT) && $(HANDOFF_PYTHON) scripts/handoff/manifest.py --root $(HANDOFF_ROOT) \
	    --out $(HANDOFF_DIR)/MANIFEST \
	    --level tile=$(HANDOFF_DIR)/tile:$(HANDOFF_TILE_RESULTS)/6_final.odb:$(HANDOFF_TILE_SIGNOFF) \
	    --level top=$(HANDOFF_DIR)/top:$(HANDOFF_TOP_RESULTS)/6_final.odb:$(HANDOFF_TOP_SIGNOFF)
	@cd $(HANDOFF_ROOT); status=0; \
	$(HANDOFF_PYTHON) scripts/handoff/check_tile_layout.py $(HANDOFF_DIR)/top/xtc_top.gds \
	    $(HANDOFF_DIR)/tile/xtc_tile.gds > $(HANDOFF_LOGS)/tile_layout.log 2>&1 || status=1; \
	{ echo; cat $(HANDOFF_LOGS)/tile_layout.log; } | tee -a $(HANDOFF_DIR)/MANIFEST; \
	exit $$status
