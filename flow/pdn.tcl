# ============================================================================
# pdn.tcl
# Power grid from rails to the M9 supply pins
# ============================================================================

source flow/common.tcl
read_db $layout_dir/3_pins.odb
source flow/constrain.tcl

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
lassign $supply_nets power ground
add_global_connection -net $power  -pin_pattern {^VDD$} -power
add_global_connection -net $ground -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power $power -ground $ground

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# M5 and M6 follow the platform's pitch. M7 joins M6 to the M8 and M9
# meshes, which carry the current from the bumps and end in the pins. M7
# keeps a strap of each net every 10.8 um, so that the east column, whose
# queue macros draw from M6, has both nets close by.
define_pdn_grid -name core -voltage_domains CORE -pins [lindex $supply_layers end] -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach layer {M5 M6 M7} {
    lassign [set [string tolower $layer]_strap] width spacing pitch offset
    add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing -pitch $pitch -offset $offset
}

set core [[ord::get_db_block] getCoreArea]
set dbu  [[ord::get_db_block] getDbUnitsPerMicron]
foreach layer {M8 M9} origin [list [expr {[$core yMin] / double($dbu)}] [expr {[$core xMin] / double($dbu)}]] {
    lassign [set [string tolower $layer]_mesh] width pitch centre
    set offset [expr {$centre - $origin}]
    while {$offset < 0} { set offset [expr {$offset + $pitch}] }
    add_pdn_stripe -grid core -layer $layer -width $width -spacing [expr {$pitch / 2 - $width}] \
        -pitch $pitch -offset $offset
}

# Vias from M6 up are spaced by their cut pitch, because the default
# arrays break the cut spacing rules of V6 and V8.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $m8_m9_cut_pitch

# ----------------------------------------------------------------------------
# Macro grids
# ----------------------------------------------------------------------------
# The macros' supply pins are M4 stripes across their width. M5 straps over
# each macro pick them up and meet the core's M6 straps above.
lassign $macro_strap width spacing pitch offset
define_pdn_grid -name macros -macro -default -voltage_domains CORE \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

# The queue macros on the east edge stand 19 to 27 um from the nearest ground
# bumps, and the core's M7 has no ground strap over them. Their own grid
# adds M7 straps of both nets across each queue, which take the current
# from M8 straight down onto the M6 straps over the macro.
set queues {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $queue_master} {
        lappend queues [$inst getName]
    }
}
define_pdn_grid -name queues -macro -instances $queues -voltage_domains CORE \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo] -starts_with POWER
add_pdn_stripe -grid queues -layer M5 -width $width -spacing $spacing -pitch $pitch -offset $offset
lassign $queue_m7_strap width spacing pitch offset
add_pdn_stripe -grid queues -layer M7 -width $width -spacing $spacing -pitch $pitch -offset $offset
add_pdn_connect -grid queues -layers {M4 M5}
add_pdn_connect -grid queues -layers {M5 M6}
add_pdn_connect -grid queues -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch
add_pdn_connect -grid queues -layers {M7 M8}

# Rails cut short beside a macro can run past their last strap. Short
# straps at their ends keep them from hanging on the rails alone.
pdngen -feed_rail_ends

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------
foreach net $supply_nets {
    if {![check_power_grid -net $net]} {
        error "pdn: $net has shapes or pins that the grid does not reach"
    }
}

write_db $layout_dir/4_pdn.odb
