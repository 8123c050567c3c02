# ============================================================================
# views.tcl
# Abstract and timing models of the routed tile
# ============================================================================

source flow/abacot_smt.cfg

set layout_dir $::env(LAYOUT_DIR)
set cells_dir  $::env(LAYOUT_CELLS)
set final_dir  $::env(FINAL_DIR)
set views_dir  $::env(VIEWS_DIR)
set corner     $::env(VIEW_CORNER)
set mode       $::env(VIEW_MODE)
file mkdir $views_dir
set_thread_count $::env(VIEW_THREADS)

# ----------------------------------------------------------------------------
# One mode and one corner a run
# ----------------------------------------------------------------------------
# With several corners loaded, the fast view took the slow clock-to-output
# delays, which hides hold misses at the chip level. Each view is therefore
# written in a run of its own, with only its corner's libraries.
set lib_corner [dict get [list slow $slow_corner typical $typical_corner fast $fast_corner] $corner]
foreach lib [lsort [glob $cells_dir/asap7sc7p5t_*_${lib_corner}_*.lib*]] {
    read_liberty $lib
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}

# ----------------------------------------------------------------------------
# Routed tile and its parasitics
# ----------------------------------------------------------------------------
# The final SPEF is the one that the tile's own timing reads. The timer
# sees an extraction only once it is read back, so it is read here rather
# than extracted again.
read_db $layout_dir/$final_stage.odb
read_spef $final_dir/$design.spef

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------
# The model's arcs start at the pins. A driving cell at an input would be
# counted into every arc, the clock insertion delay included, and again by
# the chip's own driver. set_drive does not override a driving cell, so the
# SDC's driving cells are skipped while it is read.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {}

# The model writer keeps the SDC's derates in the setup and hold checks but
# leaves them out of the clock-to-output and clock-tree arcs, which came out
# 5% fast at the late side and 5% slow at the early side. The global derates
# are noted as the SDC sets them and put into those arcs afterwards.
set ::view_derates {}
rename set_timing_derate sdc_set_timing_derate
proc set_timing_derate {args} {
    set flags [lsearch -all -inline -glob $args -*]
    set values [lsearch -all -inline -not -glob $args -*]
    if {[llength $values] == 1} {
        foreach side {early late} {
            foreach kind {cell_delay net_delay} {
                if {"-$side" in $flags && "-$kind" in $flags} {
                    dict set ::view_derates $side $kind [lindex $values 0]
                }
            }
        }
    }
    sdc_set_timing_derate {*}$args
}

set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
foreach sdc [split $::env(LAYOUT_SDC)] {
    read_sdc $sdc
}
foreach command {set_driving_cell set_timing_derate} {
    rename $command {}
    rename sdc_$command $command
}
set_propagated_clock [all_clocks]

if {$mode eq "func"} {
    set model ${design}_${corner}
} else {
    set model ${design}_${mode}_${corner}
}
write_timing_model -library_name $model -cell_name $design $views_dir/$model.raw.lib

# One factor a side can stand for a whole arc only where cells and wires
# share it
set factors {}
foreach side {early late} {
    set cell [expr {[dict exists $::view_derates $side cell_delay] ? [dict get $::view_derates $side cell_delay] : 1.0}]
    set net  [expr {[dict exists $::view_derates $side net_delay] ? [dict get $::view_derates $side net_delay] : 1.0}]
    if {$cell != $net} {
        error "the $side derate of cells ($cell) and wires ($net) differ, so no one factor fits the model's arcs"
    }
    lappend factors --$side $cell
}
puts [exec python3 scripts/derate_model.py $views_dir/$model.raw.lib $views_dir/$model.lib {*}$factors]

if {$corner eq "typical" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
