# ============================================================================
# stage.tcl                Helpers shared by the layout stages
# ============================================================================

set build_dir  [expr {[info exists env(BUILD_DIR)] ? $env(BUILD_DIR) : "build/sod"}]
set report_dir $build_dir/reports
file mkdir $report_dir
set_thread_count [expr {[info exists env(FLOW_THREADS)] ? $env(FLOW_THREADS) : 6}]

# Each stage starts from the database of the one before it.
proc open_stage {name} {
    global build_dir
    read_db $build_dir/$name.odb
    source flow/kit.tcl
    read_sdc constraints/sod_func.sdc

    # Signals and clocks stay on M7 and below; M8 and M9 carry power.
    set_routing_layers -signal M2-M7 -clock M4-M7
}

proc save_stage {name {def 0}} {
    global build_dir
    write_db $build_dir/$name.odb
    if {$def} {
        write_def $build_dir/$name.def
    }
}

proc report_stage {name} {
    global report_dir
    set file $report_dir/$name.rpt
    estimate_parasitics -placement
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
