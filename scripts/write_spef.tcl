# ============================================================================
# write_spef.tcl : parasitics of one level for the flat checks
# ============================================================================
#
# openroad -no_init -exit scripts/write_spef.tcl, from the project root, with
# SPEF_ODB (a database), SPEF_FILE (the SPEF to write) and optionally
# SPEF_NETLIST (a netlist to write beside it).
#
# A routed database is extracted with the platform's rules, as the flow's
# final report does, so one file serves both corners. A database without
# wires gets the placement estimate, and the SPEF header says so, because
# such a file is only good for trying the checks before routing.

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set odb_file  $::env(SPEF_ODB)
set spef_file $::env(SPEF_FILE)

if {![file readable $odb_file]} {
    puts "FAIL  write_spef: cannot read $odb_file"
    exit 1
}

read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach sram {RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${sram}_slow_1p08V_125C.lib
}
read_db $odb_file
set block [ord::get_db_block]

# routed or placed
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} { incr routed }
}

file mkdir [file dirname $spef_file]
if {$routed} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef_file
    puts "write_spef: extracted $routed routed nets of [$block getName] into $spef_file"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement -spef_file $spef_file
    set text [read [set handle [open $spef_file]]]
    close $handle
    regsub {\*PROGRAM "[^"]*"} $text {*PROGRAM "placement estimate, not extracted"} text
    set handle [open $spef_file w]
    puts -nonewline $handle $text
    close $handle
    puts "write_spef: ESTIMATE from placement of [$block getName] into $spef_file"
}

# netlist without fill and decap cells
if {[info exists ::env(SPEF_NETLIST)]} {
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals 0
            foreach term [$master getMTerms] {
                if {[$term getSigType] ni {POWER GROUND}} { incr signals }
            }
            if {!$signals} { lappend physical [$master getName] }
        }
    }
    write_verilog -remove_cells $physical $::env(SPEF_NETLIST)
    puts "write_spef: netlist $::env(SPEF_NETLIST)"
}
