# ============================================================================
# routed_delays.tcl
# Routed cell and wire delays as SDF
# ============================================================================
#
# Run in openroad with SCAN_NETLIST, SCAN_SPEF, SCAN_CORNER, SCAN_SDF and
# LAYOUT_CELLS in the environment.

source flow/abacot_smt.cfg
set_thread_count 4

set cells_dir $::env(LAYOUT_CELLS)
set corner    $::env(SCAN_CORNER)

# ----------------------------------------------------------------------------
# Routed tile at one corner
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [lsort [glob $cells_dir/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

set libraries [lsort [glob -nocomplain $cells_dir/asap7sc7p5t_*_${corner}_*.lib*]]
if {[llength $libraries] == 0} {
    error "no $corner libraries in $cells_dir"
}
foreach lib $libraries {
    read_liberty $lib
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_verilog $::env(SCAN_NETLIST)
link_design $design

set ::env(SIGNOFF_MODE) shift
read_sdc constraints/abacot_smt.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SCAN_SPEF)

# ----------------------------------------------------------------------------
# Clock latencies
# ----------------------------------------------------------------------------
# The lockup latches take up the difference between the trees, which all
# start from one tester clock in shift.
report_clock_latency -clock [all_clocks]

# ----------------------------------------------------------------------------
# SDF
# ----------------------------------------------------------------------------
write_sdf -divider . -digits 4 $::env(SCAN_SDF)
puts "routed_delays: $corner delays of $::env(SCAN_NETLIST) in $::env(SCAN_SDF)"
