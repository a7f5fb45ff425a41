# ============================================================================
# sources.mk : top RTL file list
# ============================================================================

ifndef XTC_ROOT
XTC_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
endif

# The tile's own files may stay in the list: its Liberty view is read first
# and makes xtc_tile a black box, so they are left unused.
XTC_TOP_RTL ?= $(sort $(wildcard $(XTC_ROOT)/rtl/*.v))
