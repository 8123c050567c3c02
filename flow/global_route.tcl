# ============================================================================
# global_route.tcl
# Global routing and repair on routed wire estimates
# ============================================================================

source flow/corners.tcl
read_db $layout_dir/10_cts.odb
set ::clock_tree_built 1
source flow/constrain.tcl
source flow/reports.tcl

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# M1 holds the cells' pins and rails only. Clock nets start on M4, where
# the tree's wires were estimated.
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
# Congestion stays allowed here, so that its report and the database can be
# read, and the stage fails below when more overflow is left than the few
# edges that the settings allow.
global_route -congestion_iterations 50 -allow_congestion -verbose \
    -congestion_report_file $report_dir/11_congestion.rpt

proc overflow_left {report} {
    global route_overflow_edges
    if {![file exists $report]} { return 0 }
    set channel [open $report r]
    set text [read $channel]
    close $channel
    set edges [regexp -all -line {^\s*violation type} $text]
    puts "global_route: $edges gcell edges overflow in $report"
    return [expr {$edges > $route_overflow_edges}]
}
if {[overflow_left $report_dir/11_congestion.rpt]} {
    write_db $layout_dir/11_global_route_overflow.odb
    error "global_route: overflow left, see $report_dir/11_congestion.rpt"
}

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
timing_reports 11_global_route_before_repair

repair_design -max_wire_length $max_wire_length
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/11_congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $report_dir/11_congestion_repair_timing.rpt

foreach report [glob -nocomplain $report_dir/11_congestion_repair_*.rpt] {
    if {[overflow_left $report]} {
        write_db $layout_dir/11_global_route_overflow.odb
        error "global_route: overflow left after repair, see $report"
    }
}

# ASAP7's technology has no antenna rules, so the check is run and its
# result kept, and repair_antennas has nothing to mend.
check_antennas -report_file $report_dir/11_antenna.rpt

estimate_parasitics -global_routing
timing_reports 11_global_route
report_design_area
report_cell_usage > $report_dir/11_global_route_cells.rpt

write_db $layout_dir/11_global_route.odb
