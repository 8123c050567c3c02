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
source flow/spare_sites.tcl
spare_site_rows placed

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
            set inst [place_spare $name $master $target_x $target_y]
            set box [$inst getBBox]
            set site [$box xMin]
            set width [$master getWidth]
            set ylo [$box yMin]
            set yhi [$box yMax]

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
