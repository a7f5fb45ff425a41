# ============================================================================
# synth_keep.tcl : keep the tone bus clone registers apart
# ============================================================================

# The three clone registers have equal inputs, and opt_merge would fold them
# into one register that drives all six tiles. keep on each flop stops it.
yosys proc xtc_tone_clone
setattr -set keep 1 {xtc_tone_clone/t:$dff}
