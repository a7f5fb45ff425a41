# ============================================================================
# eco_parasitics.tcl : corner parasitics of the routed top for the ECO
# ============================================================================

# Runs in a session of its own: extraction drops the router's patches, so
# the database read here is never written back.
set source_results $::env(XTC_ECO_SOURCE)
set stem [expr {[info exists ::env(XTC_ECO_SPEF_STEM)] ? $::env(XTC_ECO_SPEF_STEM) : "6_eco"}]
read_db $source_results/6_final.odb

# Via resistance comes from the technology LEF, since the flow's RC settings
# left a tenth of it in the database.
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

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

# The extraction rules are nominal. The slow corner takes 12% more
# capacitance and the fast corner 12% less, the spread of the kit's
# maximum and minimum RC. Each adjust_rc scales the extracted values, not
# the last adjusted ones.
write_spef $::env(RESULTS_DIR)/${stem}_typ.spef
adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(RESULTS_DIR)/${stem}_slow.spef
adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
write_spef $::env(RESULTS_DIR)/${stem}_fast.spef
