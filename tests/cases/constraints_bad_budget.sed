# ============================================================================
# constraints_bad_budget.sed
# Delivered SDC with one memory input budget changed
# ============================================================================
#
# The setup budget of m_axi_rvalid falls from 450 to 350 ps, so its port
# slack must differ from the project SDC's.
s/^set_input_delay 450\.000000 \(-clock \[get_clocks {clk_core}\] -max .*\[get_ports {m_axi_rvalid}\]\)$/set_input_delay 350.000000 \1/
