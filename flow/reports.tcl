# ============================================================================
# reports.tcl
# Timing tables shared by the stages after placement
# ============================================================================

# Worst slack, total negative slack and failing endpoints of each clock's
# path group, for setup (max) or hold (min)
proc clock_table {channel title delay} {
    puts $channel $title
    puts $channel [format "%-10s %10s %12s %10s %8s" clock "WNS (ps)" "TNS (ps)" failing "% period"]
    foreach clock [all_clocks] {
        set name [get_full_name $clock]
        set worst [find_timing_paths -path_delay $delay -path_group $name -group_path_count 1]
        if {[llength $worst] == 0} {
            puts $channel [format "%-10s %10s" $name "no paths"]
            continue
        }
        set worst [get_property [lindex $worst 0] slack]
        set total 0.0
        set failing 0
        foreach end [find_timing_paths -path_delay $delay -path_group $name \
                         -group_path_count 1000000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $end slack]}]
            incr failing
        }
        puts $channel [format "%-10s %10.1f %12.1f %10d %8.1f" $name $worst $total $failing \
            [expr {100.0 * $worst / [get_property $clock period]}]]
    }
    puts $channel ""
}

# Setup and hold tables with scan_en free, as the flow repairs, and at 0,
# as in the functional mode, with the worst paths of each
proc timing_reports {stage} {
    global report_dir scan_enable
    set timing [open $report_dir/${stage}_timing.rpt w]
    clock_table $timing "setup, $scan_enable free" max
    clock_table $timing "hold, $scan_enable free" min
    set_case_analysis 0 [get_ports $scan_enable]
    clock_table $timing "setup, $scan_enable at 0" max
    clock_table $timing "hold, $scan_enable at 0" min
    close $timing
    report_checks -path_delay max -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_setup_paths.rpt
    report_checks -path_delay min -group_path_count 3 -format full_clock_expanded \
        -fields {slew capacitance fanout} -digits 1 > $report_dir/${stage}_hold_paths.rpt
    unset_case_analysis [get_ports $scan_enable]
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/${stage}_drv.rpt
}

# Extracted parasitics for timing. The extraction reaches the timer only
# through a SPEF written and read back.
proc read_extracted {spef} {
    global rcx_rules
    extract_parasitics -ext_model_file $rcx_rules
    write_spef $spef
    read_spef $spef
}
