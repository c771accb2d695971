# ============================================================================
# scan_reorder.tcl         Scan chains restitched along the clock tree
# ============================================================================

namespace eval scan_reorder {}

proc scan_reorder::is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc scan_reorder::driver {net} {
    if {$net eq "NULL"} {
        return ""
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc scan_reorder::load_count {net} {
    set count [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc scan_reorder::location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock nets from a clock pin up to the port, leaf net first
proc scan_reorder::clock_path {iterm} {
    set nets {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lappend nets $net
        if {[llength [$net getBTerms]]} {
            break
        }
        set source [driver $net]
        if {$source eq ""} {
            break
        }
        set inst [$source getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $nets
}

# The flop that drives an SI pin, back through repeaters
proc scan_reorder::si_source {inst} {
    set net [[$inst findITerm SI] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        set source [driver $net]
        if {$source eq ""} {
            return ""
        }
        set previous [$source getInst]
        if {[string match SDF* [[$previous getMaster] getName]]} {
            return $previous
        }
        if {![is_repeater $previous]} {
            return ""
        }
        set net [[$previous findITerm A] getNet]
    }
    return ""
}

# Levels up from the leaves to the net that two clock pins share
proc scan_reorder::leaf_distance {first second} {
    set upper [clock_path [$first findITerm CLK]]
    set lower [clock_path [$second findITerm CLK]]
    for {set level 0} {$level < [llength $upper]} {incr level} {
        set shared [lsearch -exact $lower [lindex $upper $level]]
        if {$shared >= 0} {
            return [expr {max($level, $shared)}]
        }
    }
    return 99
}

# SI links by leaf distance (same, sibling, far) and their length in um
proc scan_reorder::link_summary {flops} {
    set dbu [[ord::get_db_block] getDefUnits]
    set counts {0 0 1 0 far 0}
    set length 0.0
    foreach inst $flops {
        set source [si_source $inst]
        if {$source eq ""} {
            continue
        }
        set levels [leaf_distance $source $inst]
        dict incr counts [expr {$levels > 1 ? "far" : $levels}]
        lassign [location $source] x0 y0
        lassign [location $inst] x1 y1
        set length [expr {$length + (abs($x1 - $x0) + abs($y1 - $y0)) / double($dbu)}]
    }
    return [format "same leaf %d, sibling leaf %d, far %d, SI wire %.0f um" \
        [dict get $counts 0] [dict get $counts 1] [dict get $counts far] $length]
}

# ----------------------------------------------------------------------------
# Order along the tree
# ----------------------------------------------------------------------------

# Entries {x y ...} in the order of a walk from a point, nearest first
proc scan_reorder::nearest_walk {entries x y} {
    set order {}
    while {[llength $entries]} {
        set best 0
        set best_distance inf
        set index 0
        foreach entry $entries {
            lassign $entry ex ey
            set distance [expr {abs($ex - $x) + abs($ey - $y)}]
            if {$distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set entry [lindex $entries $best]
        set entries [lreplace $entries $best $best]
        lassign $entry x y
        lappend order $entry
    }
    return $order
}

# Flops below a clock net, each branch of the tree finished before the next
# is entered. Branches are taken nearest first from where the walk stands,
# by the centre of their flops, and the flops of one net nearest first.
proc scan_reorder::order_net {net x y} {
    variable children
    variable sinks
    variable centre
    set branches {}
    if {[dict exists $sinks $net]} {
        set local [dict get $sinks $net]
        lassign [centroid $local] cx cy
        lappend branches [list $cx $cy sinks $local]
    }
    if {[dict exists $children $net]} {
        foreach child [dict get $children $net] {
            lappend branches [list {*}[dict get $centre $child] net $child]
        }
    }
    set order {}
    foreach branch [nearest_walk $branches $x $y] {
        lassign $branch bx by kind item
        if {$kind eq "sinks"} {
            set walk [nearest_walk $item $x $y]
        } else {
            set walk [order_net $item $x $y]
        }
        lappend order {*}$walk
        lassign [lindex $walk end] x y
    }
    return $order
}

proc scan_reorder::centroid {entries} {
    set sx 0.0
    set sy 0.0
    foreach entry $entries {
        lassign $entry x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $entries]
    return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# ----------------------------------------------------------------------------
# Nets of the chain ports
# ----------------------------------------------------------------------------

# The net behind scan_in, past its port buffer where there is one
proc scan_reorder::entry_net {name} {
    set block [ord::get_db_block]
    set net [[$block findBTerm $name] getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        [$block findBTerm $name] connect $net
    }
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {[llength $loads] == 1 && [is_repeater [[lindex $loads 0] getInst]]} {
        set output [driver_output [[lindex $loads 0] getInst]]
        if {[$output getNet] ne "NULL"} {
            return [$output getNet]
        }
    }
    return $net
}

proc scan_reorder::driver_output {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# The pin that scan_out takes its value from: the input of its port buffer
# where there is one, else the port itself.
proc scan_reorder::exit_pin {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    set source [driver $net]
    if {$source ne "" && [is_repeater [$source getInst]]} {
        return [[$source getInst] findITerm A]
    }
    return $bterm
}

# Repeaters left without loads are removed, back to the first cell that
# still has loads.
proc scan_reorder::remove_dangling {net} {
    set removed 0
    while {$net ne "NULL" && ![load_count $net]} {
        set source [driver $net]
        if {$source eq "" || ![is_repeater [$source getInst]]} {
            break
        }
        set inst [$source getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
        incr removed
        set net $input
    }
    return $removed
}

# ----------------------------------------------------------------------------
# Restitch
# ----------------------------------------------------------------------------

# A shift path between two branches of the tree carries their skew and the
# derates of both down to the split, and hold repair pads it with buffers.
# Once the tree stands, each chain is stitched again so that every flop
# takes SI from its own leaf net or a sibling leaf.
proc reorder_scan_chains {{chain_plan {core_clk {0 13} hclk {14 15}}} {max_chain_length 450}} {
    global report_dir
    set block [ord::get_db_block]

    # Scan flops by clock port, and the tree above them
    set scan_reorder::children {}
    set scan_reorder::sinks {}
    set scan_reorder::centre {}
    set domains {}
    set flops {}
    set below {}
    foreach inst [$block getInsts] {
        if {![string match SDF* [[$inst getMaster] getName]]} {
            continue
        }
        set path [scan_reorder::clock_path [$inst findITerm CLK]]
        set ports [[lindex $path end] getBTerms]
        if {![llength $ports]} {
            error "no clock port found above [$inst getName]"
        }
        set port [[lindex $ports 0] getName]
        if {![dict exists $chain_plan $port]} {
            error "scan flop [$inst getName] is clocked from '$port', which has no chains"
        }
        lappend flops $inst
        set entry [list {*}[scan_reorder::location $inst] $inst]
        dict lappend scan_reorder::sinks [lindex $path 0] $entry
        dict set domains $port [lindex $path end]
        foreach net $path {
            dict lappend below $net $entry
        }
        for {set level 1} {$level < [llength $path]} {incr level} {
            set parent [lindex $path $level]
            set child [lindex $path [expr {$level - 1}]]
            if {![dict exists $scan_reorder::children $parent] \
                    || $child ni [dict get $scan_reorder::children $parent]} {
                dict lappend scan_reorder::children $parent $child
            }
        }
    }
    dict for {net entries} $below {
        dict set scan_reorder::centre $net [scan_reorder::centroid $entries]
    }
    puts "scan_reorder: before, [scan_reorder::link_summary $flops]"

    # The old shift nets are kept by name, since clearing one can remove
    # another further up.
    set old_nets {}
    foreach inst $flops {
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            lappend old_nets [[$si getNet] getName]
        }
        $si disconnect
    }

    set report [open $report_dir/scan_chains.rpt w]
    puts $report [format "%-6s %-9s %6s  %s" chain domain flops "last flop"]

    dict for {clock range} $chain_plan {
        lassign $range first_chain last_chain
        set count [expr {$last_chain - $first_chain + 1}]

        # One walk over the domain from its south-west corner, cut into
        # chains whose lengths differ by one at most
        if {![dict exists $domains $clock]} {
            error "no scan flop is clocked from $clock"
        }
        set root [dict get $domains $clock]
        set core [$block getCoreArea]
        set order [lmap entry [scan_reorder::order_net $root [$core xMin] [$core yMin]] { lindex $entry 2 }]
        set total [llength $order]
        if {$total > $count * $max_chain_length || $total < $count} {
            error "$clock has $total scan flops for $count chains of at most $max_chain_length"
        }

        set start 0
        for {set index 0} {$index < $count} {incr index} {
            set chain [expr {$first_chain + $index}]
            set length [expr {$total / $count + ($index < $total % $count ? 1 : 0)}]
            set members [lrange $order $start [expr {$start + $length - 1}]]
            incr start $length

            # A chain must not end on the first stage of a synchronizer, whose
            # output is unstable in the capture that follows a shift.
            set last [expr {[llength $members] - 1}]
            for {set position $last} {$position >= 0} {incr position -1} {
                if {![string match *meta_q* [[lindex $members $position] getName]]} {
                    break
                }
            }
            if {$position < 0} {
                error "chain $chain holds only synchronizer first stages"
            }
            if {$position != $last} {
                set tail [lindex $members $position]
                set members [linsert [lreplace $members $position $position] end $tail]
            }

            set previous [scan_reorder::entry_net scan_in\[$chain\]]
            foreach inst $members {
                [$inst findITerm SI] connect $previous
                set qn [$inst findITerm QN]
                if {[$qn getNet] eq "NULL"} {
                    set net [odb::dbNet_create $block "[$inst getName]_scan_qn"]
                    $qn connect $net
                }
                set previous [$qn getNet]
            }

            set pin [scan_reorder::exit_pin scan_out\[$chain\]]
            if {[$pin getNet] ne "NULL"} {
                lappend old_nets [[$pin getNet] getName]
            }
            $pin disconnect
            $pin connect $previous
            puts $report [format "%-6d %-9s %6d  %s" $chain $clock [llength $members] [[lindex $members end] getName]]
        }
    }
    close $report

    set removed 0
    foreach name [lsort -unique $old_nets] {
        set net [$block findNet $name]
        if {$net ne "NULL"} {
            incr removed [scan_reorder::remove_dangling $net]
        }
    }
    puts "scan_reorder: after, [scan_reorder::link_summary $flops]; $removed repeaters removed"
}
