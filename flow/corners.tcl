# ============================================================================
# corners.tcl
# Slow and fast corners for the stages after placement
# ============================================================================

source flow/abacot_smt.cfg

set layout_dir  $::env(LAYOUT_DIR)
set cells_dir   $::env(LAYOUT_CELLS)
set sdc_files   $::env(LAYOUT_SDC)
set report_dir  $layout_dir/reports
file mkdir $report_dir

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries by corner
# ----------------------------------------------------------------------------
# The macros have one view, which both corners read. Their derates come
# from the SDC.
define_corners slow fast
foreach {corner lib_corner} [list slow $slow_corner fast $fast_corner] {
    foreach lib [lsort [glob $cells_dir/asap7sc7p5t_*_${lib_corner}_*.lib*]] {
        read_liberty -corner $corner $lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}
