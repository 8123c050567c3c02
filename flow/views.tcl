# ============================================================================
# views.tcl
# Abstract and timing views of the routed tile
# ============================================================================

source flow/abacot_smt.cfg

set layout_dir $::env(LAYOUT_DIR)
set cells_dir  $::env(LAYOUT_CELLS)
set views_dir  $::env(VIEWS_DIR)
set corner     $::env(VIEW_CORNER)
file mkdir $views_dir
set_thread_count $threads

# ----------------------------------------------------------------------------
# One corner a session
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
read_db $layout_dir/$final_stage.odb

set ::SIGNOFF_MODE func
set ::clock_tree_built 1
foreach sdc [split $::env(LAYOUT_SDC)] {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The model's input arcs start at the pins. A driving cell at the inputs
# would be counted into every arc and again by the chip's own driver.
set_drive 0 [all_inputs]

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_timing_model -library_name ${design}_${corner} -cell_name $design $views_dir/${design}_${corner}.lib

if {$corner eq "typical"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
