# ============================================================================
# rows.tcl : placement rows cut around the macros
# ============================================================================

# IHP needs no tap cells. The halo keeps cells clear of the SRAM pins on
# their south edges and of the tile pins, and leaves 22 um of rows in each
# 30 um channel. Rows under 12 um (beside the outer tiles) are dropped,
# because no supply strap reaches them.
cut_rows -halo_width_x 4.0 -halo_width_y 4.0 -row_min_width 12.0
