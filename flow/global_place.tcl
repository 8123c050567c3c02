# ============================================================================
# global_place.tcl
# First timing-driven global placement
# ============================================================================

source flow/common.tcl
read_db $layout_dir/5_scan_swap.odb
source flow/constrain.tcl

# scan_en gets its tree by location once the chains are stitched.
set_dont_touch [get_nets -of_objects [get_ports $scan_enable]]
global_placement -timing_driven -density $place_density

# ----------------------------------------------------------------------------
# Spare flops
# ----------------------------------------------------------------------------
source flow/spare_flops.tcl

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_design_area

write_db $layout_dir/6_global_place.odb
