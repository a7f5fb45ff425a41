# ============================================================================
# cts.tcl : port budgets on the built tree, then timing repair
# ============================================================================

# The port budgets count from the mean clock arrival at the registers, which
# exists only now, so the SDC is read again with the tree marked as built.
set ::clock_tree_built 1
read_sdc $::env(XTC_TILE_SDC)
estimate_parasitics -placement

# setup and hold, both corners
repair_timing_helper
detailed_placement
global_connect
