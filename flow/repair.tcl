# ============================================================================
# repair.tcl               Electrical and setup repair, then legal placement
# ============================================================================

source flow/stage.tcl
open_stage 5_spares

# Repair at the slow corner; the fast libraries stay loaded for hold.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7* DFFLQx4_ASAP7* DFFASRHQN* ICG* DHL* DLL*}
estimate_parasitics -placement
report_stage 5_spares

# Electrical repair with the test ports free of the case analysis, which
# would leave the scan_en and test_mode trees without slew. This builds the
# scan_en tree, which now reaches every scan flop.
unset_case_analysis [get_ports {scan_en test_mode}]
report_test_nets 6_place before
repair_design -slew_margin 10 -cap_margin 10
report_test_nets 6_place after
set_case_analysis 0 [get_ports {scan_en test_mode}]

repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose
check_constrained
check_supplies

save_stage 6_place 1
