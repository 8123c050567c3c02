# ============================================================================
# power_cells.tcl
# Power and pin activity of every cell, as a table
# ============================================================================
#
# Run in openroad with POWER_DEF, POWER_SPEF, POWER_SAIF, POWER_SCOPE,
# POWER_TABLE and LAYOUT_CELLS in the environment. The design and its
# activity are read as scripts/activity_power.tcl reads them.

source flow/abacot_smt.cfg
set_thread_count 2

set table     $::env(POWER_TABLE)
set cells_dir $::env(LAYOUT_CELLS)
file delete -force $table

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
read_lef $tech_lef
foreach lef [lsort [glob $cells_dir/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
set libraries [lsort [glob $cells_dir/asap7sc7p5t_*_${typical_corner}_*.lib*]]
if {[llength $libraries] == 0} {
    error "no $typical_corner libraries in $cells_dir"
}
foreach lib $libraries {
    read_liberty $lib
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_def $::env(POWER_DEF)

set ::env(SIGNOFF_MODE) func
read_sdc constraints/abacot_smt.sdc
set_propagated_clock [all_clocks]
read_spef $::env(POWER_SPEF)

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# Escaped '.' and '$' are written plain for the reader, as in
# scripts/activity_power.tcl.
set original [open $::env(POWER_SAIF) r]
set text [read $original]
close $original
set copy [file rootname $table].names.saif
set sink [open $copy w]
puts -nonewline $sink [string map {\\. . \\$ $} $text]
close $sink
unset text
read_saif -scope $::env(POWER_SCOPE) $copy
file delete $copy
report_activity_annotation

# ----------------------------------------------------------------------------
# One line a cell, one a pin
# ----------------------------------------------------------------------------
# C lines: name, master, internal, switching, leakage (W).
# P lines: cell, pin, direction, net, transitions per second, duty.
set scene [sta::cmd_scene]
set sink [open $table.new w]
set cells 0
set missing 0
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        continue
    }
    set name [get_full_name $inst]
    set power [sta::instance_power $inst $scene]
    puts $sink "C\t$name\t$master\t[join [lrange $power 0 2] \t]"
    incr cells
    foreach pin [get_pins -of_objects $inst] {
        set direction [get_property $pin direction]
        set net [get_nets -quiet -of_objects $pin]
        set net_name [expr {$net eq "" ? "-" : [get_full_name $net]}]
        set activity [get_property $pin activity]
        if {[llength $activity] < 2} {
            incr missing
            set activity {nan nan}
        }
        puts $sink "P\t$name\t[get_property $pin lib_pin_name]\t$direction\t$net_name\t[lindex $activity 0]\t[lindex $activity 1]"
    }
}
close $sink
if {$cells == 0} {
    error "no cells written to $table"
}
file rename -force $table.new $table
puts "power_cells: $cells cells, $missing pins without activity"

# ----------------------------------------------------------------------------
# Cell swaps, one at a time
# ----------------------------------------------------------------------------
# Each swap is undone before the next. Wires and activity stay as read, so
# only pin capacitance and the cells' own tables change. Timing is looked
# at only for the tree swap, and only at the typical corner.
proc cell_mw {scene} {
    set totals [sta::design_power $scene]
    return [expr {1000.0 * ([lindex $totals 3] - [lindex $totals 19])}]
}

# Clock skew, slew and worst slack at the typical corner, for swaps on
# the trees
proc tree_figures {label} {
    sta::redirect_string_begin
    report_clock_skew -setup -digits 1
    set skew [sta::redirect_string_end]
    foreach line [split $skew \n] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            continue
        }
        if {[regexp {^\s*(-?[0-9.]+)\s+setup skew} $line -> value]} {
            puts "power_swap: $label $clock setup skew $value ps"
        }
    }
    puts "power_swap: $label [sta::max_slew_violation_count] pins over their slew limit"
    foreach check {max min} {
        sta::redirect_string_begin
        report_worst_slack -$check -digits 1
        puts "power_swap: $label $check [string trim [sta::redirect_string_end]]"
    }
}

proc try_swaps {label swaps scene {tree 0}} {
    set before [cell_mw $scene]
    if {$tree} {
        tree_figures "$label before"
    }
    foreach {inst master} $swaps {
        replace_cell $inst $master
    }
    set after [cell_mw $scene]
    if {$tree} {
        tree_figures "$label after"
    }
    foreach {inst master} $swaps {
        replace_cell $inst [dict get $::original $inst]
    }
    puts [format "power_swap: %-24s %6d cells %.4f -> %.4f mW" $label [expr {[llength $swaps] / 2}] $before $after]
}

set ::original {}
set scan_swaps {}
set flop_swaps {}
foreach inst [get_cells *] {
    set master [get_property $inst ref_name]
    set name [get_full_name $inst]
    dict set ::original $name $master
    if {[string match scan_* $name] && [string match *_ASAP7_75t_SL $master]} {
        lappend scan_swaps $name [string range $master 0 end-2]R
    }
    if {[string match SDFH*_ASAP7_75t_L $master]} {
        lappend flop_swaps $name [string range $master 0 end-1]R
    }
}

# Free-running tree: buffers reached from a clock port through no gate
set tree_swaps {}
set nets {clk_core clk_cfg clk_net}
while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach pin [get_pins -quiet -of_objects [get_nets $net] -filter "direction==input"] {
        set inst [get_cells -of_objects $pin]
        set master [get_property $inst ref_name]
        if {![regexp {^(BUF|INV|HB)} $master]} {
            continue
        }
        if {[string match BUFx12f_* $master]} {
            lappend tree_swaps [get_full_name $inst] [string map {BUFx12f BUFx6f} $master]
        }
        foreach out [get_pins -of_objects $inst -filter "direction==output"] {
            lappend nets [get_full_name [get_nets -of_objects $out]]
        }
    }
}
try_swaps free_tree_bufx12f_bufx6f $tree_swaps $scene 1
try_swaps scan_buffers_slvt_rvt $scan_swaps $scene
try_swaps flops_lvt_rvt $flop_swaps $scene
