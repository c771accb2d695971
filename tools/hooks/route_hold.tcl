# ============================================================================
# route_hold.tcl           laypnr options of the route-stage hold repair
# ============================================================================

# With a hold margin of 0 or more, laypnr's hold repair also pads every end
# that meets the margin narrowly, for coupling and variation (RSZ-9495):
# 1,068 ends and about 900 buffers on the tall slot's layout, for 3 ps of
# sign-off hold. A level that sets route_hold_missed_only pads only the ends
# under its margin.
if {$route_hold_missed_only} {
    lappend route_hold_args -hold_missed_only
}
