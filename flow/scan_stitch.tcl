# ============================================================================
# scan_stitch.tcl
# Stitches the scan chains by location
# ============================================================================

source flow/common.tcl
read_db $layout_dir/6_global_place.odb
source flow/constrain.tcl

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Clock domains
# ----------------------------------------------------------------------------
# A flop's domain is the clock port behind its clock pin, traced back through
# clock gates, buffers and inverters, and the edge that reaches it.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

proc clock_source {net} {
    global clock_cache
    set key [$net getName]
    if {[info exists clock_cache($key)]} { return $clock_cache($key) }
    set inverted 0
    set source "none"
    for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
        set ports [$net getBTerms]
        if {[llength $ports] > 0} {
            set source [[lindex $ports 0] getName]
            break
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} break
        set inst [$driver getInst]
        set cell [[$inst getMaster] getName]
        if {[string match ICG* $cell]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[string match BUF* $cell] || [string match HB* $cell]} {
            set net [[$inst findITerm A] getNet]
        } elseif {[string match INV* $cell] || [string match CKINV* $cell]} {
            set net [[$inst findITerm A] getNet]
            set inverted [expr {!$inverted}]
        } else {
            set source "cell [$inst getName]"
            break
        }
    }
    set clock_cache($key) [list $source $inverted]
    return $clock_cache($key)
}

set flops {}
foreach inst [$block getInsts] {
    set cell [[$inst getMaster] getName]
    if {![string match SDF* $cell]} continue

    # Spare flops stay out of the chains, with every input tied low
    if {[string match ${spare_prefix}_* [$inst getName]]} continue
    set clock_net [[$inst findITerm CLK] getNet]
    if {$clock_net eq "NULL"} {
        error "scan_stitch: [$inst getName] has no clock"
    }
    lassign [clock_source $clock_net] source inverted
    if {[string match "cell *" $source] || $source eq "none"} {
        error "scan_stitch: clock of [$inst getName] does not come from a port ($source)"
    }
    set falling [expr {[string match SDFL* $cell] != $inverted}]
    set domain $source/[expr {$falling ? "fall" : "rise"}]
    lassign [$inst getLocation] x y
    dict lappend members $domain [list $inst $x $y]
    set domain_of($inst) $domain
    set branch_of($inst) [$clock_net getName]
    lappend flops $inst
}
set total [llength $flops]
if {$total < $scan_chains} {
    error "scan_stitch: $total scan flops for $scan_chains chains"
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------
# A flop whose data comes from another domain's flop or from an
# asynchronous input, through buffers or inverters at most, is a
# synchronizer's first stage, and so is one that the synchronizer names
# mark. No chain may end on it.
proc first_stage {inst} {
    global domain_of async_inputs sync_first_stage_names
    if {[regexp $sync_first_stage_names [$inst getName]]} { return 1 }
    set net [[$inst findITerm D] getNet]
    for {set step 0} {$step < 8 && $net ne "NULL"} {incr step} {
        foreach port [$net getBTerms] {
            if {[$port getName] in $async_inputs} { return 1 }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} { return 0 }
        set source [$driver getInst]
        set cell [[$source getMaster] getName]
        if {[info exists domain_of($source)]} {
            return [expr {$domain_of($source) ne $domain_of($inst)}]
        }
        if {[regexp {^(BUF|HB|INV)} $cell]} {
            set net [[$source findITerm A] getNet]
        } else {
            return 0
        }
    }
    return 0
}

# ----------------------------------------------------------------------------
# Order by clock branch and location
# ----------------------------------------------------------------------------
# Flops on one clock net (behind one clock gate, or on the free clock) end
# up on one leaf of the tree, where a scan hop sees almost no skew. Hops
# between branches, in chains walked by location alone, took most of the
# hold buffers of the tile. So each domain's branches are walked by their
# centres in horizontal strips, left to right and back, about two strips to
# a chain, and each branch is taken whole, in strips of its own.
set branch_strip [expr {round(5.0 * $dbu)}]

proc strip_order {items strips} {
    set ys [lmap item $items {lindex $item 2}]
    set low  [tcl::mathfunc::min {*}$ys]
    set high [tcl::mathfunc::max {*}$ys]
    set height [expr {max(1.0, double($high - $low + 1) / $strips)}]
    set keyed {}
    foreach item $items {
        lassign $item key x y
        set strip [expr {min($strips - 1, int(($y - $low) / $height))}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $item]
    }
    return [lmap entry [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {lindex $entry 2}]
}

proc walk {items target} {
    global branch_of branch_strip
    set branches {}
    foreach item $items {
        dict lappend branches $branch_of([lindex $item 0]) $item
    }
    set centres {}
    dict for {branch members_of_branch} $branches {
        set sum_x 0.0
        set sum_y 0.0
        foreach item $members_of_branch {
            set sum_x [expr {$sum_x + [lindex $item 1]}]
            set sum_y [expr {$sum_y + [lindex $item 2]}]
        }
        set count [llength $members_of_branch]
        lappend centres [list $branch [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    }
    set strips [expr {max(1, round(2.0 * [llength $items] / $target))}]

    # Each branch starts at the end nearer to where the last one stopped.
    set order {}
    set here ""
    foreach centre [strip_order $centres $strips] {
        set members_of_branch [dict get $branches [lindex $centre 0]]
        set ys [lmap item $members_of_branch {lindex $item 2}]
        set span [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
        set inside [strip_order $members_of_branch [expr {max(1, $span / $branch_strip)}]]
        if {$here ne ""} {
            lassign $here x y
            lassign [lindex $inside 0] key x0 y0
            lassign [lindex $inside end] key x1 y1
            if {abs($x1 - $x) + abs($y1 - $y) < abs($x0 - $x) + abs($y0 - $y)} {
                set inside [lreverse $inside]
            }
        }
        lappend order {*}[lmap item $inside {lindex $item 0}]
        set here [lrange [lindex $inside end] 1 2]
    }
    return $order
}

# The scan ports are timed on the port domain, so every chain starts and
# ends there. The port domain's walk is cut into chains of equal length,
# and each other domain is spliced whole into the chain that passes
# nearest to it, which then takes fewer of the port domain's flops.
if {![dict exists $members $scan_port_domain]} {
    error "scan_stitch: no scan flops in $scan_port_domain"
}
set walked [walk [dict get $members $scan_port_domain] [expr {double($total) / $scan_chains}]]
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [expr {int(round(($chain + 1) * double($total) / $scan_chains)) - int(round($chain * double($total) / $scan_chains))}]
}

proc distance {inst other} {
    lassign [$inst getLocation] x y
    lassign [$other getLocation] x1 y1
    return [expr {abs($x - $x1) + abs($y - $y1)}]
}

set spliced [dict create]
set room $sizes
set segments {}
foreach domain [dict keys $members] {
    if {$domain eq $scan_port_domain} continue
    lappend segments [walk [dict get $members $domain] [expr {double($total) / $scan_chains}]]
}
set start 0
set ranges {}
foreach size $sizes {
    lappend ranges [list $start [expr {$start + $size - 1}]]
    incr start $size
}
foreach segment [lsort -command {apply {{a b} {expr {[llength $b] - [llength $a]}}}} $segments] {
    set head [lindex $segment 0]
    set best ""
    set best_distance Inf
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        if {[lindex $room $chain] - [llength $segment] < 2} continue
        lassign [lindex $ranges $chain] first last
        set last [expr {min($last, [llength $walked] - 1)}]
        for {set index $first} {$index <= $last} {incr index 16} {
            set d [distance $head [lindex $walked $index]]
            if {$d < $best_distance} {
                set best_distance $d
                set best $chain
            }
        }
    }
    if {$best eq ""} {
        error "scan_stitch: no chain has room for [llength $segment] flops of $domain_of($head)"
    }
    dict lappend spliced $best $segment
    lset room $best [expr {[lindex $room $best] - [llength $segment]}]
}

# Each chain takes its share of the port domain's walk, and its spliced
# segments go in beside their nearest flop, never at the ends.
set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set take [lindex $room $chain]
    set members_of_chain [lrange $walked $start [expr {$start + $take - 1}]]
    incr start $take
    if {[dict exists $spliced $chain]} {
        foreach segment [dict get $spliced $chain] {
            set head [lindex $segment 0]
            set nearest 1
            set best_distance Inf
            for {set index 1} {$index < [llength $members_of_chain]} {incr index} {
                set d [distance $head [lindex $members_of_chain $index]]
                if {$d < $best_distance} {
                    set best_distance $d
                    set nearest $index
                }
            }
            set members_of_chain [linsert $members_of_chain $nearest {*}$segment]
        }
    }

    # Move the last port-domain flop that is no first stage to the end.
    set last [expr {[llength $members_of_chain] - 1}]
    for {set index $last} {$index >= 0} {incr index -1} {
        set inst [lindex $members_of_chain $index]
        if {$domain_of($inst) eq $scan_port_domain && ![first_stage $inst]} break
    }
    if {$index < 0} {
        error "scan_stitch: chain $chain has no flop to end on"
    }
    if {$index != $last} {
        set moved [lindex $members_of_chain $index]
        set members_of_chain [concat [lreplace $members_of_chain $index $index] [list $moved]]
    }

    # A lockup latch on a first stage's output would give the synchronizer
    # a second load. At a change of domain, the nearest flop ahead of the
    # first stages of that domain moves behind them and launches instead.
    for {set index 1} {$index < [llength $members_of_chain] - 1} {incr index} {
        set inst [lindex $members_of_chain $index]
        set next [lindex $members_of_chain [expr {$index + 1}]]
        if {$domain_of($inst) eq $domain_of($next) || ![first_stage $inst]} continue
        set from [expr {$index - 1}]
        while {$from >= 0} {
            set before [lindex $members_of_chain $from]
            if {$domain_of($before) ne $domain_of($inst)} { set from -1; break }
            if {![first_stage $before]} break
            incr from -1
        }
        if {$from < 0} {
            error "scan_stitch: chain $chain changes domain after first stage [$inst getName]"
        }
        set members_of_chain [linsert [lreplace $members_of_chain $from $from] $index $before]
        puts "scan_stitch: chain $chain: [$before getName] launches into the next domain in place of [$inst getName]"
    }
    lappend chains $members_of_chain
}

# ----------------------------------------------------------------------------
# Scan outputs
# ----------------------------------------------------------------------------
# The RTL ties scan_out low, and synthesis may buffer the tie. Each output
# is taken off its net here, and the ties and buffers left without loads
# are removed.
proc loads_of {net} {
    return [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
}

proc remove_unloaded {inst} {
    set cell [[$inst getMaster] getName]
    if {![regexp {^(TIE|BUF|HB)} $cell]} {
        error "scan_stitch: $::scan_out_port is driven by [$inst getName] ($cell)"
    }
    set sources {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        if {[$iterm isOutputSignal]} {
            if {[loads_of $net] > 0} { return }
        } else {
            set driver [driver_of $net]
            if {$driver ne "NULL"} { lappend sources [list [$driver getInst] $net] }
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        $iterm disconnect
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
    foreach source $sources {
        lassign $source driver net
        remove_unloaded $driver
    }
}

set drivers {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set port [$block findBTerm "$scan_out_port\[$chain\]"]
    if {$port eq "NULL"} {
        error "scan_stitch: no port $scan_out_port\[$chain\]"
    }
    set net [$port getNet]
    if {$net eq "NULL"} continue
    set driver [driver_of $net]
    $port disconnect
    if {$driver ne "NULL"} {
        lappend drivers [$driver getInst]
    } elseif {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}
foreach driver [lsort -unique $drivers] {
    remove_unloaded $driver
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Each SDF stage inverts, so a chain of odd length ends in an inverter and
# every chain shifts its input unchanged. Where a chain passes into another
# clock domain, a lockup latch clocked by the launching flop holds the bit
# for half a cycle: DLLx1 after a rising edge, DHLx1 after a falling one.
proc place_near {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set latch_high [$db findMaster $lockup_high]
set latch_low  [$db findMaster $lockup_low]
set inverter   [$db findMaster $scan_inverter]
set listing [open $layout_dir/${design}_scan_chains.txt w]
puts $listing "# chain scan_in scan_out flops lockups end_inverter"
set lockups 0
set branch_hops 0
set lengths {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set members_of_chain [lindex $chains $chain]
    set in_port [$block findBTerm "$scan_in_port\[$chain\]"]
    if {$in_port eq "NULL"} {
        error "scan_stitch: no port $scan_in_port\[$chain\]"
    }
    set net [$in_port getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_chain_${chain}_in"]
        $in_port connect $net
    }

    set previous ""
    set chain_lockups 0
    set lines {}
    foreach inst $members_of_chain {
        if {$previous ne "" && $domain_of($previous) ne $domain_of($inst)} {
            set master [expr {[string match */rise $domain_of($previous)] ? $latch_high : $latch_low}]
            set latch [odb::dbInst_create $block $master "scan_lockup_${chain}_$chain_lockups"]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $net
            set net [odb::dbNet_create $block "scan_lockup_${chain}_${chain_lockups}_q"]
            [$latch findITerm Q] connect $net
            lassign [$previous getLocation] x y
            place_near $latch $x $y
            lappend lines "  lockup [$latch getName] [$master getName]"
            incr chain_lockups
        }
        if {$previous ne "" && $branch_of($previous) ne $branch_of($inst)} {
            incr branch_hops
        }
        [$inst findITerm SI] connect $net
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[llength $lines]"]
            [$inst findITerm QN] connect $net
        }
        lappend lines "  flop [$inst getName] $domain_of($inst)"
        set previous $inst
    }

    set length [llength $members_of_chain]
    if {$length % 2} {
        set tail [odb::dbInst_create $block $inverter "scan_out_inv_$chain"]
        [$tail findITerm A] connect $net
        set net [odb::dbNet_create $block "scan_chain_${chain}_out"]
        [$tail findITerm Y] connect $net
        lassign [$previous getLocation] x y
        place_near $tail $x $y
        lappend lines "  inverter [$tail getName]"
    }
    set out_port [$block findBTerm "$scan_out_port\[$chain\]"]
    # The port gets a buffer of its own unless its net is the inverter's.
    if {[llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1} {
        set buffer_net [odb::dbNet_create $block "scan_chain_${chain}_port"]
        set tail [odb::dbInst_create $block [$db findMaster $scan_buffer] "scan_out_buf_$chain"]
        [$tail findITerm A] connect $net
        [$tail findITerm Y] connect $buffer_net
        lassign [$previous getLocation] x y
        place_near $tail $x $y
        set net $buffer_net
    }
    $out_port connect $net

    puts $listing "chain $chain $scan_in_port\[$chain\] $scan_out_port\[$chain\] $length $chain_lockups [expr {$length % 2}]"
    puts $listing [join $lines \n]
    incr lockups $chain_lockups
    lappend lengths $length
}
close $listing

global_connect

# ----------------------------------------------------------------------------
# Scan enable tree
# ----------------------------------------------------------------------------
# scan_en reaches every SE pin of the flops and clock gates. Its tree is
# built here by location, level by level: the loads in each bin are split
# into groups of at most the level's fanout, and each group gets a buffer
# at its centre. The placer left the net alone, because its own buffering
# strung long thin branches across the core.
set enable_net [[$block findBTerm $scan_enable] getNet]
$enable_net setDoNotTouch 0
set loads {}
foreach iterm [$enable_net getITerms] {
    if {[$iterm isOutputSignal]} {
        error "scan_stitch: $scan_enable is driven inside the design by [[$iterm getInst] getName]"
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend loads [list $iterm $x $y]
}
set sinks [llength $loads]

set level 0
set tree_buffers 0
foreach {bin fanout cell} $scan_enable_tree {
    if {[llength $loads] <= $fanout} break
    set master [$db findMaster $cell]
    set step [expr {round($bin * $dbu)}]
    set bins {}
    foreach load $loads {
        lassign $load iterm x y
        dict lappend bins "[expr {$x / $step}] [expr {$y / $step}]" $load
    }
    set next {}
    set group_number 0
    dict for {key members_of_bin} $bins {
        set members_of_bin [lsort -integer -index 1 $members_of_bin]
        set groups [expr {int(ceil(double([llength $members_of_bin]) / $fanout))}]
        set size [expr {int(ceil(double([llength $members_of_bin]) / $groups))}]
        for {set first 0} {$first < [llength $members_of_bin]} {incr first $size} {
            set group [lrange $members_of_bin $first [expr {$first + $size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                incr sum_x [lindex $load 1]
                incr sum_y [lindex $load 2]
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            set name "scan_enable_${level}_$group_number"
            set buffer [odb::dbInst_create $block $master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            [$buffer findITerm Y] connect $net
            foreach load $group {
                set iterm [lindex $load 0]
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $enable_net
            place_near $buffer $x $y
            lappend next [list [$buffer findITerm A] $x $y]
            incr group_number
            incr tree_buffers
        }
    }
    set loads $next
    incr level
}
global_connect

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
set mean     [expr {double($total) / $scan_chains}]
set report [open $report_dir/7_scan_stitch.rpt w]
foreach domain [lsort [dict keys $members]] {
    puts $report [format "%-24s %6d flops" $domain [llength [dict get $members $domain]]]
}
puts $report [format "%-24s %6d" "scan flops" $total]
puts $report [format "%-24s %6d to %d (mean %.1f)" "chain lengths" $shortest $longest $mean]
puts $report [format "%-24s %6d" "lockup latches" $lockups]
puts $report [format "%-24s %6d" "hops between branches" $branch_hops]
puts $report [format "%-24s %6d loads, %d buffers in %d levels, %d at the port" \
    "$scan_enable tree" $sinks $tree_buffers $level [llength $loads]]
close $report
puts "scan_stitch: $total flops in $scan_chains chains of $shortest to $longest, $lockups lockup latches"
if {($longest - $shortest) > $scan_length_spread / 100.0 * $mean} {
    error "scan_stitch: chain lengths differ by more than $scan_length_spread %"
}

write_db $layout_dir/7_scan_stitch.odb
