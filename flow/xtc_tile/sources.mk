# ============================================================================
# sources.mk : tile RTL file list from the design file
# ============================================================================

ifndef XTC_ROOT
XTC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

# The design file that sign-off reads is the only list of tile sources.
ifndef XTC_TILE_RTL
XTC_TILE_RTL := $(addprefix $(XTC_ROOT)/,$(shell python3 -c \
    'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
    $(XTC_ROOT)/designs/xtc_tile.json))
endif
