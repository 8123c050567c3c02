# ============================================================================
# eco_metal.tcl
# Metal-only change on the spare gates
# ============================================================================

source flow/corners.tcl
read_db $::env(TRIAL_START)
set ::clock_tree_built 1
source flow/constrain.tcl
source flow/reports.tcl

set block [ord::get_db_block]
set trial_dir $::env(TRIAL_DIR)
file mkdir $trial_dir

# ----------------------------------------------------------------------------
# Change
# ----------------------------------------------------------------------------
# The trial inverts the D input of one register through the spare inverter
# nearest to it. No cell is added, moved or resized, so only wires and vias
# change. The register is the interrupt output's, so the change flips the
# polarity of cfg_irq.
set metal_trial_register {u_regblk.cfg_irq$_DFF_P_}
set register [$block findInst $metal_trial_register]
if {$register eq "NULL"} {
    error "eco_metal: no register $metal_trial_register"
}
lassign [$register getLocation] register_x register_y

set spare ""
foreach inst [$block getInsts] {
    if {![string match ${spare_prefix}_*_inverter_* [$inst getName]]} continue
    set input [[$inst findITerm A] getNet]
    if {$input eq "NULL" || ![string match ${spare_prefix}_*_low_* [$input getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $register_x) + abs($y - $register_y)}]
    if {$spare eq "" || $distance < $nearest} {
        set spare $inst
        set nearest $distance
    }
}
if {$spare eq ""} {
    error "eco_metal: no free spare inverter"
}
puts "eco_metal: [$spare getName] lies [format %.1f [expr {$nearest / double([$block getDbUnitsPerMicron])}]] um from $metal_trial_register"

set data_pin  [$register findITerm D]
set data_net  [$data_pin getNet]
set tie_net   [[$spare findITerm A] getNet]
set start_cells [llength [$block getInsts]]

global_route -start_incremental

# The spare and its tie net are kept from repair, so both are freed first.
$spare setDoNotTouch 0
$tie_net setDoNotTouch 0
[$spare findITerm A] disconnect
[$spare findITerm A] connect $data_net
set inverted_net [odb::dbNet_create $block eco_metal_inverted]
[$spare findITerm Y] connect $inverted_net
$data_pin disconnect
$data_pin connect $inverted_net
$spare setDoNotTouch 1
$tie_net setDoNotTouch 1

foreach net [list $data_net $tie_net] {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
}
global_route -end_incremental -congestion_report_file $report_dir/14_metal_congestion.rpt

detailed_route -output_drc $report_dir/14_metal_drc.rpt \
    -bottom_routing_layer [lindex [split $route_signal_layers -] 0] \
    -top_routing_layer [lindex [split $route_signal_layers -] 1] \
    -or_seed 1 -verbose 1

if {[llength [$block getInsts]] != $start_cells} {
    error "eco_metal: the cell count changed from $start_cells to [llength [$block getInsts]]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
write_db $trial_dir/14_metal.odb
write_def $trial_dir/$design.def
write_verilog $trial_dir/$design.v

read_extracted $trial_dir/$design.spef
timing_reports 14_metal
report_checks -through [$spare getName]/Y -path_delay min_max -format full_clock_expanded -digits 1 \
    > $report_dir/14_metal_changed_path.rpt
judge_slack 14_metal $setup_margin
