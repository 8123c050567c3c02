# ============================================================================
# common.tcl
# Settings, libraries and constraints shared by the stages
# ============================================================================

source flow/abacot_smt.cfg

set layout_dir  $::env(LAYOUT_DIR)
set cells_dir   $::env(LAYOUT_CELLS)
set sdc_files   $::env(LAYOUT_SDC)
set report_dir  $layout_dir/reports
file mkdir $report_dir

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
foreach lib [lsort [glob $cells_dir/asap7sc7p5t_*_${slow_corner}_*.lib*]] {
    read_liberty $lib
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
