# ============================================================================
# detail_route.tcl
# Detailed routing, fill and the final database
# ============================================================================

source flow/corners.tcl
read_db $layout_dir/11_global_route.odb
set ::clock_tree_built 1
source flow/constrain.tcl
source flow/reports.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------------
set_routing_layers -signal $route_signal_layers -clock $route_clock_layers
detailed_route -output_drc $report_dir/12_route_drc.rpt \
    -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] \
    -or_seed 1 -verbose 1

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Filler cells carry only the rails, so they go in after routing.
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
check_antennas -report_file $report_dir/12_antenna.rpt
read_extracted $layout_dir/12_route.spef
timing_reports 12_route
report_design_area
report_cell_usage > $report_dir/12_route_cells.rpt

write_db $layout_dir/12_route.odb
