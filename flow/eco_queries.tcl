# ============================================================================
# eco_queries.tcl          Netlist queries and edits of the ECO stages
# ============================================================================

# Sourced by the ECO stages on a routed database.

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# The database keeps the netlist's escapes in names (active\[93\]).
proc plain_name {name} {
    return [string map {\\ {}} $name]
}

proc escaped_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

# The one instance whose name matches a regular expression
proc find_one {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp -- $pattern [plain_name [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "[llength $found] instances match $pattern"
    }
    return [lindex $found 0]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is on no net"
    }
    return $net
}

proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

proc is_register {inst} {
    return [regexp {^(SDF|DFF)} [master_of $inst]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [master_of $inst]]
}

proc input_iterms {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins $iterm
        }
    }
    return $pins
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    error "[$inst getName] has no output"
}

# Combinational cells that reach a pin within a few levels
proc fanin_cells {net depth} {
    set cells {}
    set inst [driver_inst $net]
    if {$inst eq "NULL" || [is_register $inst] || $depth == 0} {
        return $cells
    }
    lappend cells [$inst getName]
    foreach iterm [input_iterms $inst] {
        if {[$iterm getNet] ne "NULL"} {
            lappend cells {*}[fanin_cells [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return [lsort -unique $cells]
}

proc center_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}


proc read_register {bit} {
    return [find_one "^u_ahb_slave\\.hrdata_q\\\[$bit\\\]"]
}

# ----------------------------------------------------------------------------
# Edits
# ----------------------------------------------------------------------------

proc touch {net} {
    global touched_nets
    if {$net ne "NULL"} {
        lappend touched_nets [$net getName]
    }
}

proc move_pin {iterm net} {
    global opened_nets
    touch [$iterm getNet]
    if {[$iterm getNet] ne "NULL"} {
        lappend opened_nets [[$iterm getNet] getName]
    }
    $iterm disconnect
    $iterm connect $net
    touch $net
}

proc new_net {name} {
    set block [ord::get_db_block]
    set net [odb::dbNet_create $block $name]
    if {$net eq "NULL"} {
        error "net $name exists"
    }
    return $net
}

# Spares in reach of a point, nearest first: those that still hang on their
# group's tie net
proc free_spares {kind x y} {
    global block dbu spare_reach_um
    set found {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_(\[a-z0-9\]+)_$kind\$" [$inst getName]]} {
            continue
        }
        set tied 1
        foreach iterm [input_iterms $inst] {
            if {![string match spare_*_lo [[$iterm getNet] getName]]} {
                set tied 0
            }
        }
        if {[[output_iterm $inst] getNet] ne "NULL" || !$tied} {
            continue
        }
        lassign [center_of $inst] cx cy
        set distance [expr {(abs($cx - $x) + abs($cy - $y)) / double($dbu)}]
        if {$distance <= $spare_reach_um} {
            lappend found [list $distance $inst]
        }
    }
    return [lsort -real -index 0 $found]
}

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

# Chains traced from each scan_in port to its scan_out, for the scan shift
# test. Functional loads on the way are passed over; the shift test takes a
# chain's parity from its length, so an inverter in a chain stops the stage.
proc chain_next {start} {
    set found {}
    set pending [list $start 0]
    set seen {}
    while {[llength $pending]} {
        set pending [lassign $pending net inversions]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName] $inversions]
            }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst $inversions]
            } elseif {[is_repeater $inst] && ![is_register $inst]} {
                lappend pending [[output_iterm $inst] getNet] \
                    [expr {$inversions + [string match INV* [master_of $inst]]}]
            }
        }
    }
    return $found
}

# The clock port behind a clock net, through the tree's buffers and gates.
# A gated branch need not carry its clock's name.
proc clock_port {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set inst [driver_inst $net]
        if {$inst eq "NULL"} {
            error "clock net [$net getName] has no driver"
        }
        set next NULL
        foreach pin {CLK A} {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                set next [$iterm getNet]
                break
            }
        }
        if {$next eq "NULL"} {
            error "[$inst getName] on a clock path has no clock input"
        }
        set net $next
    }
    error "no clock port within 64 cells of [$net getName]"
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

proc location_um {name} {
    global block dbu
    lassign [center_of [$block findInst $name]] x y
    return [format "%8.3f %8.3f" [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# The list of taken spares that the spare check reads, from entries of
# instance, cell, function and purpose
proc write_spares_used {file entries} {
    set channel [open $file w]
    puts $channel [format "# %-26s %-22s %-6s %s" instance cell function purpose]
    foreach entry $entries {
        lassign $entry name master function purpose
        puts $channel [format "%-28s %-22s %-6s %s" $name $master $function $purpose]
    }
    close $channel
}

# The chain report that the scan shift test reads
proc write_scan_chains {file} {
    set block [ord::get_db_block]
    set channel [open $file w]
    puts $channel [format "%-6s %-9s %6s  %s" chain domain flops "last flop"]
    for {set chain 0} {$chain < 16} {incr chain} {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set flops 0
        set last ""
        set domain ""
        while {1} {
            set next [chain_next $net]
            if {[llength $next] != 1} {
                error "chain $chain branches or breaks after $flops flops, at [$net getName]"
            }
            lassign [lindex $next 0] kind target inversions
            if {$inversions % 2} {
                error "chain $chain inverts between flops after $flops flops"
            }
            if {$kind eq "port"} {
                if {$target ne "scan_out\[$chain\]"} {
                    error "chain $chain ends at $target"
                }
                break
            }
            incr flops
            set last [$target getName]
            if {$domain eq ""} {
                set domain [clock_port [pin_net $target CLK]]
            }
            set net [pin_net $target QN]
        }
        if {$flops > 450} {
            error "chain $chain holds $flops flops"
        }
        puts $channel [format "%-6s %-9s %6d  %s" $chain $domain $flops $last]
    }
    close $channel
}
