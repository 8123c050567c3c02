# ============================================================================
# make_cells.tcl
# Reduced ASAP7 cell set without withdrawn cells
# ============================================================================
#
# Usage: tclsh scripts/make_cells.tcl OUTDIR

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh make_cells.tcl OUTDIR"
    exit 2
}
set out_dir [lindex $argv 0]
set platform $::env(FLOW_HOME)/platforms/asap7

# ----------------------------------------------------------------------------
# Withdrawn cells
# ----------------------------------------------------------------------------
# Fractional-fin xp33 drives, adder and majority cells, and the only flop
# with asynchronous set and reset.
set withdrawn_patterns {
    *xp33_ASAP7_75t_*
    FAx1_ASAP7_75t_*
    HAxp5_ASAP7_75t_*
    MAJIxp5_ASAP7_75t_*
    MAJx2_ASAP7_75t_*
    MAJx3_ASAP7_75t_*
    DFFASRHQNx1_ASAP7_75t_*
}

proc withdrawn {name} {
    foreach pattern $::withdrawn_patterns {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Kit files
# ----------------------------------------------------------------------------
set lib_files {}
foreach vt {R L SL} {
    foreach corner {SS TT FF} {
        foreach group {AO_%s_211120 INVBUF_%s_220122 OA_%s_211120 SEQ_%s_220123 SIMPLE_%s_211120} {
            set pattern asap7sc7p5t_[format $group ${vt}VT_${corner}_nldm].lib*
            set found [glob -nocomplain $platform/lib/NLDM/$pattern]
            if {[llength $found] != 1} {
                puts stderr "make_cells: expected one file for $pattern, found [llength $found]"
                exit 1
            }
            lappend lib_files [lindex $found 0]
        }
    }
}
set lef_files [lmap vt {R L SL} { file join $platform lef asap7sc7p5t_28_${vt}_1x_220121a.lef }]

# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------
# Each withdrawn cell group is cut from its 'cell (' line to its matching
# closing brace. The kit's Liberty has no braces in strings or comments.
proc read_text {path} {
    set channel [open $path rb]
    set data [read $channel]
    close $channel
    if {[string match *.gz $path]} { set data [zlib gunzip $data] }
    return $data
}

proc group_end {text open_at} {
    set depth 0
    set at $open_at
    while {[regexp -indices -start $at {[{}]} $text brace]} {
        set at [lindex $brace 0]
        if {[string index $text $at] eq "\{"} { incr depth } else { incr depth -1 }
        incr at
        if {$depth == 0} { return $at }
    }
    error "unbalanced braces after offset $open_at"
}

set removed {}
file mkdir $out_dir
foreach path $lib_files {
    set text [read_text $path]
    set kept {}
    set from 0
    set count 0
    foreach {match name} [regexp -all -indices -inline {\n[ \t]*cell[ \t]*\([ \t]*"?([A-Za-z0-9_]+)"?[ \t]*\)} $text] {
        set cell [string range $text {*}$name]
        if {![withdrawn $cell]} continue
        set open_at [string first "\{" $text [lindex $match 1]]
        lappend kept [string range $text $from [lindex $match 0]]
        set from [group_end $text $open_at]
        dict set removed $cell 1
        incr count
    }
    lappend kept [string range $text $from end]
    set base [regsub {\.gz$} [file tail $path] {}]
    set channel [open [file join $out_dir $base.gz] wb]
    puts -nonewline $channel [zlib gzip [encoding convertto utf-8 [join $kept ""]] -level 1]
    close $channel
    puts "[format %-48s $base] $count cells removed"
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
foreach path $lef_files {
    set lines [split [read_text $path] \n]
    set kept {}
    set skip ""
    set count 0
    foreach line $lines {
        if {$skip eq "" && [regexp {^MACRO\s+(\S+)} $line -> cell] && [withdrawn $cell]} {
            set skip $cell
            dict set removed $cell 1
            incr count
        }
        if {$skip eq ""} {
            lappend kept $line
        } elseif {[regexp {^END\s+(\S+)} $line -> name] && $name eq $skip} {
            set skip ""
        }
    }
    set channel [open [file join $out_dir [file tail $path]] w]
    puts -nonewline $channel [join $kept \n]
    close $channel
    puts "[format %-48s [file tail $path]] $count cells removed"
}

# ----------------------------------------------------------------------------
# Removed cells
# ----------------------------------------------------------------------------
set channel [open [file join $out_dir withdrawn.txt] w]
puts $channel [join [lsort [dict keys $removed]] \n]
close $channel
puts "[dict size $removed] withdrawn cell names in $out_dir/withdrawn.txt"
