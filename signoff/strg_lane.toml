# ============================================================================
# strg_lane.toml  Sign-off configuration of the lane partition
# ============================================================================

include = "signoff/strg_lane.limits.toml"
design  = "designs/strg_lane.json"

[files]
synth = "build/strg_lane/synth.v"
odb   = "build/strg_lane/final.odb"
gds   = "build/strg_lane/final.gds"

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/strg_lane.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/strg_lane.shift.sdc"]

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"
