# ============================================================================
# setup.tcl
# Reads the synthesized netlist into a layout database
# ============================================================================

source flow/common.tcl

# ----------------------------------------------------------------------------
# Views and netlist
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [lsort [glob $cells_dir/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}

read_verilog $::env(LAYOUT_NETLIST)
link_design $design
source flow/constrain.tcl

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
# The flow stops on an endpoint that no constraint times, a register
# without a clock or a port without a delay.
set block  [ord::get_db_block]
set macros 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { incr macros }
}
puts "setup: [llength [$block getInsts]] instances, $macros macros, [llength [all_clocks]] clocks"
if {![check_setup -verbose]} {
    error "setup: the constraints leave endpoints, clocks or ports untimed"
}

write_db $layout_dir/1_setup.odb
