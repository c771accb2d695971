# ============================================================================
# shift_hold.tcl           Hold repair of the scan shift mode
# ============================================================================

source flow/stage.tcl
set clock_tree_built 1
open_stage 7_cts constraints/sod_shift.sdc

# The functional constraints bound scan_in by a maximum delay alone, so its
# hold into the first flop of each chain is repaired here, in its own mode.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* ICG* DHL* DLL*}

# The port paths run long wires from the pins to the chains' first flops,
# which the placement estimate priced at three times their routed delay
# (scan_in[4]: 35.6 ps against 11.7 ps extracted), so hold looked met by
# 35 ps and was met by 3. Hold is repaired on global routes instead.
global_route -congestion_iterations 50
estimate_parasitics -global_routing

# Register paths shift as they do in function, where they were repaired, so
# this session leaves them out and pads the port paths alone.
set_false_path -hold -from [all_registers -clock_pins]

# A grade may leave the stream and AHB ports to the functional repair as
# well, so that this session pads the scan inputs and the reset pins alone
# and puts no buffer on a functional port's setup path.
if {!$shift_hold_data_ports} {
    set_false_path -hold -from [get_ports -filter "direction == input" {state_* luma_* class_* tile_* ahb_*}]
}
set block [ord::get_db_block]
set existing {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
}
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $shift_hold_margin
set_dont_use $hold_cells

# The route stage repairs in function, where the scan-in paths carry no hold
# check and these buffers look like plain delay, so they are dont_touch from
# here on.
set kept 0
foreach inst [$block getInsts] {
    if {![dict exists $existing [$inst getName]]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "shift_hold: $kept new buffers kept dont_touch"

# The test nets on global routes, with the test ports free. The placement
# estimate of the tree stage, which repaired them, read 12 scan_en pins
# under the limit that global routes put at 217 ps.
unset_case_analysis [get_ports {scan_en test_mode}]
report_test_nets 7_shift before
repair_design -slew_margin 10 -cap_margin 10
report_test_nets 7_shift after
set_case_analysis 1 [get_ports {scan_en test_mode}]
detailed_placement
check_placement -verbose

report_stage 7_shift
trace_hold "7_shift: final (shift mode)"
save_stage 7_shift 1
