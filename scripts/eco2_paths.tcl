# ============================================================================
# eco2_paths.tcl           Slack of the paths revision 1.4 touches
# ============================================================================
# openroad -no_init -exit scripts/eco2_paths.tcl, with the RECORD_ variables
# of record_session.tcl and RECORD_REPORT set

source scripts/record_session.tcl
set report_file $env(RECORD_REPORT)

proc clock_pins {cells} {
    return [get_pins -quiet -of_objects $cells -filter "name == CLK"]
}

proc data_pins {cells} {
    return [get_pins -quiet -of_objects $cells -filter "direction == input && name != CLK"]
}

# Register groups
set threshold {}
for {set bit 59} {$bit <= 66} {incr bit} {
    lappend threshold {*}[get_cells -quiet "u_frame_control.active\[$bit\]*"]
}
set code    [get_cells -quiet {u_mixture_path.u_persistence.code_q*}]
set id_bit  [get_cells -quiet {u_ahb_slave.hrdata_q[0]*}]

# Both layouts hold every one of these registers, so an empty group means
# that the session lost them and the record stops.
foreach {name cells count} [list threshold $threshold 8 code $code 2 id_bit $id_bit 1] {
    if {[llength $cells] != $count} {
        error "found [llength $cells] registers of the group $name, not $count"
    }
}

set searches [list \
    threshold.code [list -from [clock_pins $threshold] -to [data_pins $code]] \
    code.all       [list -to [data_pins $code]] \
    read.id        [list -to [data_pins $id_bit]] \
    all            {}]

set channel [open $report_file w]
puts $channel [format "# %s %s, %s" $mode $corner [file tail $def_file]]
puts $channel [format "%-16s %-6s %9s  %s" group check slack_ps "startpoint -> endpoint"]
foreach check $checks {
    set side [dict get $side_of $check]
    foreach {group arguments} $searches {
        set path [worst_path $side {*}$arguments]
        if {![dict size $path]} {
            close $channel
            error "no $check path for the group $group"
        }
        puts $channel [format "%-16s %-6s %9s  %s -> %s" $group $check [ps [dict get $path slack]] \
            [dict get $path startpoint] [dict get $path endpoint]]
    }
}
close $channel
puts "eco2_paths: $mode $corner written to $report_file"
