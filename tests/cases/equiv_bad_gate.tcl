# ============================================================================
# equiv_bad_gate.tcl
# Netlist copy with one read-data gate changed
# ============================================================================
#
# Usage: tclsh tests/cases/equiv_bad_gate.tcl NETLIST OUT
#
# The first bit of s_axil_rdata whose register loads straight from an AND or
# OR gate gets the other gate of the same inputs, drive and threshold. The
# fault shows at the port on a register read, so the equivalence check must
# report it as a difference.

lassign $argv in_file out_file

set channel [open $in_file r]
set text [read $channel]
close $channel

# Statements and their drivers
set statements [split [string map [list ";\n" \x01] $text] \x01]
set driver_of {}
set registers {}
set index 0
foreach statement $statements {
    if {[regexp {^\s*(\S+)\s+(\S+)\s*\((.*)\)\s*$} $statement -> cell name pins]} {
        if {[regexp {\.Y\(([^()]+)\)} $pins -> net]} {
            dict set driver_of [string trim $net] [list $index $cell $name]
        }
        if {[regexp {^\\u_regblk\.u_axil\.s_axil_rdata\[([0-9]+)\]} $name -> bit]
            && [regexp {\.D\(([^()]+)\)} $pins -> net]} {
            lappend registers [list $bit [string trim $net]]
        }
    }
    incr index
}

# First register bit behind an AND or OR gate
set changed ""
foreach register [lsort -integer -index 0 $registers] {
    lassign $register bit net
    if {![dict exists $driver_of $net]} continue
    lassign [dict get $driver_of $net] index cell name
    if {![regexp {^(AND|OR)([2-5]x.*)$} $cell -> kind variant]} continue
    set other [expr {$kind eq "AND" ? "OR" : "AND"}]
    set statement [lindex $statements $index]
    regsub "^(\\s*)$kind" $statement "\\1$other" statement
    lset statements $index $statement
    set changed "$name ($cell to $other$variant) before s_axil_rdata\[$bit\]"
    break
}

if {$changed eq ""} {
    puts stderr "equiv_bad_gate: no register of s_axil_rdata loads from an AND or OR gate in $in_file"
    exit 1
}

set channel [open $out_file w]
puts -nonewline $channel [join $statements ";\n"]
close $channel
puts "equiv_bad_gate: changed $changed"
