# ============================================================================
# finish.tcl
# Final DEF, netlist and parasitics from the routed database
# ============================================================================

source flow/corners.tcl
read_db $layout_dir/$final_stage.odb

set final_dir $::env(FINAL_DIR)
file mkdir $final_dir
write_def $final_dir/$design.def
write_verilog $final_dir/$design.v

# The parasitics serve the project's own power runs. Sign-off extracts its
# own.
extract_parasitics -ext_model_file $rcx_rules
write_spef $final_dir/$design.spef
