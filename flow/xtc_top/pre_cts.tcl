# ============================================================================
# pre_cts.tcl : macro clock pins held out of the tree build
# ============================================================================

# The tree builder clusters the tiles and SRAMs into a macro tree with
# unbuffered wires of millimetres, and then delays every register by over
# 13 ns to match it. The macro clock pins are therefore taken off the clock
# net here and joined again after the tree by post_cts.tcl, which balances
# them on purpose.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin {core_clk A_CLK} {
        set iterm [$inst findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
        lappend ::macro_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
        $iterm disconnect
    }
}
utl::info FLW 970 "[llength $::macro_clock_pins] macro clock pins held out of the tree."
