# ============================================================================
# shift_hold.tcl           Hold repair of the scan shift mode
# ============================================================================

source flow/stage.tcl
set clock_tree_built 1
open_stage 7_cts constraints/sod_shift.sdc

# The functional constraints bound scan_in by a maximum delay alone, so its
# hold into the first flop of each chain is repaired here, in its own mode.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* ICG* DHL* DLL*}
estimate_parasitics -placement

# Register paths shift as they do in function, where they were repaired, so
# this session leaves them out and pads the port paths alone. Sign-off read
# the scan-in paths up to 18 ps worse than the placement estimate once the
# route stage had resized cells for function, hence the margin.
set_false_path -hold -from [all_registers -clock_pins]
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin 30
set_dont_use $hold_cells
detailed_placement
check_placement -verbose

report_stage 7_shift
save_stage 7_shift 1
