# ============================================================================
# stage.tcl                Helpers shared by the layout stages
# ============================================================================

set build_dir  [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/sod"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 6}]

# Each stage starts from the database of the one before it, in the
# functional mode unless another mode's constraints are named.
proc open_stage {name {sdc constraints/sod_func.sdc}} {
    global build_dir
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
