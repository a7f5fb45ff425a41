# ============================================================================
# xtc_top_shift.sdc : top constraints in scan shift mode
# ============================================================================

set core_period        40.000
set core_uncertainty   1.200
set fabric_period      40.000
set fabric_uncertainty 1.200
source constraints/xtc_top_clocks.sdc

# Shift mode enables every clock gate and scan input, and each reset tree
# follows its reset pin.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/xtc_top_ports.sdc
