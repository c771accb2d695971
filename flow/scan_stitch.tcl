# ============================================================================
# scan_stitch.tcl          Scan chains stitched by location, per clock domain
# ============================================================================

source flow/stage.tcl
open_stage 4_global_place

set block [ord::get_db_block]

# Chains by domain: scan_in/scan_out 0 to 13 on core_clk, 14 and 15 on hclk.
set chain_plan {core_clk {0 13} hclk {14 15}}
set max_chain_length 450

# The clock port behind a clock pin, through clock gates.
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver $other
                break
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set net [[[$driver getInst] findITerm CLK] getNet]
    }
    return ""
}

proc location {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_net {inst} {
    set iterm [$inst findITerm QN]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_qn"]
        $iterm connect $net
    }
    return $net
}

proc port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    return $net
}

# ----------------------------------------------------------------------------
# Scan flops by domain
# ----------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [clock_source [$inst findITerm CLK]]
    if {![dict exists $chain_plan $clock]} {
        error "scan flop [$inst getName] is clocked from '$clock', which has no chains"
    }
    dict lappend domains $clock [list {*}[location $inst] $inst]
}

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------

set report [open $report_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain domain flops "last flop"]
set removed_ties 0

dict for {clock range} $chain_plan {
    lassign $range first_chain last_chain
    set count [expr {$last_chain - $first_chain + 1}]
    set flops [lsort -integer -index 1 [dict get $domains $clock]]
    set per_chain [expr {int(ceil([llength $flops] / double($count)))}]
    if {$per_chain > $max_chain_length} {
        puts "Warning: $clock needs $per_chain flops a chain, over the $max_chain_length of the plan"
    }

    for {set index 0} {$index < $count} {incr index} {
        set chain [expr {$first_chain + $index}]

        # Horizontal bands from south to north, each walked in x, alternating
        # direction so that each chain ends near the next one's start.
        set band [lrange $flops [expr {$index * $per_chain}] [expr {($index + 1) * $per_chain - 1}]]
        set band [lsort -integer -index 0 $band]
        if {$index % 2} {
            set band [lreverse $band]
        }
        set members [lmap entry $band { lindex $entry 2 }]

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

        set previous [port_net scan_in\[$chain\]]
        foreach inst $members {
            set si [$inst findITerm SI]
            $si disconnect
            $si connect $previous
            set previous [output_net $inst]
        }

        # The RTL ties scan_out low; the port now follows the chain.
        set port [$block findBTerm scan_out\[$chain\]]
        set tie_net [$port getNet]
        $port disconnect
        $port connect $previous
        if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
            set loads 0
            foreach iterm [$tie_net getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {!$loads} {
                foreach iterm [$tie_net getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                    incr removed_ties
                }
                odb::dbNet_destroy $tie_net
            }
        }
        puts $report [format "%-6d %-9s %6d  %s" $chain $clock [llength $members] [[lindex $members end] getName]]
    }
}
close $report
puts "scan_stitch: [dict size $domains] domains, $removed_ties tie cells removed"

save_stage 5_scan_stitch
