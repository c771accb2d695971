# ============================================================================
# eco_paths.tcl            Slack of the paths the revision touches
# ============================================================================
# openroad -no_init -exit scripts/eco_paths.tcl, with the RECORD_ variables
# of record_session.tcl and RECORD_REPORT set

source scripts/record_session.tcl
set report_file $env(RECORD_REPORT)

# Registers by name, as the netlist gives them; an empty list where the
# layout has none (the new bits in 1.0)
proc registers {pattern} {
    return [get_cells -quiet $pattern]
}

proc clock_pins {cells} {
    return [get_pins -quiet -of_objects $cells -filter "name == CLK"]
}

proc data_pins {cells} {
    return [get_pins -quiet -of_objects $cells -filter "direction == input && name != CLK"]
}

set decay      [registers {u_frame_control.active[67]* u_frame_control.active[68]* u_frame_control.active[69]* u_frame_control.active[70]*}]
set hits       [registers {u_mixture_path.u_long_term.e10_hit* u_mixture_path.u_short_term.e10_hit*}]
set persist    [registers {u_mixture_path.u_persistence.*}]
set option     [registers {u_ahb_slave.occlusion_hold_q* u_settings_sync.committed[93]* u_frame_control.pending[93]* u_frame_control.active[93]*}]
set id_bits    [registers {u_ahb_slave.hrdata_q[0]* u_ahb_slave.hrdata_q[1]*}]
set bit12      [registers {u_ahb_slave.hrdata_q[12]*}]
set address    [get_ports {ahb_haddr*}]

# Path groups: name and the arguments of the search
set searches [list \
    persistence.decay  [list -from [clock_pins $decay] -to [data_pins $persist]] \
    persistence.hits   [list -from [clock_pins $hits] -to [data_pins $persist]] \
    option.from        [list -from [clock_pins $option]] \
    option.to          [list -to [data_pins $option]] \
    read.id            [list -from $address -to [data_pins $id_bits]] \
    read.bit12         [list -to [data_pins $bit12]] \
    all                {}]

set channel [open $report_file w]
puts $channel [format "# %s %s, %s" $mode $corner [file tail $def_file]]
puts $channel [format "%-20s %-6s %9s  %s" group check slack_ps "startpoint -> endpoint"]
foreach check $checks {
    set side [dict get $side_of $check]
    foreach {group arguments} $searches {
        set empty 0
        foreach {option objects} $arguments {
            if {![llength $objects]} {
                set empty 1
            }
        }
        if {$empty && [info exists env(RECORD_NEW_BITS)] && $env(RECORD_NEW_BITS)} {
            error "no registers for the group $group in a layout of revision 1.1"
        }
        if {$empty} {
            puts $channel [format "%-20s %-6s %9s  %s" $group $check - "no such registers in this layout"]
            continue
        }
        set path [worst_path $side {*}$arguments]
        if {![dict size $path]} {
            puts $channel [format "%-20s %-6s %9s  %s" $group $check - "no path"]
            continue
        }
        puts $channel [format "%-20s %-6s %9s  %s -> %s" $group $check [ps [dict get $path slack]] \
            [dict get $path startpoint] [dict get $path endpoint]]
    }
}
close $channel
puts "eco_paths: $mode $corner written to $report_file"
