# ============================================================================
# spares.tcl
# Spare gate clusters on a grid over the rows
# ============================================================================

# Sourced by floorplan.tcl once the taps stand. Clusters are locked on
# free sites, so the placers work round them as round the taps, and a late
# fix finds every cluster where this grid put it.

# ----------------------------------------------------------------------------
# Grid
# ----------------------------------------------------------------------------
# The grid pitch is the largest that keeps every point of a box within the
# reach of its centre.
set spare_pitch_most [expr {sqrt(2.0) * $spare_reach}]
set spare_columns    [expr {int(ceil($core_width / $spare_pitch_most))}]
set spare_rows       [expr {int(ceil($core_height / $spare_pitch_most))}]
set spare_pitch_x    [expr {$core_width / $spare_columns}]
set spare_pitch_y    [expr {$core_height / $spare_rows}]

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Each row keeps its taken spans: taps, end caps, placement blockages, the
# edges of rows that a region cuts across, and the spares placed so far.
set site_step [expr {round($site_width * $dbu)}]
set region_boxes {}
foreach region [$block getRegions] {
    foreach box [$region getBoundaries] {
        lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $region]
    }
}

set row_step [expr {round($row_height * $dbu)}]
set row_base [[$block getCoreArea] yMin]
set placed_spans {}
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} continue
    set ibox [$inst getBBox]
    for {set level [expr {([$ibox yMin] - $row_base) / $row_step}]} \
        {$level * $row_step + $row_base < [$ibox yMax]} {incr level} {
        dict lappend placed_spans $level [list [$ibox xMin] [$ibox xMax]]
    }
}

set row_list {}
foreach row [$block getRows] {
    set box [$row getBBox]
    set ylo [$box yMin]
    set yhi [$box yMax]
    set level [expr {($ylo - $row_base) / $row_step}]
    set taken [expr {[dict exists $placed_spans $level] ? [dict get $placed_spans $level] : {}}]
    foreach blockage [$block getBlockages] {
        set bbox [$blockage getBBox]
        if {[$bbox yMin] < $yhi && [$bbox yMax] > $ylo} {
            lappend taken [list [$bbox xMin] [$bbox xMax]]
        }
    }
    foreach region_box $region_boxes {
        lassign $region_box rx1 ry1 rx2 ry2
        if {$ry1 < $yhi && $ry2 > $ylo && ($ry1 > $ylo || $ry2 < $yhi)} {
            lappend taken [list $rx1 $rx2]
        }
    }
    lappend row_list [list $row [$box xMin] $ylo [$box xMax] $yhi $taken]
}

# Region that holds the span from x1 to x2 of a row whole, "" for none, or
# "cut" where a region edge crosses it
proc region_at {x1 x2 ylo yhi} {
    global region_boxes
    foreach region_box $region_boxes {
        lassign $region_box rx1 ry1 rx2 ry2 region
        if {$ry1 >= $yhi || $ry2 <= $ylo || $rx1 >= $x2 || $rx2 <= $x1} continue
        if {$rx1 <= $x1 && $rx2 >= $x2 && $ry1 <= $ylo && $ry2 >= $yhi} {
            return $region
        }
        return cut
    }
    return ""
}

# Site nearest to x in a row where a cell of the given width fits, or ""
proc free_site {entry x width} {
    global site_step
    lassign $entry row xlo ylo xhi yhi taken
    set gaps {}
    set start $xlo
    foreach span [lsort -integer -index 0 $taken] {
        lassign $span lo hi
        if {$hi <= $xlo || $lo >= $xhi} continue
        if {$lo > $start} { lappend gaps [list $start $lo] }
        set start [expr {max($start, $hi)}]
    }
    if {$xhi > $start} { lappend gaps [list $start $xhi] }
    set best ""
    foreach gap $gaps {
        lassign $gap lo hi
        set first [expr {$xlo + int(ceil(double($lo - $xlo) / $site_step)) * $site_step}]
        set last  [expr {$xlo + int(floor(double($hi - $width - $xlo) / $site_step)) * $site_step}]
        if {$last < $first} continue
        set want [expr {$xlo + round(double($x - $width / 2 - $xlo) / $site_step) * $site_step}]
        set site [expr {min($last, max($first, $want))}]
        if {[region_at $site [expr {$site + $width}] $ylo $yhi] eq "cut"} continue
        if {$best eq "" || abs($site - $want) < abs($best - $want)} { set best $site }
    }
    return $best
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
# The mix follows release 1.1's reader fix, the last logic change, which
# added 7,595 cells to release 1.0's synthesized netlist: 2,690 flops and
# 372 clock gates, then mostly OAI22 (1,432, the netlist's two-input mux,
# since the reduced set has no mux cell), AOI (651), inverters (496), NAND2
# (437), OAI21 (426) and NOR (332), as net gains by kind. A cluster holds
# two of each of the three most used kinds and one of the others, a buffer,
# an XOR and a clock gate, enough for a fix of a few gates anywhere in the
# tile.
#
# Each cell of a cluster goes to the free site nearest the box centre,
# searching the rows outward from it, so a cluster stays compact and moves
# off a macro or halo only as far as it must.
set low_master [$db findMaster $spare_tie]
set spare_count 0
set spare_area  0.0
set spare_kinds {}
set centres {}

for {set column 0} {$column < $spare_columns} {incr column} {
    for {set row_index 0} {$row_index < $spare_rows} {incr row_index} {
        set target_x [expr {round(($core_lx + ($column + 0.5) * $spare_pitch_x) * $dbu)}]
        set target_y [expr {round(($core_ly + ($row_index + 0.5) * $spare_pitch_y) * $dbu)}]
        set prefix ${spare_prefix}_${column}_${row_index}

        set members {}
        foreach {kind count master_name} $spare_cells {
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "spares: no master $master_name"
            }
            for {set index 0} {$index < $count} {incr index} {
                lappend members [list ${prefix}_${kind}_$index $master $kind]
            }
        }
        # Logic spares and the clock gate are tied apart, so that the cells
        # kept from repair and the free one share no tie.
        foreach side {logic free} {
            set inputs 0
            foreach member $members {
                if {([lindex $member 2] in $spare_free_kinds) != ($side eq "free")} continue
                foreach mterm [[lindex $member 1] getMTerms] {
                    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} { incr inputs }
                }
            }
            set ties($side) [expr {int(ceil(double($inputs) / $spare_tie_fanout))}]
        }
        for {set index 0} {$index < $ties(logic) + $ties(free)} {incr index} {
            lappend members [list ${prefix}_tie_$index $low_master tie]
        }

        set sum_x 0.0
        set sum_y 0.0
        foreach member $members {
            lassign $member name master kind
            set width [$master getWidth]
            set ordered [lsort -real -index 0 [lmap entry $row_list {
                list [expr {abs(([lindex $entry 2] + [lindex $entry 4]) / 2.0 - $target_y)}] $entry
            }]]
            set found ""
            set found_distance 0
            foreach pair $ordered {
                lassign $pair dy entry
                if {$found ne "" && $dy > $found_distance} break
                set site [free_site $entry $target_x $width]
                if {$site eq ""} continue
                set distance [expr {hypot($site + $width / 2.0 - $target_x, $dy)}]
                if {$found eq "" || $distance < $found_distance} {
                    set found [list $entry $site]
                    set found_distance $distance
                }
            }
            if {$found eq ""} {
                error "spares: no free site for $name"
            }
            lassign $found entry site
            lassign $entry row xlo ylo xhi yhi taken

            set inst [odb::dbInst_create $block $master $name]
            $inst setOrient [$row getOrient]
            $inst setLocation $site $ylo
            $inst setPlacementStatus LOCKED
            set region [region_at $site [expr {$site + $width}] $ylo $yhi]
            if {$region ne ""} {
                [lindex [$region getGroups] 0] addInst $inst
            }

            # The span is taken in the row list too
            set index [lsearch -exact -index 0 $row_list $row]
            lappend taken [list $site [expr {$site + $width}]]
            lset row_list $index [list $row $xlo $ylo $xhi $yhi $taken]

            set sum_x [expr {$sum_x + $site + $width / 2.0}]
            set sum_y [expr {$sum_y + ($ylo + $yhi) / 2.0}]
            incr spare_count
            set spare_area [expr {$spare_area + [um $width] * [um [$master getHeight]]}]
            dict incr spare_kinds [$master getName]
        }
        lappend centres [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]

        # Inputs tied low, outputs open. The logic spares, every tie and
        # every tie net are kept from repair, which otherwise splits a tie
        # net into a tie cell for each pin. The clock gate stays free, so
        # that the tree builder never meets a kept cell.
        set tie_index 0
        set kept {}
        foreach side {logic free} {
            set tie_load $spare_tie_fanout
            foreach member $members {
                lassign $member name master kind
                if {$kind eq "tie" || ($kind in $spare_free_kinds) != ($side eq "free")} continue
                set inst [$block findInst $name]
                foreach iterm [$inst getITerms] {
                    set mterm [$iterm getMTerm]
                    if {[$mterm getSigType] ne "SIGNAL" || [$mterm getIoType] ne "INPUT"} continue
                    if {$tie_load >= $spare_tie_fanout} {
                        set tie [$block findInst ${prefix}_tie_$tie_index]
                        set tie_net [odb::dbNet_create $block ${prefix}_low_$tie_index]
                        [$tie findITerm L] connect $tie_net
                        lappend kept $tie $tie_net
                        incr tie_index
                        set tie_load 0
                    }
                    $iterm connect $tie_net
                    incr tie_load
                }
                if {$side eq "logic"} {
                    lappend kept $inst
                }
            }
        }

        # Kept only once connected, since a dont_touch cell takes no new net
        foreach object $kept {
            $object setDoNotTouch 1
        }
    }
}

# ----------------------------------------------------------------------------
# Reach
# ----------------------------------------------------------------------------
# Every row is sampled along its length, and the farthest sample from its
# nearest cluster must lie within the reach.
set sample_step [expr {round(2.0 * $dbu)}]
set farthest 0.0
set farthest_at {}
foreach entry $row_list {
    lassign $entry row xlo ylo xhi yhi
    set y [expr {($ylo + $yhi) / 2.0}]
    for {set x $xlo} {$x <= $xhi} {incr x $sample_step} {
        set nearest Inf
        foreach centre $centres {
            lassign $centre cx cy
            set nearest [expr {min($nearest, hypot($x - $cx, $y - $cy))}]
        }
        if {$nearest > $farthest} {
            set farthest $nearest
            set farthest_at [list $x $y]
        }
    }
}
set farthest [um $farthest]

puts $report [format "%-28s %10d in %d clusters (%d x %d, pitch %.2f x %.2f um)" "spare cells" $spare_count \
    [llength $centres] $spare_columns $spare_rows $spare_pitch_x $spare_pitch_y]
dict for {kind count} $spare_kinds {
    puts $report [format "  %-26s %10d" $kind $count]
}
puts $report [format "%-28s %10.1f um2" "spare cell area" $spare_area]
puts $report [format "%-28s %10.1f um (at %.1f %.1f)" "farthest row from a spare" $farthest \
    [um [lindex $farthest_at 0]] [um [lindex $farthest_at 1]]]
puts "spares: $spare_count cells in [llength $centres] clusters, [format %.1f $spare_area] um2,\
 farthest row point [format %.1f $farthest] um from a cluster"
if {$farthest > $spare_reach} {
    error "spares: a row point at [format {%.1f %.1f} [um [lindex $farthest_at 0]] [um [lindex $farthest_at 1]]]\
 lies [format %.1f $farthest] um from the nearest spare cluster, more than $spare_reach um"
}
