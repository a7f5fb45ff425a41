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

# The committed views are written from the extraction of the sign-off run,
# and the whole run holds them equal to their rebuild, so the extraction
# comes first in a run of its own and the views after it. Extraction
# repeats exactly but for the SPEF's date line.
signoff-tile: tile-eco
	$(SIGNOFF) run signoff/xtc_tile.toml --only parasitics -j $(NUM_CORES) \
	    -D results=$(call relative,$(TILE_ECO_RESULTS))
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-tile HANDOFF_TILE_RESULTS=$(TILE_ECO_RESULTS)
	$(SIGNOFF) run signoff/xtc_tile.toml -j $(NUM_CORES) -D results=$(call relative,$(TILE_ECO_RESULTS))

# The top is built against the tile after its ECO, and its own ECO reads
# the tile's sign-off extraction, so it follows the tile's whole run.
# The top is built against the tile's views after its third repair round and
# signed off with the final tile (after its diode round), whose pins and
# logic are the same; see flow/top.mk.
TOP_TILE_MAKE = TOP_TILE_SOURCE=6_final TOP_TILE_VARIANT=eco3 TOP_TILE_FINAL_VARIANT=eco4
signoff-top: signoff-tile
	$(MAKE) --no-print-directory top-merge $(TOP_TILE_MAKE)
	$(SIGNOFF) run signoff/xtc_top.toml --only parasitics -j $(NUM_CORES) \
	    -D results=$(call relative,$(TOP_ECO_RESULTS)) -D tile=$(call relative,$(TILE_ECO_RESULTS)) \
	    -D views=$(call relative,$(TOP_TILE_FINAL_VIEWS))
	$(MAKE) --no-print-directory -f flow/handoff.mk handoff-top \
	    HANDOFF_TILE_RESULTS=$(TILE_ECO_RESULTS) HANDOFF_TOP_RESULTS=$(TOP_ECO_RESULTS)
	$(SIGNOFF) run signoff/xtc_top.toml -j $(NUM_CORES) -D results=$(call relative,$(TOP_ECO_RESULTS)) \
	    -D tile=$(call relative,$(TILE_ECO_RESULTS)) -D views=$(call relative,$(TOP_TILE_FINAL_VIEWS))

# The own scripts read the ECO variants and the whole runs' extraction.
SIGNOFF_CHECKS = TILE_ODB=$(TILE_ECO_RESULTS)/6_final.odb TILE_GDS=$(TILE_ECO_RESULTS)/6_final.gds \
                 TOP_ODB=$(TOP_ECO_RESULTS)/6_final.odb TOP_GDS=$(TOP_ECO_RESULTS)/6_final.gds \
                 SIGNOFF_TILE_OUT=$(CURDIR)/build/signoff/xtc_tile SIGNOFF_TOP_OUT=$(CURDIR)/build/signoff/xtc_top \
                 SIM_TILE_NETLIST=$(TILE_ECO_RESULTS)/6_final.v SIM_TOP_NETLIST=$(TOP_ECO_RESULTS)/6_final.v

signoff:
	@status=0; \
	for target in signoff-tile signoff-top; do \
	    $(MAKE) --no-print-directory $$target || { echo "make signoff: $$target failed"; status=1; }; \
	done; \
	for target in layout-scripts sim-scripts; do \
	    $(MAKE) --no-print-directory $$target $(SIGNOFF_CHECKS) || { echo "make signoff: $$target failed"; status=1; }; \
	done; \
	exit $$status

clean:
	rm -rf build/ci
