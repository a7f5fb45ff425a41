# ============================================================================
# post_global_route.tcl : antenna diodes with a ratio margin
# ============================================================================

# The detailed router's antenna round restarts it from thousands of markers
# (release 1.0: 8,810, and its second pass ended at 16 shorts; top_fp6:
# 19,620). Nets within the margin of the ratio on their global routes get
# their diodes here, so that the detailed route finds few antenna faults
# left to repair. Diodes only, since a jumper is only a hop in the guides
# (backend.mk).
set margin $::env(XTC_GRT_ANTENNA_MARGIN)
log_cmd repair_antennas -diode_only -ratio_margin $margin -iterations 5
check_placement -verbose
set faults [check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log]
utl::info FLW 966 "Antenna repair at global route, diodes only, with a ratio margin of $margin%: $faults nets left over the ratio."
