# ============================================================================
# abacot_smt.common.toml
# Sign-off settings shared by the tile and its trials
# ============================================================================

include = "signoff/abacot_smt.limits.toml"
design  = "design.json"

# clk_cfg is clk_core divided by two outside the tile, edge-aligned at the pins
related_clocks = [["clk_core", "clk_cfg"]]

# The fp32 run's MERGE-rate tables simulate about 335 us, which took over
# 20 minutes a start on the routed netlist
patience = 2

[files]
synth = "build/synth/abacot_smt.v"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/abacot_smt.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/abacot_smt.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# The shipped fakeregfile models have other ports than the views, so every
# macro takes the project's own model.
[[macro]]
name  = "fakeregfile_128x64"
model = ["model/macros/fakeregfile_128x64.sv"]

[[macro]]
name  = "fakeregfile_64x64"
model = ["model/macros/fakeregfile_64x64.sv"]

[[macro]]
name  = "fakeram_256x64"
model = ["model/macros/fakeram_256x64.sv"]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in and the 12 chains stitched after placement, and scan_en is 0 in functional mode"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "latch"
names  = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock domain to another"

[[allow]]
what   = "constant_output"
names  = [
  "net_tx_data[80]", "net_tx_data[81]", "net_tx_data[82]", "net_tx_data[83]", "net_tx_data[84]", "net_tx_data[85]", "net_tx_data[86]", "net_tx_data[87]",
  "net_tx_data[88]", "net_tx_data[89]", "net_tx_data[90]", "net_tx_data[91]", "net_tx_data[92]", "net_tx_data[93]", "net_tx_data[94]", "net_tx_data[95]",
  "s_axil_bresp", "s_axil_rresp",
]
reason = "packet bits 95 to 80 are reserved and sent as 0, and every register access answers OKAY"

[[allow]]
what   = "constant_output"
names  = [
  "m_axi_awid[2]", "m_axi_awid[3]",
  "m_axi_awaddr[0]", "m_axi_awaddr[1]", "m_axi_awaddr[2]", "m_axi_awaddr[3]", "m_axi_awaddr[4]",
  "m_axi_awlen[4]", "m_axi_awlen[5]", "m_axi_awlen[6]", "m_axi_awlen[7]",
]
reason = "write bursts are 32-byte aligned and at most 16 beats long, and the three write IDs are 0 to 2"

[[allow]]
what   = "constant_output"
names  = [
  "m_axi_arid[1]", "m_axi_arid[2]", "m_axi_arid[3]",
  "m_axi_araddr[0]", "m_axi_araddr[1]", "m_axi_araddr[2]", "m_axi_araddr[3]", "m_axi_araddr[4]",
  "m_axi_arlen[4]", "m_axi_arlen[5]", "m_axi_arlen[6]", "m_axi_arlen[7]",
]
reason = "read bursts are 32-byte aligned and at most 16 beats long, and the two read IDs are 0 and 1"

[[allow]]
what   = "unread_input"
names  = [
  "net_rx_data[80]", "net_rx_data[81]", "net_rx_data[82]", "net_rx_data[83]", "net_rx_data[84]", "net_rx_data[85]", "net_rx_data[86]", "net_rx_data[87]",
  "net_rx_data[88]", "net_rx_data[89]", "net_rx_data[90]", "net_rx_data[91]", "net_rx_data[92]", "net_rx_data[93]", "net_rx_data[94]", "net_rx_data[95]",
  "s_axil_awaddr[0]", "s_axil_awaddr[1]", "s_axil_araddr[0]", "s_axil_araddr[1]",
]
reason = "packet bits 95 to 80 are reserved and ignored on receipt, and registers are 32-bit words"

# The floorplan places spare gates with every input tied low, and the
# spare clock gates' clock pins stay off the clock trees until a late fix
# connects them.
[[allow]]
what   = "undriven"
names  = ["spare_*_clockgate_*.CLK"]
reason = "the clock pins of the spare clock gates are tied low and stay off the clock trees until a late fix connects them"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------
[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "rst_cfg_n", "rst_net_n"]
modes  = ["func"]
reason = "each reset port is asynchronous and enters its own domain through a two-flop reset_sync"

[[crossing]]
scheme = "synchroniser"
from   = [
  "u_netif.u_core.request*", "u_netif.u_core.ack*", "u_netif.u_core.seen*",
  "u_netif.u_core.tx_write_gray*", "u_netif.u_core.rx_done_gray*",
  "u_netif.u_net.hold*", "u_netif.u_net.tx_sent_gray*", "u_netif.u_net.rx_write_gray*",
  "u_netif.u_net.ecc_gray*", "u_netif.u_net.dest_gray*", "u_netif.u_net.fixed_gray*",
  "u_netif.u_net.lost_gray*",
  "u_regblk.ctrl_reg*",
]
to     = ["u_netif.u_sync_*"]
modes  = ["func"]
reason = "queue pointers and event counts in Gray code (the drops, corrections and the received packets that a link reset clears from the link stages), the queue reset handshake and the link enable each enter a two-flop sync_bits of the other domain"

[[crossing]]
scheme = "qualified"
from   = ["u_netif.u_hdrq.entry*"]
to     = ["u_netif.u_net.header_first*"]
modes  = ["func"]
reason = "a header entry is written at least two link cycles before its Gray write pointer passes u_sync_tx_write, and is read only behind that pointer"

[[crossing]]
scheme = "qualified"
from   = ["u_regblk.node_reg*"]
to     = ["u_netif.u_net.node_local*"]
modes  = ["func"]
reason = "the link side copies the node number only while the link enable from u_sync_link is low"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Each rail is fed by bumps on a 40 um grid from the die origin, power at
# (20, 20) and ground at (0, 0). Every bump feeds the M9 strap of its net
# under the middle of its 16 um pad at three points, 6 um apart. Bumps on or
# beyond the die edge, and points outside the die, are left out.
#
# The points follow from the frozen outline and the placement rule of the
# integration notes (section 9), under which every tile's origin lies on a
# ground bump. They are an integration rule and never move to suit the
# layout. flow/ir.tcl writes the same list to
# build/place/reports/9_ir_sources.toml.
[power]
sources.VDD = [
  ["M9",  20.00,  14.00], ["M9",  20.00,  20.00], ["M9",  20.00,  26.00],
  ["M9",  60.00,  14.00], ["M9",  60.00,  20.00], ["M9",  60.00,  26.00],
  ["M9", 100.00,  14.00], ["M9", 100.00,  20.00], ["M9", 100.00,  26.00],
  ["M9", 140.00,  14.00], ["M9", 140.00,  20.00], ["M9", 140.00,  26.00],
  ["M9", 180.00,  14.00], ["M9", 180.00,  20.00], ["M9", 180.00,  26.00],
  ["M9", 220.00,  14.00], ["M9", 220.00,  20.00], ["M9", 220.00,  26.00],
  ["M9",  20.00,  54.00], ["M9",  20.00,  60.00], ["M9",  20.00,  66.00],
  ["M9",  60.00,  54.00], ["M9",  60.00,  60.00], ["M9",  60.00,  66.00],
  ["M9", 100.00,  54.00], ["M9", 100.00,  60.00], ["M9", 100.00,  66.00],
  ["M9", 140.00,  54.00], ["M9", 140.00,  60.00], ["M9", 140.00,  66.00],
  ["M9", 180.00,  54.00], ["M9", 180.00,  60.00], ["M9", 180.00,  66.00],
  ["M9", 220.00,  54.00], ["M9", 220.00,  60.00], ["M9", 220.00,  66.00],
  ["M9",  20.00,  94.00], ["M9",  20.00, 100.00], ["M9",  20.00, 106.00],
  ["M9",  60.00,  94.00], ["M9",  60.00, 100.00], ["M9",  60.00, 106.00],
  ["M9", 100.00,  94.00], ["M9", 100.00, 100.00], ["M9", 100.00, 106.00],
  ["M9", 140.00,  94.00], ["M9", 140.00, 100.00], ["M9", 140.00, 106.00],
  ["M9", 180.00,  94.00], ["M9", 180.00, 100.00], ["M9", 180.00, 106.00],
  ["M9", 220.00,  94.00], ["M9", 220.00, 100.00], ["M9", 220.00, 106.00],
  ["M9",  20.00, 134.00], ["M9",  20.00, 140.00], ["M9",  20.00, 146.00],
  ["M9",  60.00, 134.00], ["M9",  60.00, 140.00], ["M9",  60.00, 146.00],
  ["M9", 100.00, 134.00], ["M9", 100.00, 140.00], ["M9", 100.00, 146.00],
  ["M9", 140.00, 134.00], ["M9", 140.00, 140.00], ["M9", 140.00, 146.00],
  ["M9", 180.00, 134.00], ["M9", 180.00, 140.00], ["M9", 180.00, 146.00],
  ["M9", 220.00, 134.00], ["M9", 220.00, 140.00], ["M9", 220.00, 146.00],
]
sources.VSS = [
  ["M9",  40.00,  34.00], ["M9",  40.00,  40.00], ["M9",  40.00,  46.00],
  ["M9",  80.00,  34.00], ["M9",  80.00,  40.00], ["M9",  80.00,  46.00],
  ["M9", 120.00,  34.00], ["M9", 120.00,  40.00], ["M9", 120.00,  46.00],
  ["M9", 160.00,  34.00], ["M9", 160.00,  40.00], ["M9", 160.00,  46.00],
  ["M9", 200.00,  34.00], ["M9", 200.00,  40.00], ["M9", 200.00,  46.00],
  ["M9",  40.00,  74.00], ["M9",  40.00,  80.00], ["M9",  40.00,  86.00],
  ["M9",  80.00,  74.00], ["M9",  80.00,  80.00], ["M9",  80.00,  86.00],
  ["M9", 120.00,  74.00], ["M9", 120.00,  80.00], ["M9", 120.00,  86.00],
  ["M9", 160.00,  74.00], ["M9", 160.00,  80.00], ["M9", 160.00,  86.00],
  ["M9", 200.00,  74.00], ["M9", 200.00,  80.00], ["M9", 200.00,  86.00],
  ["M9",  40.00, 114.00], ["M9",  40.00, 120.00], ["M9",  40.00, 126.00],
  ["M9",  80.00, 114.00], ["M9",  80.00, 120.00], ["M9",  80.00, 126.00],
  ["M9", 120.00, 114.00], ["M9", 120.00, 120.00], ["M9", 120.00, 126.00],
  ["M9", 160.00, 114.00], ["M9", 160.00, 120.00], ["M9", 160.00, 126.00],
  ["M9", 200.00, 114.00], ["M9", 200.00, 120.00], ["M9", 200.00, 126.00],
  ["M9",  40.00, 154.00], ["M9",  40.00, 160.00],
  ["M9",  80.00, 154.00], ["M9",  80.00, 160.00],
  ["M9", 120.00, 154.00], ["M9", 120.00, 160.00],
  ["M9", 160.00, 154.00], ["M9", 160.00, 160.00],
  ["M9", 200.00, 154.00], ["M9", 200.00, 160.00],
]

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------
# Flops behind a clock gate test the gate's own enable again. The gate opens
# only while that enable is high or scan_en is set, and scan_en is 0 in
# functional mode, so the else arm of that test is never taken.
# The dseq text also matches the if arms of its two other tests of take,
# which every run covers.
[[coverage.exclude]]
module = "dseq"
text   = ["if (take) begin"]
reason = "desc_clk is gated by take, so the descriptor flops clock only while take is high and scan_en is 0 in functional mode"

[[coverage.exclude]]
module = "netif_hdrq"
text   = ["if (write_en) begin"]
reason = "gated_clk is gated by write_en, so the header entries clock only while write_en is high and scan_en is 0 in functional mode"

[[coverage.exclude]]
module = "regblk_queue"
text   = ["if (push) begin"]
reason = "gated_clk is gated by push, so the queue entries clock only while push is high and scan_en is 0 in functional mode"

# The sorter puts group_end on the last element of every group, and an empty
# token comes only after such an element or at the start of a descriptor.
[[coverage.exclude]]
module = "salu"
text   = ["assign merge_marks"]
reason = "an empty token from the sorter never follows an element that left a key open, because the sorter sets group_end on the last element of every group"
