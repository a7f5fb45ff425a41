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

.PHONY: help cases model bench-tile bench-top ci signoff clean

help:
	@echo "make ci        tests that CI runs on every landing"
	@echo "make cases     regenerate tests/cases from the reference model"
	@echo "make signoff   rebuild both levels to GDS and run every sign-off check"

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
# Continuous integration
# ----------------------------------------------------------------------------
ci: model bench-top bench-tile

clean:
	rm -rf build/ci
