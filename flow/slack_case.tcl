# ============================================================================
# slack_case.tcl
# The ECO stage's slack judgement on a bad case
# ============================================================================

source flow/corners.tcl
read_db $layout_dir/13_eco.odb
set ::clock_tree_built 1
source flow/constrain.tcl
source flow/reports.tcl
read_sdc $::env(SLACK_CASE)
read_spef $layout_dir/13_eco.spef

judge_slack slack_case $setup_margin
