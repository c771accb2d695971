# ============================================================================
# stage.tcl                Helpers shared by the layout stages
# ============================================================================

set build_dir  [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/sod"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 6}]

# Functional constraints of the grade being built: the 1.04 GHz file unless
# the make rules name another grade's.
set func_sdc [expr {[info exists env(FUNC_SDC)] ? $env(FUNC_SDC) : "constraints/sod_func.sdc"}]

# ----------------------------------------------------------------------------
# Settings of a grade
# ----------------------------------------------------------------------------

# Release 1.0's values; a grade's file in FLOW_SETTINGS sets its own.
set pins_from             ""
set keep_port_buffers     0
set cts_buffer_distance   0
set hold_rollback_setup   0.0
set shift_hold_margin     20.0
set shift_hold_data_ports 1
set hold_setup_margin     0.0
set route_hold_margin     -0.001
set route_hold_missed_only 0
set route_hold_after_design 0
set low_metal_registers  {}
set sram_gate_cell        ICGx8DC_ASAP7_75t_L
set register_root_buffers 0
set sram_row_buffer       BUFx16f_ASAP7_75t_L
set sram_trunk_beside_root 0
set hold_trace_ports      {}
set floorplan_style       rows
set pin_plan              {}
if {[info exists env(FLOW_SETTINGS)] && $env(FLOW_SETTINGS) ne ""} {
    source $env(FLOW_SETTINGS)
}

# Each stage starts from the database of the one before it, in the
# functional mode unless another mode's constraints are named.
proc open_stage {name {sdc ""}} {
    global build_dir func_sdc
    if {$sdc eq ""} {
        set sdc $func_sdc
    }
    read_db $build_dir/$name.odb
    source flow/kit.tcl
    read_constraints $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }

    # Signals and clocks stay on M7 and below; M8 and M9 carry power.
    set_routing_layers -signal M2-M7 -clock M4-M7
}

# A constraint that names nothing stops the stage: the timer would only warn
# and time the design without it.
proc read_constraints {sdc} {
    sta::redirect_string_begin
    set failed [catch {read_sdc $sdc} message]
    set log [sta::redirect_string_end]
    puts -nonewline $log
    if {$failed} {
        error "reading $sdc failed: $message"
    }
    if {[regexp -line {^.*(not found|matches no|no objects).*$} $log line]} {
        error "a constraint in $sdc matches nothing: $line"
    }
}

# Every endpoint must be timed. The D pins of the reset synchronizers and
# the scan-in pins are bounded by set_max_delay from their unclocked ports,
# which check_setup still lists, so those are held to that bound instead.
proc check_constrained {} {
    sta::redirect_string_begin
    check_setup -verbose -unconstrained_endpoints
    set log [sta::redirect_string_end]
    set unbounded {}
    foreach line [split $log "\n"] {
        set pin [string trim $line]
        if {$pin eq "" || [string match "Warning*" $pin]} {
            continue
        }
        set bounded [expr {[regexp {(^|\.)meta_q[^/]*/D$} $pin] || [string match */SI $pin]}]
        if {!$bounded} {
            lappend unbounded $pin
        }
    }
    if {[llength $unbounded]} {
        error "unconstrained endpoints: [lrange $unbounded 0 9]"
    }
}

# Both supplies must reach every placed cell and macro pin: each supply pin
# on a net, and each net's shapes joined.
proc check_supplies {} {
    set loose {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {($type eq "POWER" || $type eq "GROUND") && [$iterm getNet] eq "NULL"} {
                lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $loose]} {
        error "[llength $loose] supply pins on no net: [lrange $loose 0 9]"
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net} connected] || !$connected} {
            error "supply $net is not connected: $connected"
        }
    }
}

# Hold and setup of the paths from the ports that a trial names, written to
# the stage's trace report at each step (the stage is the label's first
# word); no released level names any.
set hold_trace_files {}
proc trace_hold {step} {
    global report_dir hold_trace_ports hold_trace_files
    if {![llength $hold_trace_ports]} {
        return
    }
    set file $report_dir/[string trimright [lindex $step 0] :].hold_trace.rpt
    if {[lsearch -exact $hold_trace_files $file] < 0} {
        file delete $file
        lappend hold_trace_files $file
    }
    set channel [open $file a]
    puts $channel "\n#### $step"
    close $channel
    foreach port $hold_trace_ports {
        report_checks -path_delay min -from [get_ports $port] -format full_clock_expanded \
            -fields {slew cap fanout} -digits 1 >> $file
        report_checks -path_delay max -from [get_ports $port] -digits 1 >> $file
    }
}

# Setup slack that functional hold repair must leave, where a grade sets one
proc hold_setup_guard {} {
    return [expr {$::hold_setup_margin > 0 ? [list -setup_margin $::hold_setup_margin] : {}}]
}

# Tool settings that are no OpenROAD commands come from a folder of hooks,
# which the make rules name.
proc run_hook {name} {
    if {[info exists ::env(FLOW_HOOKS)] && [file exists $::env(FLOW_HOOKS)/$name.tcl]} {
        uplevel 1 [list source $::env(FLOW_HOOKS)/$name.tcl]
    }
}

proc save_stage {name {def 0}} {
    global build_dir
    write_db $build_dir/$name.odb
    if {$def} {
        write_def $build_dir/$name.def
    }
}

# Parasitics: placement or global_routing estimates, or none where the
# caller has extracted them.
proc report_stage {name {parasitics placement}} {
    global report_dir
    set file $report_dir/$name.rpt
    if {$parasitics ne "none"} {
        estimate_parasitics -$parasitics
    }
    report_worst_slack -max -digits 1 > $file
    report_tns -digits 1 >> $file
    report_worst_slack -min -digits 1 >> $file
    report_design_area >> $file

    # Cell count and SLVT share, taps and macros aside
    set cells 0
    set slvt 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
            continue
        }
        incr cells
        if {[string match *_SL [$master getName]]} {
            incr slvt
        }
    }
    set channel [open $file a]
    puts $channel [format "cells %d slvt %d (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / max($cells, 1)}]]
    close $channel
    report_checks -path_delay max -group_path_count 10 -format full_clock_expanded \
        -fields {slew cap fanout} -digits 1 > $report_dir/$name.paths.rpt
}

# ----------------------------------------------------------------------------
# Test nets
# ----------------------------------------------------------------------------

# Nets of the scan_en and test_mode buffer trees, from the ports through
# buffers and inverters
proc test_nets {} {
    set block [ord::get_db_block]
    set found {}
    set pending {}
    foreach port {scan_en test_mode} {
        lappend pending [[$block findBTerm $port] getNet]
    }
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $found [$net getName]]} {
            continue
        }
        dict set found [$net getName] 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Net of a reported pin, or "" for a port
proc pin_net {pin} {
    set slash [string last / $pin]
    if {$slash < 0} {
        return ""
    }
    set inst [[ord::get_db_block] findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
        error "reported pin $pin names no instance"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    return [expr {$net eq "NULL" ? "" : [$net getName]}]
}

# Slew, capacitance and fanout misses on the test nets and in the whole
# design, one line a call; the step "before" starts the stage's report. The caller frees the test ports from the case
# analysis first, else the timer gives their nets no slew.
proc report_test_nets {stage step} {
    global report_dir
    set nets [test_nets]
    set figures {}
    foreach kind {max_slew max_capacitance max_fanout} {
        sta::redirect_string_begin
        report_check_types -$kind -violators -no_line_splits
        set text [sta::redirect_string_end]
        set test 0
        set all 0
        foreach line [split $text "\n"] {
            if {![regexp {^(\S+)\s+\S+\s+\S+\s+\S+\s+\(VIOLATED\)} $line -> pin]} {
                continue
            }
            incr all
            if {[dict exists $nets [pin_net $pin]]} {
                incr test
            }
        }
        lappend figures $test $all
    }
    set file $report_dir/test_nets_$stage.rpt
    if {$step eq "before"} {
        set channel [open $file w]
        puts $channel [format "%-14s %-7s %5s %10s %9s %9s %8s %10s %9s" stage step nets \
            test_slew all_slew test_cap all_cap test_fan all_fanout]
    } else {
        set channel [open $file a]
    }
    lassign $figures test_slew all_slew test_cap all_cap test_fanout all_fanout
    puts $channel [format "%-14s %-7s %5d %10d %9d %9d %8d %10d %9d" $stage $step [dict size $nets] \
        $test_slew $all_slew $test_cap $all_cap $test_fanout $all_fanout]
    close $channel
}
