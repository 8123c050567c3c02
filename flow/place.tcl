# ============================================================================
# place.tcl
# Placement with the chains, repair and legal placement
# ============================================================================

source flow/common.tcl
read_db $layout_dir/7_scan_stitch.odb
source flow/constrain.tcl
source flow/reports.tcl

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------
# The netlist is left as stitched, so that the scan_en tree keeps its
# shape, and timing only weights the nets.
global_placement -timing_driven -incremental -density $place_density -keep_resize_below_overflow 0
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Every switching port gets a buffer of its own next to the pin, so that its
# load and drive stay those of the budget.
buffer_ports -inputs -outputs
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
detailed_placement
improve_placement

# Legalizing moves buffers, and a few of their nets came out long and over
# the slew limit. A second round on the legal placement mends them, and only
# the cells that it adds move after it.
estimate_parasitics -placement
repair_design -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $setup_margin
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -placement

# Every endpoint constrained, every register clocked once, no loop
with_output_to_variable setup_problems {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops
}
if {[string trim $setup_problems] ne ""} {
    puts $setup_problems
    error "place: the constraints leave points unconstrained or unclocked"
}

# scan_en must reach its loads through its tree.
set enable_net [[$block findBTerm $scan_enable] getNet]
set enable_loads [llength [$enable_net getITerms]]
set enable_limit 64
puts "place: $scan_enable drives $enable_loads pins at its port"
if {$enable_loads > $enable_limit} {
    error "place: $scan_enable has no buffer tree ($enable_loads loads at the port)"
}

# Every judged group, with scan_en free and at 0
timing_reports 8_place

# Where each unit of the top level landed, as a share of the core
set core [$block getCoreArea]
set units {}
foreach inst [$block getInsts] {
    if {![regexp {^(u_[A-Za-z0-9_]+)\.} [$inst getName] -> unit]} continue
    lassign [$inst getLocation] x y
    dict lappend units $unit [list $x $y]
}
set placement [open $report_dir/8_place_units.rpt w]
puts $placement [format "%-16s %8s %8s %8s" unit cells "x share" "y share"]
foreach unit [lsort [dict keys $units]] {
    set points [dict get $units $unit]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set count [llength $points]
    puts $placement [format "%-16s %8d %8.2f %8.2f" $unit $count \
        [expr {($sum_x / $count - [$core xMin]) / [$core dx]}] \
        [expr {($sum_y / $count - [$core yMin]) / [$core dy]}]]
}
close $placement

report_design_area
report_cell_usage > $report_dir/8_place_cells.rpt

write_db $layout_dir/8_place.odb
write_def $layout_dir/${design}_placed.def
write_verilog $layout_dir/${design}_placed.v
