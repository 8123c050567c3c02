# ============================================================================
# activity_power.tcl
# Typical-corner power of the tile from simulated activity
# ============================================================================
#
# Run in openroad with POWER_DEF, POWER_SAIF, POWER_SCOPE, POWER_MODE,
# POWER_RESULT and LAYOUT_CELLS in the environment, and POWER_SPEF where
# extracted parasitics exist.

source flow/abacot_smt.cfg
set_thread_count 4


set result    $::env(POWER_RESULT)
set cells_dir $::env(LAYOUT_CELLS)
set spef      [expr {[info exists ::env(POWER_SPEF)] ? $::env(POWER_SPEF) : ""}]
file delete -force $result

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

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
if {$spef ne ""} {
    set_propagated_clock [all_clocks]
    read_spef $spef
    set parasitics "extracted, [file tail $spef]"
} else {
    source $rc_script
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
    set parasitics "estimated from placement"
}

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
# The simulator writes '.' and '$' in instance names escaped, as in
# "u_regblk\.base_reg\[0\]\$_DFFE_PP_", and the reader takes the backslash
# literally. Both are written plain in a copy, and brackets stay escaped.
set original [open $::env(POWER_SAIF) r]
set text [read $original]
close $original
set copy [file rootname $result].names.saif
set sink [open $copy w]
puts -nonewline $sink [string map {\\. . \\$ $} $text]
close $sink

# Window length in ns, from the header
set header [string range $text 0 4095]
unset text
set ns_per_unit {fs 1e-6 ps 1e-3 ns 1.0 us 1e3}
if {![regexp {\(DURATION\s+([0-9.eE+]+)\)} $header -> duration]
    || ![regexp {\(TIMESCALE\s+([0-9]+)\s*(fs|ps|ns|us)\)} $header -> scale unit]} {
    error "no DURATION or TIMESCALE in $::env(POWER_SAIF)"
}
set window_ns [expr {$duration * $scale * [dict get $ns_per_unit $unit]}]
read_saif -scope $::env(POWER_SCOPE) $copy
file delete $copy

# Every pin of the design counts, clock pins included
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
puts $annotation
set pins 0
set annotated 0
foreach {line origin count} [regexp -all -inline -line {^\s*(\w+)\s+(\d+)\s*$} $annotation] {
    incr pins $count
    if {$origin eq "saif"} {
        set annotated $count
    }
}
if {$pins == 0} {
    error "no pins counted in the activity annotation report"
}

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
report_power

set scene [sta::cmd_scene]
set totals [sta::design_power $scene]
set cell_internal  0.0
set cell_switching 0.0
set cell_leakage   0.0
foreach group {0 1 2} {
    set base [expr {4 * ($group + 1)}]
    set cell_internal  [expr {$cell_internal  + [lindex $totals $base]}]
    set cell_switching [expr {$cell_switching + [lindex $totals [expr {$base + 1}]]}]
    set cell_leakage   [expr {$cell_leakage   + [lindex $totals [expr {$base + 2}]]}]
}
set total_mw [expr {1000.0 * [lindex $totals 3]}]
set macro_mw [expr {1000.0 * [lindex $totals 19]}]
set cell_mw  [expr {$total_mw - $macro_mw}]

set out [open $result w]
puts $out [format "%-16s %s" mode $::env(POWER_MODE)]
puts $out [format "%-16s %s" saif [file normalize $::env(POWER_SAIF)]]
puts $out [format "%-16s %s" parasitics $parasitics]
puts $out [format "%-16s %.1f" window_ns $window_ns]
puts $out [format "%-16s %.4f" total_mw $total_mw]
puts $out [format "%-16s %.4f" macro_mw $macro_mw]
puts $out [format "%-16s %.4f" cell_mw $cell_mw]
puts $out [format "%-16s %.4f" cell_internal_mw [expr {1000.0 * $cell_internal}]]
puts $out [format "%-16s %.4f" cell_switching_mw [expr {1000.0 * $cell_switching}]]
puts $out [format "%-16s %.4f" cell_leakage_mw [expr {1000.0 * $cell_leakage}]]
puts $out [format "%-16s %d" pins $pins]
puts $out [format "%-16s %d" annotated_pins $annotated]
close $out
puts "activity_power: $::env(POWER_MODE) [format %.3f $cell_mw] mW in cells, [format %.3f $macro_mw] mW in macros"
