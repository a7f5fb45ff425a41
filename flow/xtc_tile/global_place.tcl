# ============================================================================
# global_place.tcl : scan stitching and supplies after global placement
# ============================================================================

source [file join [file dirname [info script]] .. scripts scan_stitch.tcl]

# Port buffers added by this step have no supply yet.
global_connect
