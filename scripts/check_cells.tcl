# ============================================================================
# check_cells.tcl
# Fails on withdrawn cells in netlists or DEF files
# ============================================================================
#
# Usage: tclsh scripts/check_cells.tcl BUILD/cells/withdrawn.txt FILE...
#
# FILE is a Verilog netlist or a DEF file. The exit status is 1 when a file
# holds a withdrawn cell and 2 when a file can't be judged.

if {[llength $argv] < 2} {
    puts stderr "usage: tclsh check_cells.tcl WITHDRAWN_LIST FILE..."
    exit 2
}
set files [lassign $argv list_file]

set channel [open $list_file r]
set withdrawn [lsearch -all -inline -not [split [read $channel] \n] {}]
close $channel
if {![llength $withdrawn]} {
    puts stderr "check_cells: $list_file names no withdrawn cell"
    exit 2
}

# One pattern for all names, matched as whole words
set pattern "\\m([join $withdrawn |])\\M"

set found 0
foreach path $files {
    set channel [open $path r]
    set text [read $channel]
    close $channel

    # A file without kit cells says nothing, so it fails as unread
    set cells [regexp -all -- {\m[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\M} $text]
    if {$cells == 0} {
        puts stderr "check_cells: $path holds no ASAP7 cell"
        exit 2
    }

    set counts [dict create]
    foreach {match name} [regexp -all -inline -- $pattern $text] {
        dict incr counts $name
    }
    if {[dict size $counts]} {
        incr found
        puts "$path: withdrawn cells"
        dict for {name count} $counts {
            puts [format "  %-32s %6d" $name $count]
        }
    } else {
        puts "$path: no withdrawn cell among $cells cell references"
    }
}

exit [expr {$found ? 1 : 0}]
