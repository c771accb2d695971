# ============================================================================
# sod_hd_trace_settings.tcl  sod_hd's settings with a hold trace
# ============================================================================

# The level's settings, with the hold and setup paths from one input port
# reported at each step of the tree and route stages into
# reports/7_cts.hold_trace.rpt, 7_shift.hold_trace.rpt and
# 8_route.hold_trace.rpt (runs/hd_hold_trace.rst). The reports only read
# the timing, so the layout is the level's own; it builds in its own folder.
source flow/sod_hd_settings.tcl

# The input port path that sign-off found 9.6 ps short of hold at FF in the
# first run with the trunk beside the root
set hold_trace_ports {luma_in_tuser[5]}
