# ============================================================================
# xtc_tile_shift.sdc : tile constraints in scan shift mode
# ============================================================================

set core_period       40.000
set setup_uncertainty 1.200
source constraints/xtc_tile_clock.sdc

# Shift mode enables every clock gate and scan input, and the reset tree
# follows the rst_n pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/xtc_tile_ports.sdc
