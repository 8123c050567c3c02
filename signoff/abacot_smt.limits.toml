# abacot_smt.limits.toml: the specification's sign-off limits for the tile

kind = "block"
kit  = "asap7"

# Planned size at SORTER_WAYS = 12: 110,000 synthesized logic cells. The
# first estimate, about 48,000 instances at 16 ways, was corrected to the
# synthesized tile (about 94,000 logic cells at the smallest way count of the
# accepted range) with the logic that the MERGE readers and the sorter need
# for one element a cycle on short runs, long runs and skip cells. The size
# check allows 1.5 times this setting (165,000); the fixed outline of the
# die-area goal below and the routed utilization bind before it.
cells = 110000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeregfile_64x64  = 2.0
macro_mw.fakeram_256x64     = 5.0

[timing]
max_delay_ns = 1.0

# Clocks, functional mode
[[timing.clock]]
name           = ["clk_core"]
modes          = ["func"]
period_ns      = 1.25
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_cfg"]
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name           = ["clk_net"]
modes          = ["func"]
period_ns      = 1.0
uncertainty_ns = [0.008, 0.030]

# Clocks, scan shift at 100 MHz
[[timing.clock]]
name           = ["*"]
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.008, 0.030]

# Memory ports, south edge
[[timing.port]]
name      = ["m_axi_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Router link, east edge
[[timing.port]]
name      = ["net_tx_*", "net_rx_*"]
modes     = ["func"]
input_ns  = [0.0, 0.45]
output_ns = [0.0, 0.45]
load_ff   = 10.0

# Configuration port, north edge
[[timing.port]]
name      = ["s_axil_*", "cfg_irq"]
modes     = ["func"]
input_ns  = [0.0, 1.3]
output_ns = [0.0, 1.3]

# Every port in shift, and scan ports in either mode
[[timing.port]]
name       = ["*"]
input_pct  = [0, 30]
output_pct = [0, 30]
driver     = "BUFx4_ASAP7_75t_R"
load_ff    = 4.0

# Sustained throughput, one element per core cycle
[[goal]]
figure = "bench_sorter_in_per_cycle"
min    = 1.0

[[goal]]
figure = "bench_sorter_out_per_cycle"
min    = 1.0

# Outline fixed at RTL freeze: the frozen netlist at the starting utilization
# of 52%, die 229.824 x 164.160 um (1.4 to 1)
[[goal]]
figure = "die_area_um2"
max    = 37728.0
