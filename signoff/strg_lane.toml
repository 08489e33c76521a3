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

# Allowed structure
[[allow]]
what   = "unread_input"
names  = ["cfg_hysteresis[0]"]
reason = "the band is half the hysteresis rounded down (Arenite-STRG Specification, section 4.3), so bit 0 never changes it"

# Crossings
# The cfg_* words come from HCLK registers at the top and are held while
# cfg_load differs from cfg_load_ack, so they are loaded on the synchronised
# toggle.
[[crossing]]
scheme = "synchroniser"
from   = ["cfg_load"]
modes  = ["func"]
reason = "the configuration apply toggle from the HCLK side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.wr_gray_q", "u_elastic_buffer.rd_gray_q", "u_elastic_buffer.cycle_gray_q",
          "u_elastic_buffer.overflow_gray_q", "u_elastic_buffer.wr_phase_q", "u_elastic_buffer.rd_phase_q",
          "u_block_lock.bl_lock", "u_slicer.sl_lock", "lane_in_reset"]
modes  = ["func"]
reason = "Gray pointers and counts, the four-phase clear handshake and single-bit status into the other clock"

[[crossing]]
scheme = "reset"
from   = ["lane_rst_n", "core_rst_n"]
modes  = ["func"]
reason = "each domain's reset is asserted asynchronously and released through its two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic_buffer.g_entry[*].entry_q"]
modes  = ["func"]
reason = "elastic-buffer entries, read only after the write pointer that covers them is seen through its synchroniser"

[[crossing]]
scheme = "qualified"
from   = ["cfg_threshold", "cfg_hysteresis", "cfg_kp", "cfg_ki", "cfg_rate", "cfg_mode", "cfg_seed", "cfg_marker"]
modes  = ["func"]
reason = "configuration words held static by the top while an apply is in flight, loaded on the synchronised cfg_load toggle"

# The die outline is frozen with the RTL. Its bounding box (84.186 x 130.41 um) is
# the largest die the floorplan may take from here on.
[[goal]]
figure = "die_area_um2"
max    = 10979
