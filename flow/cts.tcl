# ============================================================================
# cts.tcl
# Clock trees, then setup and hold repair
# ============================================================================

source flow/corners.tcl
read_db $layout_dir/8_place.odb
source flow/constrain.tcl
source flow/reports.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
set cts_args [list \
    -root_buf $cts_root_buffer \
    -buf_list $cts_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $cts_cluster_size \
    -sink_clustering_max_diameter $cts_cluster_diameter \
    -balance_levels]
if {[info exists ::env(LAYOUT_HOOKS)] && [file exists $::env(LAYOUT_HOOKS)/cts.tcl]} {
    source $::env(LAYOUT_HOOKS)/cts.tcl
}
clock_tree_synthesis {*}$cts_args

# ----------------------------------------------------------------------------
# Free-running tree buffers
# ----------------------------------------------------------------------------
# The buffers above every clock gate run in idle as in the workload, and
# the largest of them take most of the idle power. Those are swapped for a
# smaller buffer before the clk_cfg delay and the repair, which see the
# slower trees.
foreach clock [lsort [array names free_tree_swaps]] {
    set swaps $free_tree_swaps($clock)
    set nets [list [get_full_name [get_nets -of_objects [get_ports $clock]]]]
    set downsized 0
    while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"] {
            set inst [get_cells -of_objects $pin]
            set master [get_property $inst ref_name]
            if {![regexp {^(BUF|INV|HB)} $master]} continue
            if {[dict exists $swaps $master]} {
                replace_cell $inst [dict get $swaps $master]
                incr downsized
            }
            foreach out [get_pins -of_objects $inst -filter "direction==output"] {
                lappend nets [get_full_name [get_nets -of_objects $out]]
            }
        }
    }
    puts "cts: $clock $downsized free-running tree buffers made smaller"
}

# Port budgets count from the mean clock arrival at the registers, so the
# constraints are read again once the trees stand.
set ::clock_tree_built 1
source flow/constrain.tcl
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# clk_cfg against clk_core
# ----------------------------------------------------------------------------
# clk_cfg arrives edge-aligned with clk_core, but its tree is far smaller
# and reaches its registers about 150 ps earlier, which every path between
# the two domains would pay for in hold buffers. Buffers at the clk_cfg pin
# delay the whole tree until the mean arrivals at the slow corner meet.
set core_arrival [mean_clock_arrival $balance_clocks(late) slow]
set cfg_net [get_nets -of_objects [get_ports $balance_clocks(early)]]
lassign [[[lindex [$block findBTerm $balance_clocks(early)] 0] getBBox] ll] pin_x pin_y
set inserted 0
while {1} {
    set gap [expr {$core_arrival - [mean_clock_arrival $balance_clocks(early) slow]}]
    puts "cts: $balance_clocks(early) arrives [format %.1f $gap] ps before $balance_clocks(late)"
    if {$gap < $balance_step / 2 || $inserted >= $balance_most} break
    set location [list [expr {double($pin_x) / [$block getDbUnitsPerMicron] + 2.0}] \
                       [expr {double($pin_y) / [$block getDbUnitsPerMicron]}]]
    insert_buffer -buffer_cell $balance_buffer -net $cfg_net -location $location \
        -buffer_name clk_cfg_delay -net_name clk_cfg_delay
    incr inserted
    estimate_parasitics -placement
}
detailed_placement
estimate_parasitics -placement

report_clock_skew -setup -digits 1 > $report_dir/10_cts_skew.rpt
report_clock_skew -hold -digits 1 >> $report_dir/10_cts_skew.rpt
report_clock_latency -digits 1 > $report_dir/10_cts_latency.rpt
timing_reports 10_cts_before_repair

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Hold is repaired at both corners with scan_en free, so that the shift
# paths between neighbouring flops get their padding too. The delay cells
# are free for it from here on.
unset_dont_use [get_lib_cells $hold_cells]
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
timing_reports 10_cts
report_design_area
report_cell_usage > $report_dir/10_cts_cells.rpt

write_db $layout_dir/10_cts.odb
