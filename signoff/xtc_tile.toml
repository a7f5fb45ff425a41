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
# Macros of the top, which the bench simulates around the tile
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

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

# ----------------------------------------------------------------------------
# Inputs that the datapath does not read
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["set_data[30]", "set_data[31]", "set_data[62]", "set_data[63]"]
reason = "bits 31:30 and 63:62 of a set word lie outside the 30-bit slot fields and are not used by the datapath (specification, section 3.3)"

# ----------------------------------------------------------------------------
# Port budgets derived from the top's (specification, section 9.3)
# ----------------------------------------------------------------------------
[[timing.port]]
name      = "*"
input_ns  = [0.0, 3.5]
output_ns = [0.0, 5.875]
driver    = "sg13g2_buf_2"
load_ff   = 10

# ----------------------------------------------------------------------------
# Committed hand-off views, each equal to the one that make handoff builds
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/xtc_tile/*.lef"
built     = "build/handoff/tile/*.lef"

[[rebuilt]]
committed = "views/xtc_tile/*.lib"
built     = "build/handoff/tile/*.lib"

[[rebuilt]]
committed = "views/xtc_tile/*.sdc"
built     = "build/handoff/tile/*.sdc"

[[rebuilt]]
committed = "views/xtc_tile/*_scan.*"
built     = "build/handoff/tile/*_scan.*"
