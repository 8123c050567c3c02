# ============================================================================
# synth.tcl
# gatesyn synthesis of the tile
# ============================================================================
#
# Run from the project root by tools/tools.mk:
#   gatesyn tools/synth.tcl
# with SYNTH_FILES, SYNTH_SDC, CELLS_DIR, SYNTH_DIR and SYNTH_THREADS in the
# environment.

set top        abacot_smt
set rtl_files  $::env(SYNTH_FILES)
set sdc_file   $::env(SYNTH_SDC)
set cells_dir  $::env(CELLS_DIR)
set out_dir    $::env(SYNTH_DIR)
set threads    $::env(SYNTH_THREADS)
set kit        $::env(FLOW_HOME)/platforms/asap7

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner of the reduced cell set in all three thresholds. The standard
# cells come first because the first library sets the units (ps, fF). The
# macros' typical-only views follow.
foreach vt {LVT RVT SLVT} {
    foreach group {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob $cells_dir/asap7sc7p5t_${group}_${vt}_SS_*.lib.gz]
    }
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_liberty $kit/lib/NLDM/$macro.lib
}

read_lef -tech $kit/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef [glob $cells_dir/asap7sc7p5t_28_${vt}_1x_*.lef]
}
foreach macro {fakeregfile_128x64 fakeregfile_64x64 fakeram_256x64} {
    read_lef $kit/lef/$macro.lef
}

# Flops, latches and clock gates only in LVT. Scan flops are swapped in
# after the floorplan, so none are used here, and DFFHQx4 is left out
# because it has no scan twin.
set_dont_use [concat \
    [get_lib_cells {*/DFF*_ASAP7_75t_R */DFF*_ASAP7_75t_SL}] \
    [get_lib_cells {*/DHL*_ASAP7_75t_R */DHL*_ASAP7_75t_SL}] \
    [get_lib_cells {*/DLL*_ASAP7_75t_R */DLL*_ASAP7_75t_SL}] \
    [get_lib_cells {*/ICG*_ASAP7_75t_R */ICG*_ASAP7_75t_SL}] \
    [get_lib_cells {*/SDF*}] \
    [get_lib_cells {*/DFFHQx4_ASAP7_75t_*}]]

# ----------------------------------------------------------------------------
# Design rules
# ----------------------------------------------------------------------------
# Registers keep their names and polarity, and constant or equal registers
# stay, so that the RTL check of sign-off can pair every register.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# Inferred clock gates use the same ICG cell as the clock_gate wrapper.
set_clock_gating -cells ICGx1_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Read and constrain
# ----------------------------------------------------------------------------
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

# ----------------------------------------------------------------------------
# Synthesize
# ----------------------------------------------------------------------------
file mkdir $out_dir
synthesize -stages $out_dir/stages
write_hints $out_dir/stages

report_results               > $out_dir/results.rpt
report_checks -path_count 20 > $out_dir/timing.rpt
report_cell_usage -flat      > $out_dir/cell_usage.rpt
write_netlist -flat $out_dir/$top.mapped.v

# ----------------------------------------------------------------------------
# Clock gate test enable
# ----------------------------------------------------------------------------
# Inferred clock gates come out with SE tied low. SE is moved to scan_en so
# that shift opens every gate, and a tie cell left without loads is removed.
set channel [open $out_dir/$top.mapped.v r]
set lines [split [read $channel] \n]
close $channel

set instance_start {^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[^\s(]+)\s*\($}
set cell ""
set tie_nets {}
foreach line $lines {
    if {[regexp $instance_start $line -> cell]} continue
    if {[string match TIELO* $cell] && [regexp {\.L\(([^()]+)\)} $line -> net]} {
        dict set tie_nets [string trim $net] 0
    }
}

set edited {}
set moved 0
foreach line $lines {
    regexp $instance_start $line -> cell
    if {[string match ICG* $cell] && [regexp {^(\s*\.SE\()([^()]+)(\).*)$} $line -> head net tail]
        && [dict exists $tie_nets [string trim $net]]} {
        set line ${head}scan_en$tail
        incr moved
    }
    foreach net [regexp -all -inline {\.[A-Za-z0-9_]+\(([^()]+)\)} $line] {
        set net [string trim $net]
        if {[dict exists $tie_nets $net] && ![string match TIELO* $cell]} {
            dict incr tie_nets $net
        }
    }
    lappend edited $line
}

set written {}
set skip 0
foreach line $edited {
    if {[regexp $instance_start $line -> cell] && [string match TIELO* $cell]} {
        set block [list $line]
        set skip 1
        continue
    }
    if {$skip} {
        lappend block $line
        if {![string match "*);*" $line]} continue
        set skip 0
        regexp {\.L\(([^()]+)\)} [join $block] -> net
        if {[dict get $tie_nets [string trim $net]] > 0} { lappend written {*}$block }
        continue
    }
    if {[regexp {^\s*wire\s+(\S+)\s*;} $line -> net] && [dict exists $tie_nets $net]
        && [dict get $tie_nets $net] == 0} continue
    lappend written $line
}

set channel [open $out_dir/$top.v w]
puts -nonewline $channel [join $written \n]
close $channel
puts "synth: $moved clock gate test enables moved to scan_en"

# ----------------------------------------------------------------------------
# Cell counts
# ----------------------------------------------------------------------------
# Counted on the written netlist. Logic cells leave out buffers and tie
# cells, as the size limit does. A flop counts as gated when its clock pin
# is on the output of a clock gate.
set counts [dict create cells 0 logic 0 buffers 0 ties 0 macros 0 flops 0 \
    gated_flops 0 clock_gates 0 RVT 0 LVT 0 SLVT 0]
set gated_nets {}
set flop_clocks {}
set ref ""
foreach line $written {
    if {[regexp {^\s*\.GCLK\(([^()]+)\)} $line -> net] && [string match ICG* $ref]} {
        dict set gated_nets [string trim $net] 1
    }
    if {[regexp {^\s*\.CLK\(([^()]+)\)} $line -> net] && [regexp {^(DFF|SDF)} $ref]} {
        lappend flop_clocks [string trim $net]
    }
    if {![regexp $instance_start $line -> ref]} continue
    set lib_cell [lindex [get_lib_cells */$ref] 0]
    if {![string match *_ASAP7_75t_* $ref]} {
        dict incr counts macros
        continue
    }
    dict incr counts cells
    if {[get_property $lib_cell is_buffer] || [string match HB* $ref]} {
        dict incr counts buffers
    } elseif {[string match TIE* $ref]} {
        dict incr counts ties
    } else {
        dict incr counts logic
    }
    if {[regexp {^(DFF|SDF)} $ref]} { dict incr counts flops }
    if {[string match ICG* $ref]} { dict incr counts clock_gates }
    switch -glob -- $ref {
        *_ASAP7_75t_SL { dict incr counts SLVT }
        *_ASAP7_75t_L  { dict incr counts LVT }
        *_ASAP7_75t_R  { dict incr counts RVT }
    }
}
foreach net $flop_clocks {
    if {[dict exists $gated_nets $net]} { dict incr counts gated_flops }
}

set cells [expr {max(1, [dict get $counts cells])}]
set flops [expr {max(1, [dict get $counts flops])}]
set channel [open $out_dir/counts.txt w]
foreach key {cells logic buffers ties flops gated_flops clock_gates macros RVT LVT SLVT} {
    puts $channel [format "%-12s %8d" $key [dict get $counts $key]]
}
puts $channel [format "%-12s %8.1f" slvt_pct [expr {100.0 * [dict get $counts SLVT] / $cells}]]
puts $channel [format "%-12s %8.1f" gated_pct [expr {100.0 * [dict get $counts gated_flops] / $flops}]]
close $channel
