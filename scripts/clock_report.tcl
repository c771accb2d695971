# ============================================================================
# clock_report.tcl         Insertion, skew and port-register spread
# ============================================================================
# openroad -no_init -exit scripts/clock_report.tcl, with CLOCK_DEF set

set def_file $env(CLOCK_DEF)
set report_file [expr {[info exists env(CLOCK_REPORT)] ? $env(CLOCK_REPORT) : ""}]
source flow/kit_lef.tcl
read_def $def_file
source flow/kit.tcl

set ::clock_tree_built 1
read_sdc [expr {[info exists env(FUNC_SDC)] ? $env(FUNC_SDC) : "constraints/sod_func.sdc"}]
set_propagated_clock [all_clocks]

# Extracted wires on a routed layout, estimated ones before routing
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK" && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}
# The extracted wires are written out and read back for each corner, since
# an extraction in a session of several corners annotates none of them.
if {$routed} {
    extract_parasitics -ext_model_file build/kit/rcx/rcx_patterns.rules
    set spef_file [file rootname $def_file].clocks.spef
    write_spef $spef_file
    foreach corner {slow fast} {
        read_spef -corner $corner $spef_file
    }
} else {
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------------

set port_spread_limit 30.0
set port_patterns {state_* luma_* class_* tile_* ahb_*}
set corners {slow fast}

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------

# {clock arrival} at a register clock pin: the mean of early and late
# rising arrival at one corner.
proc clock_arrival {pin corner} {
    sta::redirect_string_begin
    report_arrival -scene $corner -digits 3 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        return {}
    }
    return [list $clock [expr {($early + $late) / 2.0}]]
}

proc is_register {cell} {
    return [string match SDF* [get_property $cell ref_name]]
}

# Clock pins of the registers of every clock
set registers {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set cell [get_cells -of_objects $pin]
    if {[is_register $cell]} {
        dict set registers [get_full_name $cell] $pin
    }
}

# Registers on port paths: those that the timing paths from the inputs end
# on and those that the paths to the outputs start from.
set port_registers {}
set inputs  [get_ports -filter "direction == input" $port_patterns]
set outputs [get_ports -filter "direction == output" $port_patterns]
foreach path [find_timing_paths -from $inputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $outputs -group_path_count 100000 -endpoint_path_count 1] {
    dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}

# ----------------------------------------------------------------------------
# Figures by clock and corner
# ----------------------------------------------------------------------------

proc spread {values} {
    set sorted [lsort -real $values]
    return [list [lindex $sorted 0] [lindex $sorted end]]
}

set failures 0
set lines {}
lappend lines [format "%-9s %-6s %7s %9s %9s %9s %7s %9s %9s" \
    clock corner flops insertion skew port_regs spread port_min port_max]
foreach corner $corners {
    set all {}
    set ports {}
    dict for {name pin} $registers {
        set arrival [clock_arrival $pin $corner]
        if {![llength $arrival]} {
            continue
        }
        lassign $arrival clock time
        dict lappend all $clock $time
        if {[dict exists $port_registers $name]} {
            dict lappend ports $clock $time
        }
    }
    dict for {clock times} $all {
        set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
        lassign [spread $times] low high
        set port_count 0
        set port_low 0.0
        set port_high 0.0
        if {[dict exists $ports $clock]} {
            set port_times [dict get $ports $clock]
            set port_count [llength $port_times]
            lassign [spread $port_times] port_low port_high
        }
        set port_spread [expr {$port_high - $port_low}]
        lappend lines [format "%-9s %-6s %7d %9.1f %9.1f %9d %7.1f %9.1f %9.1f" \
            $clock $corner [llength $times] $mean [expr {$high - $low}] $port_count $port_spread $port_low $port_high]
        if {$port_spread > $port_spread_limit} {
            lappend lines [format "FAIL  %s at %s: port registers spread %.1f ps, over %.0f ps" \
                $clock $corner $port_spread $port_spread_limit]
            incr failures
        }
    }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {$failures} {
    lappend lines "clock_report: $failures failures in $def_file"
} else {
    lappend lines "clock_report: port registers within $port_spread_limit ps at every corner in $def_file"
}
if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel [join $lines "\n"]
    close $channel
}
puts [join $lines "\n"]
exit [expr {$failures ? 1 : 0}]
