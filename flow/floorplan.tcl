# ============================================================================
# floorplan.tcl
# Outline, macros, halos, blockages and taps
# ============================================================================

source flow/common.tcl
read_db $layout_dir/1_setup.odb
source flow/constrain.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc snap {value step} {
    return [expr {round($value / $step) * $step}]
}

# ----------------------------------------------------------------------------
# Area from the netlist
# ----------------------------------------------------------------------------
# A flop counts with the area of its scan twin, which replaces it right
# after the floorplan.
proc cell_area {inst} {
    global db scan_twins
    set master [$inst getMaster]
    if {[regexp {^(.+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]
        && [dict exists $scan_twins $base]} {
        set master [$db findMaster [dict get $scan_twins $base]_ASAP7_75t_$vt]
    }
    return [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
}

set cell_area  0.0
set macro_area 0.0
set flops      0
foreach inst [$block getInsts] {
    set area [cell_area $inst]
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[dict exists $scan_twins [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]]} {
        incr flops
    }
    set cell_area [expr {$cell_area + $area}]
}

# Taps are estimated from a first core: an end cap at both ends of every
# row and one tap in every other row each tap distance.
set tap [$db findMaster $tap_master]
set tap_area [expr {[um [$tap getWidth]] * [um [$tap getHeight]]}]
set first_core [expr {($cell_area + $macro_area) / ($core_utilization / 100.0)}]
set first_height [expr {sqrt($first_core / $core_aspect)}]
set rows [expr {round($first_height / $row_height)}]
set taps [expr {int($rows * (2 + ceil($core_aspect * $first_height / $tap_distance) / 2))}]
set taps_area [expr {$taps * $tap_area}]
set total_area [expr {$cell_area + $macro_area + $taps_area}]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------
# The die, not the core, keeps the aspect ratio: with a margin m all round,
# W + 2m = aspect (H + 2m) and W H = core area.
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
} else {
    set core_target [expr {$total_area / ($core_utilization / 100.0)}]
    set m $core_margin
    set b [expr {2.0 * $m * ($core_aspect - 1.0)}]
    set core_height [expr {(-$b + sqrt($b * $b + 4.0 * $core_aspect * $core_target)) / (2.0 * $core_aspect)}]
    set core_width [expr {$core_target / $core_height}]
}
set core_height [snap $core_height [expr {2 * $row_height}]]
set core_width  [snap $core_width [expr {2 * $site_width}]]
set die_width   [expr {$core_width + 2 * $core_margin}]
set die_height  [expr {$core_height + 2 * $core_margin}]
set core_lx     $core_margin
set core_ly     $core_margin
set core_ux     [expr {$core_lx + $core_width}]
set core_uy     [expr {$core_ly + $core_height}]

initialize_floorplan -site $site \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $tracks_script
set_routing_layers -signal [lindex $signal_layers 1]-[lindex $signal_layers end] \
                   -clock  M4-[lindex $signal_layers end]

set report [open $report_dir/2_floorplan.rpt w]
puts $report [format "%-28s %10.1f um2" "standard cells (scan)" $cell_area]
puts $report [format "%-28s %10d" "flops counted as scan" $flops]
puts $report [format "%-28s %10.1f um2" "macros" $macro_area]
puts $report [format "%-28s %10.1f um2 (%d)" "taps (estimate)" $taps_area $taps]
puts $report [format "%-28s %10.1f um2" "sum" $total_area]
puts $report [format "%-28s %10.1f %%" "target utilization" $core_utilization]
puts $report [format "%-28s %10.3f x %.3f um" "core" $core_width $core_height]
puts $report [format "%-28s %10.3f x %.3f um" "die" $die_width $die_height]
puts $report [format "%-28s %10.3f" "die aspect" [expr {$die_width / $die_height}]]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
# Macros are found by master and ordered by the index in their name, so the
# run buffers pair up as ways 0-3, 4-7 and so on.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [regsub -all {\D+} [$inst getName] " "] [$inst getName] $inst]
        }
    }
    return [lmap entry [lsort -dictionary -index 0 $found] {lindex $entry 2}]
}

# Every signal pin is on the left edge of the master, so R0 faces west and
# MY faces east. Corners go down and left onto the macro grid, which keeps
# the M4 pins on track and the macro edges on the row and site grid.
set placed {}
proc put_macro {inst x y orient} {
    global macro_grid_x macro_grid_y placed
    set x [expr {floor($x / $macro_grid_x + 1e-9) * $macro_grid_x}]
    set y [expr {floor($y / $macro_grid_y + 1e-9) * $macro_grid_y}]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    lappend placed $inst
}

set sorter_x [expr {$core_lx + [lindex $sorter_centre 0] * $core_width}]
set sorter_y [expr {$core_ly + [lindex $sorter_centre 1] * $core_height}]
lassign $runbuf_offset offset_x offset_y

# Run buffers: facing pairs west, north, east and south of the sorter core,
# taken in that order (three pairs at 12 ways), at least one bump pitch
# apart so that no bump cell feeds two pairs.
set runbufs [macros_of fakeregfile_128x64]
set pair_centres [list \
    [list [expr {$sorter_x - $offset_x}] $sorter_y] \
    [list $sorter_x [expr {$sorter_y + $offset_y}]] \
    [list [expr {$sorter_x + $offset_x}] $sorter_y] \
    [list $sorter_x [expr {$sorter_y - $offset_y}]]]
set pairs {}
foreach {west east} $runbufs centre $pair_centres {
    if {$west eq "" || $east eq ""} break
    lassign $centre pair_x pair_y
    set width  [um [[$west getMaster] getWidth]]
    set height [um [[$west getMaster] getHeight]]
    set bottom [expr {$pair_y - $height / 2}]
    put_macro $west [expr {$pair_x - $runbuf_channel / 2 - $width}] $bottom MY
    put_macro $east [expr {$pair_x + $runbuf_channel / 2}] $bottom R0
    lappend pairs [list $west $east]
}

# Writer staging: a facing pair in the south-east corner with the writer
# between them, the east one flush with the core edge.
set stages [macros_of fakeram_256x64]
if {[llength $stages] == 2} {
    lassign $stages west east
    set width [um [[$east getMaster] getWidth]]
    put_macro $east [expr {$core_ux - $width}] $core_ly R0
    put_macro $west [expr {$core_ux - 2 * $width - $stage_channel}] $core_ly MY
    lappend pairs [list $west $east]
}

# Network queues: stacked on the east edge, pins facing west, the transmit
# queue above the receive queue.
set queues [macros_of fakeregfile_64x64]
set queue_y [expr {$core_ly + $queue_centre_y * $core_height}]
foreach inst $queues {
    if {[string match -nocase *tx* [$inst getName]]} {
        set queues [concat [list $inst] [lsearch -all -inline -not -exact $queues $inst]]
    }
}
set above 1
foreach inst $queues {
    set width  [um [[$inst getMaster] getWidth]]
    set height [um [[$inst getMaster] getHeight]]
    if {$above} {
        put_macro $inst [expr {$core_ux - $width}] [expr {$queue_y + $queue_gap / 2}] R0
    } else {
        put_macro $inst [expr {$core_ux - $width}] [expr {$queue_y - $queue_gap / 2 - $height}] R0
    }
    set above [expr {!$above}]
}

# Every macro must be placed, inside the core and clear of the others.
set all_macros [concat $runbufs $stages $queues]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [lsearch -exact $placed $inst] < 0} {
        error "floorplan: macro [$inst getName] has no place in the floorplan"
    }
}
foreach inst $placed {
    set box [$inst getBBox]
    set lx [um [$box xMin]]; set ly [um [$box yMin]]
    set ux [um [$box xMax]]; set uy [um [$box yMax]]
    if {$lx < $core_lx - 1e-6 || $ly < $core_ly - 1e-6 || $ux > $core_ux + 1e-6 || $uy > $core_uy + 1e-6} {
        error "floorplan: [$inst getName] lies outside the core"
    }
    foreach other $placed {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[um [$obox xMin]] < $ux && [um [$obox xMax]] > $lx
            && [um [$obox yMin]] < $uy && [um [$obox yMax]] > $ly} {
            error "floorplan: [$inst getName] overlaps [$other getName]"
        }
    }
    puts $report [format "%-44s %-20s %-3s %9.3f %9.3f" [$inst getName] [[$inst getMaster] getName] [$inst getOrient] $lx $ly]
}

# ----------------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------------
# Along each pin edge, past the halo, a strip is kept free of the global
# placement, so that the hold buffers of the macro inputs find room next to
# the pins. It is soft because taps and end caps stand in it.
foreach inst $placed {
    set box [$inst getBBox]
    set lx [um [$box xMin]]; set ly [um [$box yMin]]
    set ux [um [$box xMax]]; set uy [um [$box yMax]]
    if {[$inst getOrient] eq "R0"} {
        set strip [list [expr {$lx - $macro_halo - $pin_edge_depth}] $ly [expr {$lx - $macro_halo}] $uy]
    } else {
        set strip [list [expr {$ux + $macro_halo}] $ly [expr {$ux + $macro_halo + $pin_edge_depth}] $uy]
    }
    lassign $strip sx1 sy1 sx2 sy2
    set sx1 [expr {max($sx1, $core_lx)}]
    set sx2 [expr {min($sx2, $core_ux)}]
    if {$sx2 > $sx1} {
        create_blockage -region [list $sx1 $sy1 $sx2 $sy2] -soft
    }
}

# The macros' pins are M4 stubs 24 nm deep on the pin edge. Where an M5
# track ran over them, the router reached the pins by vias from that one
# track and left 1,200 violations along the edges of the R0 macros. A
# narrow M5 blockage along each pin edge has it reach them on M4.
set pin_access_layer [[ord::get_db_tech] findLayer M5]
foreach inst $placed {
    set box [$inst getBBox]
    set edge [expr {[$inst getOrient] eq "R0" ? [$box xMin] : [$box xMax]}]
    set reach [expr {round($pin_blockage_reach * $dbu)}]
    odb::dbObstruction_create $block $pin_access_layer \
        [expr {$edge - $reach}] [$box yMin] [expr {$edge + $reach}] [$box yMax]
}

# Soft blockages at the open ends of each channel between a facing pair
# keep the global placer from filling the mouths that its wires pass.
foreach pair $pairs {
    lassign $pair west east
    set wbox [$west getBBox]
    set ebox [$east getBBox]
    set x1 [um [$wbox xMax]]
    set x2 [um [$ebox xMin]]
    set y1 [um [$wbox yMin]]
    set y2 [um [$wbox yMax]]
    if {$y2 + $mouth_depth <= $core_uy} {
        create_blockage -region [list $x1 $y2 $x2 [expr {$y2 + $mouth_depth}]] -soft
    }
    if {$y1 - $mouth_depth >= $core_ly} {
        create_blockage -region [list $x1 [expr {$y1 - $mouth_depth}] $x2 $y1] -soft
    }
}

# ----------------------------------------------------------------------------
# Unit regions
# ----------------------------------------------------------------------------
# A region is a fence that no other cell may enter, so it holds its unit
# whole and no more. The unit's registers are found by name, and a cell of
# logic joins them where most of its small nets' other cells already have.
# The region is then sized to take the unit at the given density.
foreach {name centre aspect density units} $unit_regions {
    set members {}
    foreach inst [$block getInsts] {
        foreach unit $units {
            if {[string match $unit.* [$inst getName]]} {
                dict set members $inst 1
                break
            }
        }
    }
    set named [dict size $members]
    for {set pass 0} {$pass < $region_passes} {incr pass} {
        set joined {}
        foreach inst [$block getInsts] {
            if {[dict exists $members $inst] || [string match u_* [$inst getName]]
                || [[$inst getMaster] isBlock] || [$inst isPhysicalOnly]} continue
            set inside 0
            set outside 0
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > $facing_fanout} continue
                foreach other [$net getITerms] {
                    set neighbour [$other getInst]
                    if {$neighbour eq $inst} continue
                    if {[dict exists $members $neighbour]} { incr inside } else { incr outside }
                }
            }
            if {$inside >= 2 && $inside > $outside} { lappend joined $inst }
        }
        foreach inst $joined { dict set members $inst 1 }
    }

    set area 0.0
    dict for {inst flag} $members {
        set area [expr {$area + [cell_area $inst]}]
    }
    # The box grows until the room that macros and their halos leave in it
    # takes the unit at the given density.
    set needed [expr {$area / $density}]
    set box_area $needed
    for {set step 0} {$step < 40} {incr step} {
        set width  [expr {min(sqrt($box_area * $aspect), $core_width)}]
        set height [expr {min($box_area / $width, $core_height)}]
        set x1 [expr {max($core_lx, min($core_ux - $width, $core_lx + [lindex $centre 0] * $core_width - $width / 2))}]
        set y1 [expr {max($core_ly, min($core_uy - $height, $core_ly + [lindex $centre 1] * $core_height - $height / 2))}]
        set free [expr {$width * $height}]
        foreach inst $placed {
            set box [$inst getBBox]
            set dx [expr {min($x1 + $width, [um [$box xMax]] + $macro_halo) - max($x1, [um [$box xMin]] - $macro_halo)}]
            set dy [expr {min($y1 + $height, [um [$box yMax]] + $macro_halo) - max($y1, [um [$box yMin]] - $macro_halo)}]
            if {$dx > 0 && $dy > 0} {
                set free [expr {$free - $dx * $dy}]
            }
        }
        if {$free >= $needed} break
        set box_area [expr {$box_area * 1.1}]
    }

    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
        [expr {round(($x1 + $width) * $dbu)}] [expr {round(($y1 + $height) * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    dict for {inst flag} $members {
        $group addInst $inst
    }
    puts $report [format "%-28s %6d cells (%d by name), %.0f um2 in %.1f x %.1f um at %.1f %.1f" \
        "region $name" [dict size $members] $named $area $width $height $x1 $y1]
}

# ----------------------------------------------------------------------------
# Taps
# ----------------------------------------------------------------------------
tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

set tap_count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tap_master} { incr tap_count }
}
puts $report [format "%-28s %10d" "taps and end caps" $tap_count]

# ----------------------------------------------------------------------------
# Spare gates
# ----------------------------------------------------------------------------
source flow/spares.tcl

set used [expr {$cell_area + $macro_area + $tap_count * $tap_area + $spare_area}]
puts $report [format "%-28s %10.2f %%" "utilization with scan" [expr {100.0 * $used / ($core_width * $core_height)}]]
close $report

write_db $layout_dir/2_floorplan.odb
