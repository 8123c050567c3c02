# ============================================================================
# ir.tcl
# Static drop of both rails on the placed grid
# ============================================================================

source flow/abacot_smt.cfg

set layout_dir  $::env(LAYOUT_DIR)
set cells_dir   $::env(LAYOUT_CELLS)
set sdc_files   $::env(LAYOUT_SDC)
set report_dir  $layout_dir/reports
file mkdir $report_dir
file delete -force $report_dir/9_ir.passed
set_thread_count $threads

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
foreach lib [lsort [glob $cells_dir/asap7sc7p5t_*_${typical_corner}_*.lib*]] {
    read_liberty $lib
}
foreach macro $macro_masters {
    read_liberty $platform_dir/lib/NLDM/$macro.lib
}
read_def $layout_dir/${design}_placed.def
foreach sdc $sdc_files {
    read_sdc $sdc
}

# ----------------------------------------------------------------------------
# Grid resistance
# ----------------------------------------------------------------------------
# Vias and M1 to M7 take the platform's resistances. M8 and M9, for which
# it gives none, take those of their narrowest wire in the extraction rules.
source $rc_script

set rules [open $rcx_rules r]
set metal ""
while {[gets $rules line] >= 0} {
    if {[regexp {^Metal (\d+) RESOVER 0$} $line -> metal]} continue
    if {$metal ne "" && [regexp {^0 0 0 (\S+)$} $line -> ohm]} {
        if {"M$metal" in $supply_layers} {
            set_layer_rc -layer M$metal -resistance $ohm -capacitance 0
        }
        set metal ""
    }
}
close $rules

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# Cells toggle at a uniform activity. A macro draws the fixed power of its
# kind on top of its own library power, as sign-off counts it.
set_power_activity -global -activity $cell_activity
set block [ord::get_db_block]
set scene [sta::cmd_scene]
set power_of {}
set macro_mw 0.0
set cell_mw 0.0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    set power [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 3]
    if {[dict exists $macro_power_mw $master]} {
        set power [expr {$power + [dict get $macro_power_mw $master] / 1000.0}]
        set macro_mw [expr {$macro_mw + 1000.0 * $power}]
    } else {
        set cell_mw [expr {$cell_mw + 1000.0 * $power}]
    }
    dict set power_of $inst $power
}

# Before the clock tree a clock gate drives all its registers alone, and
# the whole switching power of its net would be drawn at one cell. That
# power goes to the gate's loads instead, where the tree's buffers will be.
set moved_mw 0.0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm getInst] ne $inst} { lappend sinks [$iterm getInst] }
    }
    if {[llength $sinks] == 0} continue
    set switching [lindex [sta::instance_power [get_cells [$inst getName]] $scene] 1]
    dict set power_of $inst [expr {[dict get $power_of $inst] - $switching}]
    set share [expr {$switching / [llength $sinks]}]
    foreach sink $sinks {
        dict set power_of $sink [expr {[dict get $power_of $sink] + $share}]
    }
    set moved_mw [expr {$moved_mw + 1000.0 * $switching}]
}

# The solver takes the larger of its own figure and a given one. With the
# clocks slowed to one edge a second and the data still, its own figures
# fall to leakage and the powers above hold. Deleting the clocks instead
# crashes the solver.
foreach clock [all_clocks] {
    create_clock -name [get_name $clock] -period 1e12 [get_property $clock sources]
}
set_power_activity -global -density 0
dict for {inst power} $power_of {
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}

# ----------------------------------------------------------------------------
# Bumps
# ----------------------------------------------------------------------------
# Each bump feeds the M9 straps of its net under its pad, at three points
# along each strap, as the sign-off sources do.
set dbu  [$block getDbUnitsPerMicron]
set die  [$block getDieArea]
set die_x [expr {[$die xMax] / double($dbu)}]
set die_y [expr {[$die yMax] / double($dbu)}]
lassign $m9_mesh strap_width strap_pitch first_centre
set volts $typical_volts

set report [open $report_dir/9_ir.rpt w]
set listing [open $report_dir/9_ir_sources.toml w]
puts $listing "\[power\]"
puts $report [format "%-24s %8.1f mW" "macro power" $macro_mw]
puts $report [format "%-24s %8.1f mW" "cell power" $cell_mw]
puts $report [format "%-24s %8.1f mW" "moved off clock gates" $moved_mw]
puts $report [format "%-24s %8.3f V" "supply" $volts]
set worst_pct 0.0
foreach net $supply_nets offset [list $bump_offset_vdd $bump_offset_vss] \
        strap_offset [list 0.0 [expr {$strap_pitch / 2}]] level [list $volts 0.0] {
    lassign $offset bump_x bump_y
    set sources $report_dir/9_ir_$net.vsrc
    set channel [open $sources w]
    set points_of_net {}
    set bumps 0
    for {set x $bump_x} {$x < $die_x} {set x [expr {$x + $bump_pitch}]} {
        for {set y $bump_y} {$y < $die_y} {set y [expr {$y + $bump_pitch}]} {
            if {$x <= 0 || $y <= 0} continue
            set points 0
            set strap [expr {$first_centre + $strap_offset}]
            while {$strap < $x + $bump_size / 2} {
                if {$strap > $x - $bump_size / 2} {
                    foreach along {-6.0 0.0 6.0} {
                        set point_y [expr {$y + $along}]
                        if {$point_y > 0 && $point_y < $die_y} {
                            puts $channel [format "%.3f,%.3f,%.3f,%.3f" $strap $point_y $strap_width $level]
                            lappend points_of_net [format {["M9", %.1f, %.1f]} $strap $point_y]
                            incr points
                        }
                    }
                }
                set strap [expr {$strap + $strap_pitch}]
            }
            if {$points} { incr bumps }
        }
    }
    close $channel
    puts $listing "sources.$net = \[\n  [join $points_of_net ",\n  "],\n\]"

    set_pdnsim_net_voltage -net $net -voltage $level
    analyze_power_grid -net $net -vsrc $sources -voltage_file $report_dir/9_ir_$net.csv

    # Worst drop over the cell and macro pins of the net
    set drop_v 0.0
    set worst_inst ""
    set channel [open $report_dir/9_ir_$net.csv r]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set drop [expr {abs([lindex $fields 5] - $level)}]
        if {$drop > $drop_v} {
            set drop_v $drop
            set worst_inst [lindex $fields 0]
        }
    }
    close $channel
    set drop_pct [expr {100.0 * $drop_v / $volts}]
    set worst_pct [expr {max($worst_pct, $drop_pct)}]
    puts $report [format "%-24s %8d bumps, worst drop %.1f mV (%.2f %%) at %s" \
        $net $bumps [expr {1000 * $drop_v}] $drop_pct $worst_inst]
}
close $listing
close $report

if {$worst_pct > $ir_limit_pct} {
    error [format "ir: drop of %.2f %% is over %.1f %%" $worst_pct $ir_limit_pct]
}
close [open $report_dir/9_ir.passed w]
