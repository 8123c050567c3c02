# ============================================================================
# unit_core.sdc
# Core clock for synthesizing one unit alone
# ============================================================================

create_clock -name clk -period 1250 [get_ports clk]
set_clock_uncertainty -setup 30 [all_clocks]

set_input_delay  400 -clock clk [delete_from_list [all_inputs] [get_ports clk]]
set_output_delay 400 -clock clk [all_outputs]
