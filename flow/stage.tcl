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
    read_sdc $sdc
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        set_propagated_clock [all_clocks]
    }

    # Signals and clocks stay on M7 and below; M8 and M9 carry power.
    set_routing_layers -signal M2-M7 -clock M4-M7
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
