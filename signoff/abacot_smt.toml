# ============================================================================
# abacot_smt.toml
# Sign-off configuration of the tile
# ============================================================================

include = "signoff/abacot_smt.common.toml"

[files]
def = "build/final/abacot_smt.def"
gds = "build/final/abacot_smt.gds"

# ----------------------------------------------------------------------------
# Floorplan of release 1.1
# ----------------------------------------------------------------------------
# The start is release 1.1's routed DEF, which make rebuilds from commit
# 9610d5d under build/release_1_1.
[frozen]
start  = "build/release_1_1/build/final/abacot_smt.def"
keep   = ["ports", "pins", "pin_order", "outline"]
reason = "the next release is a base-layer change of release 1.1 on its floorplan, so the ports, the pin shapes and layers, their order along each edge and the die and core outlines stay those of release 1.1"
