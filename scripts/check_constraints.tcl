# ============================================================================
# check_constraints.tcl
# Delivered SDC of one mode, written and read back in sta
# ============================================================================

source flow/abacot_smt.cfg

set cells_dir $::env(LAYOUT_CELLS)
set final_dir $::env(FINAL_DIR)
set sdc       $::env(CHECK_SDC)
set result    $::env(CHECK_RESULT)

# ----------------------------------------------------------------------------
# Routed tile at three corners
# ----------------------------------------------------------------------------
set lib_corners [list slow $slow_corner typical $typical_corner fast $fast_corner]
define_corners {*}[dict keys $lib_corners]
dict for {corner lib_corner} $lib_corners {
    foreach lib [lsort [glob $cells_dir/asap7sc7p5t_*_${lib_corner}_*.lib*]] {
        read_liberty -corner $corner $lib
    }
    foreach macro $macro_masters {
        read_liberty -corner $corner $platform_dir/lib/NLDM/$macro.lib
    }
}
read_verilog $final_dir/$design.v
link_design $design
read_spef $final_dir/$design.spef

# The project SDC needs its mode and the built tree. The delivered one
# holds both already and ignores them.
set ::SIGNOFF_MODE $::env(CHECK_MODE)
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# The project SDC is written out with every value resolved. Each port
# budget then counts from the register nearest the mean clock arrival at
# every corner together.
if {[info exists ::env(CHECK_WRITE)]} {
    write_sdc -digits 6 -no_timestamp $::env(CHECK_WRITE)
}

# ----------------------------------------------------------------------------
# Slacks
# ----------------------------------------------------------------------------
# The worst endpoints of every path group at each corner, and the slack of
# every port, so that a changed budget shows even off the worst paths.
proc ports_by_name {} {
    set pairs {}
    foreach port [get_ports *] {
        lappend pairs [list [get_full_name $port] $port]
    }
    return [concat {*}[lsort -index 0 $pairs]]
}

set lines {}
foreach corner [dict keys $lib_corners] {
    foreach delay {max min} {
        with_output_to_variable text [list report_checks -scenes $corner -path_delay $delay \
            -group_path_count 20 -endpoint_path_count 1 -format end -digits 2]
        foreach line [split $text "\n"] {
            if {[regexp {^\S+(\s+\([^)]*\))?\s+-?[\d.]+\s+-?[\d.]+\s+-?[\d.]+} $line]} {
                lappend lines "$corner $delay [regsub -all {\s+} [string trim $line] " "]"
            }
        }
    }
}
foreach {name port} [ports_by_name] {
    set slacks {}
    foreach check {slack_max slack_min} {
        set value [get_property $port $check]
        lappend slacks [expr {[string is double -strict $value] && abs($value) < 1e6 ? [format %.2f $value] : "none"}]
    }

    # An input that reaches no endpoint, unread or held by case analysis,
    # still reads minus its budget and a hold slack of exactly 0
    if {[lindex $slacks 1] == 0 && [llength [find_timing_paths -from $port -path_delay min_max]] == 0} {
        set slacks {none none}
    }
    lappend lines "port $name [join $slacks]"
}
set handle [open $result w]
puts $handle [join $lines "\n"]
close $handle

set endpoints [llength [lsearch -all -not -glob $lines "port *"]]
if {$endpoints == 0} {
    puts "FAIL slacks: no endpoint was reported under $sdc"
    exit 1
}
puts "check_constraints: $endpoints endpoint slacks and [llength [get_ports *]] port slacks under $sdc"

# ----------------------------------------------------------------------------
# Comparison
# ----------------------------------------------------------------------------
if {[info exists ::env(CHECK_AGAINST)]} {
    set handle [open $::env(CHECK_AGAINST)]
    set reference [split [string trimright [read $handle] "\n"] "\n"]
    close $handle
    set differ {}
    foreach line $lines expected $reference {
        if {$line ne $expected} {
            lappend differ "$expected -> $line"
        }
    }
    if {[llength $differ]} {
        puts "FAIL slacks: [llength $differ] of [llength $reference] lines differ from $::env(CHECK_AGAINST)"
        foreach line $differ {
            puts "FAIL slacks: $line"
        }
        exit 1
    }
    puts "PASS slacks: all [llength $reference] lines equal to $::env(CHECK_AGAINST)"
}
