# ============================================================================
# synth_unit.tcl
# gatesyn synthesis of one unit alone, for its cell count
# ============================================================================
#
# Run from the project root by tools/tools.mk (make synth-unit):
#   gatesyn tools/synth_unit.tcl
# with SYNTH_FILES, UNIT_TOP, UNIT_PARAMETER (may be empty), UNIT_SDC,
# CELLS_DIR and UNIT_DIR in the environment. The settings are those of
# tools/synth.tcl, so that a unit counts as it does inside the tile, less
# what synthesis removes across its ports there.

set rtl_files  $::env(SYNTH_FILES)
set top        $::env(UNIT_TOP)
set parameter  $::env(UNIT_PARAMETER)
set sdc_file   $::env(UNIT_SDC)
set cells_dir  $::env(CELLS_DIR)
set out_dir    $::env(UNIT_DIR)
set kit        $::env(FLOW_HOME)/platforms/asap7

set_thread_count 4

# ----------------------------------------------------------------------------
# Libraries and design rules
# ----------------------------------------------------------------------------
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $cells_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib.gz]
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}
read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $cells_dir/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_lef $kit/lef/$macro.lef
}
set_dont_use [concat \
    [get_lib_cells {*/DFF*_ASAP7_75t_R */DFF*_ASAP7_75t_SL}] \
    [get_lib_cells {*/DHL*_ASAP7_75t_R */DHL*_ASAP7_75t_SL}] \
    [get_lib_cells {*/DLL*_ASAP7_75t_R */DLL*_ASAP7_75t_SL}] \
    [get_lib_cells {*/ICG*_ASAP7_75t_R */ICG*_ASAP7_75t_SL}] \
    [get_lib_cells {*/SDF*}] \
    [get_lib_cells {*/DFFHQx4_ASAP7_75t_*}]]
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_clock_gating -cells ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Read, constrain and synthesize
# ----------------------------------------------------------------------------
if {$parameter eq ""} {
    read_rtl -top $top {*}$rtl_files
} else {
    read_rtl -top $top -parameter $parameter {*}$rtl_files
}
read_sdc $sdc_file

file mkdir $out_dir
synthesize -stages $out_dir/stages
report_cell_usage -flat > $out_dir/cell_usage.rpt
write_netlist -flat $out_dir/$top.v

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
# Logic cells leave out buffers and tie cells, as the tile's count does.
set counts [dict create logic 0 flops 0 clock_gates 0]
set channel [open $out_dir/$top.v r]
foreach line [split [read $channel] \n] {
    if {![regexp {^\s*([A-Za-z0-9_]+_ASAP7_75t_[A-Z]+)\s} $line -> ref]} continue
    set lib_cell [lindex [get_lib_cells */$ref] 0]
    if {[get_property $lib_cell is_buffer] || [string match HB* $ref] || [string match TIE* $ref]} continue
    dict incr counts logic
    if {[regexp {^DFF} $ref]} { dict incr counts flops }
    if {[string match ICG* $ref]} { dict incr counts clock_gates }
}
close $channel
set channel [open $out_dir/counts.txt w]
foreach key {logic flops clock_gates} {
    puts $channel [format "%-12s %8d" $key [dict get $counts $key]]
}
close $channel
