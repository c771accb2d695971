# ============================================================================
# route.tcl                Global and detailed routing, fill, final views
# ============================================================================

source flow/stage.tcl
set clock_tree_built 1
open_stage 7_shift

set final_dir $build_dir/final
file mkdir $final_dir
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* ICG* DHL* DLL*}

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# Signals on M2 to M7 (M1 holds the cell pins only), clocks on M4 and up.
# A route that still overflows after its congestion passes stops the run,
# and the congestion report tells where.
set_global_routing_layer_adjustment M2-M7 0.25

# A layout that takes a later change in metal below M6 alone names, in
# low_metal_registers, the registers whose nets that change rewires, each
# as its name or as {name pin} (pin D where none is given); M6 is closed to
# the global routes over the box of each such net's pins, 2 um wider on
# every side, so that the net has no wire at V5 or above for the change to
# take away.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach entry $low_metal_registers {
    lassign $entry name pin
    if {$pin eq ""} {
        set pin D
    }
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "low_metal_registers: no instance $name"
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "low_metal_registers: no net on $name/$pin"
    }
    set net [$iterm getNet]
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            set box [[$iterm getInst] getBBox]
            set x [$box xCenter]
            set y [$box yCenter]
        }
        lappend xs $x
        lappend ys $y
    }
    set box [list [expr {[tcl::mathfunc::min {*}$xs] / double($dbu) - 2.0}] \
                  [expr {[tcl::mathfunc::min {*}$ys] / double($dbu) - 2.0}] \
                  [expr {[tcl::mathfunc::max {*}$xs] / double($dbu) + 2.0}] \
                  [expr {[tcl::mathfunc::max {*}$ys] / double($dbu) + 2.0}]]
    set_global_routing_region_adjustment $box -layer M6 -adjustment 1.0
    puts "route: M6 closed over [$net getName] of $name/$pin, $box"
}
global_route -congestion_iterations 50 -congestion_report_file $report_dir/8_congestion.rpt -verbose

report_stage 8_global_route global_routing
trace_hold "8_route: global routes"

# Antennas, by the technology LEF's rules
set antenna_global [check_antennas -report_file $report_dir/8_antenna_global.rpt]

# Repair on global routes, then the wires of moved cells again.
global_route -start_incremental

# Hold buffers that the tree stage put on setup-critical paths, where the
# global routes now leave their hold slack above their own fast delay, are
# taken out one at a time, worst setup first. The shift mode's buffers are
# dont_touch and stay. Hold repair below puts back whatever hold still needs.
proc fast_delay {inst} {
    set input [get_pins -of_objects $inst -filter "direction == input"]
    set output [get_pins -of_objects $inst -filter "direction == output"]
    return [expr {max([get_property $output arrival_min_rise] - [get_property $input arrival_min_rise],
                      [get_property $output arrival_min_fall] - [get_property $input arrival_min_fall])}]
}

if {$hold_rollback_setup > 0} {
    set candidates {}
    foreach inst [get_cells hold*] {
        if {[[[ord::get_db_block] findInst [get_full_name $inst]] isDoNotTouch]} {
            continue
        }
        set setup [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
        if {$setup < $hold_rollback_setup} {
            lappend candidates [list $setup [get_full_name $inst]]
        }
    }
    set removed 0
    foreach candidate [lsort -real -index 0 $candidates] {
        set inst [get_cells [lindex $candidate 1]]
        set hold [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_min]
        if {$hold - [fast_delay $inst] < 2.0} {
            continue
        }
        remove_buffers [get_full_name $inst]
        estimate_parasitics -global_routing
        incr removed
    }
    puts "route: $removed of [llength $candidates] hold buffers on setup-critical paths removed"
    trace_hold "8_route: after hold buffer rollback"
}

repair_timing -setup -setup_margin 5
trace_hold "8_route: after setup repair"

# Hold is repaired to zero here, not to a margin. With a 5 ps margin the
# repair also padded every end within it, 503 buffers, for 2.1 ps of
# sign-off hold at FF (+8.7 ps against +6.6 ps without them); the tree
# stage's margin already keeps hold above what a flat analysis at the top
# can take off a block.
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc route_repair_hold {} {
    uplevel #0 {
        unset_dont_use $hold_cells
        set route_hold_args {}
        run_hook route_hold
        repair_timing -hold -hold_margin $route_hold_margin {*}$route_hold_args {*}[hold_setup_guard]
        set_dont_use $hold_cells
        trace_hold "8_route: after hold repair"
    }
}

# Slew and capacitance with the test ports free, as at placement and after
# the tree, since the case analysis would hide the scan_en tree's slew.
proc route_repair_design {} {
    uplevel #0 {
        unset_case_analysis [get_ports {scan_en test_mode}]
        report_test_nets 8_route before
        repair_design -slew_margin 15 -cap_margin 15
        report_test_nets 8_route after
        set_case_analysis 0 [get_ports {scan_en test_mode}]
        trace_hold "8_route: after repair_design"
    }
}

# The electrical repair can resize a cell that hold repair has sized for its
# delay: in sod_hd's trunk-beside-root trial it took the tree stage's delay
# cell off an input port's buffer, 19 ps of hold at FF, after the last hold
# repair (runs/hd_hold_trace.rst). A level that sets
# route_hold_after_design repairs slew and capacitance first, as the tree
# stage does, so that hold repair has the last word.
if {$route_hold_after_design} {
    route_repair_design
    route_repair_hold
} else {
    route_repair_hold
    route_repair_design
}
detailed_placement
trace_hold "8_route: after detailed placement"
global_route -end_incremental -congestion_report_file $report_dir/8_congestion_incremental.rpt

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------

# Decap and filler cells go in ahead of detailed routing, so that the router
# keeps clear of them; taps stay where they are. Each threshold flavour has
# its own fill, so that implants stay whole.
set fill_cells {}
foreach flavour {L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill_cells ${cell}_ASAP7_75t_$flavour
    }
}
filler_placement $fill_cells
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

detailed_route -output_drc $report_dir/8_route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7 -verbose 1
set antenna_detailed [check_antennas -report_file $report_dir/8_antenna.rpt]

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The DEF and database are written before extraction, which drops the
# router's patches.
save_stage 8_route
write_def $final_dir/sod_top.def
write_verilog -remove_cells {TAPCELL_ASAP7_75t_L DECAP* FILLER*} $final_dir/sod_top.v

# The extraction is read back for each corner, as sign-off times them.
extract_parasitics -ext_model_file build/kit/rcx/rcx_patterns.rules
write_spef $final_dir/sod_top.spef
foreach corner {slow fast} {
    read_spef -corner $corner $final_dir/sod_top.spef
}

report_stage 8_route none
trace_hold "8_route: final, extracted"
report_checks -path_delay min -group_path_count 10 -digits 1 > $report_dir/8_route.hold.rpt
set summary [open $report_dir/8_route.summary.rpt w]
puts $summary [format "antenna_global_route  %d" $antenna_global]
puts $summary [format "antenna_detailed      %d" $antenna_detailed]
close $summary
