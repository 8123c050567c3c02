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
# SDC's driving cells are kept aside while it is read.
set ::view_drivers {}
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
    lappend ::view_drivers $args
}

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

# ----------------------------------------------------------------------------
# Port wires
# ----------------------------------------------------------------------------
# The model lumps each input's port wire into its pin capacitance. The
# chip's driver then puts a later arrival and a slower slew on the pin than
# it does on the routed wire, and the model's hold is optimistic
# (m_axi_bresp[1], whose first cell stands 76 um from its pin, by 6.5 ps at
# SS). Each input's hold is therefore timed twice on the routed tile, once
# from the SDC's driving cell and once from the delay and slew that this
# cell's tables give into the lumped capacitance, and the model's hold
# constraints are raised by the difference.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}

# Driving cells of the data inputs
set drivers {}
set port_objects {}
set driven {}
foreach call $::view_drivers {
    set options [dict create -input_transition_rise 0 -input_transition_fall 0]
    foreach {option value} [lrange $call 0 end-1] {
        if {$option ni {-lib_cell -pin -input_transition_rise -input_transition_fall}} {
            error "views: set_driving_cell $option is not handled in the port wire correction"
        }
        dict set options $option $value
    }
    set driver [lmap option {-lib_cell -pin -input_transition_rise -input_transition_fall} {
        dict get $options $option
    }]
    set data_ports {}
    foreach port [lindex $call end] {
        set name [get_full_name $port]
        if {$name in $clock_ports || [get_property $port direction] ne "input"} continue
        dict set drivers $name $driver
        dict set port_objects $name $port
        lappend data_ports $port
    }
    if {[llength $data_ports]} {
        lappend driven [concat [lrange $call 0 end-1] [list $data_ports]]
    }
}
set handle [open $views_dir/$model.drivers.tsv w]
puts $handle "port\tcell\tpin\tinput_rise\tinput_fall"
dict for {name driver} $drivers {
    puts $handle [join [concat [list $name] $driver] \t]
}
close $handle

# Delay and slew into the lumped capacitance
set early [dict get $factors --early]
set cell_libraries [lsort [glob $cells_dir/asap7sc7p5t_*_${lib_corner}_*.lib*]]
puts [exec python3 scripts/port_wires.py drive --model $views_dir/$model.raw.lib --drivers $views_dir/$model.drivers.tsv \
    --liberty {*}$cell_libraries --early $early --out $views_dir/$model.drive.tsv]
set drives {}
set handle [open $views_dir/$model.drive.tsv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line \t] name rise_delay rise_slew fall_delay fall_slew
    dict set drives $name [dict create rise [list $rise_delay $rise_slew] fall [list $fall_delay $fall_slew]]
}
close $handle

# Hold slacks by edge, none where the check is cut or unreached
proc hold_slacks {port} {
    set slacks {}
    foreach edge {rise fall} {
        set value [get_property $port slack_min_$edge]
        if {![string is double -strict $value] || abs($value) > 1e6} {
            set value none
        }
        dict set slacks $edge $value
    }
    return $slacks
}

dict for {name drive} $drives {
    foreach edge {rise fall} {
        set_input_transition -$edge [lindex [dict get $drive $edge] 1] [dict get $port_objects $name]
    }
}
set lumped {}
dict for {name port} $port_objects {
    dict set lumped $name [hold_slacks $port]
}

foreach call $driven {
    set_driving_cell {*}$call
}

# The lumped run leaves out the driving cell's delay, which adds to its
# hold slack on the chip
set handle [open $views_dir/$model.wires.tsv w]
puts $handle "port\trise_ps\tfall_ps"
dict for {name port} $port_objects {
    set routed [hold_slacks $port]
    set shifts {}
    foreach edge {rise fall} {
        set model_slack [dict get $lumped $name $edge]
        set tile_slack [dict get $routed $edge]
        if {$model_slack eq "none" || $tile_slack eq "none"} {
            lappend shifts 0
        } else {
            set delay [lindex [dict get $drives $name $edge] 0]
            lappend shifts [format %.3f [expr {$model_slack + $delay - $tile_slack}]]
        }
    }
    if {$shifts ne {0 0}} {
        puts $handle [join [concat [list $name] $shifts] \t]
    }
}
close $handle
puts [exec python3 scripts/port_wires.py shift $views_dir/$model.lib $views_dir/$model.lib \
    --shifts $views_dir/$model.wires.tsv]

if {$corner eq "typical" && $mode eq "func"} {
    write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef
}
