# ============================================================================
# xtc_tile_flow.sdc : tile constraints for placement and repair
# ============================================================================

# Functional clock with scan_en and scan_mode left free, so that timing
# repair also sees the shift paths (scan input to scan output, chain hold).
set core_period       7.500
set setup_uncertainty 0.225
source constraints/xtc_tile_clock.sdc
source constraints/xtc_tile_ports.sdc

# The Liberty limit of 2.5 ns lets a gate drive the 700 um net from the
# rounding logic to both the OUT and capture registers at 1.5 ns of slew,
# which costs 2 ns of stage 6. A 1.0 ns limit makes the resizer buffer such
# nets; the sign-off modes keep the Liberty limit.
set_max_transition 1.000 [current_design]
