# ============================================================================
# Makefile : build, test and sign-off entry points
# ============================================================================
SHELL      := /bin/bash
.SHELLFLAGS := -eo pipefail -c
PYTHON     ?= python3
NUM_CORES  ?= 6
SIGNOFF    ?= signoff

-include flow/tile.mk
-include flow/top.mk
-include scripts/checks.mk
-include tb/sims.mk
-include flow/handoff.mk

.PHONY: help cases model bench-tile bench-top ci clean

help:
	@echo "make ci        tests that CI runs on every landing"
	@echo "make cases     regenerate tests/cases from the reference model"

# ----------------------------------------------------------------------------
# Model and test inputs
# ----------------------------------------------------------------------------
cases:
	$(PYTHON) tests/gen_cases.py

model:
	$(PYTHON) model/xtc_model.py check

# ----------------------------------------------------------------------------
# Function checks on the RTL
# ----------------------------------------------------------------------------
bench-tile:
	$(SIGNOFF) run signoff/xtc_tile.toml --only lock,design,bench --out build/ci/tile_function

bench-top:
	$(SIGNOFF) run signoff/xtc_top.toml --only lock,design,bench --out build/ci/top_function

# ----------------------------------------------------------------------------
# Early sign-off and floorplan checks
# ----------------------------------------------------------------------------
.PHONY: tile-early top-early top-check-floorplan

tile-early: tile-place
	$(SIGNOFF) run signoff/xtc_tile.toml -j $(NUM_CORES) --out build/ci/tile_early \
	    --early $(TILE_RESULTS)/3_place.odb

top-early: top-place
	$(SIGNOFF) run signoff/xtc_top.toml -j $(NUM_CORES) --out build/ci/top_early \
	    --early $(TOP_RESULTS)/3_place.odb

# The cut-line count reads the floorplan before placement; the other checks
# the placed database.
top-check-floorplan: top-place
	@mkdir -p build/ci
	CHECK_ODB=$(TOP_RESULTS)/2_floorplan.odb openroad -no_init -exit \
	    scripts/check_cutlines.tcl > build/ci/top_cutlines.log 2>&1 \
	    || { grep -E '^(FAIL|check_cutlines)' build/ci/top_cutlines.log; exit 1; }
	@grep -E '^check_cutlines' build/ci/top_cutlines.log
	CHECK_ODB=$(TOP_RESULTS)/3_place.odb openroad -no_init -exit \
	    scripts/check_floorplan_top.tcl > build/ci/top_floorplan.log 2>&1 \
	    || { tail -20 build/ci/top_floorplan.log; exit 1; }
	@tail -3 build/ci/top_floorplan.log

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
.PHONY: cases-check function-checks layout-checks

# The committed cases must equal what the model writes now.
cases-check:
	$(PYTHON) tests/gen_cases.py > /dev/null
	git diff --exit-code -- tests/cases

function-checks: model cases-check
	$(SIGNOFF) run signoff/xtc_top.toml -j $(NUM_CORES) --out build/ci/top_function \
	    --only lock,design,bench,coverage,mutants
	$(SIGNOFF) run signoff/xtc_tile.toml -j $(NUM_CORES) --out build/ci/tile_function \
	    --only lock,design,bench,coverage,mutants

layout-checks: tile-ci tile-early top-check-floorplan top-early

# Function checks and the layout flow run side by side, six cores each.
ci:
	$(MAKE) -j 2 --output-sync=target function-checks layout-checks

# ----------------------------------------------------------------------------
# Sign-off of both levels
# ----------------------------------------------------------------------------
# Rebuilds both levels to GDS, runs the sign-off command on each (the tile
# first, since the top's levels check reads its run) and the project's own
# scripts. Every part runs, and the target fails if any part failed.
.PHONY: signoff signoff-tile signoff-top

# Results are named relative to the project, since a run's report lists
# only the project's files among its inputs, and the top's levels check
# finds the tile's run by its GDS there.
relative = $(patsubst $(CURDIR)/%,%,$(1))

# Thread counts of `make signoff`.
SIGNOFF_TILE_THREADS ?= 6
SIGNOFF_TOP_THREADS  ?= 8

# The committed views are written from the extraction of the sign-off run,
# and the whole run holds them equal to their rebuild, so the extraction
# comes first in a run of its own and the views after it. Extraction
# repeats exactly but for the SPEF's date line.
.PHONY: tile-extraction
tile-extraction: tile-eco
	$(SIGNOFF) run signoff/xtc_tile.toml --only parasitics -j $(NUM_CORES) \
	    -D results=$(call relative,$(TILE_ECO_RESULTS))

signoff-tile: tile-extraction
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-tile HANDOFF_TILE_RESULTS=$(TILE_ECO_RESULTS)
	$(SIGNOFF) run signoff/xtc_tile.toml -j $(NUM_CORES) -D results=$(call relative,$(TILE_ECO_RESULTS))

# The top is placed, routed, repaired and signed off against the final tile
# (after its diode round): its views, its layout, and for the top's ECO the
# netlist and SPEF of the tile's sign-off extraction.
TOP_TILE_MAKE = TOP_TILE_SOURCE=6_final TOP_TILE_VARIANT=eco4 TOP_TILE_STAGE=tile-eco

.PHONY: top-extraction
top-extraction: tile-extraction
	$(MAKE) --no-print-directory top-eco $(TOP_TILE_MAKE)
	$(SIGNOFF) run signoff/xtc_top.toml --only parasitics -j $(NUM_CORES) \
	    -D results=$(call relative,$(TOP_ECO_RESULTS)) -D tile=$(call relative,$(TILE_ECO_RESULTS)) \
	    -D views=$(call relative,$(TOP_TILE_VIEWS))

# The top's levels check reads the tile's whole run, which must have ended.
signoff-top: top-extraction signoff-tile
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-top \
	    HANDOFF_TILE_RESULTS=$(TILE_ECO_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_ECO_RESULTS)
	$(SIGNOFF) run signoff/xtc_top.toml -j $(NUM_CORES) -D results=$(call relative,$(TOP_ECO_RESULTS)) \
	    -D tile=$(call relative,$(TILE_ECO_RESULTS)) -D views=$(call relative,$(TOP_TILE_VIEWS))

# The own scripts read the ECO variants and the whole runs' extraction.
SIGNOFF_CHECKS = TILE_ODB=$(TILE_ECO_RESULTS)/6_final.odb TILE_GDS=$(TILE_ECO_RESULTS)/6_final.gds \
                 TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb TOP_GDS=$(TOP_ECO_RESULTS)/6_final.gds \
                 SIGNOFF_TILE_OUT=$(CURDIR)/build/signoff/xtc_tile SIGNOFF_TOP_OUT=$(CURDIR)/build/signoff/xtc_top \
                 SIM_TILE_NETLIST=$(TILE_ECO_RESULTS)/6_final.v SIM_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v

# `make signoff` builds the tile to its final database and its sign-off
# extraction, then runs the tile's hand-off and whole run beside the top's
# build, which reads only the final tile's files, and the top's hand-off
# and whole run after both. Each step's end is written to
# build/logs/signoff_steps.log, and the top's build writes its log under
# build/logs.
SIGNOFF_TILE = $(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_TILE_THREADS)
SIGNOFF_TOP  = $(MAKE) --no-print-directory -o tile-eco -o tile-extraction \
               NUM_CORES=$(SIGNOFF_TOP_THREADS) TOP_THREADS=$(SIGNOFF_TOP_THREADS) $(TOP_TILE_MAKE)
SIGNOFF_STEPS = build/logs/signoff_steps.log
step = { $(2) && echo "$$(date -u +%FT%TZ) $(1) done" >> $(SIGNOFF_STEPS) || \
         { echo "$$(date -u +%FT%TZ) $(1) FAILED" >> $(SIGNOFF_STEPS); false; }; }

signoff:
	@mkdir -p build/logs && echo "$$(date -u +%FT%TZ) make signoff started" >> $(SIGNOFF_STEPS)
	@status=0; \
	$(call step,tile-extraction,$(SIGNOFF_TILE) tile-extraction) || exit 1; \
	( $(call step,top-extraction,$(SIGNOFF_TOP) top-extraction > build/logs/signoff_top.log 2>&1) ) & top=$$!; \
	$(call step,signoff-tile,$(SIGNOFF_TILE) -o tile-extraction signoff-tile) || status=1; \
	wait $$top || status=1; \
	test $$status = 0 || { echo "make signoff: the tile's run or the top's build failed"; exit 1; }; \
	$(call step,signoff-top,$(SIGNOFF_TOP) -o top-extraction -o signoff-tile signoff-top) || status=1; \
	for target in layout-scripts sim-scripts; do \
	    $(call step,$$target,$(MAKE) --no-print-directory $$target $(SIGNOFF_CHECKS)) || \
	        { echo "make signoff: $$target failed"; status=1; }; \
	done; \
	echo "$$(date -u +%FT%TZ) make signoff ended, status $$status" >> $(SIGNOFF_STEPS); \
	exit $$status

clean:
	rm -rf build/ci
