# ============================================================================
# eco_queries.tcl          Netlist queries and edits of the ECO stages
# ============================================================================

# Sourced by flow/eco1.tcl and flow/eco2.tcl on a routed database.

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
