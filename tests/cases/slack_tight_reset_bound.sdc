# ============================================================================
# slack_tight_reset_bound.sdc
# Bad case: the reset ports' bound cut to 800 ps
# ============================================================================

# Read after the tile's SDC. The input delay alone takes about 760 ps of
# the bound at the slow corner, so "path delay" must fail while every clock
# group still meets its targets.
set_max_delay 800 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n rst_net_n}]
