# ============================================================================
# abacot_smt.sdc
# Tile constraints for the func and shift modes
# ============================================================================
#
# Times are in ps and capacitances in fF, the units of the ASAP7 libraries.
# Sign-off sets SIGNOFF_MODE to func or shift. The flow reads the file
# without it and gets the functional clocks with scan_en left free, so that
# repair also sees the shift paths.

if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# In shift the tester drives all three clock ports at 100 MHz from one
# source.
set shift_period 10000

if {$mode eq "shift"} {
    set core_period $shift_period
    set cfg_period  $shift_period
    set net_period  $shift_period
} else {
    set core_period 1250
    set cfg_period  2500
    set net_period  1000
}

create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name clk_cfg  -period $cfg_period  [get_ports clk_cfg]
create_clock -name clk_net  -period $net_period  [get_ports clk_net]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# clk_cfg is clk_core divided by two outside the tile, so its pin may lag
# clk_core's by the 20 ps that the integration rules allow. That skew is
# added to the uncertainty of every path between the two, both ways.
if {$mode ne "shift"} {
    set_clock_uncertainty -from clk_core -to clk_cfg -setup 50
    set_clock_uncertainty -from clk_cfg  -to clk_core -setup 50
    set_clock_uncertainty -from clk_core -to clk_cfg -hold  28
    set_clock_uncertainty -from clk_cfg  -to clk_core -hold  28
}

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
if {$mode eq "func"} {
    # Functional mode: scan flops take D and clock gates follow their enable
    set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
    # Shift mode: scan flops take SI and every clock gate is open
    set_case_analysis 1 [get_ports scan_en]
} else {
    # In the flow scan_en stays free so that hold repair sees the shift
    # paths. It fans out to every scan flop and clock gate in all three
    # domains and switches only between shift and capture, with the clocks
    # stopped or at the shift rate. The next capture or first shift edge
    # comes one shift period after the tester's edge, and the tester takes
    # 30% of it, as the shift mode's port budget gives, so the protocol
    # allows the tree 70% (7,000 ps) from the port.
    #
    # The flow keeps the tighter 1,000 ps. With 7,000 ps the routed tile's
    # idle ratio rose from 12.72% to 13.08%, and synthesis of the same RTL
    # gave 314 more logic cells, which took the tile with the readers'
    # table-entry change over the size limit (96,372 of 96,000).
    set_max_delay 1000 -from [get_ports scan_en]
}

# ----------------------------------------------------------------------------
# Drivers, loads and derates
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4  [all_outputs]
set_load 10 [get_ports {net_tx_valid net_tx_data* net_rx_ready}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only
set macro_cells [get_lib_cells {*/fakeregfile_128x64 */fakeregfile_64x64 */fakeram_256x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ----------------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------------
# Budgets count from the mean clock arrival at the registers. In shift every
# port keeps 30% of the 10 ns period.
source /opt/signoff/sdc.tcl

proc port_budget {clock budget ports} {
    set outside [at_mean_arrival $clock]
    set inputs  [get_ports -quiet -filter "direction == input" $ports]
    set outputs [get_ports -quiet -filter "direction == output" $ports]
    if {[llength $inputs]} {
        set_input_delay {*}$outside -max $budget $inputs
        set_input_delay {*}$outside -min 0 $inputs
    }
    if {[llength $outputs]} {
        set_output_delay {*}$outside -max $budget $outputs
        set_output_delay {*}$outside -min 0 $outputs
    }
}

if {$mode eq "shift"} {
    set memory_budget [expr {0.3 * $core_period}]
    set config_budget [expr {0.3 * $cfg_period}]
    set link_budget   [expr {0.3 * $net_period}]
} else {
    set memory_budget 450
    set config_budget 1300
    set link_budget   450
}

# Memory ports, south edge
port_budget clk_core $memory_budget {m_axi_*}

# Configuration port, north edge
port_budget clk_cfg $config_budget {s_axil_* cfg_irq}

# Router link, east edge
port_budget clk_net $link_budget {net_tx_* net_rx_*}

# Scan ports, west edge
port_budget clk_core [expr {0.3 * $core_period}] {scan_en scan_in* scan_out*}

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------
# Each reset port lands on the D pin of the first stage of its own
# reset_sync, a plain flop, since the cell list has no asynchronous clear.
# The port keeps a budget on its clock, which the specification's port
# limits ask for.
# rst_cfg_n counts from clk_core, the clock that clk_cfg is divided from
# outside the tile, because 30% of the clk_cfg period and the tree's
# latency would leave nothing of the one-period bound below.
port_budget clk_core [expr {0.3 * $core_period}] {rst_core_n rst_cfg_n}
port_budget clk_net  [expr {0.3 * $net_period}]  rst_net_n

if {$mode eq "shift"} {
    # Resets held inactive through shift by the scan protocol. Every first
    # stage takes SI while scan_en is high and no flop has an asynchronous
    # clear, so the ports carry nothing in shift. The constant removes the
    # hold check at the first stage's D pin, whose library arc ignores
    # scan_en, and leaves the ports' budgets above in place.
    set_case_analysis 1 [get_ports {rst_core_n rst_cfg_n rst_net_n}]
} else {
    # Reset ports are asynchronous, so their setup check gives way to a
    # bound of one clk_net period. The bound counts from the port's input
    # delay, that is from the mean clock arrival plus the budget, so the
    # tile itself keeps what is left.
    set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_cfg_n rst_net_n}]

    # The first stage samples an edge that may come at any time, and the
    # second stage resolves it, so a hold miss there only moves the release
    # by one cycle, as a setup miss does. The hold check of each port at
    # that stage is cut, in the flow too, so that repair pads none of them.
    set_false_path -hold -from [get_ports {rst_core_n rst_cfg_n rst_net_n}] \
        -to [get_pins {u_rst_core.stage[0]*/D u_rst_cfg.stage[0]*/D u_rst_net.stage[0]*/D}]
}

# ----------------------------------------------------------------------------
# Crossings to and from clk_net
# ----------------------------------------------------------------------------
# clk_net is asynchronous to clk_core and clk_cfg. Each crossing is bounded
# by one clk_net period with clock latency ignored, so that its skew stays
# within one synchronizer stage, and has no hold check.
set sync_inputs [get_pins {u_netif.u_sync_*.meta*/D}]

# Gray pointers, queue handshakes, link enable and event counts enter the
# first stage of a two-flop sync_bits
set_max_delay 1000 -ignore_clock_latency -to $sync_inputs
set_false_path -hold -to $sync_inputs

# Header side queue entries are written at least two link cycles before
# their Gray write pointer can pass its synchronizer
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_pins {u_netif.u_net.header_first*/D}]
set_false_path -hold -from [get_clocks clk_core] -to [get_pins {u_netif.u_net.header_first*/D}]

# The link side copies the node number only while the synchronized link
# enable is low, and the node number changes only while the link is off
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_cfg] -to [get_pins {u_netif.u_net.node_local*/D}]
set_false_path -hold -from [get_clocks clk_cfg] -to [get_pins {u_netif.u_net.node_local*/D}]

# Scan paths through the lockup latches. In func mode scan_en is 0, so the
# SI pin behind every lockup latch carries no data, yet its checks stay
# timed, edge to edge between unrelated clocks where a chain passes between
# clk_core and clk_net. The flow takes the same bound, so that hold repair
# pads no such path against a functional clock. In shift the clocks share
# one source and these paths are timed in full. The bound is set through
# the latch output, because repair can put a buffer between the latch and
# the next SI pin.
if {$mode ne "shift"} {
    set lockup_outputs [get_pins scan_lockup_*/Q]

    # Bound of the synchronizer inputs, without a hold check
    set_max_delay 1000 -ignore_clock_latency -through $lockup_outputs
    set_false_path -hold -through $lockup_outputs
}
