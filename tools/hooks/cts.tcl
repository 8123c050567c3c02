# ============================================================================
# cts.tcl
# Options of the router's own tree builder
# ============================================================================

# Without a bound the tree builder spends skew on setup slack, which left
# 236 ps of skew in clk_core and 13,000 hold buffers. The bound keeps the
# registers on port paths within the 30 ps that sign-off allows.
lappend cts_args -max_skew 30
