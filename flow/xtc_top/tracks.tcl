# ============================================================================
# tracks.tcl : routing tracks on the cell grid
# ============================================================================

# The platform's tracks miss the cells' grid (0.48 um sites, 0.42 um pitch
# across rows), so Metal1 to Metal5 take those pitches instead. TopMetal2
# belongs to the chip and gets no tracks here.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42
}
make_tracks TopMetal1 -x_offset 1.46 -x_pitch 2.28 -y_offset 1.46 -y_pitch 2.28
