# ============================================================================
# scan_chains.tcl          Scan chain description from the routed layout
# ============================================================================
# openroad -no_init -exit scripts/scan_chains.tcl, with SCAN_DEF and SCAN_REPORT set

set def_file    $env(SCAN_DEF)
set report_file $env(SCAN_REPORT)
source flow/kit_lef.tcl
read_def $def_file
set block [ord::get_db_block]

# Chains by domain: 0 to 13 on core_clk, 14 and 15 on hclk
set plan {}
for {set chain 0} {$chain < 16} {incr chain} {
    dict set plan $chain [expr {$chain < 14 ? "core_clk" : "hclk"}]
}

set failures 0
proc fail {message} {
    global failures
    puts "FAIL  $message"
    incr failures
}

proc master_name {inst} {
    return [[$inst getMaster] getName]
}

proc is_scan_flop {inst} {
    return [string match SDF* [master_name $inst]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [master_name $inst]]
}

proc signal_iterm {inst direction} {
    foreach iterm [$inst getITerms] {
        if {($direction eq "input" && [$iterm isInputSignal]) || ($direction eq "output" && [$iterm isOutputSignal])} {
            return $iterm
        }
    }
    return NULL
}

# ----------------------------------------------------------------------------
# Tracing
# ----------------------------------------------------------------------------

# Scan inputs and scan_out ports that a net reaches through buffers and
# inverters, each as {kind name inversions}. Functional loads of the same
# net are passed over.
proc chain_loads {start} {
    set found {}
    set seen {}
    set pending [list [list $start 0]]
    while {[llength $pending]} {
        set pending [lassign $pending entry]
        lassign $entry net inversions
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[is_scan_flop $inst] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop [$inst getName] $inversions]
            } elseif {[is_repeater $inst]} {
                set output [signal_iterm $inst output]
                if {$output ne "NULL" && [$output getNet] ne "NULL"} {
                    set step [string match INV* [master_name $inst]]
                    lappend pending [list [$output getNet] [expr {$inversions + $step}]]
                }
            }
        }
    }
    return $found
}

# The clock port behind a flop, through the tree's buffers and clock gates
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
                break
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        if {[string match ICG* [master_name $driver]]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[is_repeater $driver]} {
            set net [[signal_iterm $driver input] getNet]
        } else {
            break
        }
    }
    return ""
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------

set chain_of {}
set chains {}
dict for {chain domain} $plan {
    set scan_in "scan_in\[$chain\]"
    set scan_out "scan_out\[$chain\]"
    set port [$block findBTerm $scan_in]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        fail "chain $chain: $scan_in is missing or open"
        continue
    }

    set net [$port getNet]
    set last $scan_in
    set members {}
    set inversions 0
    set complete 0
    while {1} {
        set loads [chain_loads $net]
        if {[llength $loads] == 0} {
            fail "chain $chain breaks after $last: no scan input or scan_out follows"
            break
        }
        if {[llength $loads] > 1} {
            fail "chain $chain forks after $last into [lmap load $loads { lindex $load 1 }]"
            break
        }
        lassign [lindex $loads 0] kind name steps
        incr inversions $steps
        if {$kind eq "port"} {
            if {$name ne $scan_out} {
                fail "chain $chain ends on $name, not $scan_out"
            } else {
                set complete 1
            }
            break
        }
        if {[dict exists $chain_of $name]} {
            fail "$name is in chain [dict get $chain_of $name] and in chain $chain"
            break
        }
        dict set chain_of $name $chain
        lappend members $name

        # The flop passes its scan input on inverted, from QN.
        incr inversions
        set net [[[$block findInst $name] findITerm QN] getNet]
        set last $name
        if {$net eq "NULL"} {
            fail "chain $chain breaks at $name: QN is open"
            break
        }
    }
    if {!$complete} {
        continue
    }

    set clocks [lsort -unique [lmap name $members { clock_port [$block findInst $name] }]]
    if {$clocks ne [list $domain]} {
        fail "chain $chain is clocked from {$clocks}, not $domain"
    }
    dict set chains $chain [list $domain $scan_in $scan_out $members [expr {$inversions % 2}]]
}

# Every scan flop must sit in a chain.
set loose {}
foreach inst [$block getInsts] {
    if {[is_scan_flop $inst] && ![dict exists $chain_of [$inst getName]]} {
        lappend loose [$inst getName]
    }
}
if {[llength $loose]} {
    fail "[llength $loose] scan flops are in no chain, such as [lrange $loose 0 2]"
}

if {$failures} {
    puts "scan_chains: $failures faults"
    exit 1
}

# ----------------------------------------------------------------------------
# Description
# ----------------------------------------------------------------------------

set flops [dict size $chain_of]
set channel [open $report_file.next w]
puts $channel "# Scan chains of sod_top, read from the routed layout"
puts $channel "#"
puts $channel "# Shift with scan_en = 1 and test_mode = 1. Position 1 is the flop next to"
puts $channel "# scan_in. A chain with an odd count of inversions (flops, which shift from"
puts $channel "# QN, and inverters) gives its pattern out inverted. Flops are named as"
puts $channel "# instances of the netlist."
puts $channel ""
puts $channel [format "%-6s %-9s %-13s %-14s %7s  %s" chain domain scan_in scan_out length inverts]
dict for {chain entry} $chains {
    lassign $entry domain scan_in scan_out members inverted
    puts $channel [format "%-6d %-9s %-13s %-14s %7d  %s" $chain $domain $scan_in $scan_out \
        [llength $members] [expr {$inverted ? "yes" : "no"}]]
}
puts $channel ""
puts $channel "# $flops scan flops in [dict size $chains] chains"
dict for {chain entry} $chains {
    lassign $entry domain scan_in scan_out members inverted
    puts $channel ""
    puts $channel "chain $chain"
    set position 0
    foreach name $members {
        puts $channel [format "%6d  %s" [incr position] [string map {\\[ [ \\] ]} $name]]
    }
}
close $channel
file rename -force $report_file.next $report_file
puts "ok    $flops scan flops in [dict size $chains] chains, each whole and in its own domain"
