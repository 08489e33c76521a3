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

# The hardened lane, by the abstract, layout and timing models of its
# final database
[[macro]]
name = "strg_lane"
lef  = "build/strg_lane/strg_lane.lef"
gds  = "build/strg_lane/final.gds"
lib  = { slow = "build/strg_lane/strg_lane.lib", typical = "build/strg_lane/strg_lane_TT.lib", fast = "build/strg_lane/strg_lane_FF.lib" }

# Scan
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped and chains stitched after placement"

# Allowed structure
[[allow]]
what   = "unread_input"
names  = ["hburst[0]", "hburst[1]", "hburst[2]", "hprot[0]", "hprot[1]", "hprot[2]", "hprot[3]", "htrans[0]"]
reason = "the slave ignores the burst type and protection, and starts a transfer on htrans[1] alone (Arenite-STRG Interface, section 7)"

# Crossings
# Resets
[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "hresetn_q"]
to     = ["u_core_reset.stage_q", "u_cfg_reset.stage_q"]
modes  = ["func"]
reason = "the core reset and the registered copy of hresetn are asserted asynchronously and released through two-flop synchronisers on CORE_CLK"

# Apply and read handshakes
[[crossing]]
scheme = "synchroniser"
from   = ["u_ahb.core_load", "u_ahb.read_req_q"]
to     = ["u_load_sync.meta_q", "u_ahb.u_read_req_sync.meta_q"]
modes  = ["func"]
reason = "apply and history read request toggles into the core"

[[crossing]]
scheme = "synchroniser"
from   = ["core_load_ack_q", "u_ahb.read_ack_core_q", "core_in_reset_q"]
to     = ["u_ahb.u_core_ack_sync.meta_q", "u_ahb.u_read_ack_sync.meta_q", "u_ahb.u_core_reset_sync.meta_q"]
modes  = ["func"]
reason = "apply and read acknowledge toggles and the core reset status back to HCLK"

# The APPLY transfer stalls the bus until the core acknowledges, so the
# staging registers hold still while the shadows load. A core reset returns
# the toggle to 0, and the minimum core reset length (Arenite-STRG
# Specification, section 3.5) keeps that step from being taken as an apply.
[[crossing]]
scheme = "qualified"
from   = ["u_matcher.g_stage[*].g_word[*].value_q", "u_matcher.g_stage[*].g_word[*].mask_q", "u_matcher.g_stage[*].cfg_q"]
to     = ["u_matcher.g_shadow[*].one_q", "u_matcher.g_shadow[*].zero_q", "u_matcher.g_shadow[*].cfg_q"]
modes  = ["func"]
reason = "pattern staging registers, loaded into the core shadows through a clock gate opened by the load pulse of the synchronised apply toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_sequencer.seq_stage_q", "u_sequencer.window_stage_q", "u_sequencer.post_stage_q"]
to     = ["u_sequencer.*"]
modes  = ["func"]
reason = "SEQ, WINDOW and POST staging registers, used by the core only in the load pulse of the synchronised apply toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_deskew.link_stage_q"]
to     = ["u_deskew.*"]
modes  = ["func"]
reason = "LINK staging register, loaded and compared with its shadow only in the load pulse of the synchronised apply toggle"

# The stalled read transfer holds the address, and the core holds its answer
# until the next request.
[[crossing]]
scheme = "qualified"
from   = ["u_ahb.dp_addr_q", "u_ahb.read_data_core_q"]
to     = ["u_ahb.core_rd_addr", "u_ahb.hold_data_q"]
modes  = ["func"]
reason = "read address and read data, each taken on the synchronised toggle of the read handshake"

# Lane boundary
[[crossing]]
scheme = "synchroniser"
from   = ["gen_lane[*].u_lane.cfg_load_ack", "gen_lane[*].u_lane.lane_in_reset"]
to     = ["u_ahb.u_lane_ack_sync.meta_q", "u_ahb.u_lane_reset_sync.meta_q"]
modes  = ["func"]
reason = "load acknowledge toggle and reset status of each lane into HCLK"

# These pins lead to synchronisers inside the lane, which this level cannot
# see. The lane's own crossings run proves them.
[[crossing]]
scheme = "other"
from   = ["lane*_rst_n", "core_rst_n"]
to     = ["gen_lane[*].u_lane.lane_rst_n", "gen_lane[*].u_lane.core_rst_n"]
modes  = ["func"]
reason = "lane and core resets into the lane partition, released there by its own two-flop reset synchronisers"

[[crossing]]
scheme = "other"
from   = ["u_ahb.lane_cfg_load"]
to     = ["gen_lane[*].u_lane.cfg_load"]
modes  = ["func"]
reason = "configuration load toggle into the lane partition, taken there by its own two-flop synchroniser"

[[crossing]]
scheme = "static"
from   = ["u_ahb.lane_cfg_mode", "u_ahb.lane_cfg_threshold", "u_ahb.lane_cfg_hysteresis", "u_ahb.lane_cfg_rate",
          "u_ahb.lane_cfg_kp", "u_ahb.lane_cfg_ki", "u_ahb.lane_cfg_seed", "u_ahb.lane_cfg_marker"]
to     = ["gen_lane[*].u_lane.cfg_*"]
modes  = ["func"]
reason = "applied lane configuration, static at the lane inputs (Arenite-STRG Interface Specification, section 5.3). The applied copy changes only together with cfg_load, at an apply that finds every lane acknowledged or in reset, and at hresetn, after which every lane loads again"

# The die outline is frozen with the RTL. Its bounding box (761.724 x 351.0 um) is
# the largest die the floorplan may take from here on.
[[goal]]
figure = "die_area_um2"
max    = 267366
