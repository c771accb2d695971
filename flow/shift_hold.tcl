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
# these paths up to 15 ps worse than the placement estimate, hence the margin.
set_false_path -hold -from [all_registers -clock_pins]
repair_timing -hold -hold_margin 20
detailed_placement
check_placement -verbose

report_stage 7_shift
save_stage 7_shift 1
