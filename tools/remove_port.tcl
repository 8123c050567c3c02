# ============================================================================
# remove_port.tcl
# Turns an output port of a netlist into a wire
# ============================================================================
#
# Usage: tclsh tools/remove_port.tcl PORT NETLIST OUT
#
# For eqcheck, whose reference lacks the scan outputs. The port leaves the
# module's port list, and its declaration becomes a wire of the same width.

lassign $argv port in_file out_file

set channel [open $in_file r]
set text [read $channel]
close $channel

set header_end [string first ");" $text]
set header [string range $text 0 $header_end]
set body [string range $text [expr {$header_end + 1}] end]

set removed [regsub -- "\\m$port\\M\\s*,\\s*" $header {} header]
if {!$removed} {
    set removed [regsub -- ",\\s*\\m$port\\M\\s*\\)$" $header ")" header]
}
set declared [regsub -line -- "^(\\s*)output(\\s*(\\\[\[0-9:\]+\\\])?\\s*)$port\\s*;" $body "\\1wire\\2$port;" body]

if {$removed != 1 || $declared != 1} {
    puts stderr "remove_port: $port not found once in the header and declarations of $in_file"
    exit 1
}

set channel [open $out_file w]
puts -nonewline $channel $header$body
close $channel
