# ============================================================================
# synth_names.tcl : netlist names independent of the checkout's folder
# ============================================================================

# The Verilog front end names the result of each function call that it
# inlines after the source file's full path, such as
# booth_code$func$FOLDER/rtl/xtc_set_regs.v:114$1214.$result, and those
# names reached the netlists, the SPEF and the GDS, so the hand-off files
# differed with the folder that synthesis read from. They are made private
# here, before flattening, and the netlist writer numbers them like any
# other internal wire.
yosys rename -hide {w:*$func$*}
