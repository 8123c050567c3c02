# ============================================================================
# views_against_tile.tcl
# Port slacks of the routed tile or of its timing model
# ============================================================================

source flow/abacot_smt.cfg

set side       $::env(COMPARE_SIDE)
set mode       $::env(COMPARE_MODE)
set corner     $::env(COMPARE_CORNER)
set cells_dir  $::env(LAYOUT_CELLS)
set final_dir  $::env(FINAL_DIR)
set views_dir  $::env(VIEWS_DIR)
set out_dir    $::env(COMPARE_DIR)
set context    $out_dir/context_${mode}_${corner}.sdc
file mkdir $out_dir

set lib_corner [dict get [list slow $slow_corner typical $typical_corner fast $fast_corner] $corner]
foreach lib [lsort [glob $cells_dir/asap7sc7p5t_*_${lib_corner}_*.lib*]] {
    read_liberty $lib
}

# ----------------------------------------------------------------------------
# Routed tile
# ----------------------------------------------------------------------------
# The port budgets are taken from the ideal clock edge, so that the chip's
# side below can give the same numbers without the tile's registers. The
# clocks are propagated after the SDC is read.
if {$side eq "tile"} {
    foreach macro $macro_masters {
        read_liberty $platform_dir/lib/NLDM/$macro.lib
    }
    if {[info exists ::env(COMPARE_DB)]} {
        read_db $::env(COMPARE_DB)
    } else {
        read_verilog $final_dir/$design.v
        link_design $design
    }
    read_spef $final_dir/$design.spef

    set ::SIGNOFF_MODE $mode
    set ::clock_tree_built 0
    foreach sdc [split $::env(LAYOUT_SDC)] {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]
    write_sdc -digits 6 $context
}

# ----------------------------------------------------------------------------
# Timing model on the chip's side
# ----------------------------------------------------------------------------
# One instance of the model behind a wrapper with the tile's own ports. The
# chip keeps the clocks, budgets, drivers, loads and case analysis of the
# tile's context. Derates and exceptions on the tile's own pins and cells
# stay inside the model.
if {$side eq "model"} {
    if {$mode eq "func"} {
        read_liberty $views_dir/${design}_${corner}.lib
    } else {
        read_liberty $views_dir/${design}_${mode}_${corner}.lib
    }
    read_verilog $out_dir/wrapper.v
    link_design ${design}_chip

    set kept {create_clock set_clock_uncertainty set_propagated_clock set_input_delay
        set_output_delay set_load set_driving_cell set_case_analysis}
    set handle [open $context]
    set text [string map [list "\\\n" " "] [read $handle]]
    close $handle
    set count 0
    foreach line [split $text "\n"] {
        set command [lindex [split [string trim $line]] 0]
        if {$command ni $kept || [regexp {get_pins|get_cells|get_lib_cells} $line]} continue
        eval $line
        incr count
    }
    if {$count == 0} {
        error "no port constraints in $context"
    }
}

# ----------------------------------------------------------------------------
# Port slacks
# ----------------------------------------------------------------------------
proc ports_by_name {} {
    set pairs {}
    foreach port [get_ports *] {
        lappend pairs [list [get_full_name $port] $port]
    }
    return [concat {*}[lsort -index 0 $pairs]]
}

set clock_ports {}
foreach clock [get_clocks *] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set handle [open $out_dir/${side}_${mode}_${corner}.tsv w]
puts $handle "port\tdirection\tsetup_ps\thold_ps"
foreach {name port} [ports_by_name] {
    if {$name in $clock_ports} continue
    set direction [get_property $port direction]
    if {$direction ni {input output}} continue
    set slacks {}
    foreach check {slack_max slack_min} {
        set value [get_property $port $check]
        lappend slacks [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.2f $value] : "none"}]
    }

    # An input that reaches no endpoint, unread or held by case analysis,
    # still reads minus its budget and a hold slack of exactly 0
    if {[lindex $slacks 1] == 0 && [llength [find_timing_paths -from $port -path_delay min_max]] == 0} {
        set slacks {none none}
    }
    puts $handle "$name\t$direction\t[join $slacks \t]"
}
close $handle
puts "views_against_tile: $side $mode $corner written"
