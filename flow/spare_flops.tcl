# ============================================================================
# spare_flops.tcl
# A spare scan flop beside each spare gate cluster
# ============================================================================

# Sourced by global_place.tcl once the cells are placed. Each flop is locked
# on the free site nearest its cluster, and detailed placement moves the
# other cells off it.

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

source flow/spare_sites.tcl
spare_site_rows fixed

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------
set clusters {}
foreach inst [$block getInsts] {
    if {![regexp "^(${spare_prefix}_\\d+_\\d+)_" [$inst getName] -> prefix]} continue
    set box [$inst getBBox]
    dict lappend clusters $prefix [list [expr {([$box xMin] + [$box xMax]) / 2.0}] \
                                        [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}
if {[dict size $clusters] == 0} {
    error "spare_flops: no spare cluster in the database"
}

# ----------------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------------
# The clock pin is on the clock's port net, so the tree builder gives the
# flop a leaf like any other register. The flop itself is never kept,
# because a kept flop stops the tree builder (ODB-0370). D, SI and SE join
# the tie net of the cluster's clock gate, which is freed for the purpose
# and kept again. QN stays open, and the scan stitch skips the flop by name.
set flop_master [$db findMaster $spare_flop]
if {$flop_master eq "NULL"} {
    error "spare_flops: no master $spare_flop"
}
set clock_net [[$block findBTerm $spare_flop_clock] getNet]
set flop_count 0

dict for {prefix points} $clusters {
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
        set sum_x [expr {$sum_x + [lindex $point 0]}]
        set sum_y [expr {$sum_y + [lindex $point 1]}]
    }
    set centre_x [expr {$sum_x / [llength $points]}]
    set centre_y [expr {$sum_y / [llength $points]}]

    set flop [place_spare ${prefix}_scanflop_0 $flop_master $centre_x $centre_y]
    [$flop findITerm CLK] connect $clock_net

    set clock_gate [$block findInst ${prefix}_clockgate_0]
    if {$clock_gate eq "NULL"} {
        error "spare_flops: cluster $prefix has no clock gate"
    }
    set tie_net [[$clock_gate findITerm ENA] getNet]
    $tie_net setDoNotTouch 0
    foreach pin {D SI SE} {
        [$flop findITerm $pin] connect $tie_net
    }
    $tie_net setDoNotTouch 1

    set box [$flop getBBox]
    set distance [expr {hypot(([$box xMin] + [$box xMax]) / 2.0 - $centre_x, \
                              ([$box yMin] + [$box yMax]) / 2.0 - $centre_y) / $dbu}]
    puts [format "spare_flops: %s at %.3f %.3f, %.1f um from its cluster" [$flop getName] \
        [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] $distance]
    incr flop_count
}
puts "spare_flops: $flop_count scan flops ($spare_flop) on $spare_flop_clock"
