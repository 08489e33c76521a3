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

# Port budgets
# The lane's budgets follow the top's: samples and scan ports are timed
# against the pin, the read interface against the mean core clock arrival,
# and every port in shift mode gets 30% of the scan period.
[[timing.port]]
name     = "lane_sample*"
modes    = ["func"]
input_ns = [0.05, 0.45]
against  = "pin"
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 4.0

[[timing.port]]
name     = "eb_pop"
modes    = ["func"]
input_ns = [0.02, 0.50]
driver   = "BUFx4_ASAP7_75t_L"
load_ff  = 4.0

[[timing.port]]
name      = ["eb_valid", "eb_block*", "eb_type*", "eb_marker", "eb_gap", "eb_time*", "eb_lane_cycle*", "st_*"]
modes     = ["func"]
output_ns = [-0.03, 0.30]
driver    = "BUFx4_ASAP7_75t_L"
load_ff   = 4.0

[[timing.port]]
name       = ["scan_in*", "scan_out*"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
against    = "pin"
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name       = "*"
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]
driver     = "BUFx4_ASAP7_75t_L"
load_ff    = 4.0

[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 4.0

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# Power
# The lane is fed over its M6 pins, and the workload run sets the activity.
[power]
mode = "func"
