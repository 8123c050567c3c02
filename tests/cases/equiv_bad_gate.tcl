# ============================================================================
# equiv_bad_gate.tcl
# Netlist copy with one gate of the register interface changed
# ============================================================================
#
# Usage: tclsh tests/cases/equiv_bad_gate.tcl NETLIST OUT
#
# The gate that loads one AXI4-Lite register of the tile gets the gate of the
# other kind with the same inputs, drive and threshold: AND for OR, NAND for
# NOR and the reverse. The handshake registers are tried first, in the order
# below, and then the bits of s_axil_rdata. A handshake register's next state
# follows from its own channel's inputs within a few cycles, so the fault
# shows at its port in a short run. A read-data bit shows it only on a read
# of a register whose bit has the value that tells the gates apart, and a
# counter's upper bits take many cycles to get there; there the search of
# the equivalence check has ended undecided at its budget on some netlists.
# Either way the check must report a difference.

lassign $argv in_file out_file

set channel [open $in_file r]
set text [read $channel]
close $channel

set handshakes {s_axil_bvalid s_axil_rvalid s_axil_arready s_axil_awready s_axil_wready}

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
        if {[regexp {\.D\(([^()]+)\)} $pins -> net]} {
            set net [string trim $net]
            if {[regexp {^\\u_regblk\.u_axil\.s_axil_rdata\[([0-9]+)\]} $name -> bit]} {
                lappend registers [list [expr {[llength $handshakes] + $bit}] "s_axil_rdata\[$bit\]" $net]
            } elseif {[regexp {^\\u_regblk\.u_axil\.(s_axil_[a-z]+)\$} $name -> port]
                      && [set rank [lsearch -exact $handshakes $port]] >= 0} {
                lappend registers [list $rank $port $net]
            }
        }
    }
    incr index
}

# First register behind a gate that has a twin of the other kind
set twins {AND OR OR AND NAND NOR NOR NAND}
set changed ""
foreach register [lsort -integer -index 0 $registers] {
    lassign $register rank port net
    if {![dict exists $driver_of $net]} continue
    lassign [dict get $driver_of $net] index cell name
    if {![regexp {^(AND|OR|NAND|NOR)([2-5]x.*)$} $cell -> kind variant]} continue
    set other [dict get $twins $kind]
    set statement [lindex $statements $index]
    regsub "^(\\s*)$kind" $statement "\\1$other" statement
    lset statements $index $statement
    set changed "$name ($cell to $other$variant) before $port"
    break
}

if {$changed eq ""} {
    puts stderr "equiv_bad_gate: no register of the AXI4-Lite channels loads from an AND, OR, NAND or NOR gate in $in_file"
    exit 1
}

set channel [open $out_file w]
puts -nonewline $channel [join $statements ";\n"]
close $channel
puts "equiv_bad_gate: changed $changed"
