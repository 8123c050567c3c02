# ============================================================================
# check_floorplan.tcl
# Holds a placed DEF to the floorplan and scan settings
# ============================================================================
#
# Run in openroad with CHECK_DEF (the placed DEF) and LAYOUT_CELLS (the
# reduced cell set) in the environment. Exits 1 if any rule fails.

source flow/abacot_smt.cfg

read_lef $tech_lef
foreach lef [lsort [glob $::env(LAYOUT_CELLS)/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set core  [$block getCoreArea]

proc um {value} {
    return [expr {$value / double($::dbu)}]
}

set passed 0
set failed 0
proc verdict {rule problems detail} {
    if {[llength $problems] == 0} {
        puts "PASS $rule: $detail"
        incr ::passed
    } else {
        puts "FAIL $rule: $detail"
        foreach problem [lrange $problems 0 9] {
            puts "     $problem"
        }
        if {[llength $problems] > 10} {
            puts "     ... [expr {[llength $problems] - 10}] more"
        }
        incr ::failed
    }
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
set aspect [expr {double([$die dx]) / [$die dy]}]
set problems {}
if {abs($aspect - $core_aspect) > 0.01 * $core_aspect} {
    lappend problems "die aspect $aspect, not $core_aspect"
}
verdict outline $problems [format "die %.3f x %.3f um, aspect %.3f" [um [$die dx]] [um [$die dy]] $aspect]

set used 0.0
foreach inst [concat $macros $cells] {
    set master [$inst getMaster]
    set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * $used / $core_area}]
set low  [expr {$start_utilization - 1.0}]
set high [expr {$start_utilization + $utilization_growth}]
set problems {}
if {$utilization < $low || $utilization > $high} {
    lappend problems [format "%.2f %% is outside %.1f to %.1f %%" $utilization $low $high]
}
verdict utilization $problems [format "%.2f %% of a %.1f um2 core (start %.1f %%)" $utilization $core_area $start_utilization]

# ----------------------------------------------------------------------------
# Macro halos
# ----------------------------------------------------------------------------
set halo [expr {round($macro_halo * $dbu)}]
set problems {}
foreach macro $macros {
    set box [$macro getBBox]
    set lx [expr {[$box xMin] - $halo}]
    set ly [expr {[$box yMin] - $halo}]
    set ux [expr {[$box xMax] + $halo}]
    set uy [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMin] < $ux && [$cell xMax] > $lx && [$cell yMin] < $uy && [$cell yMax] > $ly} {
            lappend problems "[$inst getName] lies within the halo of [$macro getName]"
        }
    }
}
verdict halo $problems "[llength $macros] macros kept $macro_halo um clear"

# ----------------------------------------------------------------------------
# Macro orientation and grid
# ----------------------------------------------------------------------------
# The pin edge of each macro must face its logic, and its M4 pins must lie
# on the M4 tracks.
set m4 [[ord::get_db_tech] findLayer M4]
set tracks [$block findTrackGrid $m4]
set track_y {}
set problems {}
set grid_problems {}
if {$tracks eq "NULL"} {
    lappend grid_problems "the DEF has no M4 tracks"
} else {
    foreach y [$tracks getGridY] { dict set track_y $y 1 }
}
foreach macro $macros {
    set box [$macro getBBox]
    set centre_x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set centre_y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set edges {}
    set sum_x 0.0
    set sum_y 0.0
    set loads 0
    foreach iterm [$macro getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        set pin [$iterm getBBox]
        if {![dict exists $track_y [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
            lappend grid_problems "[$macro getName] pin [[$iterm getMTerm] getName] is off the M4 tracks"
        }
        foreach {edge touches} [list \
                west  [expr {[$pin xMin] == [$box xMin]}] east  [expr {[$pin xMax] == [$box xMax]}] \
                south [expr {[$pin yMin] == [$box yMin]}] north [expr {[$pin yMax] == [$box yMax]}]] {
            if {$touches} { dict incr edges $edge }
        }

        # Clock and tie nets reach far beyond the macro's own logic
        if {[llength [$net getITerms]] > $facing_fanout} continue
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || [[$inst getMaster] isBlock]} continue
            lassign [$inst getLocation] x y
            set sum_x [expr {$sum_x + $x}]
            set sum_y [expr {$sum_y + $y}]
            incr loads
        }
    }
    if {[dict size $edges] == 0 || $loads == 0} {
        lappend problems "[$macro getName] has no connected signal pins"
        continue
    }
    set pin_edge [lindex [lsort -stride 2 -index 1 -integer -decreasing $edges] 0]

    # A macro of a facing pair turns its pins to its partner across the
    # channel. Any other macro turns them to the cells that it reaches.
    if {[[$macro getMaster] getName] in $paired_masters} {
        set partner ""
        foreach other $macros {
            if {$other eq $macro || [$other getMaster] ne [$macro getMaster]} continue
            set obox [$other getBBox]
            if {[$obox yMin] >= [$box yMax] || [$obox yMax] <= [$box yMin]} continue
            switch $pin_edge {
                west { set gap [expr {[$box xMin] - [$obox xMax]}] }
                east { set gap [expr {[$obox xMin] - [$box xMax]}] }
                default { set gap -1 }
            }
            if {$gap > 0 && [um $gap] <= $pair_channel_max} {
                set partner $other
            }
        }
        if {$partner eq ""} {
            lappend problems "[$macro getName] ([$macro getOrient], pins $pin_edge) has no partner across a channel"
        }
        continue
    }
    set logic_dx [expr {$sum_x / $loads - $centre_x}]
    set logic_dy [expr {$sum_y / $loads - $centre_y}]
    switch $pin_edge {
        west  { set facing [expr {$logic_dx < 0}] }
        east  { set facing [expr {$logic_dx > 0}] }
        south { set facing [expr {$logic_dy < 0}] }
        north { set facing [expr {$logic_dy > 0}] }
    }
    if {!$facing} {
        lappend problems [format "%s (%s, pins %s) faces away from its logic at (%+.1f, %+.1f) um" \
            [$macro getName] [$macro getOrient] $pin_edge [um $logic_dx] [um $logic_dy]]
    }
}
verdict orientation $problems "pin edges of [llength $macros] macros face their partners or logic"
verdict macro_grid $grid_problems "macro pins on the M4 tracks"

# ----------------------------------------------------------------------------
# Run buffers and bumps
# ----------------------------------------------------------------------------
# No bump cell of either rail may hold more run-buffer area than one pair.
set runbufs [lmap inst $macros {
    expr {[[$inst getMaster] getName] eq "fakeregfile_128x64" ? $inst : [continue]}
}]
set problems {}
if {[llength $runbufs] > 0} {
    set master [[lindex $runbufs 0] getMaster]
    set pair_area [expr {2.0 * [um [$master getWidth]] * [um [$master getHeight]]}]
    set half [expr {$bump_pitch / 2.0}]
    foreach net $supply_nets offset [list $bump_offset_vdd $bump_offset_vss] {
        lassign $offset bump_x bump_y
        for {set x $bump_x} {$x - $half < [um [$die xMax]]} {set x [expr {$x + $bump_pitch}]} {
            for {set y $bump_y} {$y - $half < [um [$die yMax]]} {set y [expr {$y + $bump_pitch}]} {
                set area 0.0
                foreach inst $runbufs {
                    set box [$inst getBBox]
                    set dx [expr {min($x + $half, [um [$box xMax]]) - max($x - $half, [um [$box xMin]])}]
                    set dy [expr {min($y + $half, [um [$box yMax]]) - max($y - $half, [um [$box yMin]])}]
                    if {$dx > 0 && $dy > 0} {
                        set area [expr {$area + $dx * $dy}]
                    }
                }
                if {$area > $pair_area + 0.01} {
                    lappend problems [format "%s bump cell at (%.0f, %.0f) holds %.0f um2 of run buffers" $net $x $y $area]
                }
            }
        }
    }
}
verdict bump_cells $problems "at most one run-buffer pair in any $bump_pitch um bump cell"

# ----------------------------------------------------------------------------
# Pin edges
# ----------------------------------------------------------------------------
set problems {}
set checked {}
foreach {name edge span patterns} $pin_sides {
    foreach bterm [$block getBTerms] {
        set port [$bterm getName]
        set matched 0
        foreach pattern $patterns {
            if {[string match $pattern $port]} { set matched 1 }
        }
        if {!$matched} continue
        dict set checked $port 1
        set pins [$bterm getBPins]
        if {[llength $pins] == 0} {
            lappend problems "$port is not placed"
            continue
        }
        set box [[lindex $pins 0] getBBox]
        switch $edge {
            bottom { set on_edge [expr {[$box yMin] == [$die yMin]}]; set along [expr {([$box xMin] + [$box xMax]) / 2.0}]; set length [$die dx] }
            top    { set on_edge [expr {[$box yMax] == [$die yMax]}]; set along [expr {([$box xMin] + [$box xMax]) / 2.0}]; set length [$die dx] }
            left   { set on_edge [expr {[$box xMin] == [$die xMin]}]; set along [expr {([$box yMin] + [$box yMax]) / 2.0}]; set length [$die dy] }
            right  { set on_edge [expr {[$box xMax] == [$die xMax]}]; set along [expr {([$box yMin] + [$box yMax]) / 2.0}]; set length [$die dy] }
        }
        set share [expr {$along / $length}]
        if {!$on_edge || $share < [lindex $span 0] || $share > [lindex $span 1]} {
            lappend problems [format "%s is not on the %s edge within %s (at %.3f, %.3f um)" \
                $port $edge $span [um [$box xMin]] [um [$box yMin]]]
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {![dict exists $checked [$bterm getName]]} {
        lappend problems "[$bterm getName] has no edge in the settings"
    }
}
verdict pin_edge $problems "[dict size $checked] ports on their edges"

# ----------------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------------
# Signal pins and wires stay on the signal layers, and the supply layers
# carry only the supply nets.
set problems {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {!$supply && $layer ni $signal_layers} {
                lappend problems "signal pin [$bterm getName] on $layer"
            }
            if {$supply && $layer ni $supply_layers} {
                lappend problems "supply pin [$bterm getName] on $layer"
            }
        }
    }
}
set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        if {[$net getSigType] ni {POWER GROUND}} {
            lappend problems "signal net [$net getName] has special wiring"
        }
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    while {[set opcode [$decoder next]] != 12} {
        if {$opcode <= 3} {
            set layer [[$decoder getLayer] getName]
            if {$layer ni $signal_layers} {
                lappend problems "signal net [$net getName] routed on $layer"
                break
            }
        }
    }
}
set problems [lsort -unique $problems]
verdict layers $problems "signals on [lindex $signal_layers 0]-[lindex $signal_layers end], supplies on $supply_layers, $routed routed nets"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan input through the SI pins, passing
# buffers, inverters and lockup latches, to its scan output.
proc scan_successors {net} {
    set found {}
    set latches 0
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue current]
        if {[dict exists $seen [$current getId]]} continue
        dict set seen [$current getId] 1
        foreach bterm [$current getBTerms] {
            if {[string match "$::scan_out_port\\\[*" [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$current getITerms] {
            if {[$iterm isOutputSignal]} continue
            set inst [$iterm getInst]
            set cell [[$inst getMaster] getName]
            set pin  [[$iterm getMTerm] getName]
            if {[string match SDF* $cell] && $pin eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} $cell] && $pin eq "A"} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} { lappend queue $next }
            } elseif {[regexp {^(DLL|DHL)} $cell] && $pin eq "D"} {
                set next [[$inst findITerm Q] getNet]
                if {$next ne "NULL"} { lappend queue $next }
                incr latches
            }
        }
    }
    return [list $found $latches]
}

set problems {}
set lengths {}
set lockups 0
set flops 0
foreach inst $cells {
    if {[string match ${spare_prefix}_* [$inst getName]]} continue
    if {[string match SDF* [[$inst getMaster] getName]]} { incr flops }
}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        lappend problems "$scan_in_port\[$chain\] is missing or unconnected"
        continue
    }
    set net [$port getNet]
    set length 0
    set visited {}
    while {1} {
        lassign [scan_successors $net] found latches
        incr lockups $latches
        if {[llength $found] != 1} {
            lappend problems "chain $chain breaks after $length flops ([llength $found] successors)"
            break
        }
        lassign [lindex $found 0] kind item
        if {$kind eq "port"} {
            if {$item ne "$scan_out_port\[$chain\]"} {
                lappend problems "chain $chain ends at $item"
            }
            lappend lengths $length
            break
        }
        if {[dict exists $visited $item]} {
            lappend problems "chain $chain loops at [$item getName]"
            break
        }
        dict set visited $item 1
        incr length
        set net [[$item findITerm QN] getNet]
        if {$net eq "NULL"} {
            lappend problems "chain $chain stops at [$item getName], whose QN is open"
            break
        }
    }
}
set total [expr [join [concat 0 $lengths] +]]
if {[llength $lengths] == $scan_chains} {
    set shortest [tcl::mathfunc::min {*}$lengths]
    set longest  [tcl::mathfunc::max {*}$lengths]
    set mean     [expr {double($total) / $scan_chains}]
    if {$longest - $shortest > $scan_length_spread / 100.0 * $mean} {
        lappend problems "lengths $shortest to $longest differ by more than $scan_length_spread %"
    }
    set detail "$scan_chains chains of $shortest to $longest flops, $lockups lockup latches"
} else {
    set detail "[llength $lengths] of $scan_chains chains traced"
}
if {$total != $flops} {
    lappend problems "$total of $flops scan flops are on the chains"
}
verdict scan_chains $problems $detail

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------
puts "check_floorplan: $passed passed, $failed failed"
if {$failed} {
    exit 1
}
