# ============================================================================
# pins.tcl
# Port placement by interface and edge
# ============================================================================

source flow/common.tcl
read_db $layout_dir/2_floorplan.odb
source flow/constrain.tcl

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set die_width  [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# ----------------------------------------------------------------------------
# Edges
# ----------------------------------------------------------------------------
# Each interface keeps to its span of one edge. A port that no pattern
# names is an error, so that a new port gets an edge on purpose.
set assigned {}
foreach {name edge span patterns} $pin_sides {
    set ports {}
    foreach pattern $patterns {
        foreach port [get_ports $pattern] {
            lappend ports [get_full_name $port]
        }
    }
    set ports [lsort -unique $ports]
    if {$edge in {top bottom}} {
        set length $die_width
    } else {
        set length $die_height
    }
    set from [format %.3f [expr {[lindex $span 0] * $length}]]
    set to   [format %.3f [expr {[lindex $span 1] * $length}]]
    set_io_pin_constraint -pin_names $ports -region $edge:$from-$to
    puts [format "pins: %-8s %4d ports on %s %s-%s" $name [llength $ports] $edge $from $to]
    lappend assigned {*}$ports
}
foreach port [get_ports *] {
    if {[get_full_name $port] ni $assigned} {
        error "pins: port [get_full_name $port] has no edge"
    }
}

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Release 1.1 keeps release 1.0's abstract, so every port goes to the place
# that release 1.0's layout gave it, within the edges above. A port that the
# file does not place is an error.
source flow/pins_release_1_0.tcl
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0} {
        error "pins: port [$bterm getName] has no place in flow/pins_release_1_0.tcl"
    }
}
write_pin_placement $report_dir/3_pins.txt

write_db $layout_dir/3_pins.odb
