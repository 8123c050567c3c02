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
# Shapes
# ----------------------------------------------------------------------------
# Release 1.1 keeps release 1.0's abstract, so every port takes the shape
# that release 1.0's routed DEF gives it, to the database unit. place_pin
# centres a pin and rounds a 69 nm pin to 70 nm, so the shapes are made
# directly. A port that the file does not place is an error.
if {$dbu % 1000 != 0} {
    error "pins: $dbu database units a micron is no multiple of the DEF's 1000"
}
set def_scale [expr {$dbu / 1000}]
proc pin_shape {name layer x1 y1 x2 y2} {
    set bterm [$::block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "pins: flow/pins_release_1_0.tcl names $name, which is no port"
    }
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set bpin [odb::dbBPin_create $bterm]
    set scale $::def_scale
    odb::dbBox_create $bpin $tech_layer [expr {$x1 * $scale}] [expr {$y1 * $scale}] \
        [expr {$x2 * $scale}] [expr {$y2 * $scale}]
    $bpin setPlacementStatus PLACED
}
source flow/pins_release_1_0.tcl
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 && [$bterm getSigType] ne "POWER" && [$bterm getSigType] ne "GROUND"} {
        error "pins: port [$bterm getName] has no shape in flow/pins_release_1_0.tcl"
    }
}
write_pin_placement $report_dir/3_pins.txt

write_db $layout_dir/3_pins.odb
