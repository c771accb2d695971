# ============================================================================
# hold_buffers.tcl         Hold buffers counted by cause and stage
# ============================================================================
# openroad -no_init -exit scripts/hold_buffers.tcl, with HOLD_DEFS set

# HOLD_DEFS lists stage=DEF pairs in flow order. The last DEF is counted, and
# each buffer is charged to the first stage whose DEF holds its name.
set stages {}
foreach pair $env(HOLD_DEFS) {
    if {![regexp {^([^=]+)=(.+)$} $pair -> stage def]} {
        error "HOLD_DEFS entry '$pair' is not stage=DEF"
    }
    lappend stages $stage $def
}
set def_file [lindex $stages end]
set report_file [expr {[info exists env(HOLD_REPORT)] ? $env(HOLD_REPORT) : ""}]

source flow/kit_lef.tcl
read_def $def_file

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Netlist helpers
# ----------------------------------------------------------------------------

proc is_hold {inst} {
    return [string match hold* [$inst getName]]
}

proc is_repeater {inst} {
    return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc is_flop {inst} {
    return [regexp {^(SDF|DFF)} [[$inst getMaster] getName]]
}

proc is_logic {inst} {
    return [expr {![is_flop $inst] && ![[$inst getMaster] isBlock] && ![string match ICG* [[$inst getMaster] getName]]}]
}

proc input_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return ""
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Driver of a net: {port BTERM}, {pin ITERM} or {} where it has none.
proc net_driver {net} {
    if {$net eq "NULL"} {
        return {}
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# Input pins and output ports on a net
proc net_loads {net} {
    set loads {}
    if {$net eq "NULL"} {
        return $loads
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [list pin $iterm]
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            lappend loads [list port $bterm]
        }
    }
    return $loads
}

proc area {inst} {
    global dbu
    set master [$inst getMaster]
    return [expr {[$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
}

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# Nets from a clock pin up to the clock port, leaf net first
proc clock_path {iterm} {
    set nets {}
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        lappend nets [$net getName]
        set driver [net_driver $net]
        if {[lindex $driver 0] ne "pin"} {
            break
        }
        set inst [[lindex $driver 1] getInst]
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

# Levels above the leaves at which two clock pins meet: 0 on one leaf net,
# 1 where both leaf buffers hang on one net, and so on.
proc leaf_distance {first second} {
    set upper [clock_path $first]
    set lower [clock_path $second]
    for {set level 0} {$level < [llength $upper]} {incr level} {
        set shared [lsearch -exact $lower [lindex $upper $level]]
        if {$shared >= 0} {
            return [expr {max($level, $shared)}]
        }
    }
    return 99
}

# ----------------------------------------------------------------------------
# Chains of hold buffers
# ----------------------------------------------------------------------------

# A chain starts at a hold buffer with no other one ahead of it, also across
# plain repeaters.
proc chain_head {inst} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver [[input_of $inst] getNet]]
        if {[lindex $driver 0] ne "pin"} {
            return 1
        }
        set inst [[lindex $driver 1] getInst]
        if {[is_hold $inst]} {
            return 0
        }
        if {![is_repeater $inst]} {
            return 1
        }
    }
    return 1
}

# Members of the chain below a head, and the loads at its ends. Loads of a
# buffer that also feeds the next one are side loads and do not classify
# the chain. Plain repeaters behind a hold buffer are passed through.
proc chain_walk {head} {
    set members {}
    set ends {}
    set queue [list $head]
    set seen {}
    while {[llength $queue]} {
        set inst [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen [$inst getName]]} {
            error "loops through [$inst getName]"
        }
        dict set seen [$inst getName] 1
        if {[is_hold $inst]} {
            lappend members $inst
        }
        set next {}
        set loads {}
        foreach load [net_loads [output_net $inst]] {
            lassign $load kind item
            if {$kind eq "pin" && [is_repeater [$item getInst]]} {
                lappend next [$item getInst]
            } else {
                lappend loads $load
            }
        }
        lappend queue {*}$next
        if {![llength $next]} {
            lappend ends {*}$loads
        }
    }
    return [list $members $ends]
}

# Start of a chain: back through repeaters to a port or a cell output
proc chain_start {head} {
    set inst $head
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [net_driver [[input_of $inst] getNet]]
        if {![llength $driver] || [lindex $driver 0] eq "port"} {
            return $driver
        }
        set inst [[lindex $driver 1] getInst]
        if {![is_repeater $inst]} {
            return $driver
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Classes
# ----------------------------------------------------------------------------

# In order of precedence, for a chain whose ends fall in several classes
set classes {
    port     "input port to register"
    si_same  "SI, driver on the same leaf net"
    si_near  "SI, driver on a sibling leaf"
    si_far   "SI, driver on a far leaf"
    sram     "SRAM input"
    reg      "register to register"
    other    "other"
}

# Endpoints behind a logic input, a few cells deep
proc logic_endpoints {iterm depth} {
    set inst [$iterm getInst]
    if {!$depth || ![is_logic $inst]} {
        return [list [list pin $iterm]]
    }
    set found {}
    foreach load [net_loads [output_net $inst]] {
        lassign $load kind item
        if {$kind eq "port"} {
            lappend found $load
        } else {
            lappend found {*}[logic_endpoints $item [expr {$depth - 1}]]
        }
    }
    return $found
}

proc end_class {start load} {
    lassign $load kind item
    if {[lindex $start 0] eq "port"} {
        return port
    }
    if {$kind eq "port"} {
        return other
    }
    set inst [$item getInst]
    set pin [[$item getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return sram
    }
    if {[is_flop $inst] && $pin eq "SI"} {
        set source [[lindex $start 1] getInst]
        if {![is_flop $source]} {
            return other
        }
        set levels [leaf_distance [$source findITerm CLK] [$inst findITerm CLK]]
        dict incr ::si_levels $levels
        if {$levels == 0} {
            return si_same
        }
        return [expr {$levels == 1 ? "si_near" : "si_far"}]
    }
    if {[is_flop $inst] && $pin eq "D"} {
        return reg
    }
    return other
}

proc chain_class {start ends} {
    global classes
    set found {}
    foreach load $ends {
        if {[lindex $load 0] eq "pin" && [is_logic [[lindex $load 1] getInst]]} {
            set endpoints [logic_endpoints [lindex $load 1] 4]
        } else {
            set endpoints [list $load]
        }
        foreach endpoint $endpoints {
            dict set found [end_class $start $endpoint] 1
        }
    }
    foreach class [dict keys $classes] {
        if {[dict exists $found $class]} {
            return [list $class [dict size $found]]
        }
    }
    return {}
}

# ----------------------------------------------------------------------------
# Stage of each buffer
# ----------------------------------------------------------------------------

set stage_of {}
foreach {stage def} $stages {
    set channel [open $def]
    set text [read $channel]
    close $channel
    foreach {line name} [regexp -all -inline -line {^\s*- (hold\S*) } $text] {
        if {![dict exists $stage_of $name]} {
            dict set stage_of $name $stage
        }
    }
}
set stage_names [dict keys $stages]

# ----------------------------------------------------------------------------
# Count
# ----------------------------------------------------------------------------

set cells 0
set cell_area 0.0
set holds {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP" \
            || [string match FILLER* $name] || [string match DECAP* $name]} {
        continue
    }
    incr cells
    set cell_area [expr {$cell_area + [area $inst]}]
    if {[is_hold $inst]} {
        lappend holds $inst
    }
}

set failures {}
set si_levels {}
set mixed 0
set chains {}
set buffers {}
set areas {}
set counted 0
set member_lines {}
foreach inst $holds {
    if {![chain_head $inst]} {
        continue
    }
    if {[catch {chain_walk $inst} walk]} {
        lappend failures "chain at [$inst getName] $walk"
        continue
    }
    lassign $walk members ends
    set start [chain_start $inst]
    if {![llength $start]} {
        lappend failures "chain at [$inst getName] has no driver"
        continue
    }
    if {![llength $ends]} {
        lappend failures "chain at [$inst getName] feeds nothing"
        continue
    }
    lassign [chain_class $start $ends] class kinds
    if {$class eq ""} {
        lappend failures "chain at [$inst getName] ends on pins of no class"
        continue
    }
    if {$kinds > 1} {
        incr mixed
    }
    dict incr chains $class
    foreach member $members {
        set name [$member getName]
        if {![dict exists $stage_of $name]} {
            lappend failures "$name is in no stage DEF"
            continue
        }
        dict incr buffers "$class [dict get $stage_of $name]"
        lappend member_lines "$name $class [dict get $stage_of $name]"
        dict incr buffers "$class all"
        dict incr buffers "all [dict get $stage_of $name]"
        dict set areas $class [expr {([dict exists $areas $class] ? [dict get $areas $class] : 0.0) + [area $member]}]
        incr counted
    }
}
if {!$counted} {
    lappend failures "no hold buffer in $def_file"
} elseif {$counted != [llength $holds]} {
    lappend failures "[llength $holds] hold buffers, but $counted on classified chains"
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc value {table key} {
    return [expr {[dict exists $table $key] ? [dict get $table $key] : 0}]
}

set lines {}
lappend lines "hold buffers of $def_file"
set header [format "%-8s %-32s %7s %8s" class cause chains buffers]
foreach stage $stage_names {
    append header [format " %7s" $stage]
}
append header [format " %9s" area_um2]
lappend lines $header
set total_area 0.0
dict for {class cause} $classes {
    set line [format "%-8s %-32s %7d %8d" $class $cause [value $chains $class] [value $buffers "$class all"]]
    foreach stage $stage_names {
        append line [format " %7d" [value $buffers "$class $stage"]]
    }
    append line [format " %9.2f" [value $areas $class]]
    set total_area [expr {$total_area + [value $areas $class]}]
    lappend lines $line
}
set line [format "%-8s %-32s %7d %8d" total "" [tcl::mathop::+ {*}[dict values $chains]] $counted]
foreach stage $stage_names {
    append line [format " %7d" [value $buffers "all $stage"]]
}
append line [format " %9.2f" $total_area]
lappend lines $line
lappend lines [format "netlist  %d cells, %.1f um2; hold buffers %.1f%% of cells, %.1f%% of cell area" \
    $cells $cell_area [expr {100.0 * $counted / max($cells, 1)}] [expr {100.0 * $total_area / max($cell_area, 1e-9)}]]
set levels {}
foreach level [lsort -integer [dict keys $si_levels]] {
    lappend levels "$level:[dict get $si_levels $level]"
}
lappend lines "SI ends by levels up to the shared clock net: $levels"
lappend lines "chains whose ends fall in several classes: $mixed, counted in the first"
foreach failure $failures {
    lappend lines "FAIL  $failure"
}
if {[llength $failures]} {
    lappend lines "hold_buffers: [llength $failures] failures in $def_file"
} else {
    lappend lines "hold_buffers: every hold buffer classified in $def_file"
}

# Each buffer with its class and stage, for the power record
if {[info exists env(HOLD_MEMBERS)]} {
    set channel [open $env(HOLD_MEMBERS) w]
    puts $channel [join $member_lines "\n"]
    close $channel
}

if {$report_file ne ""} {
    set channel [open $report_file w]
    puts $channel [join $lines "\n"]
    close $channel
}
puts [join $lines "\n"]
exit [expr {[llength $failures] ? 1 : 0}]
