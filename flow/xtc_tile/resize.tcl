# ============================================================================
# resize.tcl : setup repair on placed cells before legalization
# ============================================================================

global_connect

# The netlist comes from area mapping with its buffers removed, so most of
# stage 4 starts on minimum-size drivers and buf_1 fanout trees. Upsizing
# and rebuffering here, on placement parasitics, takes the first
# placement from -3.6 ns to about -0.1 ns for 1% more area.
repair_timing_helper -setup

global_connect
