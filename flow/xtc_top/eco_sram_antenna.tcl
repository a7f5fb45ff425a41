# ============================================================================
# eco_sram_antenna.tcl : SRAM input gates over the antenna ratio
# ============================================================================

# The flow's antenna check reads the SRAMs' abstracts, which leave out the
# metal inside an SRAM between each input pin and its gate. On top_fp8_r4
# the stricter antenna deck then flagged two SRAM gates over a ratio of
# 220 on the GDS (u_cap1 A_ADDR[4] at 251.0, u_gain0 A_ADDR[0] at 243.3),
# where the flow's check read 189.0 and 197.7. This last stage runs the
# route's antenna rounds and gate (antenna_eco.tcl) once more with the
# SRAMs' own metal counted (sram_antenna.tcl), so each such gate gets a
# diode beside its pin and its net is routed again before the fill.
utl::set_metrics_stage "eco_sram_antenna__{}"
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)

read_db $results/6_final.odb
remove_fillers
source $::env(XTC_TOP_FLOW)/sram_antenna.tcl

# The electrical stage's check of the whole top is this stage's first
# router report: nothing is routed before the first round.
file copy -force $reports/6_eco_electrical_drc_whole.rpt $reports/6_eco_sram_drc.rpt

set ::antenna_stage     6_eco_sram
set ::antenna_tag       eco8
set ::antenna_failed_db $results/6_eco_sram-failed.odb
source $::env(XTC_TOP_FLOW)/antenna_eco.tcl

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $results/6_1_fill.odb
