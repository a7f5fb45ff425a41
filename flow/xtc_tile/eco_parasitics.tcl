# ============================================================================
# eco_parasitics.tcl : corner parasitics of the routed tile for the ECO
# ============================================================================

# Via resistance comes from the technology LEF, since the flow's RC settings
# leave a tenth of it in the database.
proc ::eco_extract {stem} {
    set handle [open $::env(TECH_LEF)]
    set layer ""
    foreach line [split [read $handle] \n] {
        if {[regexp {^LAYER\s+(\S+)} $line -> name]} {
            set layer $name
        } elseif {$layer ne "" && [regexp {^\s*RESISTANCE\s+([0-9.eE+-]+)\s*;} $line -> ohms]} {
            set tech_layer [[ord::get_db_tech] findLayer $layer]
            if {[$tech_layer getType] eq "CUT"} {
                $tech_layer setResistance $ohms
            }
        }
    }
    close $handle

    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef ${stem}_typ.spef

    # The extraction rules are nominal. The slow and fast files differ from
    # the typical one only in their capacitance unit, 12% above and below,
    # as sign-off's corner files do.
    set handle [open ${stem}_typ.spef]
    set nominal [read $handle]
    close $handle
    foreach {corner unit} {slow 1.12 fast 0.88} {
        if {![regsub -line {^\*C_UNIT 1 PF$} $nominal "*C_UNIT $unit PF" scaled]} {
            error "eco_extract: no capacitance unit of 1 PF in ${stem}_typ.spef"
        }
        set handle [open ${stem}_$corner.spef w]
        puts -nonewline $handle $scaled
        close $handle
    }
}

# The ECO session sources this file for the procedure alone and extracts its
# own result at the end. Run by itself, the file extracts the routed tile in
# a session of its own, because extraction drops the router's patches from
# the database that it reads.
if {[info exists ::eco_session]} {
    return
}
read_db $::env(XTC_ECO_SOURCE)/6_final.odb
eco_extract $::env(RESULTS_DIR)/6_eco
