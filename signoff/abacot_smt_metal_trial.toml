# ============================================================================
# abacot_smt_metal_trial.toml
# Sign-off configuration of the metal-only trial
# ============================================================================

include = "signoff/abacot_smt.common.toml"

[files]
def = "build/metal_trial/abacot_smt.def"

# ----------------------------------------------------------------------------
# Base layers of the routed tile
# ----------------------------------------------------------------------------
# The start is the routed DEF of the same build, from which the trial's
# stage reroutes only the nets that it reconnects.
[frozen]
start  = "build/final/abacot_smt.def"
keep   = ["base_layers", "pins", "outline"]
reason = "the trial maps a logic change onto spare gates with routing alone, so every cell, fill included, stays where the routed tile placed it, and the pin shapes and the outline stay"
