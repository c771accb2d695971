# ============================================================================
# repair.tcl               Electrical and setup repair, then legal placement
# ============================================================================

source flow/stage.tcl
open_stage 5_scan_stitch

# Repair at the slow corner; the fast libraries stay loaded for hold.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* ICG* DHL* DLL*}
estimate_parasitics -placement
report_stage 5_scan_stitch

# Also builds the buffer tree of scan_en, which now reaches every scan flop.
repair_design

repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
check_constrained
check_supplies

save_stage 6_place 1
