# ============================================================================
# reports.tcl
# Timing tables and slack judgement shared by the stages
# ============================================================================

# Path groups that sign-off judges: each clock's, the max delay bounds
# ("path delay"), clock gating and asynchronous pins. Only unconstrained
# paths are left out.
proc judged_groups {} {
    return [lsearch -all -inline -not -exact [sta::path_group_names] unconstrained]
}

proc corner_names {} {
    return [lmap corner [sta::corners] {$corner name}]
}

# Worst slack of one group at one corner for setup (max) or hold (min), or
# an empty string where the group has no paths there
proc group_worst {group corner delay} {
    set worst [find_timing_paths -path_delay $delay -path_group [list $group] \
                   -corner $corner -group_path_count 1]
    if {[llength $worst] == 0} {
        return ""
    }
    return [get_property [lindex $worst 0] slack]
}

# Worst slack, total negative slack and failing endpoints of every judged
# group at every corner, with the worst of all groups last
proc group_table {channel title delay} {
    puts $channel $title
    puts $channel [format "%-14s %-6s %10s %12s %8s %8s" group corner "WNS (ps)" "TNS (ps)" failing "% period"]
    set clocks [lmap clock [all_clocks] {get_full_name $clock}]
    foreach corner [corner_names] {
        set overall ""
        foreach group [judged_groups] {
            set worst [group_worst $group $corner $delay]
            if {$worst eq ""} {
                puts $channel [format "%-14s %-6s %10s" $group $corner "no paths"]
                continue
            }
            if {$overall eq "" || $worst < $overall} {
                set overall $worst
            }
            set total 0.0
            set failing 0
            foreach end [find_timing_paths -path_delay $delay -path_group [list $group] -corner $corner \
                             -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
                set total [expr {$total + [get_property $end slack]}]
                incr failing
            }
            set share -
            if {$group in $clocks} {
                set share [format %.1f [expr {100.0 * $worst / [get_property [get_clocks $group] period]}]]
            }
            puts $channel [format "%-14s %-6s %10.1f %12.1f %8d %8s" $group $corner $worst $total $failing $share]
        }
        if {$overall eq ""} {
            error "reports: no group has $delay paths at corner $corner"
        }
        puts $channel [format "%-14s %-6s %10.1f" "every group" $corner $overall]
    }
    puts $channel ""
}

# Setup and hold tables with scan_en free, as the flow repairs, and at 0,
# as in the functional mode, with the worst paths of each group
proc timing_reports {stage} {
    global report_dir scan_enable
    set timing [open $report_dir/${stage}_timing.rpt w]
    group_table $timing "setup, $scan_enable free" max
    group_table $timing "hold, $scan_enable free" min
    set_case_analysis 0 [get_ports $scan_enable]
    group_table $timing "setup, $scan_enable at 0" max
    group_table $timing "hold, $scan_enable at 0" min
    close $timing
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_setup_paths.rpt
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_hold_paths.rpt
    unset_case_analysis [get_ports $scan_enable]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt
    report_check_types -min_pulse_width -min_period > $report_dir/${stage}_pulse.rpt
}

# Stops the stage where the worst setup slack of any judged group at any
# corner lies under the setup target, or the worst hold slack under zero,
# sign-off's bar. Hold is judged with scan_en free and at 0, setup with
# scan_en at 0 only. With scan_en free the setup tables add only shift
# paths at the functional clocks: the hops of the scan chains, which
# sign-off times at the 100 MHz shift clock, and the paths from the scan_en
# port into the SE pins of flops and clock gates under the flow's own bound
# of 1,000 ps, which sign-off does not time, since it holds
# scan_en constant in both modes. The tables report them without judging.
proc judge_slack {stage setup_target} {
    global scan_enable
    set misses {}
    foreach held {0 1} {
        if {$held} {
            set_case_analysis 0 [get_ports $scan_enable]
        }
        foreach corner [corner_names] {
            set checks [list min 0.0]
            if {$held} {
                set checks [list max $setup_target min 0.0]
            }
            foreach {delay target} $checks {
                foreach group [judged_groups] {
                    set worst [group_worst $group $corner $delay]
                    if {$worst ne "" && $worst < $target} {
                        lappend misses [format "%s %s %s %s: %.1f ps, under %.1f" \
                            [expr {$held ? "$scan_enable at 0" : "$scan_enable free"}] \
                            [dict get {max setup min hold} $delay] $corner $group $worst $target]
                    }
                }
            }
        }
        if {$held} {
            unset_case_analysis [get_ports $scan_enable]
        }
    }
    foreach miss $misses {
        puts "$stage: FAIL $miss"
    }
    if {[llength $misses]} {
        error "$stage: [llength $misses] group slacks miss their targets"
    }
    puts "$stage: every judged group meets setup $setup_target ps ($scan_enable at 0) and hold 0 ps ($scan_enable free and at 0) at [join [corner_names] { and }]"
}

# Extracted parasitics for timing. The extraction reaches the timer only
# through a SPEF written and read back.
proc read_extracted {spef} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef $spef
}
