# ============================================================================
# spare_sites.tcl
# Free sites for spare cells near a point
# ============================================================================

# Sourced with block, db and dbu set, by the floorplan for the spare gates
# and after global placement for the spare flops.

# ----------------------------------------------------------------------------
# Rows and their taken spans
# ----------------------------------------------------------------------------
# Each row keeps its taken spans: placed cells, placement blockages, the
# edges of rows that a region cuts across, and the spares placed so far.
# After global placement only cells that the placers cannot move count, so
# that detailed placement makes room for a spare among the others.
proc spare_site_rows {counted} {
    global block dbu site_width row_height site_step region_boxes row_list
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
        if {$counted eq "fixed" && ![$inst isFixed]} continue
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
# One spare
# ----------------------------------------------------------------------------
# The cell goes to the free site nearest the target, searching the rows
# outward from it, and is locked there. It joins a region's group where it
# lands inside one, and its span is taken in the row list.
proc place_spare {name master target_x target_y} {
    global block row_list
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

    set index [lsearch -exact -index 0 $row_list $row]
    lappend taken [list $site [expr {$site + $width}]]
    lset row_list $index [list $row $xlo $ylo $xhi $yhi $taken]
    return $inst
}
