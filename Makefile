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

top-check-floorplan: top-place
	@mkdir -p build/ci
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

# Thread counts of `make signoff`. Here the flow's results did not depend
# on them: the rebuild from empty (runs/runs.rst section 2) repeated
# tile_route_15 and top_route_5, made on two to eight threads, to the last
# figure. The tile's chain and the top's run side by side.
SIGNOFF_TILE_THREADS ?= 6
SIGNOFF_TOP_THREADS  ?= 7

# The committed views are written from the extraction of the sign-off run,
# and the whole run holds them equal to their rebuild, so the extraction
# comes first in a run of its own and the views after it. Extraction
# repeats exactly but for the SPEF's date line.
define tile_signoff_run
	$(SIGNOFF) run signoff/xtc_tile.toml --only parasitics -j $(NUM_CORES) \
	    -D results=$(call relative,$(TILE_ECO_RESULTS))
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-tile HANDOFF_TILE_RESULTS=$(TILE_ECO_RESULTS)
	$(SIGNOFF) run signoff/xtc_tile.toml -j $(NUM_CORES) -D results=$(call relative,$(TILE_ECO_RESULTS))
endef

signoff-tile: tile-eco
	$(tile_signoff_run)

# The top's first two ECO rounds time the tile from the sign-off extraction
# of the tile after its third repair round, in a run of its own.
TILE_ECO3_SIGNOFF = build/signoff/xtc_tile_eco3
.PHONY: tile-eco3-extraction
tile-eco3-extraction: tile-eco3
	$(SIGNOFF) run signoff/xtc_tile.toml --only parasitics -j $(NUM_CORES) --out $(TILE_ECO3_SIGNOFF) \
	    -D results=$(call relative,$(TILE_VARIANTS)/eco3)

# The top is built to its GDS against the tile's global route (its views
# estimated from placement), so that it starts while the tile is routed;
# its ECO rounds read the tile after its third repair round (views from its
# extraction, netlist and SPEF of its sign-off extraction); it is signed
# off with the final tile (after its diode round), whose pins and logic are
# the same, its layout merged again with that tile's. See flow/top.mk.
TOP_TILE_MAKE = TOP_TILE_SOURCE=5_1_grt TOP_TILE_VARIANT=base TOP_TILE_STAGE=tile-grt \
                TOP_ECO_TILE_VARIANT=eco3 TOP_ECO_TILE_SOURCE=6_final TOP_TILE_FINAL_VARIANT=eco4 \
                TOP_TILE_SIGNOFF=$(CURDIR)/$(TILE_ECO3_SIGNOFF)
define top_signoff_run
	$(SIGNOFF) run signoff/xtc_top.toml --only parasitics -j $(NUM_CORES) \
	    -D results=$(call relative,$(TOP_ECO_RESULTS)) -D tile=$(call relative,$(TILE_ECO_RESULTS)) \
	    -D views=$(call relative,$(TOP_TILE_FINAL_VIEWS))
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-top \
	    HANDOFF_TILE_RESULTS=$(TILE_ECO_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_ECO_RESULTS)
	$(SIGNOFF) run signoff/xtc_top.toml -j $(NUM_CORES) -D results=$(call relative,$(TOP_ECO_RESULTS)) \
	    -D tile=$(call relative,$(TILE_ECO_RESULTS)) -D views=$(call relative,$(TOP_TILE_FINAL_VIEWS))
endef

signoff-top: signoff-tile tile-eco3-extraction
	$(MAKE) --no-print-directory top-merge $(TOP_TILE_MAKE)
	$(top_signoff_run)

# The own scripts read the ECO variants and the whole runs' extraction.
SIGNOFF_CHECKS = TILE_ODB=$(TILE_ECO_RESULTS)/6_final.odb TILE_GDS=$(TILE_ECO_RESULTS)/6_final.gds \
                 TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb TOP_GDS=$(TOP_ECO_RESULTS)/6_final.gds \
                 SIGNOFF_TILE_OUT=$(CURDIR)/build/signoff/xtc_tile SIGNOFF_TOP_OUT=$(CURDIR)/build/signoff/xtc_top \
                 SIM_TILE_NETLIST=$(TILE_ECO_RESULTS)/6_final.v SIM_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v

# `make signoff` runs the same steps in two chains side by side: the
# tile's (SIGNOFF_TILE_THREADS) and, once the tile is globally routed, the
# top's (SIGNOFF_TOP_THREADS). -o keeps a chain from waiting on the other's
# lock for a tile stage that is already made. The top's chain writes its
# log under build/logs, and each step's end is written to
# build/logs/signoff_steps.log.
SIGNOFF_TILE = $(MAKE) --no-print-directory NUM_CORES=$(SIGNOFF_TILE_THREADS)
SIGNOFF_TOP  = $(MAKE) --no-print-directory -o tile-grt -o tile-eco3 -o tile-eco3-extraction -o tile-eco \
               NUM_CORES=$(SIGNOFF_TOP_THREADS) TOP_THREADS=$(SIGNOFF_TOP_THREADS) $(TOP_TILE_MAKE)
SIGNOFF_STEPS = build/logs/signoff_steps.log
step = { $(2) && echo "$$(date -u +%FT%TZ) $(1) done" >> $(SIGNOFF_STEPS) || \
         { echo "$$(date -u +%FT%TZ) $(1) FAILED" >> $(SIGNOFF_STEPS); false; }; }

signoff:
	@mkdir -p build/logs && echo "$$(date -u +%FT%TZ) make signoff started" >> $(SIGNOFF_STEPS)
	@status=0; \
	$(call step,tile-grt,$(SIGNOFF_TILE) tile-grt) || exit 1; \
	( $(call step,top-route,$(SIGNOFF_TOP) top-route > build/logs/signoff_top_route.log 2>&1) ) & top=$$!; \
	$(call step,tile-eco3,$(SIGNOFF_TILE) tile-eco3) && \
	$(call step,tile-eco3-extraction,$(SIGNOFF_TILE) tile-eco3-extraction) || status=1; \
	wait $$top || status=1; \
	test $$status = 0 || { echo "make signoff: the chains to the top's route failed"; exit 1; }; \
	( $(call step,top-eco2,$(SIGNOFF_TOP) top-eco2 > build/logs/signoff_top_eco2.log 2>&1) ) & top=$$!; \
	$(call step,tile-eco,$(SIGNOFF_TILE) tile-eco) && \
	$(call step,signoff-tile,$(SIGNOFF_TILE) -o tile-eco signoff-tile) || status=1; \
	wait $$top || status=1; \
	$(call step,top-merge,$(SIGNOFF_TOP) top-merge) && \
	$(call step,signoff-top,$(SIGNOFF_TOP) -o signoff-tile signoff-top) || status=1; \
	for target in layout-scripts sim-scripts; do \
	    $(call step,$$target,$(MAKE) --no-print-directory $$target $(SIGNOFF_CHECKS)) || \
	        { echo "make signoff: $$target failed"; status=1; }; \
	done; \
	echo "$$(date -u +%FT%TZ) make signoff ended, status $$status" >> $(SIGNOFF_STEPS); \
	exit $$status

clean:
	rm -rf build/ci
