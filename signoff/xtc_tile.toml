# ============================================================================
# xtc_tile.toml : sign-off configuration of the line tile
# ============================================================================
include = "signoff/xtc_tile.limits.toml"
design  = "designs/xtc_tile.json"

[vars]
results = "build/xtc_tile/results/ihp-sg13g2/xtc_tile/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xtc_tile_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xtc_tile_shift.sdc"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and chains are stitched after placement"
