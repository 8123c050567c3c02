# ============================================================================
# repair_cells.tcl
# Repair buffers and inverters of a stage, by class
# ============================================================================

source flow/corners.tcl

set stage $::env(REPAIR_STAGE)
read_db $layout_dir/$stage.odb
set ::clock_tree_built [expr {$stage ne "8_place"}]
source flow/constrain.tcl
estimate_parasitics -placement

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Repair cells by name
# ----------------------------------------------------------------------------
# The resizer names each cell after the step that made it. Tie cells and
# restructured logic gates carry the same source type, but only buffers and
# inverters are counted here.
set name_classes {
    hold          hold
    rebuffer      setup
    remap         setup
    split         setup
    clone         setup
    input         ports
    output        ports
    port_buffer   ports
    load_slew     slew_load
    max_cap       slew_load
    wire          slew_load
    fanout        slew_load
    clkbuf        clock_tree
    clkbuf_leaf   clock_tree
    clk_cfg_delay clock_tree
}

set repair {}
set unknown_names {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|HB|INV|CKINV)} $master]} continue
    set name [$inst getName]
    regsub {^.*[.]} $name {} leaf
    set prefix ""
    regexp {^[A-Za-z_]*[A-Za-z]} $leaf prefix
    if {[dict exists $name_classes $prefix]} {
        dict set repair $name [dict get $name_classes $prefix]
    } elseif {[$inst getSourceType] eq "TIMING"} {
        dict set repair $name other
        dict incr unknown_names $prefix
    }
}

# ----------------------------------------------------------------------------
# Hold cells by the path they serve
# ----------------------------------------------------------------------------
# Each hold cell takes the class of the worst hold path through it, worst
# paths first. Classes in order of precedence: a macro input, a scan hop
# into SI, a port at either end, two clocks, a clock gate enable, and logic
# inside one clock, split by the skew that the path sees.
set skew_bound 20.0
set path_slack_max 200.0

proc hold_class {path_end} {
    global skew_bound
    set start [get_property $path_end startpoint]
    set end   [get_property $path_end endpoint]
    set end_name [get_full_name $end]
    set end_cell ""
    if {[string first / $end_name] >= 0} {
        set end_cell [get_cells -quiet -of_objects $end]
    }
    if {$end_cell ne "" && [[[[ord::get_db_block] findInst [get_full_name $end_cell]] getMaster] isBlock]} {
        return macro_input
    }
    if {$end_cell ne "" && [regexp {^(SDF|DLL|DHL)} [get_property $end_cell ref_name]]
        && [regexp {/(SI|D)$} $end_name -> pin]
        && ($pin eq "SI" || [string match scan_lockup_* [get_full_name $end_cell]])} {
        return scan_hop
    }
    if {[string first / [get_full_name $start]] < 0 || [string first / $end_name] < 0} {
        return port
    }
    set start_clock [get_property $path_end startpoint_clock]
    set end_clock   [get_property $path_end endpoint_clock]
    if {$start_clock ne "" && $end_clock ne ""
        && [get_full_name $start_clock] ne [get_full_name $end_clock]} {
        return clock_domains
    }
    if {[string match ICG* [get_property $end_cell ref_name]]} {
        return gate_enable
    }
    set skew [expr {-1e12 * [$path_end clk_skew]}]
    if {$skew > $skew_bound} {
        return same_clock_skew
    }
    return same_clock_short
}

set hold_of {}
set hold_skews {}
set paths [find_timing_paths -path_delay min -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max $path_slack_max -sort_by_slack]
puts "repair_cells: [llength $paths] hold paths within $path_slack_max ps"
foreach path_end $paths {
    set class ""
    foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} continue
        set name [get_full_name $cell]
        if {![dict exists $repair $name] || [dict get $repair $name] ne "hold"} continue
        if {[dict exists $hold_of $name]} continue
        if {$class eq ""} {
            set class [hold_class $path_end]
            dict lappend hold_skews $class [expr {-1e12 * [$path_end clk_skew]}]
        }
        dict set hold_of $name $class
    }
}

# Hold cells on no such path are classed by the loads that they reach
# through buffers.
proc load_class {inst} {
    set nets [list [[$inst findITerm Y] getNet]]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        if {[llength [$net getBTerms]]} { return port }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} continue
            set load [$iterm getInst]
            set master [$load getMaster]
            if {[$master isBlock]} { return macro_input }
            set cell [$master getName]
            set pin [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|HB)} $cell]} {
                lappend nets [[$load findITerm Y] getNet]
            } elseif {[string match SDF* $cell] && $pin eq "SI"} {
                return scan_hop
            } elseif {[string match ICG* $cell]} {
                return gate_enable
            }
        }
    }
    return unattributed
}

dict for {name class} $repair {
    if {$class ne "hold" || [dict exists $hold_of $name]} continue
    dict set hold_of $name [load_class [$block findInst $name]]
}

# ----------------------------------------------------------------------------
# Listing and counts
# ----------------------------------------------------------------------------
set listing [open $report_dir/repair_cells_$stage.txt w]
set counts {}
dict for {name class} $repair {
    if {$class eq "hold"} { set class hold_[dict get $hold_of $name] }
    set master [[[$block findInst $name] getMaster] getName]
    set kind [expr {[regexp {^(INV|CKINV)} $master] ? "inverter" : "buffer"}]
    puts $listing "$name $class $kind"
    dict incr counts "$class $kind"
}
close $listing

# Earlier stages' listings give the stage at which each cell first stood.
set earlier_stages [expr {[info exists ::env(REPAIR_EARLIER)] ? [regexp -all -inline {\S+} $::env(REPAIR_EARLIER)] : {}}]
set first_stage {}
foreach earlier $earlier_stages {
    set channel [open $report_dir/repair_cells_$earlier.txt r]
    foreach line [split [read $channel] \n] {
        set name [lindex $line 0]
        if {$name ne "" && ![dict exists $first_stage $name]} { dict set first_stage $name $earlier }
    }
    close $channel
}
set by_stage {}
set stages [concat $earlier_stages $stage]
dict for {name class} $repair {
    if {$class eq "hold"} { set class hold_[dict get $hold_of $name] }
    set when [expr {[dict exists $first_stage $name] ? [dict get $first_stage $name] : $stage}]
    dict incr by_stage "$class $when"
}

set classes {
    hold_macro_input hold_scan_hop hold_port hold_clock_domains hold_gate_enable
    hold_same_clock_skew hold_same_clock_short hold_unattributed
    setup ports slew_load other clock_tree
}
set report [open $report_dir/repair_cells_$stage.rpt w]
puts $report [format "%-22s %8s %9s %s" class buffers inverters "by stage of first placement"]
set total_buffers 0
set total_inverters 0
foreach class $classes {
    set buffers   [expr {[dict exists $counts "$class buffer"] ? [dict get $counts "$class buffer"] : 0}]
    set inverters [expr {[dict exists $counts "$class inverter"] ? [dict get $counts "$class inverter"] : 0}]
    set split {}
    foreach when $stages {
        set number [expr {[dict exists $by_stage "$class $when"] ? [dict get $by_stage "$class $when"] : 0}]
        lappend split "$when $number"
    }
    puts $report [format "%-22s %8d %9d %s" $class $buffers $inverters [join $split ", "]]
    if {$class ne "clock_tree"} {
        incr total_buffers $buffers
        incr total_inverters $inverters
    }
}
puts $report [format "%-22s %8d %9d" "repair total" $total_buffers $total_inverters]

# Clock skew of the hold paths that took cells, capture minus launch
puts $report ""
puts $report [format "%-22s %8s %12s %12s" class paths "median (ps)" "90% (ps)"]
foreach class [lsort [dict keys $hold_skews]] {
    set sorted [lsort -real [dict get $hold_skews $class]]
    puts $report [format "hold_%-17s %8d %12.1f %12.1f" $class [llength $sorted] \
        [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted [expr {int(0.9 * [llength $sorted])}]]]
}
dict for {prefix number} $unknown_names {
    puts $report "unknown name $prefix: $number cells"
}
close $report
puts "repair_cells: [expr {$total_buffers + $total_inverters}] repair cells, see $report_dir/repair_cells_$stage.rpt"

# A hold cell that no path or load explains means the classes are wrong.
if {[dict exists $counts "hold_unattributed buffer"] || [dict exists $counts "hold_unattributed inverter"]} {
    puts "repair_cells: some hold cells serve no class, see $report_dir/repair_cells_$stage.txt"
}
