# ============================================================================
# scan_swap.tcl
# Replaces every flop with its scan twin
# ============================================================================

source flow/common.tcl
read_db $layout_dir/4_pdn.odb
source flow/constrain.tcl

set block [ord::get_db_block]
set db    [ord::get_db]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set enable_port [$block findBTerm $scan_enable]
if {$enable_port eq "NULL"} {
    error "scan_swap: no port $scan_enable"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
    set enable_net [odb::dbNet_create $block $scan_enable]
    $enable_port connect $enable_net
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# The swap makes a new instance of the twin, moves the nets across and takes
# the old name, since the masters differ in their pins. SE joins scan_en at
# once, and SI stays open until the chains are stitched by location.
set swapped 0
set kinds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^(.+)_ASAP7_75t_(\w+)$} [$master getName] -> base vt]} continue
    if {![string match DFF* $base]} continue
    if {![dict exists $scan_twins $base]} {
        error "scan_swap: [$inst getName] ($base) has no scan twin"
    }
    set twin_name [dict get $scan_twins $base]_ASAP7_75t_$vt
    set twin [$db findMaster $twin_name]
    if {$twin eq "NULL"} {
        error "scan_swap: no master $twin_name"
    }
    if {[$twin findMTerm QN] eq "NULL" || [$master findMTerm QN] eq "NULL"} {
        error "scan_swap: [$inst getName] and $twin_name must both drive QN"
    }

    set name  [$inst getName]
    set group [$inst getGroup]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set new [odb::dbInst_create $block $twin ${name}_scan]
    odb::dbInst_destroy $inst
    $new rename $name
    foreach pin {CLK D QN} {
        set net [dict get $nets $pin]
        if {$net ne "NULL"} {
            [$new findITerm $pin] connect $net
        }
    }
    [$new findITerm SE] connect $enable_net
    if {$group ne "NULL"} {
        $group addInst $new
    }
    incr swapped
    dict incr kinds $twin_name
}

global_connect
puts "scan_swap: $swapped flops swapped"
dict for {kind count} $kinds {
    puts [format "scan_swap: %-22s %6d" $kind $count]
}
report_design_area

write_db $layout_dir/5_scan_swap.odb
