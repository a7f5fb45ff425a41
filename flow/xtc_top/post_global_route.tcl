# ============================================================================
# post_global_route.tcl : antenna diodes with a ratio margin
# ============================================================================

# The detailed router's antenna round restarts it from thousands of markers
# (release 1.0: 8,810, and its second pass ended at 16 shorts). Nets within
# the margin of the ratio on their global routes get their diodes here, so
# that the detailed route finds few antenna faults left to repair.
set margin $::env(XTC_GRT_ANTENNA_MARGIN)
log_cmd repair_antennas -ratio_margin $margin -iterations 3
check_placement -verbose
utl::info FLW 966 "Antenna repair at global route with a ratio margin of $margin%."
