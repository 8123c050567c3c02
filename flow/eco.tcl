# ============================================================================
# eco.tcl
# Clock balance and hold repair on the routed tile
# ============================================================================

source flow/corners.tcl
read_db $layout_dir/12_route.odb
set ::clock_tree_built 1
source flow/constrain.tcl
source flow/reports.tcl
unset_dont_use [get_lib_cells $hold_cells]

set block [ord::get_db_block]
read_extracted $layout_dir/13_eco_before.spef

# Port budgets count from the mean clock arrival at the registers, and the
# reference pin was chosen on estimated wires. On the extracted routes
# another register lies nearest the mean, so the constraints are read again
# and the hold repair sees the budgets that sign-off sets (scan_in[10]
# missed hold at FF by 4.2 ps at sign-off while the stage read it met).
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
timing_reports 13_eco_before

# Places and masters of the routed cells, to find what the repair changes
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

remove_fillers
global_route -start_incremental

# ----------------------------------------------------------------------------
# clk_cfg against clk_core
# ----------------------------------------------------------------------------
# The clock tree stage balanced the two trees on estimated wires. On the
# extracted routes the gap is measured again, and a delay buffer at the
# clk_cfg pin is taken out or added for each step of the gap.
set gap [expr {[mean_clock_arrival $balance_clocks(late) slow] - [mean_clock_arrival $balance_clocks(early) slow]}]
set steps [expr {int(round($gap / $balance_step))}]
puts "eco: $balance_clocks(early) arrives [format %.1f $gap] ps before $balance_clocks(late), $steps delay buffers to add"
set cfg_port [lindex [get_ports $balance_clocks(early)] 0]
for {set step 0} {$step < abs($steps)} {incr step} {
    if {$steps > 0} {
        insert_buffer -buffer_cell $balance_buffer -net [get_nets -of_objects $cfg_port] \
            -buffer_name clk_cfg_delay -net_name clk_cfg_delay
        continue
    }
    set first [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $cfg_port] -filter "direction == input"]]
    if {![string match clk_cfg_delay* [get_full_name $first]]} {
        error "eco: no delay buffer is left at the $balance_clocks(early) pin"
    }
    remove_buffers $first
}

# ----------------------------------------------------------------------------
# Slew, load and hold repair
# ----------------------------------------------------------------------------
# A delay cell of the hold repair drove an output port 3 ps slower than the
# slew limit at sign-off. Slews and loads are repaired on the extracted
# wires with a margin before hold is padded again.
repair_design -slew_margin $drv_margin -cap_margin $drv_margin

# The setup repair at global route sees estimated wires, and a path of a
# few ps can miss once the routes are extracted, so setup is repaired on the
# extracted wires ahead of hold.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin

# Setup repair may take out a port's own buffer, and a new hold delay cell
# can drive a long wire. Every switching port that meets logic directly gets
# its buffer back, and slews are repaired once more.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
foreach port [get_ports *] {
    if {[get_full_name $port] in $clock_ports} continue
    set net [get_nets -quiet -of_objects $port]
    if {$net eq ""} continue
    set direction [get_property $port direction]
    set side [expr {$direction eq "input" ? "input" : "output"}]
    set cells [get_cells -quiet -of_objects [get_pins -quiet -of_objects $net -filter "direction == $side"]]
    set logic 0
    foreach cell $cells {
        set master [get_property $cell ref_name]
        if {![regexp {^(BUF|HB|TIE)} $master]} { set logic 1 }
    }
    if {!$logic} continue
    puts "eco: $direction [get_full_name $port] meets logic, buffered again"
    insert_buffer -buffer_cell $port_buffer -net $net -buffer_name port_buffer -net_name port_buffer
}
repair_design -slew_margin $drv_margin -cap_margin $drv_margin
detailed_placement

# Every net of a cell that is new, moved or resized is routed again, and
# the clk_cfg pin's net, whose first load may have changed.
set port_net [[$block findBTerm $balance_clocks(early)] getNet]
set touched [dict create [$port_net getName] $port_net]
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [$inst getLocation] [[$inst getMaster] getName]]
    if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set touched [$net getName] $net }
    }
}
puts "eco: [dict size $touched] nets routed again"
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/13_eco_congestion.rpt

detailed_route -output_drc $report_dir/13_eco_drc.rpt \
    -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] \
    -or_seed 1 -verbose 1

filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
read_extracted $layout_dir/13_eco.spef
timing_reports 13_eco
report_design_area
report_cell_usage > $report_dir/13_eco_cells.rpt

# The stage fails where any group that sign-off judges, the reset ports'
# bound in "path delay" included, misses its target. A missed layout is
# kept under its own name for inspection.
if {[catch {judge_slack 13_eco $setup_margin} message]} {
    write_db $layout_dir/13_eco_missed.odb
    error $message
}

write_db $layout_dir/13_eco.odb
