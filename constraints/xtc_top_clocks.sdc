# ============================================================================
# xtc_top_clocks.sdc : top clocks, uncertainty and derates
# ============================================================================

# Both clocks come from one source, with every fabric_clk rising edge on a
# core_clk rising edge. Paths between them are timed as synchronous.

# core clock
create_clock -name core_clk   -period $core_period   [get_ports core_clk]
set_clock_uncertainty -setup $core_uncertainty   [get_clocks core_clk]
set_clock_uncertainty -hold  0.050               [get_clocks core_clk]

# fabric clock
create_clock -name fabric_clk -period $fabric_period [get_ports fabric_clk]
set_clock_uncertainty -setup $fabric_uncertainty [get_clocks fabric_clk]
set_clock_uncertainty -hold  0.050               [get_clocks fabric_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05
