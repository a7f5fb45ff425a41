# ============================================================================
# xtc_top.toml : sign-off configuration of the top level
# ============================================================================
include        = "signoff/xtc_top.limits.toml"
design         = "design.json"
related_clocks = [["core_clk", "fabric_clk"]]
patience       = 3

[vars]
results = "build/xtc_top/results/ihp-sg13g2/xtc_top/base"
tile    = "build/xtc_tile/results/ihp-sg13g2/xtc_tile/base"
views   = "build/xtc_top/tile_views"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "xtc_tile"
lef  = "$views/xtc_tile.lef"
gds  = "$tile/6_final.gds"
lib  = { slow = "$views/xtc_tile_slow.lib", typical = "$views/xtc_tile_typ.lib", fast = "$views/xtc_tile_fast.lib" }

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The kit's extra DRC rules are left out, as at a release over 10,000 cells:
# on the 6.6 mm2 top two of their decks had not ended after 2 h 19 min.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/xtc_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/xtc_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Resets and scan
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["func"]
reason = "asynchronous reset pins, released through two-flop synchronizers"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "fabric_rst_n"]
modes  = ["shift"]
reason = "in shift the reset trees follow the pins through the scan_mode bypass"

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops and chains are stitched after placement"

# ----------------------------------------------------------------------------
# Inputs that the design does not read
# ----------------------------------------------------------------------------
[[allow]]
what   = "unread_input"
names  = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "AXI address bits 1:0 are ignored (interface specification, section 4.1)"

# ----------------------------------------------------------------------------
# Ports outside the locked budgets: scan, clocks, resets, shift mode
# ----------------------------------------------------------------------------
[[timing.port]]
name = "scan_*"
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*_clk"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "*_rst_n"
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "seq_*"
modes = ["shift"]
input_ns = [0.0, 3.4]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 6.75]
output_ns = [0.0, 6.75]
driver = "sg13g2_buf_2"
load_ff = 10

[[timing.port]]
name = "dac_*"
modes = ["shift"]
input_ns = [0.0, 4.9]
output_ns = [0.0, 4.9]
driver = "sg13g2_buf_2"
load_ff = 20

# ----------------------------------------------------------------------------
# Committed hand-off views, each equal to the one that make handoff builds
# ----------------------------------------------------------------------------
[[rebuilt]]
committed = "views/xtc_top/*.lef"
built     = "build/handoff/top/*.lef"

[[rebuilt]]
committed = "views/xtc_top/*.lib"
built     = "build/handoff/top/*.lib"

[[rebuilt]]
committed = "views/xtc_top/*.sdc"
built     = "build/handoff/top/*.sdc"

[[rebuilt]]
committed = "views/xtc_top/*_scan.*"
built     = "build/handoff/top/*_scan.*"
