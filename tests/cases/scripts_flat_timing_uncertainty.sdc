# ============================================================================
# scripts_flat_timing_uncertainty.sdc  Bad input: setup margin beyond a cycle
# ============================================================================

source constraints/strg_top.func.sdc

# 800 ps of setup uncertainty leaves no CORE_CLK path with positive slack.
set_clock_uncertainty -setup 800 [get_clocks CORE_CLK]
