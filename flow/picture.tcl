# ============================================================================
# picture.tcl
# Picture of the placed or routed tile
# ============================================================================

source flow/abacot_smt.cfg

set cells_dir $::env(LAYOUT_CELLS)
if {[info exists ::env(PICTURE_DEF)]} {
    set picture_def $::env(PICTURE_DEF)
    set picture_png $::env(PICTURE_PNG)
} else {
    set picture_def $::env(LAYOUT_DIR)/${design}_placed.def
    set picture_png $::env(LAYOUT_DIR)/${design}_placed.png
}

read_lef $tech_lef
foreach lef [lsort [glob $cells_dir/asap7sc7p5t_28_*_1x_*.lef]] {
    read_lef $lef
}
foreach macro $macro_masters {
    read_lef $platform_dir/lef/$macro.lef
}
read_def $picture_def

# The supply mesh, the signal wires and the shading of regions and
# blockages cover the cells, so they are left out. Clock wires stay. The scale is given per pixel, because cells are not
# drawn in a picture that is only sized by its width, nor below about 900
# pixels across this die.
set die [[ord::get_db_block] getDieArea]
set microns_per_pixel [expr {[$die dx] / double([[ord::get_db_block] getDbUnitsPerMicron]) / $picture_width}]
save_image -resolution $microns_per_pixel \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Nets/Signal false} \
    -display_option {Misc/Regions false} \
    -display_option {Blockages/Placement false} \
    $picture_png
