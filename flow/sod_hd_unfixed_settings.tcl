# ============================================================================
# sod_hd_unfixed_settings.tcl  sod_hd's first trunk-beside-root run, traced
# ============================================================================

# The level's settings with its hold trace, but with the route stage's hold
# repair ahead of its slew and capacitance repair, as release 1.6 ran it:
# the run in which sign-off found luma_in_tuser[5] 9.6 ps short of hold at
# FF (runs/hd_hold_trace.rst). It builds in its own folder.
source flow/sod_hd_trace_settings.tcl

set route_hold_after_design 0
