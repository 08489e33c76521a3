# ============================================================================
# strg_top.toml  Sign-off configuration of the top level
# ============================================================================

include = ["signoff/strg_top.limits.toml", "signoff/strg_top.power.toml"]
design  = "design.json"

[files]
synth = "build/strg_top/synth.v"
odb   = "build/strg_top/final.odb"
gds   = "build/strg_top/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/strg_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/strg_top.shift.sdc"]

# Macros
[[macro]]
name = "fakeram7_256x256"

# The hardened lane, by the abstract and timing models of its placed
# database
[[macro]]
name = "strg_lane"
lef  = "build/strg_lane/strg_lane.lef"
lib  = { slow = "build/strg_lane/strg_lane.lib", typical = "build/strg_lane/strg_lane_TT.lib", fast = "build/strg_lane/strg_lane_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"
