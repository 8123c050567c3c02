# ============================================================================
# constrain.tcl
# Timing constraints, wire values and barred cells
# ============================================================================

foreach sdc $sdc_files {
    read_sdc $sdc
}
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
source $rc_script
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use [get_lib_cells $dont_use_cells]
set_opt_config -default_max_fanout $max_fanout
