# ============================================================================
# scripts_clock_skew_latency.sdc  Bad input: CORE_CLK insertion over its limit
# ============================================================================

source constraints/strg_top.func.sdc

# 700 ps of source latency puts every CORE_CLK register past 600 ps.
set_clock_latency -source 700 [get_clocks CORE_CLK]
