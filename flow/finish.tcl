# ============================================================================
# finish.tcl
# Final DEF and netlist from the routed database
# ============================================================================

source flow/corners.tcl
read_db $layout_dir/12_route.odb

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v
